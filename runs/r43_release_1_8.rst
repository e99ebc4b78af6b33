.. ==========================================================================
.. r43_release_1_8.rst: CONFIG_BUSY across short core resets, release 1.8 run
.. ==========================================================================

=====================================================================
r43: CONFIG_BUSY across short core resets and the release 1.8 run
=====================================================================

The ``STATUS`` part of the core reset fix was completed in the RTL of the
1.12 GHz block and of derivative R, and the tops of both, whose spine holds
the ring, were laid out again. The bench runs of section 1 were made in
development folders, on the sources of commit f12ed55 (with the fix) and of
commit 41418e5 (the locked bench on release 1.7's sources, and with no
reset fix applied). The release run was a clean clone of
commit 4d2be4e with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--record`` from 18:11 to 19:54 (6,175 s, exit 2), with five
lanes side by side on 15 cores.

1 The fault and the fix
=======================

The locked bench's ``core_reset`` run now also reads ``STATUS`` back to
back across core resets of two and three core cycles, whose fall is moved
over six phases of the ring period, so that most of them hold no rising
edge of ``ring_clk``. On release 1.7's sources it failed at both speeds:

.. code-block:: text

   ERROR cycle 18450: STATUS 08 with a reset of 2 cycles falling 0 core cycles into a burst: CORE_READY and CONFIG_BUSY clear
   ERROR cycle 19122: STATUS 08 with a reset of 2 cycles falling 4 core cycles into a burst: CORE_READY and CONFIG_BUSY clear
   ERROR cycle 19290: STATUS 08 with a reset of 2 cycles falling 5 core cycles into a burst: CORE_READY and CONFIG_BUSY clear
   ERROR cycle 20298: STATUS 08 with a reset of 3 cycles falling 5 core cycles into a burst: CORE_READY and CONFIG_BUSY clear
   4 errors
   BENCH FAIL

Release 1.7 set ``busy`` from ``pending``, ``!idle`` and the ring's
synchronizer of ``rst_n`` (``core_running``), which never shows a reset that
holds no ring edge. The core still resets: its ready register clears and its
request rises in one core cycle, and each crosses to the ring in a
synchronizer of its own, so the ring saw ``CORE_READY`` fall at the same
edge as the request rise, and ``pending`` took the request one ring edge
later. The two synchronizers can also resolve a ring edge apart, so a mend
through the request alone could still leave one such cycle. ``busy`` now
takes the synchronized ready bit itself (``|| !core_ready_seen``), which
makes a read with both bits clear impossible whichever edge either
synchronizer resolves at. The results of the run with seed 1 in the
four-state simulator are given in the table below.

.. table:: The core_reset run on three sets of sources

   ==========================  =========  ===================================================
   Sources                     Period     Result
   ==========================  =========  ===================================================
   1.12 GHz, without the fix   0.893 ns   BENCH FAIL, 15 data and 9 ``STATUS`` errors (5 with
                                          the 30-cycle reset, 4 with short ones)
   1.12 GHz, release 1.7       0.893 ns   BENCH FAIL, 4 ``STATUS`` errors with short resets
   1.12 GHz, release 1.8       0.893 ns   BENCH PASS
   R, without the fix          0.833 ns   BENCH FAIL, 18 data and 8 ``STATUS`` errors (5 and 3)
   R, release 1.7              0.833 ns   BENCH FAIL, 3 ``STATUS`` errors with short resets
   R, release 1.8              0.833 ns   BENCH PASS
   ==========================  =========  ===================================================

Every bench run of the 1.12 GHz block and of R passed in both simulators
with the fix before the release run; there the sign-off command's bench, mutants, coverage and gate-level
runs of both passed.

While the bench was run, ``make bench`` stopped at its model check, since
the bench runs in the configuration's copy of the sources, which holds no
``tests/`` folder; the model check now names its vectors file (commit
9e20ed6).

2 Layouts
=========

The change lies in the spine. The partitions' netlists, synthesized from
the sources with release 1.7's and with release 1.8's patch, are
byte-equal at 1.12 GHz and in R, so their layouts and sign-off figures
are r42's. Both tops were laid out again from synthesis, the 1.12 GHz top
with release 1.1's credit guard on it. No closure step was needed: the
change stages that r42 added (the 1.12 GHz partition's ``flow/eco.tcl`` and
R's SLVT spine root delay cells) ran as before, and no script or patch
became unused. The figures of the tops are given in the table below.

.. table:: Changed tops, r42 and r43

   ==============================  =======================  =======================
   Figure                          ``opn_top_eco``          ``opn_top_rf128``
                                   r42 / r43                r42 / r43
   ==============================  =======================  =======================
   Synthesized cells               9,241 / 9,243            9,260 / 9,260
   Sign-off setup (SS)             +28.6 / +38.4 ps         +46.1 / +52.1 ps
   Sign-off hold (FF)              +7.7 / +5.6 ps           +7.2 / +7.1 ps
   Flat setup (SS)                 +28.5 / +38.4 ps         +28.8 / +28.8 ps
   Flat hold (FF)                  +5.7 / +2.8 ps           +6.6 / +6.6 ps
   Power on the workload           177.50 / 177.44 mW       140.34 / 140.28 mW
   Cell area                       2,322.0 / 2,313.8 um2    2,425.0 / 2,404.4 um2
   Insertion (SS)                  329.9 / 329.0 ps         305.2 / 302.3 ps
   Skew over both levels (SS)      53.8 / 55.5 ps           36.1 / 36.5 ps
   Spine skew (SS)                 23.5 / 17.5 ps           23.9 / 20.4 ps
   Partition clock pins (SS, FF)   6.9, 2.6 / 3.7, 4.6 ps   5.3, 0.9 / 6.2, 2.0 ps
   Top's drop share (VDD, VSS)     1.112, 1.049 /           0.762, 0.696 /
                                   1.113, 1.049%            0.762, 0.696%
   ECO: cells added, moved         21, 0 / 21, 0            none
   ==============================  =======================  =======================

The 1.12 GHz top's worst flat hold path is a top scan input into the
spine's capture register (``scan_in[102]`` to
``u_shuffle.g_capture[1].held_word[112]``, +2.8 ps at FF); the sign-off
run's own hold of the top reads +5.6 ps.

.. image:: ../doc/images/opn_top_final.png
   :alt: Routed 1.12 GHz top with the credit guard, run r43
   :width: 600

.. image:: ../doc/images/opn_top_rf128_final.png
   :alt: Routed top of derivative R, run r43
   :width: 600

3 Results
=========

The verdicts of the eleven sign-off runs:

.. code-block:: text

   SIGNOFF PASS opn_pair: 28 passed
   SIGNOFF PASS opn_pair_rf128: 28 passed
   SIGNOFF OPEN opn_top_eco (not signed off): 28 passed; open: ir, electrical
   SIGNOFF OPEN opn_top_rf128 (not signed off): 27 passed; open: ir, electrical
   SIGNOFF OPEN opn_pair_1200 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF OPEN opn_pair_1200_lp (not signed off): 24 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF OPEN opn_pair_wide (not signed off): 24 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF OPEN opn_top_1200 (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, ir, electrical, levels
   SIGNOFF OPEN opn_top_1200_eco (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, ir, electrical, levels
   SIGNOFF OPEN opn_top_1200_lp (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, ir, electrical, levels
   SIGNOFF OPEN opn_top_wide (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, ir, electrical, levels

The tool rows (``ir`` and ``electrical:port_buffers``) were tried again
with sign-off 1.6d and read as before: 3.96% and 3.91% at the partitions'
centre nodes of the 1.12 GHz top, 2.30% and 3.24% at R's. Every open row
is listed in ``tb/pending`` with its cause. The run exited 2 because two
own checks of the frozen releases fail on their core reset fault, as
``tb/pending`` lists: revision B's copy-cycle sweep and release 1.3's hand
mutants. Every other own check passed on all six tops: flat timing 426,
clock 40 (50 with the gated SRAM items of revision B, W and R), cell
shares 4, top grid share 22, port buffers 11, reset 11, scan shift 28 and
118, and R's tie cells 9.

The figures of every port group in flat timing on all six tops are given
in *eupheme-opn timing constraints*, sections 5.3, 9.3, 10, 11.2 and 12.3,
made by ``checks/flat_groups.py`` from this run's result files.

4 After the run
===============

In the release clone, after the run: ``make eco-checks-faults`` and ``make
GRADE=rf128 grade-checks-faults`` passed (every fault seen), and ``make
handoff-grade`` and ``make GRADE=rf128 handoff-grade`` wrote 28 files each
into ``handoff`` and ``handoff_rf128`` from the new layouts. Their
manifests name commit 4d2be4e "with uncommitted changes": the run's
``--record`` had rewritten ``runs/signoff.csv``, which is committed with
this record.

The release bars of the four changed configurations were then run in the
same clone, each as ``make release`` runs it (``signoff run ... -j 4
--release``), four side by side:

.. code-block:: text

   SIGNOFF PASS opn_pair: 29 passed
   SIGNOFF PASS opn_pair_rf128: 29 passed
   SIGNOFF FAIL opn_top_eco (not signed off): 29 passed; failed: ir, electrical
   SIGNOFF FAIL opn_top_rf128 (not signed off): 28 passed; failed: ir, electrical

The release bars count the open tool rows as failures, so both tops fail
on them alone. Not run for release 1.8: the fault runs of the frozen
releases and their release bars.
