.. ==========================================================================
.. r02_pair_grid.rst: power grid cut off beside the SRAM column
.. ==========================================================================

========================================
r02: grid cut off beside the SRAM column
========================================

The first outline from r01 was 50.544 by 116.64 um, with the SRAM column
starting at y = 2.16 um. The power grid stage failed its connectivity check:
each supply net fell into two parts, one holding the four SRAMs' supply pins
and the straps over the column (x from 0.432 to 8.792 um), the other holding
every cell (``tools/logs/r02_pair_pdn.txt``).

The M5 straps over the SRAMs reach the SRAMs' M4 stripes only. The M1 and M2
rails that join all straps run along the rows, and at that height the column
took the full core height less its halos, so no row crossed the SRAM side of
the partition.

The column was centred in a core 2.16 um taller, so that four rows stay free
above and below it. Their rails join the straps over the SRAMs to the rest.
The column's y is a multiple of 0.048 um, so that the SRAMs' M4 pins stay on
the M4 tracks.

.. table:: Before and after

   ====================  ==================  ==================
   Item                  Before              After
   ====================  ==================  ==================
   Die                   50.544 x 116.64 um  49.680 x 118.80 um
   Column y              2.160 to 114.40 um  3.264 to 115.50 um
   Free rows each end    0                   4
   check_power_grid      fails               passes
   ====================  ==================  ==================

The drop across the grid was not analysed in this run.
