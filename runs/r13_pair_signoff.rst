.. ==========================================================================
.. r13_pair_signoff.rst: first whole sign-off runs of the partition
.. ==========================================================================

===============================================
r13: first whole sign-off runs of the partition
===============================================

The sign-off command was run in whole twice on the routed partition
(``make pair-signoff``, eight threads, ``build/signoff/opn_pair/``), with the
configuration naming ``build/opn_pair/final.def`` and ``final.gds``.

The first run, on the layout of r11, took 22 minutes. Every check of timing,
layout and the decks passed its own items, and the sign-off's slack was
+8.1 ps for setup at the slow corner and +5.0 ps for hold at the fast one.
Three items were left:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1114 s
           fail drop/VDD: 0.761 % (at most 0.5), 5.33 mV at u_staging.g_bank[1].u_bank.u_sram (4.612, 73.344)
   FAIL  gatesim      0 of 20 items passed, 1092 s
           fail synth/test=workload: fails from seed2, seed3, ones: BENCH FAIL, after: ERROR cycle 1: fma_valid bits differ: 0101
   OPEN  record       0 of 1 items passed, 0 s

The rest failed only on their rows in ``signoff/pending``, written before
the layout existed, and those rows were removed.

The drop is the SRAMs'. Each SRAM draws about 8 mW, which reaches its
eighteen M4 stripes through two V4 cuts at each crossing with an M5 strap,
and each net's straps crossed each stripe twice, 4.3 um apart. The cells'
worst drop was 1.6 mV. One more pair of straps now crosses the middle of the
column (``sram_strap_offset`` in ``flow/opn_pair.tcl``), so each stripe meets
three straps of each net, and the north and south pins keep clear of it.
The flow was run again from the floorplan.

The gate-level simulations fail before reset has reached the registers.
From a random start state the testbench finds the four partitions'
``fma_valid`` unequal in cycles 1 and 2, before the partitions' reset
pipeline clears their output registers, and from the all-ones state the
assertion ``credit_overflow`` of ``rtl/opn_seq_credits.sv`` fires at
1000 ps, because it is disabled by the synchronized reset, which starts at
1. The synthesized netlist fails the same way, every seeded run completes
all its operations (300 of 300 in the workload), and the miss belongs to the
testbench and the RTL. It stands in ``signoff/pending``.

The second run, on the layout with the extra straps, was made with
``--record`` and wrote ``runs/signoff.csv``. Its verdict was
``SIGNOFF OPEN``: 26 checks passed, and gate-level simulation stays open.

.. table:: Sign-off figures of the partition

   ===========================  ==================  ==================
   Figure                       First run (r11)     Second run
   ===========================  ==================  ==================
   Setup slack, slow (func)     +8.1 ps             +11.9 ps
   Setup slack, typical, fast   +85.6, +117.8 ps    +86.2, +122.3 ps
   Hold slack, fast (func)      +5.0 ps             +7.7 ps
   Hold slack, slow (func)      +16.8 ps            +23.9 ps
   Clock latency                159.1 ps            159.0 ps
   Clock skew                   13.7 ps             20.8 ps
   Clock slew at registers      38.8 ps             31.3 ps
   Port register skew           5.7 ps              7.1 ps
   Static drop, VDD             0.76% (5.33 mV)     0.44% (3.05 mV)
   Power (workload)             42.3 mW             42.4 mW, 32.0 mW of
                                                    it in the SRAMs
   DRC, router violations       0, 0                0, 0
   Cells, cell area             21,366, 2,918.3     21,173, 2,904.4
   Verdict                      FAIL                OPEN (gatesim)
   ===========================  ==================  ==================

Sign-off times the layout 10 ps more kindly for setup than the flow's own
final report (+1.7 ps) and about the same for hold (+7.1 ps), and its clock
figures count from the registers' mean, so its skew is not the flow's
spread over every flip-flop and SRAM clock pin (31.8 ps). The figures that
rest on the SRAM's typical view, the staging paths and the SRAMs' power,
are estimates.

Not judged here: flat timing of the four instances at the top, the drop with
the top's real supply points, and the partition's views against its layout.
