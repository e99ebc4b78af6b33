.. ==========================================================================
.. r03_top_port_wires.rst: partition outputs and their top-level wires
.. ==========================================================================

================================================
r03: partition outputs and their top-level wires
================================================

The first placement of the top, on the first views of the placed partition,
missed the clock by 258.5 ps at five endpoints:

.. code-block:: text

   fma_a_data[278] (output)              503.0  761.5 -258.5 (VIOLATED)
   fma_a_data[214] (output)              503.0  761.0 -258.0 (VIOLATED)
   fma_a_data[406] (output)              503.0  611.9 -108.9 (VIOLATED)
   fma_a_data[86] (output)               503.0  590.4  -87.4 (VIOLATED)
   u_pair_a_mirror/src_valid (opn_pair)  797.2  799.2   -2.0 (VIOLATED)

The worst path runs from ``u_pair_b_mirror/fma_a_data[86]`` to the port
straight below it. Repair had put a buffer on that net, and since nothing
may stand over a partition and the die margin holds no rows, the buffer went
to the B' and A' channel at x = 225.1 um, 37 um east of the pin at
x = 188.4 um. The partition pin then drove 8.4 fF with a slew of 450 ps. In
the partition itself the pin was driven by a single inverter beside the
output register, with no buffer, and the partition's placement reported 518
outputs without a buffer or a slew limit.

The cause is placement, not RTL logic. Two changes followed:

- The partition puts a buffer on each of its ports (``buffer_ports`` after
  the scan stitch), which sign-off also asks for at every switching port.
- The top leaves every net that runs straight from a port to a partition pin
  as a bare wire (``setDoNotTouch`` on the net), because the partition
  buffers its own pins and a top buffer could only stand tens of microns off
  the path.

.. table:: Before and after (top, placement, slow corner, ideal clocks)

   ======================  ==========  ==========
   Figure                  Before      After
   ======================  ==========  ==========
   WNS                     -258.5 ps   -63.0 ps
   TNS                     -714.8 ps   -177.5 ps
   Failing endpoints       5           6
   Partition WNS           +35.4 ps    +38.9 ps
   Partition utilization   59.7%       61.1%
   ======================  ==========  ==========

The remaining misses after this run were scan paths, taken up in r04. The
``src_valid`` path to the four partitions' intake clock gates stayed within
a few picoseconds of its budget in every later run; it depends on the top's
360 ps input delay and the partition's 450 ps input budget, and is the first
path to watch once clock trees and routes exist.
