.. ==========================================================================
.. r32_release_1_2.rst: release 1.2 run from a clean checkout
.. ==========================================================================

=============================================
r32: release 1.2 run from a clean checkout
=============================================

Commit 403a6b1 was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_FLAGS=--record`` ran there, followed by
``make checks-faults``, ``make handoff`` and the release bars. ``make
signoff`` built the layouts of both speed grades side by side (release 1.0's
partition and top with the release 1.1 ECO at 1.12 GHz; both levels of the
1.20 GHz grade from release 1.1's sources), ran the four whole sign-off runs
one at a time, and ran the own checks of each grade. It started at 08:29
and ended at 10:21 (6,749 s) with no failed step: its log holds no make
error, every verdict and every closing line below.

Verdicts
========

The verdict lines of ``make signoff``, as printed, are the following. Its
``--record`` writes the figures into ``runs/signoff.csv`` in place of
comparing them.

.. code-block:: text

   SIGNOFF PASS opn_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN opn_top_eco (not signed off): 28 passed; open: ir, electrical; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS opn_pair_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN opn_top_1200 (not signed off): 27 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Both partitions are signed off. Both tops are OPEN on exactly the two rows
whose reasons start with ``tool:`` and every other check passes. The tool rows
of the 1.20 GHz top, as its sign-off run printed them:

.. code-block:: text

   OPEN  electrical   12 of 13 items passed
         fail port_buffers: 2052 ports meet logic with no buffer or pad between
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 4.25 % (at most 1.5), 29.7 mV at u_pair_b (85.866, 61.56)
         fail drop/VSS: 4.1946 % (at most 1.5), 29.4 mV at u_pair_b_mirror (198.029, 61.56)

The grade's top runs one check fewer than the ECO's, because it has no
``[frozen]`` table. Its ``gatesim`` passed all 22 runs and ``levels`` read
the grade's partition run as PASS on the same GDS and RTL.

The 1.12 GHz levels are those of release 1.1 byte for byte: the synthesized
and final netlists, the final DEF files, the partition's SPEF, LEF and timing
views are equal to r30's, and the GDS files differ only in the time stamps
of their library and structure headers. Every sign-off figure of
``opn_pair`` and ``opn_top_eco`` equals r30's.

Own checks
==========

``make eco-checks`` (1.12 GHz, ``build/checks_eco``) and ``make GRADE=1200
grade-checks`` (1.20 GHz, ``build/checks_1200``) ran in ``make signoff``
after the sign-off runs of their levels. Every check passed at both grades,
as the closing lines in the table below show.

.. table:: Own checks of both grades, run r32

   ====================  ====================  ====================
   Target                1.12 GHz              1.20 GHz
   ====================  ====================  ====================
   ``eco-mutants``       9 of 9 caught         not run (release 1.1's sources)
   ``pair-scan-sim``     28 passed, 0 failed   28 passed, 0 failed
   ``top-scan-sim``      118 passed, 0 failed  118 passed, 0 failed
   ``reset-xcheck``      11 passed, 0 failed   11 passed, 0 failed
   ``flat-timing``       400 passed, 0 failed  400 passed, 0 failed
   ``clock-check``       38 passed, 0 failed   38 passed, 0 failed
   ``cell-shares``       4 passed, 0 failed    4 passed, 0 failed
   ``top-grid-share``    22 passed, 0 failed   22 passed, 0 failed
   ``port-buffers``      11 passed, 0 failed   11 passed, 0 failed
   ``pair-check``        20 passed, 0 failed   20 passed, 0 failed
   ``top-check``         17 passed, 0 failed   17 passed, 0 failed
   ====================  ====================  ====================

Afterwards in the same folder ``make checks-faults`` ran the fault runs of
both grades in 450 s: 7 passed, 0 failed at 1.12 GHz and 8 passed, 0
failed at 1.20 GHz, with the grade's fault on a budget that names an unset
variable among them. ``make handoff`` wrote 28 files into ``build/handoff``
and 28 into ``build/handoff_1200`` in 757 s, each set with its manifest, and
copied the flat timing (400 passed, 0 failed) and clock results (38 passed,
0 failed) of each grade. The release bars ran the
four configurations of ``make release`` with the same commands, two at a
time, one lane for each grade, and gave the following verdicts.

.. code-block:: text

   SIGNOFF PASS opn_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL opn_top_eco (not signed off): 29 passed; failed: ir, electrical; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS opn_pair_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL opn_top_1200 (not signed off): 28 passed; failed: ir, electrical; not applicable: frozen, antenna, rebuilt, faults

The lane of 1.12 GHz took 1,297 s and 1,728 s, the lane of 1.20 GHz 1,428 s
and 1,766 s, while the fault runs and the hand-off ran beside them. The
release bars compare every figure with ``runs/signoff.csv``, into which
``make signoff`` had recorded the grade's figures; the hand-off manifests
therefore name commit 403a6b1 with uncommitted changes, which are those
records, now committed.

The release bars count every open row as a failure, so both tops fail them
on their two tool rows, as release 1.0's and 1.1's tops did.

893 ps against 833 ps
=====================

The figures of both grades from the same run are given in the table below.
Setup, hold, power, drop and cells are the sign-off runs'; flat timing,
clocks and shares the own checks'.

.. table:: 1.12 GHz (893 ps) against 1.20 GHz (833 ps), run r32

   ===========================================  ======================  ======================
   Figure                                       893 ps                  833 ps
   ===========================================  ======================  ======================
   Partition setup, slow corner                 +19.1 ps                +7.5 ps
   Partition hold, fast corner                  +4.5 ps                 +4.2 ps
   Top setup, partitions by their views         +50.5 ps                +42.9 ps
   Top hold                                     +7.1 ps                 +7.8 ps
   Flat setup, all four instances (SS)          +50.5 ps                +35.2 ps
   Flat hold, all four instances (FF)           +3.7 ps                 +4.2 ps
   Clock insertion, largest (SS / FF)           317.6 / 188.1 ps        313.5 / 192.9 ps
   Skew over both levels (SS / FF)              60.3 / 37.8 ps          31.7 / 27.4 ps
   Partition skew (SS)                          42.6 ps                 29.1 ps
   Spine skew (SS / FF)                         13.9 / 17.0 ps          19.5 / 20.8 ps
   Partition clock pins apart (SS / FF)         1.9 / 6.0 ps            2.7 / 7.0 ps
   SLVT share, partition / top                  6.4% / 0.3%             8.2% / 0.1%
   Hold-buffer share, partition / top           7.2% / 1.6%             7.9% / 1.7%
   Partition cells placed / logic               20,989 / 15,939         21,222 / 15,940
   Partition cell area                          2,869.7 um2             2,900.8 um2
   Top cells placed / logic                     14,646 / 9,220          15,511 / 9,226
   Top cell area                                2,291.4 um2             2,399.7 um2
   Partition utilization                        65.1%                   65.6%
   Partition power (workload)                   42.1 mW                 45.3 mW
   Block power (workload)                       177.0 mW                190.9 mW
   Partition drop, VDD / VSS                    0.315% / 0.436%         0.337% / 0.467%
   Top share, worst instance, VDD / VSS         1.113% / 1.048%         1.192% / 1.125%
   Both levels, worst instance, VDD / VSS       1.428% / 1.485%         1.529% / 1.592%
   Sign-off drop at the top (tool rows)         3.95% / 3.90%           4.25% / 4.19%
   ===========================================  ======================  ======================

The grade takes its 60 ps from the partition's setup, which falls by
11.6 ps, and from the flat relation, which falls by 15.3 ps; the rest was
margin. The new clock trees are tighter than release 1.0's, so the skew
over both levels halves. The SLVT padding of the spine outputs adds 1.8
points of SLVT share and 0.7 points of hold-buffer share. Power rises with
the clock, 7.5% at the partition and 7.8% for the block, and the drops with
it.

Failing runs on the way
=======================

The trial layouts of r31 and the runs after them failed as the table below
gives, each with its cause and fix.

.. table:: Failing runs

   ===========================================  ==============================================  ==============================================
   Run                                          Failure                                         Fix
   ===========================================  ==============================================  ==============================================
   Partition t1 and t2, top t1 and t2 (r31)     Setup -2.1 ps on the padded spine outputs;      SLVT hold padding of the same footprint; no
                                                global route overflow of 1 and 4 tracks         global-route reserve on M6 and M7 over the
                                                                                                partitions (r31)
   Own flat timing on the grade's placed        "partition constraints unread: group            Flat timing reads a budget that names a
   levels                                       spine_out has no max delay": the grade's        variable the file sets to a number, and
                                                constraints give two maxima by variable         fails where it is unset (a fault run added)
   Whole sign-off of ``opn_top_1200``           ``gatesim`` 11 of 22: seed 2 of every bench     ``grade/assertion_arming.patch``: the checks
   (development run)                            run stopped at 2.0 ns on "beat command with     arm after three cycles of reset; the
                                                unused kind 7" in ``u_pair_a_mirror``; the      netlists stay byte-equal, and ``gatesim``
                                                reset path's registers power up at random and   passes 22 of 22 in r32
                                                the checks armed on the first low sample
   CI on commit 403a6b1                         The grade's bench and placement jobs both       Each make writes its own temporary checksum
                                                rewrote ``build/src_1200.sum.new``, and one     file (commit 2a0eeb9), and the bench job no
                                                removed it under the other                      longer makes the sources (commit 52e9770)
   ===========================================  ==============================================  ==============================================

The arming patch was read, after it was written, by a reviewer with no part
in it. The review confirmed the cause with all eight power-up states of the
reset path's three registers (only stage1 = 1, stage2 = 1, fan-out = 0
fails, at 2.0 ns), ran the RTL bench in 240 runs with random power-up seeds (13
failures before the patch, none after), found the synthesized netlists
unchanged, and found the copied comment wrong for the spine's modules,
whose reset path has two registers, not three; commit 4af9fb3 corrected the
comments.

The partition's development sign-off run failed only ``record``, because it
ran without ``--record`` on new layouts, and the top's failed ``levels``
through it; both pass in r32.

Commits after 403a6b1
=====================

The commits after 403a6b1 change documents, CI, the name of the checksums'
temporary file and comments in ``grade/assertion_arming.patch``. None changes
a netlist, a layout or a figure of this run. CI ran on a clean clone of
4af9fb3 with an empty HOME: 8 steps passed, 0 failed, in 923 s, while the
release run was signing off the 1.12 GHz top on the same machine.
