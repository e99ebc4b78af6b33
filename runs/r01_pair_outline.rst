.. ==========================================================================
.. r01_pair_outline.rst: partition outline from the first synthesis
.. ==========================================================================

=====================================
r01: partition outline from synthesis
=====================================

The first synthesis of the complete partition RTL at the slow corner gave
15,633 cells, 3,022 of them registers, and 3,062.0 um2 with the four SRAMs
(936.3 um2), and estimated the clock as missed by 6 ps (the log lines are in
``tools/logs/r01_pair_synth.txt``). That is 31% under the 22,000 cells of
the first outline, so the outline of 59.616 by 125.28 um would have held the
partition at 41%.

At 54% the core must hold 3,062.0 / 0.54 = 5,670 um2. The height is set by
the SRAM column: four macros of 28 um on a 28.08 um pitch take 112.24 um. A
first outline of 50.544 by 116.64 um failed the grid check, and run r02
showed that the column needs free rows at both ends. With the
core 1.08 um inside the die at the top and bottom and 0.432 um at the sides,
the outline in the table below follows. Both sides are on their steps of
0.432 and 2.16 um.

.. table:: Outline

   ==================  ================  =====================
   Item                First figure      r01
   ==================  ================  =====================
   Die                 59.616 x 125.28   49.680 x 118.800 um
   Core                58.752 x 123.12   48.816 x 116.640 um
   Utilization         54% (planned)     53.8% (synthesis)
   ==================  ================  =====================

The die of the top keeps the 2.3 to 1 aspect of the neighbouring rows
(283.392 by 123.12 um, against about 292 by 127 um in the first figures), and
the channels take what the narrower partitions leave: 11.424 um each, under
the 12 um limit and above the planned 4 um. If the partition grows towards
its planned size before the outline is frozen, the channels shrink again.

The RTL was still changing during the run. The last synthesis of this task
(run r07) gave 15,888 cells and 54.3% in the same outline.
