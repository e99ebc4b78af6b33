.. ==========================================================================
.. r34_release_1_3.rst: release run of release 1.3
.. ==========================================================================

==================================
r34: release run of release 1.3
==================================

The release run of release 1.3: a clean clone of commit dbd9a01 with an
empty build folder, ``make signoff SIGNOFF_FLAGS=--record`` from 14:47 to
16:46 (7,154 s, exit 0), then ``make checks-faults`` and ``make handoff`` in
the same folder. The layouts of both grades were built side by side in 13
minutes, then the two sign-off lanes ran side by side: the 1.12 GHz lane with
4 threads a run, the 1.20 GHz lane with 8. CI on the same commit ran beside
the first hour of it.

1 Verdicts
==========

The five sign-off runs ended as listed below.

.. code-block:: text

   SIGNOFF PASS opn_pair: 28 passed
   SIGNOFF OPEN opn_top_eco (not signed off): 28 passed; open: ir, electrical
   SIGNOFF PASS opn_pair_1200: 28 passed
   SIGNOFF OPEN opn_top_1200 (not signed off): 27 passed; open: ir, electrical
   SIGNOFF OPEN opn_top_1200_eco (not signed off): 28 passed; open: ir, electrical

Each run reports ``record`` as not applicable, because ``--record`` wrote
its figures into ``runs/signoff.csv``. The open rows are the tool rows of
``signoff/pending``: ``electrical:port_buffers`` and ``ir:drop/VDD``,
``ir:drop/VSS`` at each top.

The change's ``[frozen]`` table passed every item with 0 changes: base
layers, pins, pin order, outline, ports, clock tree, and V5, M6, V6, M7,
V7, M8, V8 and M9. Its goals read 0 cells added, removed, moved and
resized, and 87 nets rerouted. ``equiv`` and ``rtl`` proved the change's
final netlist equal to the patched RTL. The bench passed 16 of 16 items on
the patched RTL and ``gatesim`` 24 of 24 on its netlists, the run
``snapshot_clear`` among them. Its mutant draw caught 29 of 30 and 18 of
20, and its three survivors are release 1.1's (numbered 28, 105 and 106 in
this draw).

The 1.12 GHz results repeat r30 and r32: partition setup +19.1 ps and hold
+4.5 ps, the ECO's top setup +50.5 ps, hold +7.1 ps, 177.0 mW, drop 3.95%
and 3.90% at the tool rows, 23 cells added and none moved.

2 Own checks
============

Every own check of ``make signoff`` passed at both grades and on all three
tops, as listed below.

.. table:: Own checks of r34

   ======================================  ================  ================  ================
   Check                                   ``opn_top_eco``   ``opn_top_1200``  ``opn_top_1200_eco``
   ======================================  ================  ================  ================
   Hand mutants of the change              9 of 9            none              15 of 16, 1 listed
                                                                               survivor
   Scan shift, partition and top           28/0, 118/0       28/0, 118/0       28/0, 118/0
   Reset four-state run                    11/0              11/0              11/0
   Flat timing                             400/0             400/0             400/0
   Clocks                                  38/0              38/0              38/0
   Cell shares                             4/0               6/0               6/0
   Top grid share                          22/0              22/0              22/0
   Port buffers                            11/0              11/0              11/0
   Floorplan and scan rules, placed        20/0, 17/0        27/0, 25/0        (the base's)
   ======================================  ================  ================  ================

The change's hand mutant 15 (``PLAN_MISMATCH`` cleared over its copy-cycle
event) survives as listed in ``tests/cases/snapshot_clear_mutants/survivors``:
a correct design never sets the bit, and the bench reads only the ports.

3 Spare plan and the change
===========================

The spare plan was checked on the placed top with spares by the change's
own edit script (``make GRADE=1200 eco13-plan``), before routing; the
stage itself repeats the check on the routed top. In r34 every gate of the
change lay within 15.6 um of every pin it joins, and each kind keeps at
least as many free spares within 30 um of the change's pins as the change
took, as the table below gives.

.. table:: Spares used by the change, r34

   ======  ====  ==================  ======================================
   Kind    Used  Free, in the spine  Free within 30 um of the change's pins
   ======  ====  ==================  ======================================
   AND2    12    36                  24
   AO22    6     18                  12
   BUF     4     20                  15
   INV     7     41                  29
   NAND2   4     20                  14
   NOR2    7     17                  11
   SDFF    1     23                  17 (one of them on ``ring_clk``)
   ======  ====  ==================  ======================================

The change used 40 spare gates and the ring-clock spare flip-flop
``spare_009_sdff0``, 10.1 um from its farthest pin. It touched 87 nets (40
new, 47 rewired). They were routed with every other wire held, on M2 to M5,
with no violation. The masks that changed are V1, M2, V2, M3, V3, M4, V4 and
M5; M1 and every layer from V5 up are unchanged.

4 Release 1.2 against release 1.3
=================================

The figures of release 1.2's grade (r32), release 1.3's base with spares and
its change in metal (both r34) are given in the table below.

.. table:: The 1.20 GHz grade in r32 and r34

   ====================================  ==================  ==================  ==================
   Figure                                r32, no spares      r34, base           r34, change
   ====================================  ==================  ==================  ==================
   Partition setup, SS                   +7.5 ps             +20.6 ps            (the base's)
   Partition hold, FF                    +4.2 ps             +4.8 ps             (the base's)
   Top setup, SS                         +42.9 ps            +36.0 ps            +38.0 ps
   Top hold, FF                          +7.8 ps             +3.9 ps             +3.9 ps
   Flat setup, SS                        +35.2 ps            +40.6 ps            +40.6 ps
   Flat hold, FF                         +4.2 ps             +3.9 ps             +3.9 ps
   North inputs, earliest arrival        0.5 ps over -25 ps  4.5 ps over -25 ps  4.5 ps over -25 ps
   Clock insertion, SS                   313.5 ps            323.5 ps            323.5 ps
   Skew over both levels, SS             31.7 ps             58.3 ps             58.3 ps
   Spine skew, SS                        19.5 ps             24.7 ps             24.4 ps
   Partition skew, SS                    29.1 ps             38.5 ps             (the base's)
   SLVT share, partition and top         8.2%, 0.1%          8.6%, 0.4%          8.6%, 0.4%
     with spares                         none                8.4%, 0.4%          8.4%, 0.4%
   Hold-buffer share, partition and top  7.9%, 1.7%          8.3%, 1.9%          8.3%, 1.9%
     with spares                         none                8.2%, 1.9%          8.2%, 1.9%
   Cells, partition and top (placed)     21,222, 15,511      21,912, 15,602      21,912, 15,602
   Spares and tie cells                  none                352, 264            (the base's, 41
                                                                                 of them used)
   Cell area, partition and top          2,900.8, 2,399.7    2,949.2, 2,439.3    2,949.2, 2,439.3
                                         um2                 um2                 um2
   Partition utilization                 65.6%               66.4%               66.4%
   Power, partition and top              45.3, 190.9 mW      45.5, 191.6 mW      45.5, 191.6 mW
   Partition drop, VDD and VSS           0.337%, 0.467%      0.337%, 0.467%      (the base's)
   Top share of drop, worst instance     1.192%, 1.125%      1.192%, 1.124%      1.192%, 1.124%
   Both levels, worst instance           1.529%, 1.592%      1.529%, 1.591%      1.529%, 1.591%
   Tool rows of drop, VDD and VSS        4.25%, 4.19%        4.27%, 4.21%        4.27%, 4.21%
   Masks changed                         none                none                V1 to V4, M2 to M5
   Nets rerouted                         none                none                87
   ====================================  ==================  ==================  ==================

The spares cost the top 6.9 ps of setup and 3.9 ps of hold at sign-off,
and raised the skew over both levels from 31.7 to 58.3 ps and the
partition's skew from 29.1 to 38.5 ps of its 50 ps share. The partition
gained 13.1 ps of setup, because its placement was spread again around the
clusters (run r33). The thin margins of release 1.2 were watched: the
partition's setup margin grew, the north inputs' minimum margin grew from
0.5 to 4.5 ps, and the partition's drop stayed at 0.467% of its 0.5%.

5 After the sign-off runs
=========================

``make checks-faults`` and ``make handoff`` ran side by side in the same
folder after ``make signoff``.

- ``make checks-faults``: exit 0 after 511 s. Every fault was seen: 7
  passed, 0 failed at 1.12 GHz; 12 passed, 0 failed on the 1.20 GHz base
  (with the new spare, share, spare-plan and mutant-list faults); 12
  passed, 0 failed with the change's top.
- ``make handoff``: exit 0 after 481 s, 28 files in ``build/handoff`` and 28
  in ``build/handoff_1200``, the 1.20 GHz top's from the change; the copied
  clock results read 38 passed, 0 failed.

The release bars were run, with the same commands as ``make release``, for
the three 1.20 GHz configurations, side by side with 6, 5 and 4 threads.
The bars of ``opn_pair`` and ``opn_top_eco`` were not run again: their
sources and scripts are unchanged and their sign-off verdicts and figures
repeat r32's to the digit, whose bars gave
``SIGNOFF PASS opn_pair: 29 passed`` and failed ``opn_top_eco`` on the two
tool rows alone. The results are given in section 6.

6 Release bars
==============

The three bars ended as listed below. Each ``record`` item passed against
the figures that ``make signoff`` had recorded (18 of 18 at the tops, 17 of
17 at the partition).

.. code-block:: text

   SIGNOFF PASS opn_pair_1200: 29 passed
   SIGNOFF FAIL opn_top_1200 (not signed off): 28 passed; failed: ir, electrical
   SIGNOFF FAIL opn_top_1200_eco (not signed off): 29 passed; failed: ir, electrical

The two tops fail the bars on the tool rows alone, which the bars count as
failures: ``electrical:port_buffers`` and ``ir:drop/VDD``, ``ir:drop/VSS``
(section 1).
