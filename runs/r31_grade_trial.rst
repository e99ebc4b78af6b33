.. ==========================================================================
.. r31_grade_trial.rst: first layouts of the 1.20 GHz speed grade
.. ==========================================================================

==============================================
r31: the 1.20 GHz speed grade, trial layouts
==============================================

Both levels of the speed grade (specification 10) were built from release
1.1's sources at 833 ps with the grade's constraints
(``constraints/opn_pair_1200.func.sdc``, ``constraints/opn_top_1200.func.sdc``)
and the 1.12 GHz layout scripts unchanged, scan, clock gates, 5% OCV and the
30 ps uncertainty included. Each level was taken through routing, so that
every class of path was judged on extracted wires, not only at placement.
The figures are the flow's own reports unless sign-off is named. The runs
t1 and t2 of each level ran on the working tree before commit 5387fca, with
the settings that their tables name; t3's settings are those of 5387fca.

Partition
=========

The first layout, with the 1.12 GHz settings, routed clean with no overflow
and ended at -2.1 ps of setup and +4.8 ps of hold. The worst paths by class
on the routed partition are given in the table below.

.. table:: Partition paths by class after routing, first layout (ps)

   ===============================================  =======  ===========
   Class                                            Slack    Endpoints
                                                             within 40 ps
   ===============================================  =======  ===========
   ``exchange_out_data`` registers to their ports   -3.2     250
   ``seq_command`` to the exchange                  8.7      23
   ``exchange_in_data`` to the exchange             9.4      135
   ``config_bank_map`` to the exchange              10.8     8
   ``rst_n`` to staging and bank scheduler          19.8     13
   Scan inputs to the output registers (``func``)   16.3     16
   Conversion units, register to register           27.4     8
   SRAM read, bank scheduler, read select           over 40  none
   ===============================================  =======  ===========

The same classes on t3, the partition that went on to sign-off, with every
endpoint within 300 ps of failing read, are given in the table below.

.. table:: Partition paths by class after routing, t3 (ps)

   ===============================================  =======
   Class                                            Slack
   ===============================================  =======
   ``exchange_out_data`` registers to their ports   4.4
   Spine-edge inputs to the exchange                5.3
   ``rst_n`` to staging and bank scheduler          16.3
   Conversion units, register to register           25.9
   Read select to the conversion units              32.6
   Bank scheduler's queue, register to register     45.3
   ``src_valid`` to the intake clock gate's enable  83.4
   Staging write select to the write clock gates    133.1
   SRAM read to the read select registers           over 300
   ===============================================  =======

At the top (t3 below), the classes that the plan named read as follows on
the routed top, with the partitions as their timing views: the operation
port into the sequencer's acceptance 42.9 ps, the credit count through the
guard to the scoreboard 67.6 ps, the shuffle station's widening pick to its
delivered word 68.6 ps, and ``src_valid`` from the north end of the spine to
the outer partitions 91.7 ps (``u_pair_a_mirror``) and 103.7 ps
(``u_pair_a``). Flat timing of all four instances at 833 ps, in the release
run r32, gives the partition pins' side of these paths.

Only the send side of the spine edge misses. Each ``exchange_out_data`` path
is a register, the hold cells that the -70 ps minimum needs at the fast
corner, the polarity inverter behind the ``QN``-only scan flop and the port
buffer: 74 ps of clock-to-output and about 190 ps of cells, against the
281 ps that the grade leaves inside. The conversion units, the SRAM read
and the scheduler keep over 27 ps, so no RTL path limits the grade.

The hold padding was made of ``BUFx2_ASAP7_75t_R``. From the Liberty tables
at 10 ps of input slew and 1 fF of load, an SLVT buffer's slow-corner delay
is 1.58 to 1.62 times its fast-corner delay, an LVT buffer's 1.69 to 1.72
and an RVT buffer's 1.84 to 1.89. The same fast-corner hold therefore costs
about 15% less slow-corner delay in SLVT.

.. table:: Partition runs

   =====  ==========================================  ======================  ==================================
   Run    Change                                      Result                  Next
   =====  ==========================================  ======================  ==================================
   t1     1.12 GHz settings at 833 ps                 -2.1 ps setup, +4.8 ps  Padding in SLVT
                                                      hold, SLVT 8.4%, hold
                                                      cells 7.2%
   t2     Padding ``BUFx3_ASAP7_75t_SL``              Global route overflow   Same footprint as the RVT buffer
                                                      of 1 track at (49.0,
                                                      59.3) um, beside the
                                                      spine pins; stopped
   t3     Padding ``BUFx2_ASAP7_75t_SL``              +5.0 ps setup, +4.3 ps  Sign-off
                                                      hold, SLVT 8.2%, hold
                                                      cells 7.4%, no
                                                      overflow, no DRC
   =====  ==========================================  ======================  ==================================

Sign-off's timing of t3 (``--only slack,electrical``) read +7.5 ps of setup
at the slow corner and +4.2 ps of hold at the fast corner. The setting stands
in ``flow/opn_pair_1200.tcl``.

Top
===

The first top, on t3's partition views, stopped at global routing with 4
tracks of overflow over B', at x 184 to 211 um and y 109 to 112 um. The
tracks belong to eight ``exchange_in_data`` wires of A'. At 833 ps the
repair buffers these wires in the channel between B' and A' (643 repeaters
there, against 466 in release 1.0's top), and eight of them cross B' within
4 um at its north end, where the M6 capacity left beside the supply via
stacks is two to three tracks a gcell. The router reported free tracks at
every such edge. M6 and M7 over the partitions carry only these crossing
wires, with vias at their ends alone, so the grade keeps no global-route
reserve on them: at a reserve of 5% the overflow was unchanged, at none it
was gone.

.. table:: Top runs

   =====  ==========================================  ======================  ==================================
   Run    Change                                      Result                  Next
   =====  ==========================================  ======================  ==================================
   t1     1.12 GHz settings at 833 ps                 Global route overflow   Reserve on M6 and M7
                                                      of 4 tracks over B';
                                                      stopped
   t2     M6 and M7 reserve 10% to 5%                 The same overflow       No reserve
   t3     M6 and M7 reserve none                      Routed: +44.5 ps        Sign-off
                                                      setup, +8.4 ps hold,
                                                      no DRC
   =====  ==========================================  ======================  ==================================

The top's credit count path through the guard to the scoreboard, which
would read -9.5 ps on release 1.1's layout at 833 ps, keeps 67.6 ps once the
spine is placed from the RTL: the ECO had placed the guard's cells where
release 1.0 left free sites. No RTL retiming was needed at either level.

The partition's drop at the grade's power was judged in its sign-off run:
0.337% on VDD and 0.467% on VSS against the 0.5% share, close to the 0.47%
foreseen. The grid was left as it is, so the grade costs no routing tracks
for it; a stronger grid within the outline stays the first remedy if a later
layout raises the drop.
