.. ==========================================================================
.. r07_placement.rst: both levels through placement
.. ==========================================================================

==================================
r07: both levels through placement
==================================

This run takes the partition and the top from synthesis to legal placement
with the scan chains stitched, with the RTL of the working tree on top of
commit 3db53e6 and the committed constraints (``opn_pair.func.sdc``,
``opn_top.func.sdc``). The figures in the table below are at the slow corner
(SS, 0.63 V, 100 C) with 5% on-chip variation, 30 ps setup uncertainty,
estimated wires and ideal clocks, in the functional mode as sign-off reads
it. Hold is not repaired before the clock tree. Timing that rests on the
SRAM's typical view is an estimate, and the top's timing rests on the
partition's timing view, not on flat timing.

.. table:: Placement figures

   ==========================  ===================  ====================
   Figure                      ``opn_pair``         ``opn_top``
   ==========================  ===================  ====================
   Die                         49.680 x 118.800 um  283.392 x 123.120 um
   Cells after synthesis       15,888               9,460
   Registers                   3,042                3,105
   Clock gates kept            31                   9
   Cells placed (no taps)      17,877               14,001
   Cell area placed            2,550.0 um2          2,166.9 um2
   Utilization                 61.8%                22.7% beside the
                                                    partitions
   SLVT share                  1.9%                 0.9%
   WNS                         +45.1 ps             +96.3 ps
   TNS                         0                    0
   Worst hold                  -2.1 ps              +4.5 ps
   Global placement overflow   0.097                0.199
   Largest legalizing move     6.5 um               14.5 um
   Scan chains                 24 of 126 to 127     16 of 187, 2 of 54
   Floorplan check             20 passed            17 passed
   ==========================  ===================  ====================

The worst partition path is RTL logic of cycle T+9, from the read select
register through the first conversion stage, 15 cells deep:

.. code-block:: text

   u_read_select.a_outer_select[1]$_DFF_P_ -> u_convert_outer.a_stage1_q[68]$_DFF_P_
   slack (MET)                                                  45.1

It meets with 45 ps, much of which the clock tree's skew will take. The
worst top path is RTL logic too: the decoded-operation port compared with
the held operation on its way to ``op_ready`` (``op_data[30]`` through six
gates to ``u_sequencer.u_accept.op_ready``, +96.3 ps after the 450 ps input
delay). No path of either level misses in placement.

Wall times per stage were: partition synthesis 36 s, floorplan 2 s, grid
1 s, scan swap 1 s, placement 18 s, views 3 s; top synthesis 13 s,
floorplan 1 s, grid 1 s, scan swap 1 s, placement 15 s. Both levels from an
empty build folder took 2 min 25 s. Two runs of the same inputs gave the
same netlists and placements.

In ``runs.csv`` the commit is the last commit under the working tree in
which the run was made, an empty field was not measured at that stage (DRC
before routing, overflow where the log was not kept), and the cell counts
of r03 and r04 still include the taps, which later counts leave out. The
figures after the fixes of r05 and r06 are those of this run.

Not run or not judged here: clock trees, routing, hold repair, the drop
across the grids, flat timing of both levels, and sign-off's own checks.
The top's global placement ended at an overflow of 0.199 against the 0.1 it
aims at; legal placement moved no cell by more than 14.5 um.
