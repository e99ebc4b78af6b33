.. ==========================================================================
.. r36_revision_b_trial.rst: revision B, trial runs
.. ==========================================================================

======================================
r36: revision B, trial runs
======================================

Working runs of revision B from the working tree between commits b329601
and the release commit, in working build folders. They brought both levels
to routed databases, found the cause of release 1.3's skew and hold loss,
and judged one logic measure. Release 1.2's layouts were rebuilt from its
commit 403a6b1 for the comparison (deterministic, as r32). The release run
r37 rebuilt everything from a clean checkout.

1 First partition
=================

With the SRAM port gates fixed beside their SRAMs and the grade's SRAM
clock step moved to the gates' clock inputs, the partition stopped at its
global-route gate:

.. code-block:: text

   violation type: Vertical congestion
   comment: capacity:15 usage:16 congestion:1
   bbox = (49.5900, 57.5700) - (50.1600, 58.1400) on Layer -
   Error: route.tcl, 25 route: global route overflows by 1 tracks

The revision's netlist came out of synthesis 1.4% larger than release
1.3's (18,698 against 18,433 cells at placement; the RTL change is eight
gates), and the one gcell over lies at the east edge, where the spine
ports' buffer nets run along the pins. The revision's global-route reserve
on M2 to M5 is 5% in place of 10%, and the partition routed with no
overflow and no violation.

2 Skew of the partition
=======================

The clock arrivals of release 1.2 (rebuilt), release 1.3 (r34) and the
revision's trials, at the slow corner with the flow's extracted parasitics
and no derates, are given in the table below. The SRAM lead is the
registers' mean arrival less each SRAM's ``rclk`` arrival.

.. table:: Partition clock arrivals, slow corner

   ===================================  ===============  ===============  ====================  ============
   Layout                               Registers        Register mean    SRAM leads            All sinks
   ===================================  ===============  ===============  ====================  ============
   Release 1.2 (403a6b1, no spares)     171.0-191.7 ps   179.9 ps         13.7, 19.1, 19.4,     31.1 ps
                                                                          15.6 ps
   Release 1.3 (r34)                    168.7-186.3 ps   175.6 ps         12.6, 30.1, 12.8,     40.9 ps
                                                                          16.6 ps
   Revision B, tap on placement         165.2-190.8 ps   175.0 ps         25.8, 19.3, 22.5,     45.7 ps
   estimates                                                              29.9 ps
   Revision B, tap again on global      168.4-189.4 ps   176.2 ps         19.2, 8.3, 6.1,       32.4 ps
   routes, spares on leaves                                               12.6 ps
   ===================================  ===============  ===============  ====================  ============

In r34 the spare flip-flops lay within the registers' spread (169.8 to
180.4 ps), and the registers' spread was narrower than release 1.2's. The
rise came from one SRAM: bank 1's clock buffer (BUFx24 on a leaf net, chosen
8.4 ps from its target on placement estimates) arrived 30.1 ps before the
mean once routed. The SRAM clock step chooses among three taps and five
buffer sizes on placement estimates, and a trunk net's estimate was up to
10 ps off. The revision chooses again on global routes, inside the clock
tree stage, and its four SRAM pins then lead by 6.1 to 19.2 ps. The first
trial of the spare flip-flops on leaf nets took buffers that drive clock
gates alone as leaves, and put a spare at 99.7 ps; leaves are now buffers
that drive scan flip-flops.

3 Spine and top hold
====================

The spine's registers on ``clk`` arrived between 303.5 and 322.4 ps (mean
312.6 ps) in release 1.2 and between 314.4 and 338.2 ps (mean 325.4 ps) in
release 1.3. The spine's spare flip-flops arrived between 314.2 and
325.6 ps, within the registers' range, but six of them stand at grid points
at the south of the spine, 34 to 73 um from any register clocked by
``clk``. As sinks of the tree builder they stretched the tree: 12.8 ps more
insertion and 4.9 ps more spread. The top's worst hold path runs between the
two extreme branches of the spine, a scan hop from ``u_shuffle.g_capture[0]``
(launch 158.5 ps at the fast corner) to ``u_shuffle.g_deliver[1]`` (capture
186.9 ps), and it kept +3.9 ps in r34 against +7.8 ps in r32.

The revision's spare flip-flops leave the clock nets while the tree is
built and each then joins the nearest leaf net of its domain's ungated
tree, at both levels. The top's flow figures against r34 are given in the
table below.

.. table:: Top clock figures in the flow, final stage

   ===========================  ===============  ===============  ===============
   Figure                       Release 1.2      Release 1.3      Revision B
   ===========================  ===============  ===============  ===============
   Spine mean arrival, SS       288.3 ps         300.3 ps         287.7 ps
   Spine skew, SS               16.2 ps          23.1 ps          20.9 ps
   Skew over both levels, SS    44.8 ps          67.1 ps          52.5 ps
   Hold, FF                     +8.4 ps          +4.0 ps          +7.7 ps
   Setup, SS                    +44.5 ps         +34.3 ps         +38.5 ps
   ===========================  ===============  ===============  ===============

The six southern spares hang on a leaf net up to 72.6 um away, which a
change there would use only with logic that does not exist nearby.

4 A logic measure
=================

The lane converters' two stages (586 registers, 1.43 mW in r34) clock at
every edge. They were gated by a valid bit carried beside them
(``select_valid`` and a registered copy, two ICGx1 a converter, test pin on
``test_mode``). The bench passed. The partition's sign-off power run
(``--only power,goals``) and the flow gave the figures below.

.. table:: Converter gating, partition

   ===========================  ===================  ===================
   Figure                       Without              With
   ===========================  ===================  ===================
   Power                        31.74 mW             32.06 mW
   Converter registers          1.43 mW              1.35 mW
   Clock tree buffers           1.41 mW (130)        1.56 mW (168)
   Combinational                4.71 mW              4.95 mW
   Setup in the flow, final     +11.1 ps             -3.4 ps
   SLVT share in the flow       8.3%                 9.5%
   ===========================  ===================  ===================

The converters' registers draw their power mostly at their data pins, so
gating saved 0.09 mW, while the gated branches took 38 more clock buffers
and the closure more logic. The measure was dropped.

5 Spare count and sign-off trials
=================================

The revision's partition has 16,151 logic cells against 15,940 in r32, so
320 spares are 1.98% of them, and the floorplan check, now reading the
revision's own count, failed (``spare count 320 ... at least 324``). One
more cluster over the intake and the bank scheduler gives 330.

The sign-off run of the 320-spare partition passed every check but
``record`` (no row yet): power 31.74 mW (goal 34.0), setup +15.8 ps, hold
+6.4 ps, drop 0.280%.
