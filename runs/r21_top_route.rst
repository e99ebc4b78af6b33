.. ==========================================================================
.. r21_top_route.rst: routing of the top over the partitions
.. ==========================================================================

========================================
r21: routing of the top over partitions
========================================

``flow/top_route.tcl`` routes the top on M2 to M7 from the clock-tree
database. The partitions' views obstruct M1 to M5 over their whole outline,
so every wire that crosses B or B' runs on M6 or M7, and M8 and M9 carry the
power mesh alone. The stage routes globally, repairs setup and hold on the
global routes, and starts detailed routing only from a route with no
overflow and within 10 ps of setup and 5 ps of hold.

The first global route used the platform's adjustment of 0.25 on every
layer. It ended with 42 gcell edges one or two tracks over the adjusted
capacity, 43 tracks in all, at the north ends of B and B' (y = 110 to
122 um), where the wires from the sequencer to the control pins of A and A'
cross. There the via stacks from the M8 straps (y = 113.0 to 114.6 um) down
to the M5 straps take M6 and M7 tracks, and a gcell kept 3 to 6 tracks. With
0.10 on M6 and M7 (``crossing_adjustment``) no edge was over.

The repair on those routes then rebuffered 3,812 nets with 4,343 buffers,
and the incremental route overflowed by 25 tracks:

.. code-block:: text

   [INFO RSZ-0037] Found 2397 long wires.
   [INFO RSZ-9972] Found 2629 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 4343 buffers in 3812 nets.
   [INFO GRT-9010] 25 gcell edges exceed the adjusted capacity by 25 tracks; all have free tracks.

These buffers answer the router's own estimate of crosstalk on the long
wires over the partitions, which no limit of the design asks for. The
placement's repair already meets every slew, load and fanout limit, and the
global route left no electrical violator, so the stage now repairs only
setup and hold on the global routes.

Once routed, the inner pair of partition pins lagged the outer pair by
7.9 ps at the slow corner: the branch had been sized on estimates from the
placement, and the inner net through the crowded spine came out slower
than estimated. The inner and outer buffers are now sized again on the
global routes (``trim_pair_clocks``), which left the pins 5.1 ps apart once
extracted.

Detailed routing ended with no violation in 5 s on four threads. Every one
of the 4,444 signal pins of the partitions is reached by a wire or via on its
own layer (2,388 on M4 along the spine edges, 2,056 on M5 on the north and
south edges); ``check_pair_pins`` stops the stage otherwise. A copy of the
routed database with the wire of one net destroyed failed as it should:

.. code-block:: text

   Error: check_pair_pins: 1 partition pins without a wire on their layer, such as {u_pair_a/exchange_in_data[17]}

Over B the wires run 31.7 mm on M6 and 1.0 mm on M7, and over B' 30.7 mm and
1.4 mm; 406 and 379 nets cross them end to end on M6 and turn down on M7 in
the channels. The exchange pins of A and A' are driven from buffers in the
channels, which placement put there. Fill takes cells of all three
flavours: with the LVT fillers alone the filler placement stopped on a gap
between RVT cells (DPL-0050).

The table below gives the figures of this run by stage, on a partition built
by the same scripts up to its final views in a scratch folder. Setup is at
the slow corner in the functional mode, hold at both corners; clock figures
are without derates.

.. table:: Top figures by stage (scratch build)

   ================================  ============  ============  ============
   Figure                            Tree          Global route  Routed
   ================================  ============  ============  ============
   WNS (func)                        +37.0 ps      +39.2 ps      +42.5 ps
   TNS (func)                        0             0             0
   Hold, slow corner                 +21.5 ps      +21.5 ps      +21.4 ps
   Hold, fast corner                 +5.3 ps       +5.7 ps       +6.3 ps
   Partition pins, latest (slow)     148.7 ps      149.8 ps      137.4 ps
   Partition pins, spread (slow)     0.3 ps        0.7 ps        5.1 ps
   Spine flip-flops, spread (slow)   18.0 ps       29.8 ps       18.7 ps
   Skew over both levels (slow)      56.1 ps       66.4 ps       63.2 ps
   Hold cells, of cell area          1.1%          1.3%          1.3%
   SLVT cells                        0.0%          0.0%          0.0%
   Cells (no taps, fill)             14,484        14,565        14,565
   Cell area                         2,282.9 um2   2,287.9 um2   2,287.9 um2
   Overflow                          not routed    0             0
   Router violations                 not routed    not routed    0
   ================================  ============  ============  ============

The figures of the top's build in ``build/opn_top`` and of its sign-off run
are in r22.
