.. ==========================================================================
.. r28_release.rst: release run of both levels from a clean checkout
.. ==========================================================================

===========================================
r28: release run from a clean checkout
===========================================

Commit f3423d2 was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_FLAGS=--record``, ``make handoff`` and the release
bars (``signoff run --release``) ran there. ``make signoff`` built both levels
from the RTL to GDS, ran both whole sign-off runs and every own check, and
ended with status 0 after 3,314 s. The partition's release run ran beside
the top's flow and sign-off run.

Verdicts
========

The verdict lines, as printed, are the following.

.. code-block:: text

   SIGNOFF PASS opn_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN opn_top (not signed off): 27 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS opn_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL opn_top (not signed off): 28 passed; failed: ir, electrical; not applicable: frozen, antenna, rebuilt, faults

The first two come from ``make signoff``, whose ``--record`` writes the
figures into ``runs/signoff.csv`` in place of comparing them, and the last
two from the release bars (``make release``), which compare them and allow
nothing open. The partition is signed off and passes the release bars. The
top is not: every check passes except the two rows of ``signoff/pending``
whose reasons start with ``tool:``, which the release bars count as
failures.

.. code-block:: text

   OPEN  electrical   12 of 13 items passed
         fail port_buffers: 2052 ports meet logic with no buffer or pad between
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.9511 % (at most 1.5), 27.7 mV at u_pair_b (85.866, 61.56)
         fail drop/VSS: 3.8996 % (at most 1.5), 27.3 mV at u_pair_b_mirror (198.029, 61.56)

Own checks
==========

Every own check passed in the same run, as the closing lines show.

.. table:: Own checks, run r28

   ====================  =====================  ============================================
   Target                Closing line           Main figures
   ====================  =====================  ============================================
   ``pair-scan-sim``     28 passed, 0 failed    24 chains, 3,244 flip-flops
   ``top-scan-sim``      118 passed, 0 failed   114 chains, longest 188 flip-flops
   ``reset-xcheck``      11 passed, 0 failed    No unknown control output after reset
   ``flat-timing``       400 passed, 0 failed   Setup +63.8 ps (SS), hold +3.4 ps (FF)
   ``clock-check``       38 passed, 0 failed    Insertion 317.6 ps, skew 60.4 ps (SS)
   ``cell-shares``       4 passed, 0 failed     Hold buffers 7.2% and 1.6% of cell area
   ``top-grid-share``    22 passed, 0 failed    Top share 1.11% VDD, 1.05% VSS at worst
   ``port-buffers``      11 passed, 0 failed    2,052 ports, each on one buffered pin
   ====================  =====================  ============================================

The budget margins that flat timing measured are given in the table below,
as the worst over the four instances and both corners. Every budget holds.
The north and south minima lie 3.8 and 5.3 ps below the flat figures,
short of the 6 ps that their derivation on the r24 and r25 layouts gave.

.. table:: Flat relation against the partition budgets, run r28 (ps)

   ================  ========  =========  ========  ========  ============
   Group             Earliest  Min        Latest    Max       Least margin
   ================  ========  =========  ========  ========  ============
   north_data        -21.2     -25        391.4     400       3.8
   source_valid      18.0      -5         474.9     505       23.0
   south_data        -19.7     -25        375.0     390       5.3
   spine_in          22.8      -20        335.1     612       42.8
   spine_out         -60.0     -70        173.6     450       10.0
   scan_inputs       2.2       -25        527.3     612       27.2
   scan_outputs      7.0       -15        528.6     612       22.0
   ================  ========  =========  ========  ========  ============

Figures before and after closure
================================

The main figures of the last runs before the closure work (r23 to r25) and
of this run are given in the table below.

.. table:: Before and after closure

   ====================================  ======================  ======================
   Figure                                Before (r23 to r25)     r28
   ====================================  ======================  ======================
   Partition setup slack                 +11.9 ps                +19.1 ps
   Partition hold slack                  +7.7 ps                 +4.5 ps
   Top setup slack                       +70.1 ps                +87.2 ps
   Top hold slack                        +7.3 ps                 +7.0 ps
   Flat hold, fast corner                -0.6 ps                 +3.4 ps
   Spine skew (one bound)                19.5 ps                 13.9 ps
   Skew over both levels                 49.7 ps                 60.4 ps
   Top share of the drop, worst          5.26% (r25 layout)      1.11%
   Drop at the partitions' centre node   8.34% and 4.86%         3.95% and 3.90%
   Ports without a top buffer            2,244                   2,052
   Partition cells after synthesis       16,198                  15,965
   Top power on the workload             178.2 mW                177.0 mW
   ====================================  ======================  ======================

Hand-off
========

``make handoff`` ended with status 0 and wrote 28 files into
``build/handoff/``: GDS, LEF, Liberty at three corners, netlist, one SPEF
and the constraints by mode for each level, and the own checks' flat timing
and clock reports, listed with their checksums in ``MANIFEST.txt``. The
manifest marks the checkout as changed, because ``--record`` had rewritten
``runs/signoff.csv`` there; that file is committed after this run. The clock
check's slow-corner lines are the following.

.. code-block:: text

   pass  sinks in spine and four partitions                  16005  32 SRAM clock pins of 32
   pass  insertion, largest                                  317.6  <= 600 ps
   # earliest early bound to latest late bound, all sinks: 67.5 ps
   pass  skew, all sinks                                      60.4  <= 100 ps
   pass  partition clock pins, spread                          1.8  <= 10 ps
   # earliest early bound to latest late bound, spine: 32.7 ps
   pass  spine skew                                           13.9  <= 30 ps
   pass  u_pair_a insertion from its pin                     166.8  <= 300 ps
   pass  u_pair_a skew                                        42.6  <= 50 ps

Not run
=======

``make ci`` did not run in this folder. It ran on a clean clone of commit
3478586, whose design, flow and check files are those of f3423d2, with an
empty home folder: 9 passed, 0 failed, in 1,145 s. ``make checks-faults``
ran in this folder after ``make handoff`` (7 passed, 0 failed, in 202 s): each own check
failed on its bad input, the drop check through the top grid with 4.53%
on VDD at ``u_pair_b`` once two of every three M8 straps were taken out.
The floorplan and scan rules of the placed databases (``make pair-check``,
``make top-check``), which ``make signoff`` does not run, passed there
afterwards with 20 and 17 items.
