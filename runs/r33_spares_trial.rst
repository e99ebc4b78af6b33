.. ==========================================================================
.. r33_spares_trial.rst: spare cells and the change in metal, trial runs
.. ==========================================================================

=====================================================
r33: spare cells and the change in metal, trial runs
=====================================================

Working runs of release 1.3 on the 1.20 GHz grade, from the working tree
between commits bc31a26 and the release commit, in one build folder. They
decided the spare stage's placement settings and brought the change's stage
to a routed database. The release run r34 rebuilt everything from a clean
checkout.

1 Partition
===========

The first spare stage put each cluster in one row to the right of its grid
point and let the legalizer alone make room (up to 5.8 um of displacement).
The partition then missed its global-route gate on two counts.

.. code-block:: text

   RSZ-9963 Closing came to -2.04 % of the period ... did not meet the target
   GRT-9010 2 gcell edges exceed the adjusted capacity by 2 tracks
   bbox = (47.3100, 53.0100) - (47.8800, 53.5800)   capacity:24 usage:22
   Error: route.tcl, 47 route: global route after repair overflows by 2 tracks

The worst path was the padded send side (``exchange_out_data``), which holds
the grade's thinnest margin, and the overflow lay at the east edge, where the
east column of clusters reached to x = 50.5 um of 51.4. The clusters now
stand in two rows centred on their points, firm while the placer spreads the
cells around them again (``global_placement -incremental``), and are then
legalized with the rest. The partition closed at +10.1 ps setup and +4.6 ps
hold in the flow, and its sign-off run passed (section 4).

2 Top
=====

With the same spreading, the top's global route after repair was one track
over at one gcell edge.

.. code-block:: text

   GRT-9010 1 gcell edges exceed the adjusted capacity by 1 tracks
   bbox = (97.4700, 121.9800) - (98.0400, 122.5500)   capacity:29 usage:29
   srcs: net:net2303 ... (rebuffer nets from the B|spine channel to the A|B channel)

The gcell lies in the 2.16 um strip above the partitions, which carries the
north ports' wires. The nets over it were repeated wires from the spine's
north end to A (the sequencer's command registers at x = 125 to 128 um,
y = 118 to 121 um), which had left B's M6 for the strip. A full global
route of the same database with 100 congestion passes left the same track,
and a lower adjustment over the strip made it worse (103 tracks), since the
router reads region adjustments as a further cut. Spreading the top's
placement around the spine's 16 north-end clusters had pushed those
registers north. Without the spreading (legalization alone, as in the
partition's first run, but with centred clusters) the top routed with no
overflow and closed at +32.0 ps setup and +5.0 ps hold in the flow.

3 Change in metal
=================

The change's edit took five rounds on the placed and routed top.

.. table:: Rounds of the change's stage

   =====  ================================================  =====================================
   Round  Failure                                           Fix
   =====  ================================================  =====================================
   1      ODB-0370 on disconnecting a dont_touch spare      The chosen spare and its tie net are
                                                            released before the edit
   2      No core reset found at counter bit 2's gate       The reset reaches some bits inverted,
                                                            behind an inverter after the gate;
                                                            the script traces both senses and
                                                            moves each input to the counter
                                                            reset of its sense
   3      The spare plan run rewrote the partition's        The plan target reads the final
          views from its placed database while the top      views, as the top's stages do
          was routing
   4      ORD-0047 on loading the routed database in the    Import and final stages are separate
          session that read the spliced DEF                 sessions
   5      Core area 21,080 um2 instead of 33,564 um2 in     The DEF has rows but no core area;
          the change's reports                              the import sets the start's
   =====  ================================================  =====================================

Reading the next-state functions against the patched RTL showed one more
difference before any proof: the RTL writes the answered command's address
bits 3 to 0, and bit 2 is clear only while station 0 and station 1 follow
the same frame, which a next-state comparison cannot assume. The change
clears bit 2 as well (one more AND2).

The routed change touched 87 nets (40 new, 47 rewired) and routed them with
every other wire held in 2 s, with no violation. Only M2 to M5 and V1 to V4
changed. The trial sign-off run of the change (bench patch not yet in)
passed ``frozen`` (14 items), ``equiv``, ``rtl``, ``crossings``, ``slack``,
``routing`` and ``lvs``, and failed ``electrical`` on the port-buffer tool
row alone.

4 Figures
=========

The partition's trial sign-off run gave ``SIGNOFF PASS opn_pair_1200: 29
passed``, with the figures below against release 1.2's run r32.

.. table:: Partition with spares against release 1.2

   ================================  ===============  ===============
   Figure                            r32 (no spares)  r33 (spares)
   ================================  ===============  ===============
   Setup slack, SS                   +7.5 ps          +20.6 ps
   Hold slack, FF                    +4.2 ps          +4.8 ps
   Placed cells                      21,222           21,912
   Cell area                         2,900.8 um2      2,949.2 um2
   Utilization                       65.6%            66.4%
   Power                             45.3 mW          45.5 mW
   IR drop, worst net                0.467%           0.467%
   ================================  ===============  ===============
