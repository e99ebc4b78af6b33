.. ==========================================================================
.. r08_queue_depth.rst: queue depth 24 and the wider partition
.. ==========================================================================

===========================================
r08: queue depth 24 and the wider partition
===========================================

The plan sizes the partition at 22,000 cells and leaves the read queue depth
``SCHED_QUEUE_DEPTH`` between 8 and 24 to bring it near that figure. The
first synthesis (r07) gave 15,888 cells with 16 entries. A synthesis with 24
entries gave 16,202 cells and 3,244 registers, which is the nearest the range
allows, so the depth is now 24 and the specification's planned sizes are
corrected to the measured ones.

The deeper queue raised the synthesized area to 3,170 um2 with the SRAMs, and
the floorplan check then failed on the old outline:

.. code-block:: text

   FAIL  utilization at synthesis     56.0% (plan 54%, taps left out)
   FAIL  density north band           70.0% (at most 65%)
   FAIL  density south band           69.1% (at most 65%)
   FAIL  density northern third       65.8% (at most 65%)

The partition was widened by four steps of 0.432 um, from 49.680 um to
51.408 um, which restores 54% at synthesis. The top keeps its 2.30 to 1 die,
and its channels shrink from 11.4 um to 9.7 um. The table below compares the
two runs at placement (slow corner, ideal clocks, estimated wires).

.. table:: Before and after

   ============================  ===================  ===================
   Figure                        r07 (16 entries)     r08 (24 entries)
   ============================  ===================  ===================
   Partition outline             49.680 x 118.800 um  51.408 x 118.800 um
   Partition cells, synthesis    15,888               16,202
   Utilization at synthesis      54.7%                54.1%
   Partition WNS at placement    +45.1 ps             +36.5 ps
   Top WNS at placement          +96.3 ps             +93.4 ps
   Top channels                  11.424 um            9.696 um
   Floorplan check               20 and 17 passed     20 and 17 passed
   ============================  ===================  ===================

The partition's worst path is still the read select into the first
conversion stage. No clock tree, routing or hold repair has been run.
