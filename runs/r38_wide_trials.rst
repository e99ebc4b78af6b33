.. ==========================================================================
.. r38_wide_trials.rst: derivative W, floorplan trials and closure
.. ==========================================================================

===================================================
r38: derivative W, floorplan trials and closure
===================================================

Working runs of derivative W from the working tree after commit 1550a61,
in working build folders, with 4 threads a layout run. They chose the SRAM
arrangement at global route, proved both levels at global route before the
floorplan was fixed, found the cause of revision B's register spread and
brought both levels to routed layouts and sign-off runs. The release run
r39 rebuilt everything from a clean checkout.

1 SRAM arrangement
==================

The four SRAMs stand in two columns of two at the outer edge, pins towards
the spine, since a column of four (112.3 um) does not fit the 101.52 um
core. Three arrangements were routed globally on revision B's netlist with
the same settings (5% reserve, the grade's staging density): the rows in
the middle of each column with a 10.8 um band between the columns
("band"), the rows at the north and south ends of the core with the same
band ("split"), and staggered columns, the outer one in the north half and
the inner one in the south half, 6.48 um apart. In the second trial of each
the part of the band that the staging cells do not take was a soft
placement blockage, left to the wires.

.. table:: Global-route trials of the partition (gcell edges over capacity)

   ==============  ===========  ============  =====================  ===============
   Arrangement     First trial  Band left to  Where                  Clock tree
                                the wires                            setup / hold
   ==============  ===========  ============  =====================  ===============
   Band            13           9             mouths of the inner    +9.0 / +4.8 ps
                                              column (y 23 and
                                              82 um), two on the
                                              spine edge
   Split           1            0             first trial: mouth     +23.6 / +7.0 ps
                                              of the south band
   Staggered       82           82            the overlap (x 9 to    +9.1 / +6.3 ps
                                              16 um, y 55 to 60
                                              um) and the south
                                              edge below the inner
                                              column
   ==============  ===========  ============  =====================  ===============

The band trial's first run crowded the band itself (x 10.8 to 15.4 um,
y 67 to 74 um), where the placer had filled the part beside the staging
cells with conversion logic:

.. code-block:: text

   violation type: Vertical congestion
   comment: capacity:19 usage:20 congestion:1
   bbox = (10.8300, 67.2600) - (11.4000, 67.8300) on Layer -

With that part left to the wires, its overflow moved to the mouths and to
the spine edge (capacity 38, usage 38 at x 58.1 um, y 60.4 to 61.6 um).
The staggered columns asked for more than detailed routing can fill over
21% of the die:

.. code-block:: text

   [INFO GRT-9010] 82 gcell edges exceed the adjusted capacity by 82 tracks
   [WARNING GRT-9012] 21% of the die asks for more than detailed routing can fill, up to 139% near (11.4, 57.0) um

The split rows leave the middle of the partition free over its whole
width, where conversion lies, and both bands open onto it. The split trial
routed with no violation (setup +3.6 ps and hold +1.2 ps in the flow, hold
buffers 7.6%), and it was chosen. The trials' placements are shown in
``doc/images/r38_sram_band.png``, ``r38_sram_split.png`` and
``r38_sram_staggered.png``.

2 Pins and the spine edge
=========================

With the 48 scan pins, ``scan_en`` and ``test_mode`` moved to the north
and south edges at the spine corner, the spine edge holds 547 pins. A hard
placement blockage 1.08 um wide west of the end caps keeps port buffers
out of its gcells (0.57 um). No trial of the chosen arrangement overflowed
on that edge.

The first routed partition missed hold by 0.8 ps in the flow on
``scan_in[10]`` to ``u_output.fma_b_data[68]``: the stitch by location
began every chain at the south end, while the ports of chains 0 to 11 now
stand at the north edge. Those chains now run the other way round, so that
both their ends lie at the north end.

3 Top
=====

The first top placed its scan ports at the spine's south end, as revision
B does. The partitions' chain pins at their north edges were then up to
100 um away: the top's flow missed setup by 48.1 ps after the clock tree,
on ``scan_out[78]`` through 118 ps of top wire, and global route overflowed
one gcell at the north-west corner of B'. Each port of a partition chain
now stands straight above or below its pin, as the lane ports do, and the
top then routed with setup +50.4 ps and hold +3.8 ps in the flow.

The M8 feeds keep revision B's pattern (0.8 um straps at a 3.6 um pitch,
via stacks of six cut rows onto the partitions' M5 straps). The M6 tracks
over B were counted on the routed top by ``runs/crossing_tracks.py``:

.. code-block:: text

   u_pair_b: 1620 M6 tracks, 503 under 57 via-stack rows, 1117 free; 432 signal wires cross its middle on M6 (39% of the free tracks)
   u_pair_b_mirror: 1620 M6 tracks, 503 under 57 via-stack rows, 1117 free; 427 signal wires cross its middle on M6 (38% of the free tracks)

The rest of A's spine-edge wires pass in the strips above and below B. The
same count on revision B's top (r37) gives 1,282 free tracks and 666 and
740 wires (52% and 58%), so W's crossing is less crowded than revision B's
and the feeds need no gap. Global route of the top had no overflow with no
M6 and M7 reserve, as in the grade.

4 Revision B's register spread
==============================

Revision B's partition registers spread by 26.4 ps. Its clock tree stage
was replayed from r37's placed database and the registers' arrivals were
read after each step (placement estimates, slow corner, no derates):

.. table:: Register arrivals in revision B's clock tree stage

   ===================  =======  =======  ======================================
   After                Spread   Mean     Level-2 trunks 2_0, 2_1_0, 2_2, 2_3
   ===================  =======  =======  ======================================
   Tree builder         10.9 ps  175.4    173.4, 174.8, 177.4, 175.4 ps
   Spare flip-flops     10.8 ps  175.6    (unchanged)
   SRAM clock taps      20.4 ps  181.3    173.5, 184.6, 181.9, 183.3 ps
   ===================  =======  =======  ======================================

The SRAM clock step placed the first buffer of each SRAM's clock path
beside the SRAM's gate, so three of the four level-2 trunks drove a long
wire out to the SRAMs and came 4.5 to 9.8 ps later for all of their
registers, while trunk 2_0 (the output and outer converter registers in
the south) stayed early. The spare flip-flop step put five spares on one
BUFx6f leaf that also clocks the worst path's exchange registers, 3 to
5 ps later. Those registers (``u_exchange.command[0..2]`` and
``bank_map[0..4]``) arrive 9 ps after the mean, not early: the port hold
budget counts from the mean register, so the padding on ``seq_command[0]``
grew from 186 ps in release 1.3 to 207.7 ps, which took revision B's setup
to +4.5 ps.

W's flow places the first cell of each SRAM clock path at the tapped net's
driver, so the trunk carries one more input pin and no wire, and a spare
flip-flop joins the least used leaf within 10 um of the nearest one. On
revision B's own database (not released) this took the routed spread from
26.4 to 20.5 ps and the exchange registers to 2.6 ps after the mean.

The spine's south half holds only the shuffle station's gated registers,
so revision B's spare flip-flops there hung on far leaves of the ungated
tree. In W the flip-flop of a grid cluster with no register on the
ungated net within 15 um stands beside the nearest such register that no
other spare takes, and the cluster's gates stay on the grid (three
clusters).

5 Spares and hold margin
========================

Two points of the partition's spare grid fall on the inner SRAMs and are
skipped, and the floorplan check failed (``spare count 310 in 31 clusters,
at least 324``). Two more clusters over the intake and the bank scheduler
give 330.

The sign-off run of the partition at the grade's hold margin of 8 ps
passed with setup +20.5 ps and hold +3.5 ps (``scan_in[0]`` to
``u_intake.intake_a_data[6]``, and the bank scheduler's queue at +4.2 ps),
and flat timing of the row built on it read setup +35.3 ps (SS) and hold
+4.2 ps (FF). Flat timing can read hold inside a partition a few ps worse
than the partition alone, so W repairs hold to 11 ps in the flow. The two
partitions are compared in the table below. The sign-off run at 11 ps was
stopped after its timing checks, once the release run had started, since
the release run signs off the same layout.

.. table:: Partition at two hold margins

   ===========================  ===============  ===============
   Figure                       Hold margin 8    Hold margin 11
   ===========================  ===============  ===============
   Setup in the flow, route     +0.8 ps          +8.0 ps
   Hold in the flow, route      +4.4 ps          +5.6 ps
   Hold buffers in the flow     8.4%             8.9%
   Sign-off setup, SS           +20.5 ps         +10.7 ps
   Sign-off hold, FF            +3.5 ps          +5.0 ps
   ===========================  ===============  ===============

The flow's setup at the route stage moved by several ps between runs that
differ only in the spare clusters or the hold margin, while the sign-off
figures stayed above +10 ps. The layouts at 11 ps were rebuilt from the
committed scripts (commit 3497665) in a fresh folder, and every DEF,
netlist and SPEF came out byte-equal to the trial's.

6 What was not run
==================

The trials' flow figures rest on the router's estimates; only the split
arrangement was routed to the end. Release 1.4's layouts were not rebuilt
in these runs; the release run r39 rebuilds every release from a clean
checkout and compares them with r37's.
