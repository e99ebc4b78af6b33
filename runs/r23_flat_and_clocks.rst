.. ==========================================================================
.. r23_flat_and_clocks.rst: flat timing and clocks across both levels
.. ==========================================================================

==============================================
r23: flat timing and clocks across both levels
==============================================

The project's own scripts ran on the routed levels (``make flat-timing
clock-check cell-shares CHECK_STAGE=final``), with the netlists and
extracted parasitics of the partition's sign-off run (r13) and the top's
(r22), the partition's parasitics read for each of the four instances.

Flat timing meets setup at both corners and slow-corner hold, and misses
fast-corner hold by 0.6 ps on one path:

.. code-block:: text

   pass  design setup WNS                                     46.2  >= 0 ps
   pass  design hold WNS                                      14.6  >= 0 ps
   FAIL  design hold WNS                                      -0.6  >= 0 ps
   FAIL  u_pair_b_mirror output outside delay, min           -60.0  >= -60 ps

The path runs from ``src_a_data[117]`` through the partition's port buffer
and one hold cell into ``u_pair_a``'s intake register. The top's clock
reaches the partition 160.5 ps after the root and the register 187.4 ps
after it, so the data path of 40 ps meets a hold requirement of 41 ps. The
partition's own run reads +7.7 ps on the same kind of path, as the
machine's note on flat hold inside a block leads to expect. The fix is more
hold margin on the north inputs, by ECO on the routed partition.

Every path between a partition pin and the spine meets setup and hold with
at least 77 ps in all four instances. The partition budgets hold in all four
instances except the least output outside delay of ``u_pair_b_mirror``,
which sits on the -60 ps budget.

The clock figures are given in the table below.

.. table:: Clocks across both levels (slow and fast corner)

   =======================================  ==========  ==========  ========
   Figure                                   Slow        Fast        Limit
   =======================================  ==========  ==========  ========
   Largest insertion, root to any sink      325.4 ps    196.5 ps    600 ps
   Skew over all 16,005 sinks               58.3 ps     40.4 ps     100 ps
   Latest partition clock pin               139.3 ps    83.4 ps     300 ps
   Spread of the four partition pins        4.0 ps      4.0 ps      10 ps
   Spine skew                               39.5 ps     27.1 ps     30 ps
   Partition insertion from its pin         172.0 ps    110.4 ps    300 ps
   Partition skew                           35.6 ps     31.1 ps     50 ps
   =======================================  ==========  ==========  ========

The spine's own skew misses its 30 ps share at the slow corner, while the
skew over both levels stays well within 100 ps. The hold-buffer share is
7.0% of cell area in the partition and 1.7% in the top, and SLVT is 6.9% and
0.3% of cells. Both misses stand in ``signoff/pending``.
