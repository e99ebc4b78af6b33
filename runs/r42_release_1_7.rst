.. ==========================================================================
.. r42_release_1_7.rst: core reset fix and release 1.7 run
.. ==========================================================================

=============================================
r42: core reset fix and the release 1.7 run
=============================================

Two faults at a core reset were mended in the RTL of the 1.12 GHz block and
of derivative R, and both levels of both were laid out again. The
flat-timing check was repaired to read every port of each group. The
working runs of sections 2 to 4 were made in the development folder, and
the release run was a clean clone of commit 92a4321 with an empty build
folder, ``make signoff SIGNOFF_FLAGS=--record`` from 09:50 to
12:02 (8,025 s, exit 2), with five lanes side by side on
15 cores.

1 The faults and the fix
========================

The locked bench's ``core_reset`` run now requires both FMA data buses to
be zero in every cycle without ``fma_valid`` once the first reset has
acted, and sweeps the fall of ``rst_n`` over the ring period under
back-to-back ``STATUS`` reads. On the sources of release 1.6 it failed at
both speeds:

.. code-block:: text

   ERROR cycle 2474: FMA data not zero without fma_valid
   ERROR cycle 15964: STATUS 08 with rst_n falling 0 core cycles into a burst: CORE_READY and CONFIG_BUSY clear
   20 errors
   BENCH FAIL

``opn_output`` loaded the output data registers with ``{128{result_valid}}
& data`` and no reset, while the partition reset cleared ``fma_valid``, so
the data registers took the beat that met the reset. In
``opn_ring_config``, ``busy`` took the ring's view of the core reset only
through ``pending`` at the next ring edge, while ``CORE_READY`` could fall
at the same edge as that view. ``reset_fix/rtl.patch`` gates the data with
``rst_n`` as ``fma_valid`` is gated and adds ``!core_running`` to ``busy``.
The results of the run with seed 1 in the four-state simulator are given
in the table below.

.. table:: The core_reset run before and after the fix

   ======================  =========  ===================================================
   Sources                 Period     Result
   ======================  =========  ===================================================
   1.12 GHz, release 1.1   0.893 ns   BENCH FAIL, 15 data and 5 ``STATUS`` errors
   1.12 GHz, release 1.7   0.893 ns   BENCH PASS
   R, release 1.6          0.833 ns   BENCH FAIL, 18 data and 5 ``STATUS`` errors
   R, release 1.7          0.833 ns   BENCH PASS
   ======================  =========  ===================================================

The 1.20 GHz grade, release 1.3's change, revision B and W keep their
sources and layouts. Their ``core_reset`` runs, and the ``snapshot_clear``
runs of the last three, fail on the RTL and on both netlists, and the
mutants check stops on them (``mutants: run``); each stands in
``tb/pending``. The sign-off command takes one list of open items, so the
tool rows moved there from ``signoff/pending``.

2 The 1.12 GHz levels
=====================

2.1 Global route of the top
---------------------------

Release 1.0's top, rebuilt on the new partition views, ran global route one
track over the adjusted capacity at six gcell edges: five along the spine's
east edge at y = 98 um and one over the north end of B' (capacity 3, usage
4), all on the repeated exchange wires to A'. M6 and M7 over the
partitions carry only those crossing wires, with vias at their ends, and
the 1.20 GHz grade keeps no reserve on them for the same reason, so the
setting moved into the main top's settings. The top then routed with no
overflow and no DRC, at +65.9 ps of setup on its routes.

2.2 Setup of the partition
--------------------------

The partition's first sign-off run failed on setup alone:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.005074 ns (at least 0), exchange_in_data[131] to u_exchange.receive_data[131]$_DFF_P_/D; 4 of 6835 endpoints miss, by 0.00815 ns in all

Every failing path came from ``exchange_in_data`` through three or four
hold cells (an HB3, an HB2 and a buffer on the worst, 170 ps at SS), which
hold repair on global routes had added, while the same register kept
30.3 ps of hold slack at FF on the extracted wires. The new change stage of
the partition (``flow/eco.tcl``) takes every functional path below 3 ps of
setup slack on the routed database. It takes hold buffers out, nearest the
register first, while the fast corner keeps the 8 ps hold margin and 4 ps
of room, and where none can go it swaps a hold cell to a faster flavour or
a smaller delay cell, timed on the extracted wires. On this layout it took
out 9 buffers and swapped 5 cells.

.. table:: The 1.12 GHz partition before and after its change stage

   ===============================  ==============  ==============
   Figure                           Routed          After change
   ===============================  ==============  ==============
   Flow's setup WNS (SS)            -4.2 ps         +3.1 ps
   Flow's hold WNS (FF)             +6.0 ps         +6.0 ps
   Sign-off setup (SS)              -5.1 ps         +1.8 ps
   Sign-off hold (FF)               +5.7 ps         +5.7 ps
   Hold cells                       3,105, 7.6%     3,102, 7.5%
   DRC after routing                0               0
   ===============================  ==============  ==============

3 Flat timing
=============

The check read each group of the partition's constraints with a pattern
that stopped at the first ``]``, so ``src_b_data``, ``fma_b_data``,
``seq_valid``, ``seq_command``, ``config_bank_map`` and
``status_conflict`` were held to no budget. It now reads each list to its
closing brace and fails on a partition port in no group or in two. The
fault run ``check-fault-group`` takes ``config_bank_map`` out of
``spine_in`` and is caught:

.. code-block:: text

   pass  fault seen: FAIL u_pair_a ports in no group 8 0 besides clk, scan_en, test_mode: config_bank_map[*]

On W's placed levels the old check passed 398 items and the repaired one
422 (the same 4 failures of the unrepaired fast-corner hold at placement,
and no budget miss on the newly read ports).

R's top, laid out again, then failed two items of the repaired check at
SS:

.. code-block:: text

   FAIL  u_pair_a south_data outside delay, earliest         -25.6  >= -25 ps
   FAIL  u_pair_a_mirror south_data outside delay, earliest        -26.6  >= -25 ps

All of A's south outputs read -25.4 to -25.6 ps, ``fma_a_data`` as much
as ``fma_b_data``, so this was a miss of the new layout that the old check
would have shown too. The top's outputs count from the spine register at
the mean arrival, which was clocked 26 ps after A's mean register (308.1
against 282.0 ps at SS). Timed on the sign-off run's netlist and
parasitics with cells of the same footprint swapped in, an RVT leaf buffer
for A and A' moved them 11 ps and broke A's north minimum (-25.5 ps), while
two of the five spine root delay cells on SLVT passed every item, the
closest being B''s north inputs at -22.8 ps. R's top change stage now
makes that swap (``spine_delay_flavours``), whose footprint and pins are
the LVT cells', so no wire of the delay chain moves.

4 Results
=========

The verdicts of the eleven sign-off runs are given below. The frozen
configurations read ``tb/pending`` of commit 92a4321, which did not yet
list their coverage check, so they ended ``SIGNOFF FAIL`` on it; the row was
added in 9cd861a, and W's partition judged again with ``--only coverage``
read it as open.

.. code-block:: text

   SIGNOFF PASS opn_pair: 28 passed
   SIGNOFF PASS opn_pair_rf128: 28 passed
   SIGNOFF OPEN opn_top_eco (not signed off): 28 passed; open: ir, electrical
   SIGNOFF OPEN opn_top_rf128 (not signed off): 27 passed; open: ir, electrical
   SIGNOFF FAIL opn_pair_1200: 24 passed; failed: coverage; open: bench, mutants, gatesim
   SIGNOFF FAIL opn_pair_1200_lp: 24 passed; failed: coverage; open: bench, mutants, gatesim
   SIGNOFF FAIL opn_pair_wide: 24 passed; failed: coverage; open: bench, mutants, gatesim
   SIGNOFF FAIL opn_top_1200: 22 passed; failed: coverage; open: bench, mutants, gatesim, ir, electrical, levels
   SIGNOFF FAIL opn_top_1200_eco: 23 passed; failed: coverage; open: bench, mutants, gatesim, ir, electrical, levels
   SIGNOFF FAIL opn_top_1200_lp: 22 passed; failed: coverage; open: bench, mutants, gatesim, ir, electrical, levels
   SIGNOFF FAIL opn_top_wide: 22 passed; failed: coverage; open: bench, mutants, gatesim, ir, electrical, levels

The run also failed on two own checks of the frozen releases, which the
same fault stops: the revision's copy-cycle sweep (``snapshot_clear`` on
revision B's and release 1.3's sources) and release 1.3's hand mutants,
whose unchanged run fails. Both were listed in ``tb/pending`` after the
run. Every other own check passed on all six tops, flat timing with the
repaired check among them (426 passed on each). The figures of the changed
levels are given in the table below.

.. table:: Changed levels, before (r41) and after (r42)

   ==============================  =======================  =======================
   Figure                          1.12 GHz, r41 / r42      R, r41 / r42
   ==============================  =======================  =======================
   Partition setup, hold (SS, FF)  +19.1, +4.5 / +1.8,      +2.9, +8.0 / +10.8,
                                   +5.7 ps                  +6.7 ps
   Top setup, hold                 +50.5, +7.1 / +28.6,     +38.5, +6.0 / +46.1,
                                   +7.7 ps                  +7.2 ps
   Flat setup, hold                +50.5, +3.7 / +28.5,     +38.8, +6.0 / +28.8,
                                   +5.7 ps                  +6.6 ps
   Power, partition and top        42.14, 177.01 /          32.42, 139.29 /
                                   42.25, 177.50 mW         32.68, 140.34 mW
   Hold buffers, partition         7.2% / 7.8%              9.5% / 9.7%
   ==============================  =======================  =======================

After the run, ``make eco-checks-faults`` (16 fault runs) and ``make
GRADE=rf128 grade-checks-faults`` (17) passed, ``check-fault-group``
among them, and CI passed 8 of 8 steps in 949 s. Not run for release 1.7:
the fault runs of the frozen releases, ``make handoff`` and the release bars
of ``make release``.

