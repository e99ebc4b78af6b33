.. ==========================================================================
.. r11_pair_route.rst: routing of the partition and its final figures
.. ==========================================================================

=============================================
r11: routing of the partition and its figures
=============================================

``flow/route.tcl`` routes the partition on M2 to M5 from the clock-tree
database. It first routes globally, repairs setup and hold on the global
routes, and starts detailed routing only from a global route with no
overflow and within 10 ps of setup and 5 ps of hold. Fill cells of every
flavour go in after detailed routing.

The first global route used the platform's capacity adjustment of 0.25 on
every layer. It ended with 42 gcell edges one track over the adjusted
capacity, which the router accepts because each still had free tracks, and
with setup 14.3 ps short after repair, so the stage stopped before detailed
routing (``tools/logs/r11_pair_route.txt``). The congestion lay along the
east edge of the staging band (x = 13 to 14 um), where the SRAMs' M4 pins
meet the conversion logic. With 0.15 nine edges stayed over and with 0.10
none, and the repair on those routes came within 2.2 ps of setup
(``route_adjustment`` in ``flow/opn_pair.tcl``). The stage now reads the
router's congestion report itself and stops on any overflow.

Detailed routing ended with no violation, in under 10 s on four threads.
The figures of each stage of the delivered layout, which has the extra
supply straps of r13, are given in the table below, from the stages'
summaries in ``build/opn_pair/reports/``, at the slow corner for setup and
with both corners for hold. Placement and the clock tree use
estimated wires, global route its routes, and the routed and final stages
parasitics extracted with the platform's rules.

.. table:: Partition figures by stage

   =====================  ============  ============  ============  ============  ============
   Figure                 Placement     Tree          Global route  Routed        Final
   =====================  ============  ============  ============  ============  ============
   WNS (func)             +39.5 ps      +8.6 ps       -0.9 ps       +1.7 ps       +1.7 ps
   TNS (func)             0             0             -0.9 ps       0             0
   Hold, slow corner      -2.0 ps       +20.7 ps      +22.5 ps      +24.1 ps      +24.1 ps
   Hold, fast corner      not timed     +4.3 ps       +8.0 ps       +7.1 ps       +7.1 ps
   Insertion, slow        ideal         178.4 ps      185.8 ps      176.0 ps      176.0 ps
   Skew, slow             ideal         32.1 ps       33.5 ps       31.8 ps       31.8 ps
   Skew, fast             ideal         25.7 ps       29.8 ps       28.2 ps       28.2 ps
   Hold cells, of area    0.0%          5.2%          6.0%          6.0%          6.0%
   SLVT cells             1.1%          5.9%          6.9%          6.9%          6.9%
   Cells (no taps, fill)  18,237        20,644        21,173        21,173        21,173
   Cell area, um2         2,648.4       2,870.3       2,904.4       2,904.4       2,904.4
   Utilization            61.3%         65.1%         65.7%         65.7%         65.7%
   Overflow               not routed    not routed    0             0             0
   Router violations      not routed    not routed    not routed    0             0
   Stage time             16 s          56 s          in routed     50 s          10 s
   =====================  ============  ============  ============  ============  ============

Insertion and skew are over every flip-flop and SRAM clock pin, without
derates. The routed signal wire is 167,514 um long (M2 26,755, M3 55,037, M4
39,721, M5 45,999) with 235,339 vias. The GDS is written by KLayout from the
final DEF and the kit's cell layouts in 33 s, with the SRAM as an empty
black box, since the kit has no layout of it. The whole flow from synthesis
to GDS took 3 min 25 s, and two runs of the same inputs gave the same DEF.

The routed and final stages first timed the same layout 3.7 ps apart,
because the register that the constraints take for the mean clock arrival
was chosen on estimated wires before extraction. The constraints are now
read again after extraction, and both stages give the figures above.

The slack of the routed layout is thin at both ends of the spine outputs
(r10), and rests on the SRAM's typical view for the staging paths, so those
figures are estimates. Sign-off's own timing of this layout is in r13.
