.. ==========================================================================
.. r09_pair_clock_tree.rst: partition clock tree and the SRAM clock pins
.. ==========================================================================

=================================================
r09: partition clock tree and the SRAM clock pins
=================================================

The clock tree of ``opn_pair`` is built from the placed database
(``build/opn_pair/place.odb``) by ``flow/cts.tcl``. Its budgets are 300 ps of
insertion and 50 ps of skew over every flip-flop and SRAM clock pin
(*eupheme-opn specification*, section 9.2).

A first tree with the SRAM clock pins left on the clock net treated them as
ordinary sinks, but each SRAM pin got a leaf of its own and came 30 to 60 ps
ahead of the registers beside it. The tree builder reported 69.1 ps of skew,
and the slow corner's latency report, with derates, spread from 143.7 ps at
``u_staging.g_bank[1].u_bank.u_sram/rclk`` to 240.4 ps at a queue register
(``tools/logs/r09_pair_clock_tree.txt``).

The SRAM clock pins now leave the clock net while the tree is built, and
each SRAM then gets a buffer of its own beside its clock pins. The buffer is
driven from one of the nets one to three levels above the nearest leaf
buffer of the ungated tree, and its level and size are chosen so that the
SRAM's clock leads the registers' mean arrival by 20 ps at the slow corner
(``sram_clock_lead`` in ``flow/opn_pair.tcl``). The lead pays part of the
SRAMs' 50 ps hold within the partition's share of the skew. Clock wires are
estimated on M5, where the trunks run, and the tree is built from LVT
buffers with the router's skew bound of 40 ps (``tools/tools.mk``).

The figures in the table below are without derates, over the flip-flops and
the eight SRAM clock pins, at the slow and fast corners. Those after the tree
are from the first complete run, and the routed ones from the delivered
layout (r11).

.. table:: Clock tree (partition)

   ===========================  =====================  =====================
   Figure                       SRAMs as sinks         SRAMs on own buffers
   ===========================  =====================  =====================
   Tree builder's skew          69.1 ps                11.2 ps (flip-flops)
   Insertion, slow, after CTS   not measured           179.8 ps
   Skew, slow, after CTS        96.8 ps with derates   35.1 ps
   Skew, fast, after CTS        not measured           25.2 ps
   Insertion, slow, routed      not built              176.0 ps
   Skew, slow and fast, routed  not built              31.8 and 28.2 ps
   ===========================  =====================  =====================

A first version of the SRAM buffers measured the lead with the derates in
place and drove the SRAMs from the root net. The SRAMs then led by 45 ps and
the skew was 60.8 ps, so the lead is now measured without derates and set to
20 ps.

The tree's insertion at the top's pin and the four partitions' clock pins
within 10 ps are the top's to judge. Clock slew at the registers is at most
44.2 ps by the tree builder's estimate; sign-off's own figure is in r13.
