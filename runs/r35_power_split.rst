.. ==========================================================================
.. r35_power_split.rst: where release 1.3's power goes
.. ==========================================================================

=======================================
r35: where release 1.3's power goes
=======================================

Before revision B was started, the power figures of release 1.3's base
(the 1.20 GHz grade with spares, sign-off runs ``opn_pair_1200`` and
``opn_top_1200`` of the release run r34) were split by kind and by
instance. The split comes from each run's ``report.json`` and from its
``power/instances.tsv``, with each instance put in one group by its cell and
name. The activity is the locked workload's (``test=workload``, 2,561 core
cycles at 833 ps).

1 Partition
===========

The partition draws 45.5 mW. Of it, 34.2 mW is the four SRAMs: 6.63 mW each
from the macro's Liberty view and the 1.93 mW that the grade's limits add
for each at full activity. The Liberty part is almost all internal power
(6.49 mW of 6.63 mW), which the view charges at every edge of ``rclk`` and
``wclk`` whatever ``ren_in`` and ``wen_in`` are. The logic is 11.3 mW.

.. table:: Power of the partition by group, r34 (instances.tsv)

   =========================  =========  ==========  ===========  ==========
   Group                      Cells      Internal    Switching    Total
   =========================  =========  ==========  ===========  ==========
   SRAMs, Liberty view        4          25.95 mW    0.06 mW      26.52 mW
   SRAMs, limits' addition    4                                   7.72 mW
   Registers                  3,276      3.72 mW     1.00 mW      4.72 mW
   Combinational logic        14,646     1.56 mW     2.50 mW      4.07 mW
   Clock tree buffers         170        0.62 mW     1.06 mW      1.68 mW
   Hold buffers               3,461      0.36 mW     0.32 mW      0.68 mW
   Clock gates                39         0.07 mW     0.04 mW      0.11 mW
   Spare cells                320        0           0            0
   =========================  =========  ==========  ===========  ==========

The sign-off run's own split is internal 32.26 mW, switching 4.97 mW,
leakage 0.55 mW, clock 1.79 mW, sequential 4.72 mW, combinational
4.75 mW and macro 34.24 mW (the four SRAMs with the limits' addition).

Each bank's ``wen_in`` and ``ren_in`` are high in 46.8% of the cycles
(activity annotation of the run: 1.12 x 10^9 transitions a second, duty
0.468, the same for all four banks), while ``rclk`` and ``wclk`` toggle at
every edge (2.40 x 10^9 transitions a second). Gating each port's clock by
its enable leaves 46.8% of the clock edges, so each SRAM's Liberty power
falls by about 0.532 x 6.49 = 3.45 mW, and the partition by about 13.8 mW
to about 31.7 mW, with the gates' own power on top. This agrees with the
plan's estimate of 31.8 mW.

The largest register groups are the exchange (535 registers behind its
gates, 0.84 mW), the two lane converters (293 registers each, 0.73 and
0.70 mW, clocked at every edge), the output register (259, 0.55 mW, every
edge), the intake (256 behind its gate, 0.40 mW) and the four banks' write
registers (198 each behind their gates, 0.20 to 0.25 mW). Their outputs
toggle in 15 to 30% of the cycles.

2 Top
=====

The block draws 191.6 mW: the four partitions at 45.5 mW each (182.0 mW as
macros of the top's run) and the spine at 9.65 mW. In the spine the
registers draw 4.26 mW (3,132 registers, the shuffle's capture and deliver
registers behind their gates the largest at 0.33 to 0.40 mW each bank), the
logic 3.96 mW, the clock tree 1.30 mW (104 buffers), the clock gates
0.07 mW and the hold buffers 0.06 mW.

3 Measures chosen
=================

The SRAM clocks are the one large item: 138 mW of the block's 191.6 mW is
SRAM power, of which 104 mW is clock-pin power that gating can remove in
the 53.2% of edges that carry no access. The SRAM port gates of revision B
take it (specification 13).

The logic beside it is 11.3 mW a partition and 9.65 mW in the spine. The
largest part that clocks at every edge and holds its value in idle cycles
is the lane converters and the output register of the partition (845
registers, 1.98 mW), whose pipeline has no valid bit. The output register
must load zeros after each beat, so only the converters' two stages can be
gated, by a valid bit carried beside them; that was tried in run r36 and
judged by the same figures. The clock tree's buffers (1.68 and 1.30 mW) are
mostly the switching of the tree's own wires. SLVT is not spent on power.
