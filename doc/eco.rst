.. ==========================================================================
.. eco.rst: release 1.1 credit guard, made as an ECO on release 1.0
.. ==========================================================================

=====================================
eupheme-opn release 1.1: credit guard
=====================================

1 Change
========

Release 1.1 adds a guard to the sequencer's FMA credit count and a sticky
``CREDIT_ERROR`` status bit. A credit that finds the count at ``FMA_CREDITS``
is dropped, is kept from the scoreboard, and sets the bit, which only a core
reset clears. The bit reaches the ring with the counter snapshot and reads as
``STATUS`` bit 7. The rule and its cases are given in the specification
(section 5.4) and in *eupheme-opn interface*, sections 3.2 and 4. Latency,
widening group rate, ports and the rest of the register map are unchanged.

The change is made as an ECO on release 1.0's routed top. The partition is
not touched, and neither are release 1.0's RTL, constraints and layout
scripts, so that make still rebuilds release 1.0. The RTL, bench and
constraint changes are patches in ``eco/`` that make applies to a copy of the
sources in ``build/opn_top_eco/src``.

.. table:: ECO files

   ==============================  ==================================================
   File                            Contents
   ==============================  ==================================================
   ``eco/rtl.patch``               The credit guard, the error register and the
                                   snapshot bit in the RTL
   ``eco/constraints.patch``       The new snapshot bit in the snapshot crossing's
                                   exceptions, in both modes
   ``eco/bench.patch``             The bench's credit guard run
   ``eco/credit_guard.tcl``        The layout change on release 1.0's final database
   ``eco/eco.mk``                  Patched sources, synthesis of the patched RTL,
                                   the ECO stage, its GDS, sign-off and own checks
   ``signoff/opn_top_eco.toml``    Sign-off configuration of the ECO's top
   ``designs/opn_top_eco.json``    The patched sources and bench for sign-off
   ==============================  ==================================================

2 RTL change
============

The RTL change touches four modules of the spine, listed in the table below.

.. table:: Modules changed

   =========================  ==========================================================
   Module                     Change
   =========================  ==========================================================
   ``opn_seq_credits``        ``credit_dropped`` is a returned credit that finds the
                              count at ``FMA_CREDITS``. ``credit_counted``, the
                              returned credit without it, replaces the returned credit
                              in the count, in the credit check and at the scoreboard.
                              The sticky ``credit_error`` register is set by a dropped
                              credit and cleared by the core reset.
   ``opn_sequencer``          Passes ``credit_counted`` to the scoreboard and
                              ``credit_error`` out.
   ``opn_ring_snapshot``      ``hold_credit_error`` joins the hold register on its
                              gated clock, and ``credit_error`` the ring's capture.
   ``opn_ring``, ``opn_top``  Wire the bit from the sequencer to the snapshot and
                              from the snapshot to ``STATUS`` bit 7.
   =========================  ==========================================================

3 Layout change
===============

3.1 How the cells are found
---------------------------

The cells of the change are a hand-written change list in
``eco/credit_guard.tcl``. Resynthesis of the patched spine and a comparison
would also find them, but synthesis restructures the count's adder and the
station's read multiplexer around any change, so the copied cones would
replace far more than the change needs. The hand list adds the logic beside
the existing cones and leaves every release 1.0 cell in place. The equivalence
checks of sign-off then compare the ECO's netlist with the patched RTL.

The script finds every object by query. Registers are found by their RTL
names. The core reset is found at the input of the returned-credit register,
as the net that reaches the reset bypass through buffers and inverter pairs.
Station 0's answer bit 7 is found as the last net that both the output
register ``ring_out[7]`` and station 1's frame decode read, that carries
``BANK_MAP`` bit 7, and that no register of station 1 reaches.

3.2 Cells
---------

The cells that the change list adds are given in the table below. The full
count of 27 is binary 11011, so the count is full when bits 0, 1, 3 and 4 are
high and bit 2 is low. Every register of ASAP7's scan library has an
inverted output only, so the cells read the registers' inverted outputs.

.. table:: Cells of the change

   ================================  ============  ==================================================
   Instance                          Cell          Function
   ================================  ============  ==================================================
   ``eco_credit_count_low``          NOR2x1        Count bits 0 and 1 high
   ``eco_credit_count_high``         NOR2x1        Count bits 3 and 4 high
   ``eco_credit_counted``            AO31x2        Counted credit (inverted): full count or no
                                                   credit; takes over every load of the returned
                                                   credit but the scan chain
   ``eco_credit_returned``           INVx1         Returned credit, true
   ``eco_credit_dropped``            AND4x1        Credit returned at a full count
   ``u_sequencer.u_credits.``        SDFHx1        Sticky error register
   ``credit_error``
   ``eco_credit_error``              INVx1         Error, true
   ``eco_credit_error_next``         OA21x2        Error set by a dropped credit, cleared by the
                                                   core reset
   ``u_ring.u_snapshot.``            SDFHx1        Hold register bit, on the snapshot's gated
   ``hold_credit_error``                           clock
   ``eco_status_credit_error_next``  OAI22x1       Ring capture, a copy of the mismatch bit's
                                                   capture gate
   ``u_ring.u_snapshot.``            SDFHx1        Ring copy, ``STATUS`` bit 7
   ``credit_error``
   ``eco_status_read``               NOR3x1        Station 0 answers a read of ``STATUS`` with the
                                                   bit set
   ``eco_station0_answer7``          AO31x2        Station 0's answer bit 7 with the status bit
                                                   merged; takes over the old answer's loads
   ================================  ============  ==================================================

Each cell is created at the place of the register that it serves and then
legalized with every release 1.0 cell locked, so that only new cells move.
The credit cells sit beside ``u_sequencer.u_credits.credit_returned``, the
hold bit beside ``hold_mismatch``, the capture beside ``mismatch``, and the
read cells beside station 0's ``answer_read``.

3.3 Scan
--------

Each new register joins the spine chain of its clock, right after an existing
register: the error register after ``credit_returned``, the hold bit after
``hold_mismatch``, and the ring copy after ``mismatch``. The new register
takes over the scan input that the existing register fed, and feeds that
scan input itself, so no chain changes clock and three chains grow by one
register. The top's chains hold 16,084 registers, three more than in release
1.0, and the longest is still 188 of the 250 allowed (run r30). The counted
credit takes the returned credit's loads, but a scan input that the returned
credit reached through buffers stays on the register's own output.

3.4 Repair, routing and fill
----------------------------

Fillers are removed and put back after the change. Timing repair may change
the new cells and the nets that the change touches, that is the new nets and
the release 1.0 nets that now also feed a new cell. Every other cell and net
is set ``dont_touch`` first. Repair runs at the placement estimate, with the
flow's margins of 20 ps for setup and 8 ps for hold. It sized the new gates
(the two NOR2 and the counted credit's AO31 to SLVT) and added ten buffers:
seven on the count register outputs, which now also drive the guard, two on
station 0's answer registers and one on the error.
Fourteen inputs of thirteen release 1.0 cells moved behind those buffers,
among them the scan inputs of ``credit_count[2]`` to ``credit_count[4]`` and
of ``plan_dest_beats[0]``. No release 1.0 cell moved or changed size. The
changed nets lose their wires and are routed again incrementally, and
detailed routing must end with no violation. The script writes the final
database, DEF, netlist and SPEF of the ECO's top.

4 Constraints
=============

The new hold bit is held by the snapshot's four-phase handshake exactly as
the counters and the mismatch bit are, so the constraint patch adds
``hold_credit_error`` to the snapshot words and the ring's ``credit_error``
to the ring captures of the existing exception, in both modes: a bound of
893 ps from the hold register to the ring capture, and no hold relation
between the asynchronous clocks. The sign-off configuration's qualified
crossing of the hold register lists the new bit too. No other constraint
changes.

5 Sign-off
==========

``signoff/opn_top_eco.toml`` includes the top's locked limits unchanged. Its
``[frozen]`` table compares the ECO's final layout with release 1.0's final
DEF, because the check's own database reader does not take the router's
newer database schema. It keeps placement, pins, pin order, outline, ports
and the clock tree, with the three new registers excepted from the clock
tree, whose sinks they are. Netlist and logic are left out because the
change is functional, and base layers and layers because the new cells and
their wires use them. Its goals add that no release 1.0 cell moves and that
at most 40 cells are added; the locked latency and widening group goals
stand as they are. The partition's configuration is release 1.0's.

``make signoff`` rebuilds release 1.0 and applies the ECO, and runs the
partition's configuration, the ECO's configuration, and every own check on
the ECO's top. ``make eco-final`` builds the ECO's top alone.
