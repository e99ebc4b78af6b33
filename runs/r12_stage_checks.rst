.. ==========================================================================
.. r12_stage_checks.rst: stage checks of macros and supplies on bad inputs
.. ==========================================================================

======================================================
r12: stage checks of macros and supplies on bad inputs
======================================================

The flow through placement, which CI runs, now stops with an error on an
illegal macro placement and on a supply pin that is not on its net:

- ``check_macros`` (after the macros are placed, and again before global
  placement) holds every macro fixed inside the core, on the manufacturing
  grid, clear of the others, with each signal pin on its layer's tracks.
- ``check_supply_pins`` (after ``global_connect`` in the grid stage and at
  the end of every stage that adds cells) counts the supply pins that are on
  no net or on a net of the other kind.
- ``check_power_grid`` in the grid stage, for each supply net, already
  failed where a part of the grid was cut off (r02).

Each was run once on a bad input, in a scratch copy of the build folder, and
each stopped its stage with a non-zero exit and the message shown in
``tools/logs/r12_stage_checks.txt``:

.. table:: Stage checks on bad inputs

   =====================  ====================================  ==============================================
   Check                  Bad input                             Result
   =====================  ====================================  ==============================================
   ``check_macros``       SRAM bank 0 moved 5 nm up in the      place stage stops: 208 faults, every signal
                          scan-swap database                    pin of the bank off the M4 tracks
   ``check_supply_pins``  one register's VSS pin tied to VDD    place stage stops: 187 of 38,608 supply pins
                          in the scan-swap database             unconnected
   ``check_power_grid``   SRAM column stretched over the whole  grid stage stops: VDD falls into two parts,
                          core height in the floorplan          one with the four SRAMs' supply pins
   =====================  ====================================  ==============================================

In the second case the count also held 186 buffers that placement repair
had added after the miswired register, whose ground pins had not been
connected either. The same checks pass on the committed inputs, with 4
macros placed legally and every supply pin connected in each stage.
