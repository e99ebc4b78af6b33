.. ==========================================================================
.. r30_release_1_1.rst: release 1.1 run from a clean checkout
.. ==========================================================================

=============================================
r30: release 1.1 run from a clean checkout
=============================================

Commit 7dfcf9d was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_FLAGS=--record``, ``make handoff`` and the release
bars (``make release``) ran there. ``make signoff`` built the partition and
release 1.0's top from the RTL to GDS, applied the release 1.1 ECO to the
top's final database, ran the whole sign-off runs of the partition and of
the ECO's top, and ran every own check on them (``make eco-checks``). It
ended with status 0 after 3,643 s, 329 s more than r28, for the ECO stage,
the synthesis of the patched RTL and the longer bench.

Verdicts
========

The verdict lines, as printed, are the following.

.. code-block:: text

   SIGNOFF PASS opn_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN opn_top_eco (not signed off): 28 passed; open: ir, electrical; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS opn_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL opn_top_eco (not signed off): 29 passed; failed: ir, electrical; not applicable: antenna, rebuilt, faults

The first two come from ``make signoff``, whose ``--record`` writes the
figures into ``runs/signoff.csv`` in place of comparing them, and the last
two from the release bars (``make release``, 2,980 s), which compare them
with the record and allow nothing open. The partition is signed off, with
every figure of r28 repeated to the digit. The
ECO's top is OPEN on exactly the rows of release 1.0's top, whose reasons
start with ``tool:``, and every other check passes, ``frozen`` among them.

.. code-block:: text

   OPEN  electrical   12 of 13 items passed
         fail port_buffers: 2052 ports meet logic with no buffer or pad between
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.9511 % (at most 1.5), 27.7 mV at u_pair_b (85.866, 61.56)
         fail drop/VSS: 3.8996 % (at most 1.5), 27.3 mV at u_pair_b_mirror (198.029, 61.56)

The ECO
=======

The ECO stage on release 1.0's final database added 13 cells of the change
and 10 repair buffers, and rerouted 47 nets with no violation. The frozen
check read cells added 23, removed 0, resized 0, moved 0 and nets rerouted
47. ``equiv`` and ``rtl`` proved the ECO's netlist equal to the synthesized
patched RTL and to the patched RTL. The figures of the top before and after
the ECO are given in the table below.

.. table:: Top before and after the ECO

   ====================================  ====================  ====================
   Figure                                Release 1.0 (r28)     Release 1.1 (r30)
   ====================================  ====================  ====================
   Setup, sign-off, slow corner          +87.2 ps              +50.5 ps
   Hold, sign-off, fast corner           +7.0 ps               +7.1 ps
   Flat setup (SS), flat hold (FF)       +63.8 ps, +3.4 ps     +50.5 ps, +3.7 ps
   Clock insertion, skew over levels     317.6 ps, 60.4 ps     317.6 ps, 60.3 ps
   Spine skew, partition pins apart      13.9 ps, 1.8 ps       13.9 ps, 1.9 ps
   Power on the workload                 177.0 mW              177.0 mW
   Drop, sign-off (tool rows)            3.95%, 3.90%          3.95%, 3.90%
   Top share of the drop (own check)     1.113%, 1.048%        1.113%, 1.048%
   Cells, cell area                      14,623, 2,287.8 um2   14,646, 2,291.4 um2
   Scan flip-flops, longest chain        16,081, 188           16,084, 188
   Mutants caught, all and control       29 of 30, 18 of 20    29 of 30, 18 of 20
   ====================================  ====================  ====================

The worst setup path of the top now runs from the credit count registers
through the guard to the scoreboard, and takes 36.7 ps of release 1.0's
margin. Latency (13 cycles), the widening group (8 cycles) and the workload's
cycle count (2,529) are unchanged, so the change costs no throughput when no
credit is extra.

Own checks
==========

Every own check passed in the same run, as the closing lines show.

.. table:: Own checks, run r30

   ====================  =====================  ============================================
   Target                Closing line           Main figures
   ====================  =====================  ============================================
   ``eco-mutants``       9 of 9 mutants caught  Nine mutants of the change, bench run
                                                ``test=credit_guard``
   ``pair-scan-sim``     28 passed, 0 failed    24 chains, 3,244 flip-flops
   ``top-scan-sim``      118 passed, 0 failed   114 chains, longest 188 flip-flops
   ``reset-xcheck``      11 passed, 0 failed    No unknown control output after reset
   ``flat-timing``       400 passed, 0 failed   Setup +50.5 ps (SS), hold +3.7 ps (FF)
   ``clock-check``       38 passed, 0 failed    Insertion 317.6 ps, skew 60.3 ps (SS)
   ``cell-shares``       4 passed, 0 failed     Hold buffers 7.2% and 1.6% of cell area
   ``top-grid-share``    22 passed, 0 failed    Top share 1.113% VDD, 1.048% VSS at worst
   ``port-buffers``      11 passed, 0 failed    2,052 ports on one partition pin each
   ====================  =====================  ============================================

Hand-off
========

``make handoff`` wrote the 28 files of its manifest in 280 s, the top's
views from the ECO's final layout and its constraints from the patched
sources. It copied the flat timing results (400 passed, 0 failed) and the
clock results (38 passed, 0 failed) of the same run. The manifest names
commit 7dfcf9d with uncommitted changes, which are the figures that the
sign-off runs recorded in ``runs/signoff.csv``.

Afterwards
==========

The driver's plain ``make checks-faults`` ended at once with a failure,
because commit 7dfcf9d points the grid and budget faults at release 1.0's
top sign-off run, which ``make signoff`` no longer makes. The same seven
fault runs were then run in r30's folder against the ECO's sign-off run and
final DEF, with the variables that ``make eco-checks-faults`` (commit
1d82062) sets, and every fault was seen (7 passed, 0 failed). The
floorplan checks (``make pair-check``, ``make top-check``) were not run in
r30's folder, because they rebuild the partition's views from its placed
database; the partition's is run in CI (20 passed, 0 failed), and the top's
floorplan is release 1.0's.

Failing runs on the way
=======================

The runs that failed on the way to this one are recorded in
``runs/r29_credit_guard_eco.rst``: the ECO stage's lookups, a cell and a net
of one name, the frozen check's database reader, the clock tree's new
sinks, and the sign-off run that failed its tool rows and record for want of
``opn_top_eco`` rows. CI ran on a clean clone of 7dfcf9d with an empty
``HOME`` beside this run and passed (9 passed, 0 failed, 1,406 s while the
release run loaded the machine). Alone on a clean clone of 3a76990 it took
1,201 s, at the edge of its 20 minutes, so its mutant step went to 12 cores
and its two bench steps run side by side: on a clean clone of f292c4a it
passed 8 steps of 8 in 999 s. The commits after 7dfcf9d change documents and
CI, add ``make eco-checks-faults`` and commit the figures that r30 recorded
into ``runs/signoff.csv``; none changes what ``make signoff`` builds.
