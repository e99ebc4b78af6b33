.. ==========================================================================
.. r39_release_1_5.rst: release run of release 1.5
.. ==========================================================================

==================================
r39: release run of release 1.5
==================================

The release run of release 1.5: a clean clone of commit ccd06dd with an
empty build folder, ``make signoff SIGNOFF_FLAGS=--record`` from 01:20 to
03:38 (8,263 s, exit 0), then ``make checks-faults`` and
``make handoff`` in the same folder, and W's release bars. The layouts of
releases 1.0 to 1.4 and of derivative W were built in four lanes side by
side; the sign-off runs and own checks followed in four lanes, the
1.12 GHz lane with 4 threads a sign-off run and the others with 6, on 15
cores.

1 Verdicts
==========

The verdict lines of the nine sign-off runs are given below.

.. code-block:: text

   SIGNOFF PASS opn_pair: 28 passed
   SIGNOFF PASS opn_pair_1200: 28 passed
   SIGNOFF PASS opn_pair_1200_lp: 28 passed
   SIGNOFF PASS opn_pair_wide: 28 passed
   SIGNOFF OPEN opn_top_eco (not signed off): 28 passed; open: ir, electrical
   SIGNOFF OPEN opn_top_1200 (not signed off): 27 passed; open: ir, electrical
   SIGNOFF OPEN opn_top_1200_eco (not signed off): 28 passed; open: ir, electrical
   SIGNOFF OPEN opn_top_1200_lp (not signed off): 27 passed; open: ir, electrical
   SIGNOFF OPEN opn_top_wide (not signed off): 27 passed; open: ir, electrical

The open rows are the tool rows of ``signoff/pending`` at every top:
``electrical:port_buffers`` (2,052 ports wired straight to partition pins)
and ``ir`` at the partitions' centre nodes, which W's top reads at 2.71% on
``VDD`` and 2.33% on ``VSS``, both at ``u_pair_b``. Both rows were tried
again with signoff 1.6d on every top and are unchanged.

Every layout, netlist, parasitics file and view of releases 1.0 to 1.4 is
byte-equal to r37's: 49 of 49 files (the partitions' DEF, netlist, SPEF,
LEF, three Liberty views and GDS; the tops' DEF, netlist, SPEF and GDS;
the change's DEF), the GDS files but for their time stamps. W's partition
is byte-equal to the rebuild of r38 (section 5 of its record).

2 Derivative W against revision B
=================================

The figures of revision B (r37, the same layouts again in r39) and of W
are given in the table below. Setup, hold, power and drop are the sign-off
runs'; flat timing, clocks, shares and the top's grid share are the
project's own checks on the sign-off runs' netlists and parasitics. The
registers' spread is the range of the partition's flip-flop clock arrivals
at the slow corner with the constraints' derates and the flow's extracted
parasitics, spares left out.

.. table:: Revision B against derivative W

   ==========================================  =========================  =========================
   Figure                                      Revision B                 Derivative W
   ==========================================  =========================  =========================
   Die                                         283.392 x 123.120 um,      324.000 x 108.000 um,
                                               2.3 to 1                   3.0 to 1
   Partition                                   51.408 x 118.800 um        59.184 x 103.680 um
                                               (6,107 um2)                (6,136 um2)
   Spine, channels                             38.016 um, 9.696 um        43.632 um, 10.656 um
   SRAM arrangement                            one column of four at the  two columns of two at the
                                               outer edge                 outer edge, rows at the
                                                                          core's ends, 10.864 um
                                                                          band
   Spine-edge pins of the partition            597                        547 (scan and test pins at
                                                                          the corners)
   Exchange wire span, A's edge to the spine   70.8 um                    80.5 um
   M6 over B: free tracks, wires crossing      1,282, 666                 1,117, 425
   Global-route overflow, partition and top    0, 0 (5% reserve)          0, 0 (5% reserve)
   Setup (SS), partition and top               +4.5, +33.9 ps             +10.7, +41.5 ps
   Hold (FF), partition and top                +6.8, +6.0 ps              +5.0, +6.6 ps
   Flat setup (SS) and hold (FF)               +37.4, +5.4 ps             +39.6, +5.0 ps
   Partition registers' spread, mean (SS)      26.4 ps, 186.5 ps          18.0 ps, 169.9 ps
   Clock insertion, largest (SS, FF)           328.8, 197.8 ps            309.9, 185.8 ps
   Skew over both levels (SS, FF)              38.7, 26.1 ps              37.8, 28.2 ps
   Spine skew (SS, FF)                         23.7, 19.5 ps              26.5, 19.6 ps
   Partition skew (SS, FF)                     30.0, 17.0 ps              28.4, 22.8 ps
   Partition clock pins apart (SS, FF)         3.4, 3.8 ps                2.8, 5.3 ps
   SRAM pins' lead over the registers' mean    9.9 to 16.9 ps (SS),       14.8 to 19.4 ps (SS),
                                               3.6 to 10.4 ps (FF)        11.1 to 14.7 ps (FF)
   Hold-buffer share, functional cells         8.8%, 1.9%                 9.2%, 1.7%
   SLVT share, functional cells                8.5%, 0.9%                 11.8%, 0.1%
   Cells placed, partition and top             22,191, 15,670             22,617, 15,037
   Spares, partition and spine                 330, 240                   330, 240
   Cell area, partition and top                2,999.0, 2,476.7 um2       3,016.1, 2,432.6 um2
   Utilization of the partition                54.1% at synthesis,        53.9% at synthesis,
                                               67.3% final                67.5% final
   Drop, partition (sign-off)                  0.272% VDD, 0.280% VSS     0.284% (worst rail)
   Drop, top's share and sum (worst instance)  0.716%, 0.988% VDD         0.950%, 1.214% VDD
                                               0.675%, 0.955% VSS         0.754%, 1.038% VSS
   Power, partition and top                    31.96, 137.79 mW           32.23, 138.80 mW
   Partition: clock, sequential,               1.79, 4.87, 4.77 mW        2.20, 4.61, 4.90 mW
   combinational
   ==========================================  =========================  =========================

W's partition keeps revision B's netlist and spares; its worst setup runs
from ``exchange_in_data`` to ``u_exchange.receive_data`` (+10.7 ps), no
longer from ``seq_command`` and ``config_bank_map``, and its worst hold
from ``scan_in[0]`` to the first register of its chain (+5.0 ps). Its
registers spread by 18.0 ps against revision B's 26.4 ps, since the SRAM
clock taps no longer load the trunks, and its clock tree draws 0.41 mW more
for its wider outline. Its 33 spare flip-flops hang on 25 leaf nets, at
most 25.2 um from the leaf buffer (13.3 um in revision B, where five shared
one leaf). At the top three grid clusters' flip-flops stand beside a
register of the ungated tree, and the 24 spare flip-flops hang at most
35.6 um from their leaf buffer, against 59.1 um in revision B. The top's
share of the drop rose from 0.72% to 0.95% on ``VDD``, within its 1.5%:
the M8 feeds keep revision B's pattern, and the partitions are 15 um lower
and 8 um wider.

3 Own checks
============

Every own check passed on all five tops. On W: scan shift 28 and 118
passed, reset 11, flat timing 400 (every partition budget met at every edge
of all four instances at SS and FF), clocks 48 (with the gated SRAM items),
cell shares 4, top grid share 22, port buffers 11, floorplan and scan rules
29 and 25 with W's own rules (``SRAM arrangement``, ``spine edge
keep-out``: 0 cells, ``density inner staging band``: 64.2% of 65%, ``die
size``: 324.000 x 108.000 um).

The revision checks passed as in r37: five of the six SRAM gate mutants
caught and the sixth a listed survivor, and ``clear_sweep`` and
``snapshot_clear`` passing on revision B and on release 1.3's change.

``make checks-faults`` afterwards passed 7/0 (1.12 GHz), 12/0 (1.20 GHz
base), 12/0 (change in metal), 12/0 (revision B) and 13/0 (W) in 827 s. W's
run adds ``check-fault-floorplan-wide``, in which every new floorplan item
failed on its bad copy, for example:

.. code-block:: text

   pass  fault seen: FAIL SRAM arrangement 4 macros, columns at x [0.432], ...
   pass  fault seen: FAIL spine edge keep-out 1 cells within 1.080 um of the 376 east end caps, ...
   pass  fault seen: FAIL die size 248.400 x 108.000 um, 2.30 to 1 (plan 324.000 x 108.000)
   pass  fault seen: FAIL spine span 39.744 um between B and B', 18.432 um less two channels (at least 40.1)

``make handoff`` wrote 28 files and a manifest into each of
``build/handoff``, ``handoff_1200``, ``handoff_1200_lp`` and
``handoff_wide`` in 874 s, beside the fault runs.

4 Release bars
==============

W's release bars were run with the command of ``make release``, side by
side with 4 threads each, while the fault runs and the hand-off ran:

.. code-block:: text

   SIGNOFF PASS opn_pair_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL opn_top_wide (not signed off): 28 passed; failed: ir, electrical; not applicable: frozen, antenna, rebuilt, faults

The bars count the tool rows as failures, so W's top fails them on those
two rows alone, as revision B's top did in r37.

5 CI
====

CI ran from a clean clone of commit f2d7791 (whose checks are those of
ccd06dd) with an empty HOME, on the quiet machine after the bars:

.. code-block:: text

   == benches-grade passed in 539 s
   == eco-mutants-coverage passed in 507 s
   == pair-place passed in 51 s
   == pair-check passed in 2 s
   == pair-early passed in 84 s
   == top-synth passed in 17 s
   == top-early passed in 49 s
   8 passed, 0 failed
   ci exit 0 after 1259 s

The equivalence step, left out above, passed in 10 s. That is 59 s over
the 20-minute aim. The first step's longest job is still
revision B's bench, which ended 536 s after the step began; W's job ended
after about 240 s, and its placement and early run took cores from the
benches beside it (469 s for the step in release 1.4). The mutant and
coverage step does the same work as in release 1.4 and took 507 s against
438 s.

6 Not run and open
==================

- The release bars of the seven configurations of releases 1.0 to 1.4 were
  not run again, since their layouts are byte-equal to r37's.
- W's partition sign-off run at the 11 ps hold margin in r38 was stopped
  after its timing checks; this run's is the whole one.
- The tool rows stand open at every top, with their stand-ins passing.
- W's partition hold buffers take 9.2% of its functional cell area, close
  to the 10% share, and its inner staging band holds 64.2% against the
  floorplan check's 65%.
- Revision B's own layout keeps its 26.4 ps register spread and its far
  spine spare flip-flops, as its release requires; the fixes are W's alone.
- W's bench, mutants and coverage ran in the sign-off runs of this run,
  not in CI.
- CI took 1,259 s, over the 20-minute aim by 59 s.
