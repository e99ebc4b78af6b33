.. ==========================================================================
.. r26_budgets_clocks_grid.rst: flat budgets, skew reading and top grid
.. ==========================================================================

=====================================================
r26: flat budgets, the skew reading and the top grid
=====================================================

Three misses of r23 and r25 were traced to their causes on the layouts of
runs r24 (partition) and r25 (top), with the sign-off runs' netlists and
extracted parasitics. The fixes are in commits e291e38 to 3a3991a. The
layouts were then rebuilt with them and judged at the stages named below.
The closure run (r27) gives the signed-off figures.

Partition budgets
=================

Flat timing checked the budgets of the spine-side ports alone. It now reads
every port group of the partition's constraints. On the r24 and r25 layouts
the north inputs reached the partition up to 18.9 ps before its mean clock
arrival, and the south outputs, the scan ports and the spine outputs also
read beyond their minima, as the lines below show. The north miss is the
fast-corner hold miss of r23 (-0.6 ps on ``src_a_data[117]``).

.. code-block:: text

   FAIL  u_pair_b north_data arrival, earliest               -18.9  >= 0 ps
   FAIL  u_pair_a_mirror south_data outside delay, earliest  -18.7  >= 0 ps
   FAIL  u_pair_b scan_inputs arrival, earliest              -16.7  >= 0 ps
   FAIL  u_pair_b_mirror spine_out outside delay, earliest   -60.0  >= -60 ps
   FAIL  u_pair_a_mirror north_data arrival, latest          391.0  <= 380 ps
   FAIL  u_pair_a_mirror source_valid arrival, latest        494.2  <= 450 ps

The budgets were derived from these figures, each minimum at least 6 ps
below and each maximum at least 8 ps above (*eupheme-opn timing
constraints*, section 5.3). The first rebuild kept the spine outputs'
maximum at 612 ps, and hold padding for their new -70 ps minimum then left
global routing 21.5 ps short of setup on ``exchange_out_data``. With a
maximum of 450 ps, 269 ps above the flat figure, the rebuilt partition's
final stage read +19.9 ps of setup and +3.5 ps of hold in the flow's own
report, against +1.7 ps and +7.1 ps before.

Spine skew
==========

The arrivals of the spine's 3,001 sinks were read at the slow corner without
derates. Their late arrivals span 305.9 to 325.4 ps (19.5 ps) and their early
arrivals 285.9 to 305.2 ps (19.3 ps); the later group sits behind the clock
gates of the shuffle station. The 39.5 ps of r23 was the earliest early
bound against the latest late bound. The two bounds of one sink differ by 4
to 23 ps because the kit's Liberty gives each pin a range of capacitance
(``BUFx12f_ASAP7_75t_L`` input 1.69 to 2.26 fF), and the early bound takes
the low end. At the first buffer of the spine's delay chain the bounds
already differ by 2.3 ps, and by 9.2 ps at the root buffer. This is not a
spread of the tree, and the timing checks carry it themselves. The clock
check now takes the spread at one bound.

.. table:: Clock check on the r24 and r25 layouts, slow corner

   ======================  ======================  ==================  =======
   Figure                  Early to late bound     One bound           Limit
   ======================  ======================  ==================  =======
   Spine skew              39.5 ps                 19.5 ps             30 ps
   Skew over all sinks     58.3 ps                 49.7 ps             100 ps
   Partition skew          35.6 ps                 26.6 ps             50 ps
   ======================  ======================  ==================  =======

Top grid
========

``make top-grid-share`` measured the top's share of the drop at the
partitions' supply pins at 3.1 to 5.3%, against 1.5% (*eupheme-opn project
checks*, section 7). Every worst point lay on the partition strap over the
SRAM column, midway between two M8 feeds 10.8 um apart: about 4 mV in the
mesh, 12 mV in the via stack and 14 mV along the 0.12 um strap at
``u_pair_a``. M8 moved to 0.8 um straps at a 3.6 um pitch. The M9 pins then
ended 14 um short of the die's east edge, and ``u_pair_a_mirror`` read
1.86% and 2.19% against 1.23% and 0.81% at ``u_pair_a``. Fourteen M9 pairs
at a 21.0 um pitch with equal margins removed that difference.

.. table:: Top share of the drop, worst instance

   =================================  =========  =========  =======================
   Grid                               VDD        VSS        Layout
   =================================  =========  =========  =======================
   M8 at 10.8 um, M9 from 5.0 um      5.26%      5.12%      r25
   M8 at 3.6 um, M9 from 5.0 um       1.86%      2.19%      rebuilt top
   M8 at 3.6 um, M9 spread            1.11%      1.05%      rebuilt top
   =================================  =========  =========  =======================

The two rebuilt tops were judged with the partition's currents of r24 and
the top cells' power of r25, matched to the new layout by instance name
(0.3 mW of the top's cells had no match and was left out). The closure run
measures both with their own runs.
