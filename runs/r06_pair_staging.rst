.. ==========================================================================
.. r06_pair_staging.rst: staging registers along the SRAM pins
.. ==========================================================================

==========================================
r06: staging registers along the SRAM pins
==========================================

Without a guide the placer met every band of the floorplan but one. The
intake registers lay in the north band (median y 113 um of 118.8), the
exchange registers along the spine edge (median x 45 um of 49.7) and the
output registers in the south band (median y 3 to 5 um). The staging
registers, which drive the SRAM inputs and take the read data, spread from
x = 10.2 to 34.9 um and from y = 55 to 104 um, pulled by the conversion
logic away from their own banks. The southern bank's registers stood up to
50 um from its pins. The SRAM's 50 ps hold is to be padded from registers
beside its pins, and the specification places them in a band along the
pins.

The registers on the SRAM pins, with the inverters between them and the
pins, now form a group in a region along the column. It is found by
connectivity and sized for 60% density: 1,136 cells in a band 4.66 um wide.
The floorplan check holds each of these registers within 8 um of the column.

.. table:: Before and after (partition, placement)

   ===============================  ============  ============
   Figure                           Before        After
   ===============================  ============  ============
   Registers within 8 um of pins    not held      824 of 824
   WNS                              +42.4 ps      +40.2 ps
   Density, staging band            53.0%         56.5%
   Density, north band              49.8%         59.8%
   Utilization                      61.6%         61.7%
   ===============================  ============  ============

The staging band is the densest area for routing (840 SRAM signal pins on
M4 along 112 um). Routing was not run in this task.
