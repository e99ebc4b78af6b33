.. ==========================================================================
.. eco_1200.rst: release 1.3 snapshot clear, made in metal on spares
.. ==========================================================================

================================================
eupheme-opn release 1.3: snapshot clear in metal
================================================

1 Change
========

Release 1.3 adds the write-only ring register ``SNAPSHOT_CLEAR`` (0x8) to
the 1.20 GHz grade. A write to it requests a snapshot that also clears the
four conflict counters, ``PLAN_MISMATCH`` and ``CREDIT_ERROR`` in the core
clock cycle in which the core copies them (specification, section 12;
interface, sections 3 and 4). The change is made in metal alone on the
routed top of the grade's base revision with spares (specification,
section 11): no cell is added, removed, moved or resized, and the fill
stays. The partition is not touched.

The RTL, bench, model and constraint changes are patches in ``eco_1200/``
that make applies, after the grade's own patches, to a copy of the sources
in ``build/opn_top_1200_eco/src``. The grade's sources, scripts and layouts
stay as they are, so that make still builds the base revision. Revision B
of the grade (release 1.4, specification 13) applies the same RTL and bench
patches to its own copy, so the register is in its RTL from synthesis on.

.. table:: Files of the change

   ===================================  ==================================================
   File                                 Contents
   ===================================  ==================================================
   ``eco_1200/rtl.patch``               The register in the ring and the clear in the
                                        core
   ``eco_1200/constraints.patch``       The clear bit's crossing in both modes
   ``eco_1200/bench.patch``             The bench's ``snapshot_clear`` run
   ``eco_1200/snapshot_clear.tcl``      Netlist edit on spares, with the spare plan
   ``eco_1200/route_held.tcl``          Routing of the touched nets, every other
                                        wire held
   ``eco_1200/splice_routes.py``        The routed nets spliced into the edited DEF
   ``eco_1200/import.tcl``,             Database, netlist, parasitics and reports of
   ``eco_1200/finish.tcl``              the change
   ``eco_1200/eco.mk``                  Patched sources, synthesis of the patched RTL,
                                        spare plan, the stage, GDS, sign-off and own
                                        checks
   ``signoff/opn_top_1200_eco.toml``    Sign-off configuration, with ``[frozen]``
   ``designs/opn_top_1200_eco.json``    The patched sources and bench for sign-off
   ===================================  ==================================================

2 RTL change
============

The RTL change touches the modules in the table below. Every new register
bit of the change is the one clear bit, so that a single spare flip-flop
carries it.

.. table:: Modules changed

   ===========================  ========================================================
   Module                       Change
   ===========================  ========================================================
   ``opn_pkg``                  ``RING_SNAPSHOT_CLEAR`` = 0x8
   ``opn_ring_station``         ``data_phase`` is an output
   ``opn_ring``                 A command byte for 0x8 that no station has answered
                                reaches station 0 with the address 0x3, so that it is
                                answered as ``SNAPSHOT``, and leaves ``ring_out``
                                with 0x8 again. ``status_clear`` goes to the core.
   ``opn_ring_snapshot``        The clear bit follows the command bytes while no
                                snapshot is in flight and holds through the
                                handshake. ``copy_clear`` is the copy cycle with the
                                bit set.
   ``opn_conflict_counters``    In a clearing copy cycle each counter takes that
                                cycle's stall, 0 or 1.
   ``opn_seq_balance``,         In a clearing copy cycle ``PLAN_MISMATCH`` and
   ``opn_seq_credits``          ``CREDIT_ERROR`` take that cycle's event alone.
   ``opn_sequencer``,           Wiring of ``status_clear``
   ``opn_top``
   ===========================  ========================================================

3 Layout change
===============

3.1 Netlist edit
----------------

``snapshot_clear.tcl`` runs on the grade's final database. It finds every
object by query: registers by their RTL names, the reset selects by their
wrapper cells, the hold register's clock gate by its name, and the gates
to change by tracing from register pins. Each gate of the change is the
nearest free spare of its kind to the pins that it joins. Spare inputs
leave the tie net for their signals, and the old nets at moved pins keep
their drivers.

The counters are cleared through their reset. The core reset reaches the
next-state gate of each counter bit at one or more inputs, through buffers
and inverters. The script finds those inputs by tracing each one back to
the core reset select, and moves them to a counter reset of the same sense
(``count_reset_n`` = ``rst_n`` and not ``copy_clear``, buffered once a
counter, or its inverse). Bit 0 then takes the copy cycle's stall through
an AO22. The sticky flags keep their own reset; the input at which each
reads its own state is moved to the state and-ed with ``count_reset_n``. The
script checks that every gate it changes feeds the register's D input
alone.

On the ring side the command decode (7 literals from the input byte's
flip-flops and station 0's ``data_phase``), the three address bits that
station 0 reads, the four address bits of ``ring_out`` and the clear bit's
hold multiplexer are spare gates. The clear bit is the ring-clock spare
flip-flop nearest to the decode, whose clock and scan chain stay.

3.2 Routing with every other wire held
--------------------------------------

The router rips up and moves neighbours wherever it routes, whatever their
wire type. ``route_held.tcl`` therefore starts from the edited DEF, turns
every net that the edit did not touch into a special net whose wires are
special wires, and routes the touched nets alone on M2 to M5. The routed
nets are spliced into the edited DEF, which becomes the change's database.
V5 and every layer above, with the crossing wires over the partitions and
the M8 and M9 straps, are held whole, and ``[frozen]`` checks it.

3.3 Spare plan
--------------

The same script, run on the placed top and stopped after choosing its
spares, is the spare plan's check (``make GRADE=1200 eco13-plan``). It
fails where a gate of the change lies farther than 30 um from a pin that it
joins, or where fewer spares of a kind than the change takes stay free
within 30 um of the change's pins of that kind. Its fault run shortens the
reach to 2 um and must fail.

4 Constraints
=============

The clear bit crosses from ``ring_clk`` to ``clk``. It is bounded to one
core period without clock latency, with no hold relation, from the bit to
the counters and the flags, in both modes, like the other held words of the
ring (constraints, section 7). In the layout the bit is a spare flip-flop,
which the constraints find by the net at its D input.

5 Sign-off
==========

``signoff/opn_top_1200_eco.toml`` includes the locked limits of
``opn_top_1200``. Its ``[frozen]`` table starts at the grade's final DEF and
keeps the base layers, pins, pin order, outline, ports and clock tree, and
holds V5 to M9 whole. Its goals allow no cell added, removed, moved or
resized. The clear bit's crossing is listed as qualified by the snapshot
request's synchronizer. The results are given in the run record of the
release.
