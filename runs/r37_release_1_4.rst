.. ==========================================================================
.. r37_release_1_4.rst: release run of release 1.4
.. ==========================================================================

==================================
r37: release run of release 1.4
==================================

The release run of release 1.4: a clean clone of commit 895da78 with an
empty build folder, ``make signoff SIGNOFF_FLAGS=--record`` from 19:58 to
21:54 (6,972 s, exit 0), then ``make checks-faults`` and ``make
handoff`` in the same folder. The layouts of releases 1.0 to 1.3 and of
revision B were built in three lanes side by side in 28 minutes; the sign-off
runs and own checks followed in three lanes, the 1.12 GHz lane with 4
threads a sign-off run, the grade's and the revision's lanes with 6. CI on
the same commit ran beside it (section 6).

1 Verdicts
==========

The verdict lines of the seven sign-off runs are given below.

.. code-block:: text

   SIGNOFF PASS opn_pair: 28 passed
   SIGNOFF PASS opn_pair_1200: 28 passed
   SIGNOFF PASS opn_pair_1200_lp: 28 passed
   SIGNOFF OPEN opn_top_eco (not signed off): 28 passed; open: ir, electrical
   SIGNOFF OPEN opn_top_1200 (not signed off): 27 passed; open: ir, electrical
   SIGNOFF OPEN opn_top_1200_eco (not signed off): 28 passed; open: ir, electrical
   SIGNOFF OPEN opn_top_1200_lp (not signed off): 27 passed; open: ir, electrical

The open rows are the tool rows of ``signoff/pending`` at every top:
``electrical:port_buffers`` (2,052 ports wired straight to partition pins)
and ``ir`` at the partitions' centre nodes, which revision B's top reads at
3.00% on ``VDD`` (``u_pair_b``) and 2.96% on ``VSS`` (``u_pair_b_mirror``),
down from 4.27% and 4.21% at release 1.3's top with the lower power. Both
were tried again with signoff 1.6d and are unchanged.

Every layout, netlist, parasitics file and view of releases 1.0 to 1.3 is
byte-equal to r34's (the partitions' DEF, netlist, SPEF, LEF, three Liberty
views and GDS; the tops' DEF, netlist, SPEF and GDS), the GDS files but for
their time stamps. Revision B's layouts are byte-equal to its last trial
in r36.

2 Revision B against release 1.3's base
=======================================

The figures of release 1.3's base (r34, the same layouts again in r37) and
of revision B are given in the table below. Setup, hold, power and drop are
the sign-off runs'; flat timing, clocks, shares and the top's grid share are
the project's own checks on the sign-off runs' netlists and parasitics.

.. table:: Release 1.3's base against revision B

   ==========================================  =========================  =========================
   Figure                                      Release 1.3 (base)         Revision B
   ==========================================  =========================  =========================
   Power, partition                            45.50 mW                   31.96 mW
   Power, top                                  191.65 mW                  137.79 mW
   Partition: internal, switching, leakage     32.26, 4.97, 0.55 mW       18.68, 5.01, 0.55 mW
   Partition: clock, sequential,               1.79, 4.72, 4.75 mW        1.79, 4.87, 4.77 mW
   combinational
   Partition: macro (four SRAMs)               34.24 mW                   20.52 mW
   Top: internal, switching, leakage           5.82, 3.81, 0.01 mW        5.97, 3.98, 0.01 mW
   Top: clock, sequential, combinational       1.49, 4.26, 3.90 mW        1.49, 4.24, 4.23 mW
   Top: macro (four partitions)                182.00 mW                  127.83 mW
   Setup (SS), partition and top               +20.6, +36.0 ps            +4.5, +33.9 ps
   Hold (FF), partition and top                +4.8, +3.9 ps              +6.8, +6.0 ps
   Flat setup (SS) and hold (FF)               +40.6, +3.9 ps             +37.4, +5.4 ps
   Clock insertion, largest (SS, FF)           323.5, 192.7 ps            328.8, 197.8 ps
   Skew over both levels (SS, FF)              58.3, 33.7 ps              38.7, 26.1 ps
   Spine skew (SS, FF)                         24.7, 20.7 ps              23.7, 19.5 ps
   Partition skew (SS, FF)                     38.5, 22.1 ps              30.0, 17.0 ps
   SRAM pins' lead over the registers' mean    12.6 to 30.1 ps            9.9 to 16.9 ps (SS),
                                               (flow's extraction)        3.6 to 10.4 ps (FF)
   Hold-buffer share, functional cells         8.3%, 1.9%                 8.8%, 1.9%
   SLVT share, functional cells                8.6%, 0.4%                 8.5%, 0.9%
   Cells placed, partition and top             21,912, 15,602             22,191, 15,670
   Logic cells, partition and spine            15,940, 9,224              16,151, 9,247
   Spares, partition and spine                 320, 240                   330, 240
   Cell area, partition and top                2,949.2, 2,439.3 um2       2,999.0, 2,476.7 um2
   Partition utilization, synthesis and final  53.7%, 66.4%               54.1%, 67.3%
   Partition drop, VDD and VSS                 0.337%, 0.467%             0.272%, 0.280%
   Top share of drop, worst instance           1.192%, 1.124%             0.716%, 0.675%
   Both levels, worst instance                 1.529%, 1.591%             0.988%, 0.955%
   ==========================================  =========================  =========================

The four SRAMs of a partition fell from 26.52 mW to 12.81 mW of Liberty
power (6.63 to 3.20 mW each), as the gated clock pins toggle at 46.8% of
the edges, and the eight gates draw 0.09 mW. The logic is within 0.2 mW of
release 1.3's, and the spine's within 0.4 mW. Both goals are met with room:
2.0 mW at the partition and 8.7 mW at the top.

The partition's skew over all sinks came back to 30.0 ps (29.1 ps in
release 1.2), because its SRAM pins now lead by 11.1 to 18.9 ps at the slow
corner in the flow's extraction, against 12.6 to 30.1 ps in r34 (run r36,
section 2). The registers alone spread by 26.4 ps in the flow's extraction,
against 17.7 ps in r34 and 20.7 ps in release 1.2, and now set the skew. The
top's hold came back to +6.0 ps (7.8 ps in release 1.2) with the spare
flip-flops off the tree builder's sinks (r36, section 3). The partition's
setup, +4.5 ps, is its thinnest figure: the worst paths run from the
partition's input ports ``seq_command`` and ``config_bank_map`` to
registers of the exchange that the tree clocks early.

3 Own checks
============

Every own check passed on the four tops. On revision B's top: scan shift
28 and 118 passed, reset 11, flat timing 400, clocks 48 (the 38 of release
1.3 and the ten items of the gated SRAM clocks), cell shares 4, top grid
share 22, port buffers 11, and the floorplan and scan rules 28 and 25, the
``SRAM port gates`` item among them (8 gates, at most 1.6 um from their
pins). ``make GRADE=1200_lp revision-checks`` caught five of the six hand
mutants of the gates and kept the listed survivor, and ``clear_sweep`` and
``snapshot_clear`` passed with seeds 1 and 2 on revision B and on release
1.3's change. The 1.12 GHz lane's checks and release 1.3's passed as in
r34 (the credit guard's nine mutants caught, the change's 15 of 16 and one
listed survivor).

4 Function of revision B
========================

Both sign-off runs of revision B passed the bench (the locked bench with
both bench patches, twelve runs at the top), the gate-level runs from three
random starts and all ones (24 of 24 at the top), equivalence to the
synthesized netlist and to the RTL (3,283 and 3,130 registers), the
crossing check with the clear bit listed as qualified, and coverage (98.9%
of lines and 98.6% of branches in the partition, 98.2% and 97.7% at the
top; every line and branch of the SRAM wrapper and its gates is covered).
The command's mutant draws caught 28 of 30 and 16 of 20 in the partition
and 29 of 30 and 18 of 20 at the top; the survivors are those of the
earlier releases, with their reasons in *eupheme-opn verification*.

5 After the sign-off runs
=========================

``make checks-faults`` ran from 21:56 to 22:07 (701 s, exit 0), beside
``make handoff``: 7 passed, 0 failed (1.12 GHz), 12 passed, 0 failed (the
grade's base), 12 passed, 0 failed (the change) and 12 passed, 0 failed
(revision B). Revision B's fault runs include the new ones: the floorplan
check's ``SRAM port gates`` item failed with three faults (a gate 13.4 um
from its pin, an enable on the other port's net, a test pin tied off), the
clock check's ``SRAM lead`` failed at -8.2 ps on the stock tree, and
``SRAM clock pins on gates`` read 0 of 32 on release 1.3's levels.

``make handoff`` ran from 21:56 to 22:09 (746 s, exit 0) and wrote 28 views
and a manifest into each of ``build/handoff``, ``build/handoff_1200`` (the
grade's top from the change) and ``build/handoff_1200_lp``. The manifests
name commit 895da78 with an uncommitted change, the rows that
``--record`` wrote into ``runs/signoff.csv``, which landed after it.

6 Release bars
==============

The release bars of revision B's two configurations ran after the sign-off
runs, with the command of ``make release`` at 4 threads each, side by side
with ``make checks-faults`` and ``make handoff``:

.. code-block:: text

   SIGNOFF PASS opn_pair_1200_lp: 29 passed
   SIGNOFF FAIL opn_top_1200_lp (not signed off): 28 passed; failed: ir, electrical

The top fails on the two tool rows alone, which the bars count as
failures. The bars of the other five configurations were not run again:
their layouts are byte-equal to r34's, whose bars gave the partitions PASS
and the tops FAIL on the tool rows alone (r32, r34).

7 CI
====

CI ran twice with an empty HOME on clean clones. On 895da78, started beside
the release run at 19:59, it passed 8 of 8 steps in 1,939 s under that load.
On 0f1dbda (two commits of documents and records after 895da78), on a quiet
machine after the release bars, it passed 8 of 8 steps in 1,200 s: the
first step with its seven jobs 469 s, mutants and coverage 438 s, the
partition's placement 65 s, its floorplan check 4 s, equivalence 12 s, its
early run 136 s, the top's synthesis 18 s and its early run 58 s. The run
sits at the 20 minutes that CI aims at, with the revision's two jobs inside
the first step; the revision's top and its own checks are left to the whole
sign-off run.
