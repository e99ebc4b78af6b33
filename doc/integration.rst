.. ==========================================================================
.. integration.rst: datasheet for placing the block in the vector unit
.. ==========================================================================

===================================
eupheme-opn integration datasheet
===================================

1 Design
========

eupheme-opn is the operand network between the vector register file and the
FMA rows of a 512-bit RISC-V vector unit with eight 64-bit lanes. It takes two
512-bit source operands a cycle on its north edge and delivers two
destination-width operands a cycle on its south edge, in ASAP7, at a clock
of 893 ps (1.12 GHz) or, in the speed grade of section 11, 833 ps
(1.20 GHz). The block is the top ``opn_top``, whose spine holds the shuffle
station, the sequencer and the control ring, with four placed copies of the
hardened partition ``opn_pair``. Each partition serves one lane pair and holds
four 64 x 64 SRAM banks (``fakeregfile_64x64``).

The current release is 1.8. It offers the block at 1.12 GHz, in the
1.20 GHz grade with revision B's power recovery (section 11.10), as
derivative W, revision B in a 324 um by 108 um outline for a row of a wider
lane pitch and a lower row height (section 11.11), and as derivative R,
revision B on the 128 x 64 register file (section 11.12). Releases 1.7
and 1.8 mend two faults at a core reset in the 1.12 GHz block and in R,
whose levels were laid out again (sections 12.9 and 12.10). The 1.20 GHz grade, revision B
and W keep both faults (section 13). The rest of this section gives the
base of the two speed grades as release 1.2 built it.
At 1.12 GHz it is release 1.1: release 1.0 with the credit guard of section
7.3 added to the top as an ECO (*eupheme-opn release 1.1: credit guard*).
Release 1.1's run r30 built both levels and the ECO from a clean checkout of
commit 7dfcf9d and judged them with the whole sign-off runs of the partition
and of the ECO's top and with the project's own checks. Figures of the
1.12 GHz top's timing name r30. Figures named r28 come from release 1.0's
run of commit f3423d2 and hold for release 1.1 too, because the ECO leaves
the partition, the outline, the pins, the clock tree and the power grid as
they were, and r30 gave the same values or values within 0.1 ps of them.
Sections 2 to 10 give the figures of those layouts. The layouts of
releases 1.7 and 1.8 at 1.12 GHz keep the outline, pins, grid, clock
structure and budgets, and their figures are given in sections 12.9 and
12.10.

Release 1.2 adds the 1.20 GHz grade, which has the function of release 1.1
and both levels implemented again from the RTL at 833 ps. Its release run
r32 built both grades from a clean checkout of commit 403a6b1. The grade's
partition passed sign-off there (``SIGNOFF PASS opn_pair_1200``), and its top
was OPEN on the same two items as the 1.12 GHz top (section 11.8). With the
bench of release 1.8, which holds the core reset faults, both are open on
their ``core_reset`` rows too (section 13). Sections 2 to 10
describe the 1.12 GHz grade. They hold for the 1.20 GHz grade wherever
section 11 gives nothing of its own.
The releases are described in section 12, and the weak points of the
current release are listed in section 13.

2 Outline
=========

The die is 283.392 um by 123.120 um (34,891 um2). The partitions stand in one
row, A B, spine, B' A', and each spans the core height. The partitions are
placed as given in the table below, with origins in the die's coordinates
(layout of r28).

.. table:: Partition placement

   ===================  ====  ===========  ==================  ==========  ==========  ==========
   Instance             Slot  Orientation  Origin (um)         Pair index  Outer lane  Inner lane
   ===================  ====  ===========  ==================  ==========  ==========  ==========
   ``u_pair_a``         A     R0           (0.432, 2.160)      0           0           1
   ``u_pair_b``         B     R0           (61.536, 2.160)     1           2           3
   ``u_pair_b_mirror``  B'    MY           (170.376, 2.160)    2           5           4
   ``u_pair_a_mirror``  A'    MY           (231.480, 2.160)    3           7           6
   ===================  ====  ===========  ==================  ==========  ==========  ==========

Each partition is 51.408 um by 118.800 um, with its spine edge facing the
spine. The mirrored copies sit half an M5 pitch (0.024 um) off the grid of
the others, so that their pins stay on the top's tracks. The main spans of
the row are given in the table below.

.. table:: Spans of the row

   =================================  ==================  ==========
   Span                               x (um)              Width (um)
   =================================  ==================  ==========
   Channel A to B                     51.840 to 61.536    9.696
   Channel B to spine                 112.944 to 122.640  9.696
   Spine                              122.640 to 160.656  38.016
   Channel spine to B'                160.656 to 170.376  9.720
   Channel B' to A'                   221.784 to 231.480  9.696
   =================================  ==================  ==========

Nothing is placed over a partition. The spine's cells stay between the inner
partitions, and the top's buffers and the partition clock leaves stand in the
channels. The exchange wires of A and A' cross B and B' on M6 and turn down on
M7, without repeaters. The top routes signals on M2 to M7, and M8 and M9 carry
the power mesh. The partition uses M1 to M5.

3 Pins
======

3.1 Top level
-------------

Every signal pin of ``opn_top`` is on M5, on the north or south edge, and
0.024 um by 0.192 um. Bit 64k of a 512-bit operand port is bit 0 of lane k,
and each lane's operand pins stand straight above or below the partition
pins that they join. The pin groups are given in the table below, west to
east (layout of r28).

.. table:: ``opn_top`` pin map

   =====  ==================  ==============================================  ==============================================
   Edge   x (um)              Ports                                           Order
   =====  ==================  ==============================================  ==============================================
   North  0.924 to 112.044    ``src_a_data``, ``src_b_data``, lanes 0 to 3    a and b alternate bit by bit, 0.192 um apart,
                                                                              with bit 0 of each lane at its west end
   North  113.676 to 169.644  ``src_valid``, ``op_valid``, ``op_ready``,      In the order named, ``op_data`` bits ascending
                              ``op_data``, ``clk``, ``rst_n``,                and ``ring_in`` alternating with ``ring_out``
                              ``ring_clk``, ``ring_rst_n``, ``ring_in``,
                              ``ring_out``
   North  171.276 to 282.396  ``src_a_data``, ``src_b_data``, lanes 4 to 7    As lanes 0 to 3 but mirrored, with bit 0 of
                                                                              each lane at its east end
   South  0.924 to 282.396    ``fma_a_data``, ``fma_b_data``                  As the source operands above them
   South  51.324, 112.428,    ``fma_valid[0]`` to ``fma_valid[3]``            At the spine end of partition 0 to 3
          170.892, 231.996
   South  113.580 to 169.740  ``fma_credit``, ``scan_en``, ``test_mode``,     In the order named, ``scan_in[n]``
                              ``scan_in``, ``scan_out``                       alternating with ``scan_out[n]`` from n = 0
   =====  ==================  ==============================================  ==============================================

The clock port ``clk`` is at x = 160.668 um and ``ring_clk`` at x = 161.772 um
on the north edge. The supply pins are the M9 straps of section 6.

The operand ports and ``fma_valid`` are wired straight to the partition pins
below them, each to a port buffer inside the partition. The scan ports of the
partition chains (``scan_in`` and ``scan_out`` [95:0]) stand at the spine's
south end, far from the pins they serve, so the top's ECO stage
(``flow/top_eco.tcl``) puts a ``BUFx6f_ASAP7_75t_R`` beside each of these
192 ports. The same stage drives ``src_valid`` of each outer partition
(``u_pair_a`` and ``u_pair_a_mirror``) from the port buffer through one
``BUFx12f_ASAP7_75t_R`` in place of the chain that the top's repair had
left.

3.2 Partition
-------------

The partition's pins are given in the table below as drawn (R0), where the
spine edge is the east edge. In B' and A' the partition is mirrored about its
vertical axis, so the spine edge faces west and the bit order along the north
and south edges runs east to west. Bits [63:0] of every 128-bit port belong
to the outer lane and bits [127:64] to the inner lane.

.. table:: ``opn_pair`` pin map (R0)

   ======  =====  =======================  ===================================================
   Edge    Layer  Position (um)            Ports, in order
   ======  =====  =======================  ===================================================
   North   M5     x 0.480 to 25.656        ``src_a_data``, ``src_b_data`` [63:0], alternating
   North   M5     x 25.776 to 50.712       ``src_a_data``, ``src_b_data`` [127:64], alternating
   North   M5     x 50.880                 ``src_valid``
   South   M5     x 0.480 to 50.712        ``fma_a_data``, ``fma_b_data``, as on the north edge
   South   M5     x 50.880                 ``fma_valid``
   Spine   M4     y 1.200 to 10.776        ``scan_en``, ``test_mode``, ``scan_in`` and
                                           ``scan_out`` alternating
   Spine   M4     y 10.944 to 60.792       ``exchange_out_data``, ``exchange_in_data`` [127:0],
                                           alternating
   Spine   M4     y 60.960, 61.152         ``clk``, ``rst_n``
   Spine   M4     y 61.344 to 111.192      ``exchange_out_data``, ``exchange_in_data``
                                           [255:128], alternating
   Spine   M4     y 111.360 to 117.624     ``seq_valid``, ``config_bank_map[7:0]``,
                                           ``seq_command[22:0]``, ``status_conflict``
   ======  =====  =======================  ===================================================

Positions along the spine edge count from the partition's south edge. The
supply pins are the M5 straps of section 6.

4 Timing
========

4.1 Corners and derates
-----------------------

Every level is timed at the three corners of the table below. The kit has one
set of extraction rules, so the same parasitics serve every corner.

.. table:: Corners

   =======  =========  ===============  ===========================================
   Corner   Libraries  Conditions       Use
   =======  =========  ===============  ===========================================
   slow     SS         0.63 V, 100 C    Setup, and the port budgets' maxima
   typical  TT         0.70 V, 25 C     Power, drop and clock slew
   fast     FF         0.77 V, 0 C      Hold, and the port budgets' minima
   =======  =========  ===============  ===========================================

On-chip variation is a derate of 5% early and late on every cell and net. The
SRAM has a typical timing view only, so its cell delays carry 10% each way at
every corner. The clock uncertainty is 30 ps for setup and 8 ps for hold on
both clocks. Every port budget counts from the mean clock arrival at the
registers of its level.

4.2 Top-level port budgets
--------------------------

The budgets of the top-level ports in ``func`` are given in the table below.
Every minimum is 0. Inputs are driven by ``BUFx4_ASAP7_75t_L``, and outputs
drive 4 fF.

.. table:: ``opn_top`` port budgets (ps)

   =============================================  =====  =========  ========  =====
   Ports                                          Dir    Clock      Max       Min
   =============================================  =====  =========  ========  =====
   ``op_valid``, ``op_data``                      in     clk        450       0
   ``op_ready``                                   out    clk        450       0
   ``src_valid``, ``src_a_data``, ``src_b_data``  in     clk        360       0
   ``fma_valid``, ``fma_a_data``, ``fma_b_data``  out    clk        360       0
   ``fma_credit``                                 in     clk        400       0
   ``ring_in``                                    in     ring_clk   2000      0
   ``ring_out``                                   out    ring_clk   2000      0
   ``scan_in[111:0]``, ``scan_out[111:0]``        both   clk        450       0
   ``scan_in[113:112]``, ``scan_out[113:112]``    both   ring_clk   2000      0
   =============================================  =====  =========  ========  =====

In ``shift`` the scan ports get 4000 ps each way and the functional ports keep
these budgets. The mean clock arrival at the top's registers, from which the
budgets count, is 301.4 ps at the slow corner, 220.7 ps at the typical one and
175.2 ps at the fast one (r28). Timed so, the ECO's top meets setup by
+50.5 ps at the slow corner and hold by +7.1 ps at the fast one, with the
partitions as their views (r30). Its worst setup path runs from the credit
count through the guard to the scoreboard. Release 1.0's top met +87.2 ps
and +7.0 ps (r28).

4.3 Partition budgets
---------------------

The one set of partition budgets serves all four copies. Each minimum was
set at least 6 ps below the earliest arrival that flat timing read over the
four copies, and each maximum at least 8 ps above the latest, on release
1.0's first layouts. The budgets are given in the table below.

.. table:: ``opn_pair`` port budgets (ps)

   ========================================================  =====  =====  =====
   Ports                                                     Dir    Max    Min
   ========================================================  =====  =====  =====
   ``src_a_data``, ``src_b_data``                            in     400    -25
   ``src_valid``                                             in     505    -5
   ``fma_valid``, ``fma_a_data``, ``fma_b_data``             out    390    -25
   ``exchange_in_data``, ``seq_valid``, ``seq_command``,     in     612    -20
   ``config_bank_map``, ``rst_n``
   ``exchange_out_data``, ``status_conflict``                out    450    -70
   ``scan_in`` (``func``)                                    in     612    -25
   ``scan_out`` (``func``)                                   out    612    -15
   ========================================================  =====  =====  =====

In ``shift`` the scan ports get 4500 ps with the same minima. Inputs are
driven by ``BUFx4_ASAP7_75t_L``, and outputs drive 3 fF. The spine-edge
budgets keep the specification's split of a partition-to-spine path, which
has 718 ps after uncertainty, skew and variation, 251 ps of them inside the
partition.

On the layouts of the release run r43 flat timing meets every budget of
every port at both corners on the ECO's top, with setup at +38.4 ps and
hold at +2.8 ps. The figures of each port group are given in *eupheme-opn
timing constraints*, section 5.3. The smallest margin is 4.4 ps, at the
north minimum (``u_pair_b_mirror``, slow corner), less than the 6 ps of the
derivation; every other minimum keeps 8.8 ps or more, and the smallest
margin at a maximum is 9.2 ps, on the north inputs of ``u_pair_a_mirror``.

The top meets two of these budgets only with its ECO stage. Without it, the
repair's buffer chain brought ``src_valid`` to the outer partitions up to
527.6 ps after their mean clock, and the scan outputs of B missed their
minimum by 1.0 ps (r27). With the stage, the latest ``src_valid`` arrival
is 474.9 ps (``u_pair_a_mirror``, slow corner) and the earliest scan output
7.0 ps after the mean clock (``u_pair_b_mirror``, fast corner), both in r28.
A top rebuilt without the stage would miss both budgets, as in r27.

The partition's clock latency, from its ``clk`` pin to the mean of its
registers, is 156.3 ps at the slow corner, 117.8 ps at the typical one and
96.3 ps at the fast one (r28). The top's tree reaches the four ``clk`` pins
within 10 ps of each other, so that this one latency serves all four copies.
In the top, the registers' mean clock arrival from the top's clock port is
281.5 to 283.3 ps at the slow corner and 168.1 to 174.3 ps at the fast one
over the four copies (r28).

On the present budgets the partition meets setup by +19.1 ps and hold by
+4.5 ps in its sign-off run (r28). The flow's own report of its final stage
reads +19.9 ps and +3.5 ps.

4.4 Timing views
----------------

Each timing view is written in a session of its own corner, from the
``func`` constraints with scan off, with propagated clocks and the extracted
parasitics, and without the constraints' driving cells, which would count
into every arc. The view of the partition models its ports alone. It leaves
out the following, which the partition's own sign-off covers:

- the paths between registers inside the partition, and the SRAM read and
  write paths
- the SRAM's slow and fast behaviour, because both views rest on its typical
  view with the 10% derate, which makes every figure on an SRAM path an
  estimate
- the spread of clock arrivals inside the partition, which the view folds
  into its arcs.

Hold inside a block reads 4 to 6 ps worse in flat timing than alone, which
the budgets' minima leave inside the partition (r26). A timing view of the top
that stands for the block in a larger design has the same limits.

5 Clocks
========

The core clock enters at the ``clk`` port on the north edge of the spine. One
branch of the top's tree drives the four partition clock pins: a trunk buffer
on the spine's axis, an inner and an outer buffer, and a leaf buffer beside
each pin in the spine or the channel. A chain of buffers at the root of the
spine's tree balances the two levels. The figures over both levels, from the
top's clock port and without derates, are given in the table below.

.. table:: Clock insertion (r28)

   =======================================  ==========  ==========  ========
   Figure                                   Slow        Fast        Limit
   =======================================  ==========  ==========  ========
   Largest insertion, port to any sink      317.6 ps    188.1 ps    600 ps
   Latest partition clock pin               139.1 ps    84.9 ps     300 ps
   Spread of the four partition pins        1.8 ps      6.0 ps      10 ps
   Partition insertion from its pin         167.1 ps    105.5 ps    300 ps
   =======================================  ==========  ==========  ========

The sinks are every flip-flop clock pin and every SRAM clock pin on ``clk``,
16,005 in all (r28), and 16,008 with the three registers of release 1.1. Skew is the spread of the arrivals at one bound, early
or late, whichever is wider (*eupheme-opn specification*, section 9.2). The two bounds
of one pin differ by up to 23 ps at the slow corner, because the kit's
Liberty gives each pin a range of capacitance, and the timing checks carry
that difference themselves. The skew figures of r28 are given in the table
below, at one bound, which the limits apply to, and from the earliest early
bound to the latest late bound. The check reads the second figure over all
sinks and over the spine only.

.. table:: Clock skew (r28)

   ======================  ==========  ==========  ===============  ===============  =======
   Sinks                   One bound,  One bound,  Early to late,   Early to late,   Limit
                           slow        fast        slow             fast
   ======================  ==========  ==========  ===============  ===============  =======
   All sinks               60.4 ps     37.8 ps     67.5 ps          42.3 ps          100 ps
   Spine                   13.9 ps     17.0 ps     32.7 ps          25.9 ps          30 ps
   Partition, worst        42.6 ps     31.7 ps     not read         not read         50 ps
   ======================  ==========  ==========  ===============  ===============  =======

The clock slew at the registers is 33.9 ps in the partition and 32.2 ps in
the top, at the typical corner (r28).

The ring clock ``ring_clk`` (5 ns in ``func``) enters beside ``clk`` and
clocks the ring stations in the spine. Its mean arrival at the ring registers is
62.5 ps at the slow corner, 46.4 ps at the typical one and 37.3 ps at the fast
one, and its port registers lie within 0.5 ps of that mean (r28). The two
clocks are asynchronous, and every crossing between them passes a two-stage
synchronizer or is qualified by one.

6 Power
=======

6.1 Supply pins
---------------

The supply is 0.7 V, on the rails ``VDD`` and ``VSS``. The supply pins of
both levels are given in the table below.

.. table:: Supply pins

   ========  =====  ==============================================================
   Level     Layer  Shapes
   ========  =====  ==============================================================
   opn_top   M9     14 vertical straps for each rail, 1.6 um wide at a 21.0 um
                    pitch with equal margins, from y = 2.151 to 120.969 um. The
                    first ``VSS`` strap is at x = 2.232 um, and each ``VDD``
                    strap 3.6 um east of a ``VSS`` strap.
   opn_pair  M5     13 vertical straps for each rail, 0.12 um wide at a 4.32 um
                    pitch over the core height, one pair of them over the
                    middle of the SRAM column
   ========  =====  ==============================================================

The top's M8 straps, horizontal, 0.8 um wide at a 3.6 um pitch, feed every M5
strap below them through a via stack once every 3.6 um, in the partitions and
in the spine. The integrating grid reaches the block on its M9 straps alone.

6.2 Current and drop
--------------------

The power of the workload run (300 widening multiply-accumulates with 27
credits, at the typical corner) is computed by the sign-off runs at both
levels. Each SRAM is counted at 8.0 mW. Its Liberty view gives 6.2 mW on the
workload, nearly all of it the internal power of its two clock pins, which
is spent in every cycle whatever the traffic. The partition's sign-off
configuration adds to every instance the 1.8 mW that the specification
assumes for an SRAM at full activity (*eupheme-opn specification*, section
9.2), and the top counts each partition at the power of its own run. Both
SRAM figures are estimates.

The power and the current drawn from each rail at 0.7 V are given in the
table below, as the sign-off runs of r28 count them and with each SRAM at
the specification's 1.8 mW alone. The second pair of columns is derived
from the per-instance power of the same runs, with each SRAM's 8.0 mW
replaced by 1.8 mW.

.. table:: Power and current per rail (r28)

   ======================  ==============  =========  ===============  =========
   Part                    Sign-off power  Current    SRAMs at 1.8 mW  Current
   ======================  ==============  =========  ===============  =========
   One partition           42.1 mW         60.2 mA    17.3 mW          24.8 mA
   Of it, the four SRAMs   32.0 mW         45.7 mA    7.2 mW           10.3 mA
   Spine and top cells     8.4 mW          12.1 mA    8.4 mW           12.1 mA
   Whole block             177.0 mW        252.8 mA   77.8 mW          111.2 mA
   ======================  ==============  =========  ===============  =========

The static drop on each rail is held to 2% of the supply (14 mV). The top's
share is 1.5% (10.5 mV), from its M9 pins to the partitions' M5 pins and to
its own cells, and the partition's share is 0.5% (3.5 mV), from its M5 pins
to its cells. The two add at every instance. The figures of r28 are given in
the table below.

.. table:: Static drop per rail (r28)

   =============================================  =====================  =====================
   Drop                                           ``VDD``                ``VSS``
   =============================================  =====================  =====================
   Partition, its pins to its cells               0.315%                 0.436%
   Top share at the worst instance's pins         1.113% (B)             1.048% (B')
   Top share and partition drop, worst instance   1.428% (B)             1.485% (B')
   Top share at the top's own cells               0.383%                 0.487%
   =============================================  =====================  =====================

The partition's figure comes from its sign-off run. The top's share comes
from ``make top-grid-share``, with each partition drawing the current of its
own sign-off run at its own M5 pins and each top cell its power on the
workload (*eupheme-opn project checks*, section 10.6). The sign-off command's
own drop check at the top reads 3.95% and 3.90%, because it loads each
partition onto one node at its centre (section 9.2). The drop of the
integrating grid up to the M9 straps comes on top of the 2%.

Every drop figure of this section was computed at the sign-off power, with
each SRAM at 8.0 mW. They are therefore conservative by the difference to
the specification's SRAM power, which is 24.8 mW a partition and 99.2 mW for
the block in r28. The drop at the specification's SRAM power has not been
computed.

7 Resets and bring-up
=====================

7.1 Resets
----------

Each clock domain has its own reset port, as given in the table below.

.. table:: Resets

   ==============  ============  =============================================================
   Port            Domain        Behaviour
   ==============  ============  =============================================================
   ``rst_n``       ``clk``       Asynchronous, active low, through a two-stage synchronizer.
                                 Reaches the four partitions through a pipeline of equal
                                 depth, so that they leave reset in one cycle. Clears the
                                 sequencer, the queues and the core's copy of the
                                 configuration.
   ``ring_rst_n``  ``ring_clk``  Asynchronous, active low, through a two-stage synchronizer.
                                 Clears the ring registers to their reset values and holds
                                 ``ring_out`` at zero.
   ==============  ============  =============================================================

Each domain sees the other's reset through a two-stage synchronizer. In
``test_mode`` both resets bypass their synchronizers. The bench runs core
resets of 1 to 300 cycles, and the reset simulation of the checks found every
control output known once the reset had acted, 40 ns after both ports fell
(r28).

7.2 Bring-up through the ring
-----------------------------

The ring carries one byte a ``ring_clk`` cycle, and a frame is a command byte
and a data byte (*eupheme-opn interface*, section 3). The block is brought up
in this order:

1. Start both clocks and hold ``rst_n`` and ``ring_rst_n`` low.
2. Release both resets, in either order. The core raises a configuration
   request, and the ring sends its whole configuration once it sees the core
   out of reset.
3. Read ``STATUS`` (address 0x2) until it reads 0x01, with ``CORE_READY`` set
   and ``CONFIG_BUSY`` clear.
4. Write ``BANK_MAP`` (0x0) and ``ROUND_MODE`` (0x1) where the reset values
   (0xE4 and 0x00) do not serve, and read ``STATUS`` until ``CONFIG_BUSY`` is
   clear again. A map that names one bank for three or four slots is refused
   and sets ``MAP_REFUSED``.
5. Offer operations. ``op_ready`` rises once the partitions have left reset
   and the configuration has arrived.

7.3 FMA interface
-----------------

The sequencer holds ``FMA_CREDITS`` (27) credits after a core reset, reserves
one for each destination beat at acceptance, and takes one back for each cycle
in which ``fma_credit`` is high. The count must be at least 8, the largest
number of destination beats of one operation, or a widening group is never
accepted. The FMA rows must therefore take up to 27 outstanding beats. With
fewer credits in circulation, down to 8, every operation completes at a lower
rate. The 27 credits sustain back-to-back widening operations with a return
delay R of 2 cycles (O + R + 21 credits in general). Credits returned during a
core reset are ignored, and so are those just after ``rst_n`` rises, while the
reset passes the core's synchronizer (*eupheme-opn specification*, section
5.4).

From release 1.1 the count never exceeds 27. A credit that finds the count at
27 has no reservation to return to: it is dropped, releases no pending write,
and sets the sticky ``CREDIT_ERROR``, which a core reset alone clears and
which reads as ``STATUS`` bit 7 after the next counter snapshot. An extra
credit that comes while credits are reserved cannot be told from a due one.
Until the count reaches 27 again, every pending write is then released one
credit early and an operation can be accepted one credit short, and the last
due credit is dropped and sets the bit (*eupheme-opn specification*, section
5.4). The FMA rows must therefore never return more credits than beats, and
``CREDIT_ERROR`` reports when they did. Release 1.0 counts every credit, so an
extra one leaves the count and the scoreboard out of step for good.

The FMA lanes return credits in the order of the destination beats, and must
write each beat's result into the register file at most ``FMA_WRITE_DELAY``
(6) cycles after its credit is on ``fma_credit``. The sequencer's register
hazard check rests on that bound, and a later write breaks read-after-write
ordering. The register file presents a value written in cycle w from cycle
w + 1.

Every element takes 12 or 13 cycles from its source beat to its destination
beat, 13 for the odd register of a widening operation and for the wide operand
of a narrowing pair. The latency from the north port to the FMA port is 13 cycles,
and a widening group of eight registers takes 8 cycles (sign-off bench at
both levels, r28). The FMA chaining may rely on these fixed latencies while
the bank map is free of conflicts. A bank conflict delays that destination beat and
every later one by a cycle, as the sequencer plans it, with
``status_conflict`` high in the extra cycle.

8 Scan
======

Scan is full scan with clock gating, in two modes. In ``func``, ``scan_en``
and ``test_mode`` are 0. In ``shift`` both are 1 and both clocks run at 10 ns
(100 MHz). A chain holds at most 250 flip-flops, stays inside one partition or
the spine, and never mixes the two clocks. The chains are given in the table
below, with the lengths traced on the final databases of run r28.

.. table:: Scan chains

   ===========================================  =====  ======================  ==========================
   Chains (``scan_in[n]`` to ``scan_out[n]``)   Count  Domain                  Length (r28)
   ===========================================  =====  ======================  ==========================
   24p to 24p + 23, partition of pair index p   96     ``clk``, partition      4 x 136 and 20 x 135 in
                                                                               each partition
   96 to 111                                    16     ``clk``, spine          5 x 188 and 11 x 187
   112 and 113                                  2      ``ring_clk``, spine     2 x 54
   ===========================================  =====  ======================  ==========================

The kit's scan flip-flop has only an inverted output, so a chain of odd length
inverts its pattern. Every chain shifted its pattern without a bit error in
the scan simulation of the checks (r28). The ports of the 96 partition
chains reach the partition pins through the top's scan port buffers of
section 3.1.

9 Risks and open items
======================

9.1 Risks
---------

The known risks and weak points of the design are given in the table below
with what was done about each.

.. table:: Risks

   ==========================================  ===================================================================
   Risk                                        Treatment
   ==========================================  ===================================================================
   The SRAM has a typical timing view only     Its delays carry 10% each way at every corner, and every figure
                                               on an SRAM path or the SRAMs' power is an estimate, as the
                                               sign-off runs of r28 note. The power counts each SRAM at
                                               8.0 mW, above the specification's 1.8 mW (section 6.2). The
                                               SRAM's hold of 50 ps is met by padding its inputs and by a
                                               clock tap 20 ps ahead of the registers, within the partition's
                                               50 ps of skew.
   The configuration handshake needs the       Dropping a raised request across a core reset is safe only
   core period below half the ring period      because two core periods (1.786 ns) are shorter than one ring
                                               period (5 ns). The ratio holds in ``func`` and is a rule of the
                                               integration. In ``shift`` both clocks run at 10 ns, so the block
                                               must be reset in ``func`` after scan before its configuration is
                                               used.
   The equivalence job treats the read queue   The read pointer never takes the values 24 to 31, and the
   read past its last entry as a don't-care    reference leaves those reads unknown. The job fails on any other
                                               unknown, the placed partition was proved equal, and three
                                               netlists with one gate changed were seen to fail.
   Surviving mutants                           Three survivors of the ECO's top (28, 104, 105) and six of the
                                               partition (13, 16, 92, 96, 101, 105) change no port in a way that
                                               the specification determines (*eupheme-opn verification*, section
                                               4). The catch rates stand above the bars: 29 of 30 and 18 of 20
                                               in the top, 28 of 30 and 16 of 20 in the partition (r30).
   Hold margin at the north edge               The budgets' minima were set at least 6 ps below the earliest
                                               flat figures, because hold inside a block reads 4 to 6 ps worse
                                               flat than alone. On the layouts of r43 the north minimum lies
                                               only 4.4 ps below them. Flat hold is met with +2.8 ps at the
                                               fast corner, on a top scan input into the spine (r43), but a
                                               changed layout at either level can take the rest of the
                                               margin.
   The router's parasitics have no via         The hand-off's SPEF files leave out the vias' resistance, which
   resistance                                  the sign-off timing and the flat checks include. The difference
                                               has not been measured (section 10).
   ==========================================  ===================================================================

9.2 Open items
--------------

Every item that stands open is given in the table below with its figure.
Each is a row of ``tb/pending``, where the sign-off command stops at a
partition's pins and a check of the project's stands in and passes. Every
other check of both sign-off runs and every one of the project's own checks
passed in r30. The rows are ``opn_top_eco``'s; release 1.0's top has the same
rows under ``opn_top``.

.. table:: Open items

   ==========================================  ==============================================  =====
   Item                                        Figure                                          Run
   ==========================================  ==============================================  =====
   Port buffers at the top, sign-off check     2,052 top ports wired straight to partition     r30
                                               pins have no top buffer. ``make port-buffers``
                                               finds a buffer inside behind each of them
                                               (11 passed, 0 failed). The scan ports meet
                                               the buffers of the top's ECO stage and are
                                               not among them.
   Static drop, ``VDD``, sign-off check        3.95% (27.7 mV) at the centre node of           r30
                                               ``u_pair_b``, where the check puts the
                                               partition's whole current. ``make
                                               top-grid-share`` stands in and reads 1.113%,
                                               or 1.428% with the partition's own drop.
   Static drop, ``VSS``, sign-off check        3.90% (27.3 mV) at the centre node of           r30
                                               ``u_pair_b_mirror``, as for ``VDD``. ``make
                                               top-grid-share`` reads 1.048%, or 1.485%.
   ==========================================  ==============================================  =====

The release bars of ``make release`` run the sign-off command again with
every open item counted as a failure. In r30 they passed at the partition
(``SIGNOFF PASS opn_pair: 29 passed``) and failed at the ECO's top on these
two items (``SIGNOFF FAIL opn_top_eco: 29 passed; failed: ir, electrical``),
as release 1.0's top did in r28, so the top does not meet the release bars
while they stand open.

10 Hand-off views
=================

``make handoff`` writes the views of both final layouts into
``build/handoff/``, without running any layout stage again. From release 1.1
the top's views are those of the ECO's top (``build/opn_top_eco/``), with its
constraints from the patched copy of the sources; release 1.0's top is
handed off with ``HANDOFF_TOP_LAYOUT=build/opn_top HANDOFF_TOP_SDC=constraints
HANDOFF_CHECKS=build/checks``. The files are given in the table below.

.. table:: Hand-off views

   =================================================  ===========================================================
   File                                               Contents
   =================================================  ===========================================================
   ``gds/opn_pair.gds``                               Partition layout, with the kit's cells
   ``gds/opn_top.gds``                                Top layout, with the partition's layout in its four
                                                      instances
   ``lef/opn_pair.lef``, ``lef/opn_top.lef``          Abstracts with signal and supply pins and obstructions
                                                      on every layer
   ``lib/LEVEL_slow.lib``, ``LEVEL_typical.lib``,     Timing views at the three corners of section 4.1, for
   ``LEVEL_fast.lib``                                 ``opn_pair`` and ``opn_top``
   ``netlist/opn_pair.v``, ``netlist/opn_top.v``      Final netlists, taps and fillers included
   ``spef/opn_pair.spef``, ``spef/opn_top.spef``      Extracted parasitics of the final layouts, for every
                                                      corner
   ``sdc/LEVEL.func.sdc``, ``sdc/LEVEL.shift.sdc``    Constraints of both levels by mode, the partition's
                                                      ``func`` file with its budgets
   ``checks/flat_timing/``                            Flat timing results of both levels, as the last run of
                                                      the project's check left them
   ``checks/clock_check/``                            Clock insertion and skew results, likewise
   ``MANIFEST.txt``                                   Size and SHA-256 of every file, with the commit and the
                                                      checksums of the final layouts they were made from
   =================================================  ===========================================================

The SRAM ``fakeregfile_64x64`` has no layout in the kit. It stays an empty
cell in both GDS files and must be filled from the memory's own layout. The
top's stream reads the kit's cells and then the partition's GDS, which brings
its own copies of them, so every kit cell that the partition uses holds its
shapes twice in the top's GDS. The copies coincide. ``make handoff`` checks that the top's copy of every partition cell
carries the partition's shapes and placements, and notes the repeated shapes.

The kit has one set of extraction rules for every corner, so each level has
one parasitics file, which serves the slow, typical and fast corners alike.
The kit's technology file gives the vias no resistance, and the router's
extraction leaves them without it. The sign-off command sets the vias'
resistance before its own extraction, so its timing and the flat checks of
r28 rest on parasitics with via resistance, and the hand-off's SPEF files do
not.

The constraint files take the register at the mean clock arrival from the
sign-off command's procedure ``at_mean_arrival``
(*eupheme-opn timing constraints*, section 1). A flow without it must give
the same reference, or the clock latencies of section 4, in its place.

``make handoff`` fails when a final layout or either check's results are
missing, when a view lacks a port of the final netlist or a supply pin, when
its outline differs from the layout's, when the view session's netlist is not
the final one, when the partition inside the top's GDS differs from the
partition's GDS, and when a final layout changes while the hand-off is made.
The reports of the checks are copied with their failures as they stand, and
results older than a final layout are noted in its output.

In r30 ``make handoff`` wrote the 28 files that its manifest lists in 280 s,
the top's from the ECO's final layout. It copied the flat timing results
(400 passed, 0 failed) and the clock results (38 passed, 0 failed) of the
same run. Its manifest names commit 7dfcf9d with uncommitted changes, which
are the figures that the sign-off runs recorded in ``runs/signoff.csv``.

11 Speed grade 1.20 GHz
=======================

The speed grade runs ``clk`` at 833 ps with the function of release 1.1, the
credit guard included (*eupheme-opn specification*, section 10). The latency
of 13 cycles, the widening group of 8 cycles, the outline, the pins, the
resets, the bring-up and the FMA interface of sections 2, 3 and 7 are those
of the 1.12 GHz grade, and so are the counts and domains of the scan chains
of section 8. Both levels were implemented again from the RTL at the new
period and are signed off as ``opn_pair_1200`` and ``opn_top_1200``.
``make GRADE=1200`` builds them in ``build/opn_pair_1200`` and
``build/opn_top_1200`` from the grade's sources in ``build/src_1200``, which
``grade/grade.mk`` makes from release 1.1's sources and
``grade/assertion_arming.patch``. The patch arms the RTL's own checks only
after three cycles of reset in a row and changes no synthesized logic
(*eupheme-opn verification*, section 9). The figures of sections 11.1 to
11.8 come from the release run r32 of release 1.2, without spares, unless
another run is named. Release 1.3 lays both levels out again with spare
cells and makes a change in metal on the top; its figures, which are those
of the current release, are given in section 11.9 from its release run
r34.

11.1 Clock and corners
----------------------

The items in which the grade differs from the 1.12 GHz grade are given in the
table below.

.. table:: Differences of the speed grade

   ===========================================  ===============================  ====================================
   Item                                         1.12 GHz                         1.20 GHz
   ===========================================  ===============================  ====================================
   ``clk`` period in ``func``                   893 ps                           833 ps
   SRAM power at full activity, each            1.8 mW                           1.93 mW
   Sources                                      Release 1.1                      Release 1.1 and
                                                                                 ``grade/assertion_arming.patch``
   Constraints                                  ``constraints/opn_pair.*.sdc``,  ``constraints/opn_pair_1200.*.sdc``,
                                                the top's patched by the ECO     ``constraints/opn_top_1200.*.sdc``
   Sign-off configurations                      ``opn_pair``, ``opn_top_eco``    ``opn_pair_1200``, ``opn_top_1200``
   Hold padding of the partition's spine        ``BUFx2_ASAP7_75t_R``            ``BUFx2_ASAP7_75t_SL``
   outputs
   Global-route reserve on M6 and M7 over the   10%                              None
   partitions
   ===========================================  ===============================  ====================================

The corners, derates and clock uncertainties of section 4.1, the ring clock
at 5 ns, the shift mode at 10 ns and the top-level port budgets of section
4.2 are unchanged. Two core periods (1.67 ns) are still shorter than one ring
period, as the configuration handshake requires (section 9.1).

The two layout settings stand in ``flow/opn_pair_1200.tcl`` and
``flow/opn_top_1200.tcl``, which the flow reads after each level's own
settings, and were chosen on the trial layouts of run r31. The hold padding
of ``exchange_out_data`` takes most of the 281 ps that the grade leaves inside
the partition on that side. An SLVT buffer's slow-corner delay is about 1.6
times its fast-corner delay against 1.9 for an RVT buffer, so the same hold
costs less setup in SLVT. At the top, eight exchange wires of A' cross B'
within 4 um at its north end, and with the 1.12 GHz reserve on M6 and M7 they
overflowed global routing by 4 tracks.

11.2 Partition budgets at 833 ps
--------------------------------

The partition's budgets of both grades are given in the table below. Every
minimum is that of section 4.3, and only the maxima at the spine edge and of
the scan ports in ``func`` change. They are derived in *eupheme-opn timing
constraints*, section 9.

.. table:: ``opn_pair`` port budgets of both grades (ps)

   ========================================================  =====  =====  ==========  ==========
   Ports                                                     Dir    Min    Max,        Max,
                                                                           1.12 GHz    1.20 GHz
   ========================================================  =====  =====  ==========  ==========
   ``src_a_data``, ``src_b_data``                            in     -25    400         400
   ``src_valid``                                             in     -5     505         505
   ``fma_valid``, ``fma_a_data``, ``fma_b_data``             out    -25    390         390
   ``exchange_in_data``, ``seq_valid``, ``seq_command``,     in     -20    612         552
   ``config_bank_map``, ``rst_n``
   ``exchange_out_data``, ``status_conflict``                out    -70    450         522
   ``scan_in`` (``func``)                                    in     -25    612         552
   ``scan_out`` (``func``)                                   out    -15    612         552
   ========================================================  =====  =====  ==========  ==========

In ``shift`` the scan ports keep 4500 ps, and drivers and loads are those of
section 4.3. At 833 ps the partition keeps 251 ps behind its spine-edge
inputs and 281 ps ahead of its spine-edge outputs, where the hold padding for
B's -70 ps minimum sits. The grade's constraint file gives these two maxima
by the variables ``spine_in_max`` and ``spine_out_max``.

11.3 Timing results
-------------------

The grade's partition meets setup by +7.5 ps at the slow corner and hold by
+4.2 ps at the fast one in its sign-off run, against +19.1 ps and +4.5 ps at
1.12 GHz (r28). At the typical and fast corners setup is met by +89.1 ps and
+122.8 ps, and hold at the slow and typical corners by +23.8 ps and
+13.1 ps. The flow's own report of its final stage reads +5.0 ps and
+4.3 ps. The grade's top, with the partitions as their views, meets setup by
+42.9 ps and hold by +7.8 ps, against +50.5 ps and +7.1 ps for the ECO's top
(r30). The mean clock arrival at the top's registers, from which the
top-level port budgets count, is 289.1 ps at the slow corner, 215.0 ps at the
typical one and 173.7 ps at the fast one.

Flat timing of both levels with all four instances met every budget of
section 11.2 at both corners (400 passed, 0 failed), with setup at +35.2 ps
at the slow corner and hold at +4.2 ps at the fast one (*eupheme-opn project
checks*, section 12.2). The north inputs' minimum is met by 0.5 ps only, at
``u_pair_a`` at the slow corner, where the budgets' derivation meant to keep
6 ps (section 4.3). The south outputs' minimum keeps 11.3 ps, at
``u_pair_b_mirror``. The smallest margin at a maximum is 6.1 ps, on the scan
outputs of ``u_pair_a_mirror`` in ``func``, and among the functional ports
14.1 ps, on the north inputs of ``u_pair_b_mirror``. The spine-edge maxima
keep 169.5 ps on the inputs and 205.3 ps on the outputs.

11.4 Clocks
-----------

The partition's clock latency, from its ``clk`` pin to the mean of its
registers, is 163.6 ps at the slow corner, 122.0 ps at the typical one and
98.5 ps at the fast one, against 156.3 ps, 117.8 ps and 96.3 ps at 1.12 GHz
(r28). The top's tree reaches the four partition clock pins 139.2 to
141.9 ps after the ``clk`` port at the slow corner, within 10 ps of each
other at both corners, so that this one latency serves all four copies. The
clock figures over both levels, from the top's clock port and without
derates, are given in the table below.

.. table:: Clock insertion and skew of the speed grade (r32)

   =======================================  ==========  ==========  ========
   Figure                                   Slow        Fast        Limit
   =======================================  ==========  ==========  ========
   Largest insertion, port to any sink      313.5 ps    192.9 ps    600 ps
   Spread of the four partition pins        2.7 ps      7.0 ps      10 ps
   Skew over all sinks                      31.7 ps     27.4 ps     100 ps
   Skew over the spine's registers          19.5 ps     20.8 ps     30 ps
   Skew inside a partition, worst           29.1 ps     20.2 ps     50 ps
   =======================================  ==========  ==========  ========

Inside each partition the latest sink is 176.2 to 176.5 ps after its clock
pin, against the 300 ps limit. The skew over all sinks is about half of
release 1.1's 60.3 ps at the slow corner (r30), and the partition's worst
skew leaves 20.9 ps of its 50 ps share, against 7.4 ps at 1.12 GHz (r28).
The partition's sign-off run reads a clock slew of 35.1 ps at its
registers, against 33.9 ps in r28.

11.5 Power and drop
-------------------

The power of the workload run is computed as in section 6.2. The grade's
partition configuration counts each SRAM at its Liberty view's figure on the
workload plus the 1.93 mW of section 11.1, which gives 34.25 mW for the four
SRAMs, about 8.6 mW each. The power and the current drawn from each rail at
0.7 V are given in the table below, as the sign-off runs of r32 count them
and with each SRAM at the grade's 1.93 mW alone. The second pair of columns
replaces the four SRAMs' 34.25 mW with 4 x 1.93 mW, and the top cells' figure
is the top's power less that of its four partitions.

.. table:: Power and current per rail of the speed grade (r32)

   ======================  ==============  =========  ================  =========
   Part                    Sign-off power  Current    SRAMs at 1.93 mW  Current
   ======================  ==============  =========  ================  =========
   One partition           45.32 mW        64.7 mA    18.79 mW          26.8 mA
   Of it, the four SRAMs   34.25 mW        48.9 mA    7.72 mW           11.0 mA
   Spine and top cells     9.57 mW         13.7 mA    9.57 mW           13.7 mA
   Whole block             190.85 mW       272.6 mA   84.73 mW          121.0 mA
   ======================  ==============  =========  ================  =========

The drop limits are those of section 6.2. The figures of the grade are given
in the table below.

.. table:: Static drop per rail of the speed grade (r32)

   =============================================  =====================  =====================
   Drop                                           ``VDD``                ``VSS``
   =============================================  =====================  =====================
   Partition, its pins to its cells               0.337% (2.36 mV)       0.467% (3.27 mV)
   Top share at the worst instance's pins         1.192% (B)             1.125% (B')
   Top share and partition drop, worst instance   1.529% (B)             1.592% (B')
   Top share at the top's own cells               0.424%                 0.443%
   =============================================  =====================  =====================

The partition's figures come from its sign-off run, which places its worst
point at ``u_staging.g_bank[0].u_bank.u_sram``. The top's share comes from
``make top-grid-share``, with each partition drawing 64.75 mA a rail at its
own M5 pins, as its sign-off run draws it. The sign-off command's own drop
check at the top reads 4.25% and 4.19% (section 11.8). Every drop figure was
computed at the sign-off power and is therefore conservative by 26.5 mW a
partition and 106.1 mW for the block. The drop at the grade's SRAM power
alone has not been computed.

11.6 Hand-off views
-------------------

``make handoff`` writes the grade's views into ``build/handoff_1200/``,
beside the 1.12 GHz views in ``build/handoff/`` and revision B's in
``build/handoff_1200_lp/``, and ``make GRADE=1200 handoff-grade`` writes the
grade's alone. The files carry the names of section 10
for each level, without the grade's suffix, and are made as section 10
gives, from the final layouts of ``build/opn_pair_1200`` and
``build/opn_top_1200``. Their contents are given in the table below.

.. table:: Hand-off views of the speed grade

   =================================================  ===========================================================
   File                                               Contents
   =================================================  ===========================================================
   ``gds/opn_pair.gds``, ``gds/opn_top.gds``          Layouts of both levels, with the partition's layout in
                                                      the top's four instances
   ``lef/opn_pair.lef``, ``lef/opn_top.lef``          Abstracts with signal and supply pins and obstructions
   ``lib/LEVEL_slow.lib``, ``LEVEL_typical.lib``,     Timing views of both levels at the three corners, timed
   ``LEVEL_fast.lib``                                 at 833 ps
   ``netlist/opn_pair.v``, ``netlist/opn_top.v``      Final netlists
   ``spef/opn_pair.spef``, ``spef/opn_top.spef``      Extracted parasitics, one file a level for every corner
   ``sdc/LEVEL.func.sdc``, ``sdc/LEVEL.shift.sdc``    Copies of ``constraints/opn_pair_1200.*.sdc`` and
                                                      ``constraints/opn_top_1200.*.sdc``
   ``checks/flat_timing/``, ``checks/clock_check/``   Flat timing and clock results from ``build/checks_1200``
   ``MANIFEST.txt``                                   Size and SHA-256 of every file, with the commit and the
                                                      checksums of the final layouts
   =================================================  ===========================================================

The cells keep the names ``opn_pair`` and ``opn_top`` in both grades, so a
design takes the views of one grade only. The empty SRAM cell, the repeated
kit cells in the top's GDS, the missing via resistance in the SPEF files, the
reference of the constraint files and the failures of ``make handoff`` are as
section 10 gives them.

In r32 ``make handoff`` wrote the 28 files that each manifest lists, into
``build/handoff`` and ``build/handoff_1200``, in 757 s, and copied each
grade's flat timing results (400 passed, 0 failed) and clock results
(38 passed, 0 failed) of the same run.

11.7 Risks
----------

The risks of section 9.1 hold for the grade as well, with the figures of this
section in place of those of r28 and r30. The mutants that survive are those
of release 1.1 (*eupheme-opn verification*, section 9). The grade's own risks
are given in the table below.

.. table:: Risks of the speed grade

   ==========================================  ===================================================================
   Risk                                        Treatment
   ==========================================  ===================================================================
   North minimum met by 0.5 ps                 The earliest north input arrives 24.5 ps before the mean clock at
                                               ``u_pair_a`` at the slow corner, against the -25 ps minimum that
                                               the partition's own hold sign-off assumes. The budgets' derivation
                                               meant to keep 6 ps there. Flat timing passes, but any change of
                                               the layout or clock tree at either level can take the rest, so
                                               it must be run again on every rebuilt layout. The scan outputs'
                                               maximum in ``func`` keeps 6.1 ps, also short of the 8 ps of the
                                               derivation.
   Partition setup met by +7.5 ps              The 60 ps taken from the period fell on the logic inside the
                                               blocks. The send side of the spine edge limited the trial
                                               layouts (r31), where the hold padding takes most of the 281 ps
                                               inside, and the flow's own report reads +5.0 ps. A changed
                                               netlist or layout has little setup to spend.
   Partition drop on ``VSS`` at 0.467% of      The drop of 3.27 mV leaves 0.23 mV of the 3.5 mV share. The
   its 0.5% share                              figure counts each SRAM at about 8.6 mW and is conservative by the
                                               SRAM estimate (section 11.5), but upsizing or more SLVT cells for
                                               setup would raise it. With the top's share the worst sum is
                                               1.592% of 2%.
   RTL checks of release 1.1 armed on the      The partitions' reset passes two synchronizer stages and a
   first sample of reset                       fan-out register without a reset of their own, so after power-up
                                               a partition can sample its reset low, high and low again. A check
                                               armed on the first low judges the random state after it. The
                                               grade's checks arm after three cycles of reset
                                               (``grade/assertion_arming.patch``), and its gate-level runs pass.
                                               Release 1.1 is left as released: its gate-level runs passed from
                                               the seeds used (r30), but another random power-up state can stop
                                               one falsely in the same way.
   ==========================================  ===================================================================

11.8 Open items
---------------

Every item that stands open for the grade is given in the table below with
its figure. Each is a row of ``tb/pending`` under ``opn_top_1200``,
where the sign-off command stops at a partition's pins and a check of the
project's stands in and passes. Every other check of the grade's two
sign-off runs and every one of its own checks passed in r32.

.. table:: Open items of the speed grade

   ==========================================  ==============================================  =====
   Item                                        Figure                                          Run
   ==========================================  ==============================================  =====
   Port buffers at the top, sign-off check     2,052 top ports wired straight to partition     r32
                                               pins have no top buffer. ``make GRADE=1200
                                               port-buffers`` finds a buffer inside behind
                                               each of them (11 passed, 0 failed).
   Static drop, ``VDD``, sign-off check        4.25% (29.7 mV) at the centre node of           r32
                                               ``u_pair_b``, where the check puts the
                                               partition's whole current. ``make
                                               top-grid-share`` stands in and reads 1.192%,
                                               or 1.529% with the partition's own drop.
   Static drop, ``VSS``, sign-off check        4.19% (29.4 mV) at the centre node of           r32
                                               ``u_pair_b_mirror``, as for ``VDD``. ``make
                                               top-grid-share`` reads 1.125%, or 1.592%.
   ==========================================  ==============================================  =====

``make release`` runs the release bars of ``opn_pair``, ``opn_top_eco``,
``opn_pair_1200`` and ``opn_top_1200``, with every open item counted as a
failure. The grade's top therefore fails them on these two items, as the
1.12 GHz top does, while they stand open.

11.9 Release 1.3: spares and the change in metal
------------------------------------------------

Release 1.3 builds both levels of the grade with spare cells (*eupheme-opn
specification*, section 11): 320 in the partition and 240 in the spine, in
clusters of ten and a tie cell, with 32 and 24 spare flip-flops in the scan
chains of their domains (two on ``ring_clk`` at the ring stations). On that
base it adds ``SNAPSHOT_CLEAR`` as a change in metal alone (specification,
section 12; *eupheme-opn release 1.3: snapshot clear in metal*). The
change's top, ``build/opn_top_1200_eco``, is the grade's top for hand-off,
and its sign-off configuration is ``opn_top_1200_eco``. Its ports, pins,
outline, placement, clock tree and the layers from V5 up are those of the
base. The figures of the base and the change from r34 are given in the
table below.

.. table:: The grade's figures in release 1.3 (r34)

   ===========================================  ==========================  ==========================
   Figure                                       Base with spares            Change in metal
   ===========================================  ==========================  ==========================
   Partition setup and hold, sign-off           +20.6 ps, +4.8 ps           (the base's partition)
   Top setup and hold, sign-off                 +36.0 ps, +3.9 ps           +38.0 ps, +3.9 ps
   Flat setup (SS) and hold (FF)                +40.6 ps, +3.9 ps           +40.6 ps, +3.9 ps
   Clock insertion, largest (SS, FF)            323.5 ps, 192.7 ps          323.5 ps, 192.7 ps
   Skew over both levels (SS, FF)               58.3 ps, 33.7 ps            58.3 ps, 33.7 ps
   Spine skew (SS)                              24.7 ps                     24.4 ps
   Partition skew (SS, FF)                      38.5 ps, 22.1 ps            38.5 ps, 22.1 ps
   Partition clock pins apart (SS, FF)          3.4 ps, 6.5 ps              3.4 ps, 6.5 ps
   Power, partition and top                     45.5 mW, 191.6 mW           45.5 mW, 191.6 mW
   Partition drop, ``VDD`` and ``VSS``          0.337%, 0.467%              (the base's partition)
   Top share of drop, worst instance            1.192%, 1.124%              1.192%, 1.124%
   Both levels, worst instance                  1.529%, 1.591%              1.529%, 1.591%
   Cells placed, partition and top              21,912, 15,602              21,912, 15,602
   Longest scan chain, partition and spine      137, 189                    137, 189
   Cells added, removed, moved, resized         none                        none
   Masks changed                                none                        V1 to V4, M2 to M5
   ===========================================  ==========================  ==========================

The open items of section 11.8 stand at both tops of release 1.3 with the
figures of r34: the port check finds the same 2,052 ports, and the drop
check reads 4.27% (29.9 mV) on ``VDD`` at ``u_pair_b`` and 4.21% (29.5 mV)
on ``VSS`` at ``u_pair_b_mirror``. ``make port-buffers`` (11 passed, 0
failed) and ``make top-grid-share`` (22 passed, 0 failed) stand in at both.

A change after tape-out takes spares by the same method: the change's
script finds every object by query, takes the nearest free spare of each
kind, and routes the touched nets with every other wire held
(*eupheme-opn release 1.3: snapshot clear in metal*, section 3). After
release 1.3 the spine keeps 36 AND2, 41 inverters, 20 NAND2, 17 NOR2, 24
AOI21, 18 AO22, 20 buffers and 23 flip-flops free (one on ``ring_clk``),
and the partition keeps all its 320 spares.

11.10 Revision B: gated SRAM clocks
-----------------------------------

Revision B of the grade (release 1.4) is a new implementation of both
levels from RTL, with each SRAM port's clock gated by its enable and
``SNAPSHOT_CLEAR`` in the RTL (*eupheme-opn specification*, section 13).
Its sign-off configurations are ``opn_pair_1200_lp`` and ``opn_top_1200_lp``,
and ``make GRADE=1200_lp`` builds it into ``build/opn_pair_1200_lp`` and
``build/opn_top_1200_lp``. Its ports, pins, outline, floorplan and periods
are those of the grade.

The revision's sources are arranged so that releases 1.0 to 1.3 read nothing
new. ``lp/`` holds its patches and make settings: ``lp/rtl.patch`` (the SRAM
port gates and their wrapper, and the wrapper in the bench's file list),
``lp/bench.patch`` (the copy-cycle sweep, ``test=clear_sweep``) and
``lp/lp.mk``, which make reads with ``GRADE=1200_lp`` alone. The revision's
copy of the sources (``build/src_1200_lp``) is the grade's copy with
release 1.3's RTL and bench patches (``eco_1200/rtl.patch``,
``eco_1200/bench.patch``) and the patches of ``lp/`` applied after the
grade's own. Its layout settings, ``flow/opn_pair_1200_lp.tcl`` and
``flow/opn_top_1200_lp.tcl``, source the grade's settings and then replace
the SRAM clock step and the clocking of the spare flip-flops
(``flow/spare_clocks.tcl``). Its constraints are files of their own,
``constraints/opn_*_1200_lp.*.sdc``: the partition's are the grade's, and
the top's hold the change's bound on the clear bit. No file that an earlier
release reads was changed but the Makefile, the make includes and two own
checks (``flow/check_floorplan.py`` and ``checks/clock_check.tcl``), whose
new items run only where the revision's settings or make variables ask for
them; the layouts of releases 1.0 to 1.3 were rebuilt byte-equal in r37.

The revision's figures from the release run r37 are given in the table
below. Its ports, budgets, views and hand-off are used as the grade's
(sections 11.1 to 11.6); the SRAM clocks are internal to the partition.

.. table:: Revision B's figures (r37)

   ===========================================  ============================================
   Figure                                       Revision B
   ===========================================  ============================================
   Power on the workload, partition and top     31.96 mW, 137.79 mW (goals 34.0 and 146.5 mW)
   Partition setup and hold, sign-off           +4.5 ps, +6.8 ps
   Top setup and hold, sign-off                 +33.9 ps, +6.0 ps
   Flat setup (SS) and hold (FF)                +37.4 ps, +5.4 ps
   Clock insertion, largest (SS, FF)            328.8 ps, 197.8 ps
   Skew over both levels (SS, FF)               38.7 ps, 26.1 ps
   Spine skew (SS, FF)                          23.7 ps, 19.5 ps
   Partition skew (SS, FF)                      30.0 ps, 17.0 ps
   SRAM pins' lead over the registers (SS, FF)  9.9 to 16.9 ps, 3.6 to 10.4 ps
   Partition clock pins apart (SS, FF)          3.4 ps, 3.8 ps
   Partition drop, ``VDD`` and ``VSS``          0.272%, 0.280%
   Top share of drop, worst instance            0.716%, 0.675%
   Both levels, worst instance                  0.988%, 0.955%
   Cells placed, partition and top              22,191, 15,670
   Spares, partition and spine                  330, 240
   Longest scan chain, partition and spine      137, 189
   ===========================================  ============================================

The open items of section 11.8 stand at revision B's top with the figures
of r37: the port check finds the same 2,052 ports, and the drop check reads
3.00% (21.0 mV) on ``VDD`` at ``u_pair_b`` and 2.96% (20.7 mV) on ``VSS``
at ``u_pair_b_mirror``. ``make port-buffers`` (11 passed, 0 failed) and
``make top-grid-share`` (22 passed, 0 failed) stand in.

11.11 Derivative W: 3 to 1 outline
----------------------------------

Derivative W (release 1.5) is revision B laid out again in a die of
324.000 um by 108.000 um (3.0 to 1), for a row between a register file row
and an FMA row of a wider lane pitch and a lower row height
(*eupheme-opn specification*, section 14). Its function, ports, lane order,
periods, port budgets, resets, bring-up and FMA interface, and the counts
and domains of its scan chains, are revision B's. Its outline, floorplan,
pins, power grid and clock tree are its own. The main design keeps its
2.3 to 1 outline (section 2). W's sign-off configurations are
``opn_pair_wide`` and ``opn_top_wide``, and ``make GRADE=wide`` builds them
into ``build/opn_pair_wide`` and ``build/opn_top_wide``.

W reads revision B's sources and patches: ``wide/wide.mk`` includes
``lp/lp.mk`` and makes the sources in ``build/src_wide``. Its layout
settings, ``flow/opn_pair_wide.tcl`` and ``flow/opn_top_wide.tcl``, source
revision B's and then set W's outline, SRAM arrangement, pins, grid and
clock steps, with ``flow/spare_leaves.tcl`` for the spare flip-flops'
leaves. Its constraints, ``constraints/opn_*_wide.*.sdc``, are revision B's
files with their own title lines. The scan stitch, the spare stage and the
floorplan check take W's new steps and rules only where W's settings or
build folder ask for them. The figures of this section come from the
layouts of the development runs (run r38).

The die's core spans y = 2.160 um to 105.840 um. The partitions are placed
as given in the table below, with origins in the die's coordinates.

.. table:: Partition placement of derivative W (run r38)

   ===================  ====  ===========  ==================
   Instance             Slot  Orientation  Origin (um)
   ===================  ====  ===========  ==================
   ``u_pair_a``         A     R0           (0.432, 2.160)
   ``u_pair_b``         B     R0           (70.272, 2.160)
   ``u_pair_b_mirror``  B'    MY           (194.424, 2.160)
   ``u_pair_a_mirror``  A'    MY           (264.264, 2.160)
   ===================  ====  ===========  ==================

Each partition is 59.184 um by 103.680 um. As in the main design, the
mirrored copies sit half an M5 pitch (0.024 um) off the grid of the others,
so that their pins stay on the top's tracks. The spans of the row are given
in the table below. The 0.144 um that rounding the channels to the
0.048 um grid leaves over goes to that shift and to the east margin, which
is 0.552 um against 0.432 um in the west.

.. table:: Spans of the row of derivative W (run r38)

   =================================  ==================  ==========
   Span                               x (um)              Width (um)
   =================================  ==================  ==========
   Channel A to B                     59.616 to 70.272    10.656
   Channel B to spine                 129.456 to 140.112  10.656
   Spine                              140.112 to 183.744  43.632
   Channel spine to B'                183.744 to 194.424  10.680
   Channel B' to A'                   253.608 to 264.264  10.656
   =================================  ==================  ==========

As in revision B, nothing is placed over a partition, A's and A''s exchange
wires cross B and B' on M6 without repeaters, and the top routes signals on
M2 to M7 with its power mesh on M8 and M9.

The pins that moved are the partition's scan and test pins and the top's
scan ports of the partition chains. In the partition, ``scan_en``,
``test_mode``, ``scan_in`` and ``scan_out`` leave the spine edge (M4) for
the north and south edges (M5), beside the spine corner, and the spine edge
keeps 547 pins. At the top, each of the 192 scan ports of the partition
chains stands straight above or below its partition pin, as the lane ports
do, in place of at the spine's south end. The top's ECO stage still puts a
``BUFx6f_ASAP7_75t_R`` beside each of them, which stands in the channel at
the partition's spine corner. Every other pin keeps its edge, layer and
order, at the positions of the new outline. The partition's pins are given
in the table below as drawn (R0), where the spine edge is the east edge.

.. table:: ``opn_pair`` pin map of derivative W (R0, run r38)

   ======  =====  =======================  ===================================================
   Edge    Layer  Position (um)            Ports, in order
   ======  =====  =======================  ===================================================
   North   M5     x 0.540 to 29.484        ``src_a_data``, ``src_b_data`` [63:0], alternating
   North   M5     x 29.676 to 53.628       ``src_a_data``, ``src_b_data`` [127:64], alternating
   North   M5     x 53.772, 53.964         ``src_valid``, ``scan_en``
   North   M5     x 54.348 to 58.668       ``scan_in`` and ``scan_out`` [11:0], alternating
   South   M5     x 0.540 to 53.628        ``fma_a_data``, ``fma_b_data``, as on the north edge
   South   M5     x 53.772, 53.964         ``fma_valid``, ``test_mode``
   South   M5     x 54.348 to 58.668       ``scan_in`` and ``scan_out`` [23:12], alternating
   Spine   M4     y 1.164 to 48.492        ``exchange_out_data``, ``exchange_in_data`` [127:0],
                                           alternating
   Spine   M4     y 48.684, 48.876         ``clk``, ``rst_n``
   Spine   M4     y 49.068 to 96.396       ``exchange_out_data``, ``exchange_in_data``
                                           [255:128], alternating
   Spine   M4     y 96.588 to 102.540      ``seq_valid``, ``config_bank_map[7:0]``,
                                           ``seq_command[22:0]``, ``status_conflict``
   ======  =====  =======================  ===================================================

Positions along the spine edge count from the partition's south edge. In B'
and A' the partition is mirrored about its vertical axis, so the scan and
test pins stand at the west end of their edges, next to the spine. The pin
groups of ``opn_top`` are given in the table below, west to east. Every
signal pin is on M5 and 0.024 um by 0.192 um, as in revision B.

.. table:: ``opn_top`` pin map of derivative W (run r38)

   =====  ====================  ==============================================  ==============================================
   Edge   x (um)                Ports                                           Order
   =====  ====================  ==============================================  ==============================================
   North  0.972 to 54.060,      ``src_a_data``, ``src_b_data``, lanes 0, 1      As in revision B, a and b alternating, bit 0
          70.812 to 123.900     and 2, 3                                        of each lane at its west end
   North  54.780 to 59.100,     ``scan_in``, ``scan_out`` [11:0] and [35:24]    ``scan_in[n]`` alternating with
          124.620 to 128.940                                                    ``scan_out[n]``, above the partition pins
   North  130.188 to 193.692    ``src_valid``, ``op_valid``, ``op_ready``,      As in revision B
                                ``op_data``, ``clk``, ``rst_n``,
                                ``ring_clk``, ``ring_rst_n``, ``ring_in``,
                                ``ring_out``
   North  194.940 to 199.260,   ``scan_in``, ``scan_out`` [59:48] and [83:72]   Mirrored, above the partition pins
          264.780 to 269.100
   North  199.980 to 253.068,   ``src_a_data``, ``src_b_data``, lanes 4, 5      Mirrored, bit 0 of each lane at its east end
          269.820 to 322.908    and 6, 7
   South  0.972 to 322.908      ``fma_a_data``, ``fma_b_data``                  As the source operands above them
   South  54.204, 124.044,      ``fma_valid[0]`` to ``fma_valid[3]``            At the spine end of partition 0 to 3
          199.836, 269.676
   South  54.780 to 59.100,     ``scan_in``, ``scan_out`` [23:12], [47:36],     Below the partition pins, as on the north
          124.620 to 128.940,   [71:60] and [95:84]                             edge
          194.940 to 199.260,
          264.780 to 269.100
   South  130.716 to 193.164    ``fma_credit``, ``scan_en``, ``test_mode``,     In the order named, ``scan_in[n]``
                                ``scan_in``, ``scan_out`` [113:96]              alternating with ``scan_out[n]``
   =====  ====================  ==============================================  ==============================================

The clock port ``clk`` is at x = 183.420 um and ``ring_clk`` at
x = 184.620 um on the north edge.

The supply pins of both levels are given in the table below. The
partition's straps run over its core height, as in revision B, and the two
pairs over the SRAM columns are the partition's own (*eupheme-opn
specification*, section 14.4).

.. table:: Supply pins of derivative W (run r39)

   ========  =====  ==============================================================
   Level     Layer  Shapes
   ========  =====  ==============================================================
   opn_top   M9     16 vertical straps for each rail, 1.6 um wide at a 21.0 um
                    pitch, from y = 2.151 um to 105.849 um (``VSS``) and
                    106.160 um (``VDD``). The first ``VSS`` strap spans
                    x = 1.900 to 3.500 um, each ``VDD`` strap stands 3.6 um
                    east of a ``VSS`` strap, and the last ``VDD`` strap ends
                    1.9 um from the die's east edge.
   opn_pair  M5     16 vertical straps for each rail, 0.12 um wide: 14 at a
                    4.32 um pitch, with ``VSS`` from x = 1.656 um and ``VDD``
                    0.576 um east of each, and one pair over the middle of
                    each SRAM column, ``VSS`` and ``VDD`` at x = 4.320 and
                    4.896 um (outer column) and 24.672 and 25.248 um (inner
                    column)
   ========  =====  ==============================================================

The top's M8 straps, 0.8 um wide at a 3.6 um pitch, feed every M5 strap
below them through a via stack once every 3.6 um, as in revision B. The
drop limits of section 6.2 hold for W unchanged.

The partition budgets are those of revision B at 1.20 GHz (section 11.2),
derived again for W's longer exchange wires in *eupheme-opn timing
constraints*, section 11. The top's tree reaches the four partition clock
pins 138.7 ps after the ``clk`` port at the slow corner, 3.9 ps apart
(run r38). The other development figures are given in *eupheme-opn
specification*, section 14.7.

``make GRADE=wide handoff-grade`` writes W's views into
``build/handoff_wide/``, and ``make handoff`` writes them beside those of
the other grades. The views are those of revision B, the files of section
11.6, made from the final layouts of ``build/opn_pair_wide`` and
``build/opn_top_wide`` with copies of ``constraints/opn_*_wide.*.sdc`` and
the check results of ``build/checks_wide``. The cells keep the names
``opn_pair`` and ``opn_top``, so a design takes the views of W or of
revision B, not both.

11.12 Derivative R: 128 x 64 register files
-------------------------------------------

Derivative R (release 1.6, in development) is revision B with each staging
bank in the kit's 128 x 64 register file ``fakeregfile_128x64``, laid out
again in the main design's 2.3 to 1 rules (*eupheme-opn specification*,
section 15). Each bank uses the macro's lower 64 words, with address bit 6
tied low. Its function, ports, lane order, periods, port budgets, resets,
bring-up and FMA interface, and the counts and domains of its scan chains,
are revision B's. Its outline, floorplan, power grid and clock tree are its
own, and its pins follow W's plan (section 11.11). R's sign-off
configurations are ``opn_pair_rf128`` and ``opn_top_rf128``, and ``make
GRADE=rf128`` builds them into ``build/opn_pair_rf128`` and
``build/opn_top_rf128``.

R reads revision B's sources with one more patch: ``rf128/rf128.mk``
includes ``lp/lp.mk`` and applies ``rf128/rtl.patch``, which puts the SRAM
wrapper on the larger macro and the bench's file list on its 128-word
model, in ``build/src_rf128``. Its layout settings, ``flow/opn_pair_rf128.tcl``
and ``flow/opn_top_rf128.tcl``, source W's and then set R's outline, SRAM
rows, mesh offset and via resistance. Its constraints,
``constraints/opn_*_rf128.*.sdc``, are revision B's with the SRAM derate on
the macro named by the configuration (*eupheme-opn timing constraints*,
section 12). The figures of this section that name no run are derived from
the settings; run r41 built both levels from them.

The die is 292.032 um by 125.280 um (36,585.8 um2, 2.33 to 1), and its core
spans y = 2.160 um to 123.120 um. The partitions are placed as given in the
table below, with origins in the die's coordinates.

.. table:: Partition placement of derivative R

   ===================  ====  ===========  ==================
   Instance             Slot  Orientation  Origin (um)
   ===================  ====  ===========  ==================
   ``u_pair_a``         A     R0           (0.432, 2.160)
   ``u_pair_b``         B     R0           (63.696, 2.160)
   ``u_pair_b_mirror``  B'    MY           (174.696, 2.160)
   ``u_pair_a_mirror``  A'    MY           (237.960, 2.160)
   ===================  ====  ===========  ==================

Each partition is 53.568 um by 120.960 um (6,479.6 um2). The mirrored copies
sit half an M5 pitch (0.024 um) off the grid of the others, as in revision
B, and the east margin is 0.504 um against 0.432 um in the west. The spans
of the row are given in the table below.

.. table:: Spans of the row of derivative R

   =================================  ==================  ==========
   Span                               x (um)              Width (um)
   =================================  ==================  ==========
   Channel A to B                     54.000 to 63.696    9.696
   Channel B to spine                 117.264 to 126.960  9.696
   Spine                              126.960 to 164.976  38.016
   Channel spine to B'                164.976 to 174.696  9.720
   Channel B' to A'                   228.264 to 237.960  9.696
   =================================  ==================  ==========

As in revision B, nothing is placed over a partition, A's and A''s exchange
wires cross B and B' on M6 without repeaters, and the top routes signals on
M2 to M7 with its power mesh on M8 and M9.

The partition's pins follow W's plan. The scan and test pins stand on the
north and south edges beside the spine corner, and the spine edge keeps 547
pins. At the top, each of the 192 scan ports of the partition chains stands
straight above or below its partition pin. The partition's pin groups are
given in the table below as drawn (R0), where the spine edge is the east
edge and the north and south edges are split at the partition's middle,
x = 26.784 um.

.. table:: ``opn_pair`` pin map of derivative R (R0)

   ======  =====  ===================  ===================================================  =====
   Edge    Layer  Place                Ports, in order                                      Pins
   ======  =====  ===================  ===================================================  =====
   North   M5     West half            ``src_a_data``, ``src_b_data`` [63:0], alternating   128
   North   M5     East half            ``src_a_data``, ``src_b_data`` [127:64],             128
                                       alternating
   North   M5     East end             ``src_valid``, ``scan_en``, then ``scan_in`` and     26
                                       ``scan_out`` [11:0], alternating
   South   M5     West and east half   ``fma_a_data``, ``fma_b_data``, as on the north      256
                                       edge
   South   M5     East end             ``fma_valid``, ``test_mode``, then ``scan_in`` and   26
                                       ``scan_out`` [23:12], alternating
   Spine   M4     South to north       ``exchange_out_data``, ``exchange_in_data``          256
                                       [127:0], alternating
   Spine   M4     Middle               ``clk``, ``rst_n``                                   2
   Spine   M4     South to north       ``exchange_out_data``, ``exchange_in_data``          256
                                       [255:128], alternating
   Spine   M4     North end            ``seq_valid``, ``config_bank_map[7:0]``,             33
                                       ``seq_command[22:0]``, ``status_conflict``
   ======  =====  ===================  ===================================================  =====

The north and south pins keep clear of the M5 straps, the column pairs
included. Positions along the spine edge count from the partition's south
edge, over the core height of 118.800 um, 0.217 um a pin. In B' and A' the
scan and test pins stand at the west end of their edges, next to the spine.
The hand-off LEF of the partition gives every pin's position.

The supply pins of both levels are given in the table below. The
partition's straps run over its core height, and the two pairs over the
SRAM columns are the partition's own (*eupheme-opn specification*, section
15.4).

.. table:: Supply pins of derivative R

   ========  =====  ==============================================================
   Level     Layer  Shapes
   ========  =====  ==============================================================
   opn_top   M9     14 vertical straps for each rail, 1.6 um wide at a 21.0 um
                    pitch, each ``VDD`` strap 3.6 um east of a ``VSS`` strap,
                    the first ``VSS`` strap centred at x = 7.716 um and the
                    last ``VDD`` strap at x = 284.316 um (run r41)
   opn_pair  M5     14 vertical straps for each rail, 0.12 um wide: 12 at a
                    4.32 um pitch, with ``VSS`` from x = 1.656 um and ``VDD``
                    0.576 um east of each, and one pair over the middle of
                    each SRAM column, ``VSS`` and ``VDD`` at x = 4.320 and
                    4.896 um (outer column) and 24.672 and 25.248 um (inner
                    column)
   ========  =====  ==============================================================

The top's M8 straps, 0.8 um wide at a 3.6 um pitch, feed every M5 strap
below them through a via stack once every 3.6 um, as in revision B. The
drop limits of section 6.2 hold for R unchanged. Each SRAM is counted at
the 1.93 mW of the grade.

The partition budgets are those of revision B at 1.20 GHz (section 11.2).
*eupheme-opn timing constraints*, section 12, checks them again for R's
exchange wires, which span 73.0 um against 70.8 um in revision B. The top's
tree must reach the four partition clock pins within 10 ps of each other
(3.4 ps at the slow corner, run r41).

``make GRADE=rf128 handoff-grade`` writes R's views into
``build/handoff_rf128/``, and ``make handoff`` writes them beside those of
the other grades. The views are those of section 11.6, made from the final
layouts of ``build/opn_pair_rf128`` and ``build/opn_top_rf128`` with copies
of ``constraints/opn_*_rf128.*.sdc`` and the check results of
``build/checks_rf128``. Each level has one timing view a corner
(``opn_pair_slow.lib``, ``opn_pair_typical.lib`` and ``opn_pair_fast.lib``,
and the same for ``opn_top``), timed at 833 ps. R's SPEF files differ from
those of every other release: R's flow sets the vias' resistance before its
extraction, with the values of the sign-off extraction, so R's hand-off
parasitics carry it and those of releases 1.0 to 1.5 do not (section 10).
The empty SRAM cell is ``fakeregfile_128x64`` and must be filled from the
memory's own layout. The partition's constraint copies read the macro's
name from the environment variable ``SRAM_MASTER``, which must hold
``fakeregfile_128x64`` when they are read. The cells keep the names
``opn_pair`` and ``opn_top``, so a design takes the views of one grade or
derivative only. R's weak points are listed in section 13.

12 Releases
===========

12.1 Release 1.0 and the RTL freeze
-----------------------------------

The RTL is frozen at commit 3dae8c7, whose RTL the partition's sign-off
passed. The outline is fixed with it: the partition is 51.408 um by
118.800 um at 54.1% utilization, the channels are 9.696 um, and the die is
283.392 um by 123.120 um (34,891 um2, 2.30 to 1). From the freeze on,
coverage runs in CI, and a change to the RTL needs a reason from a report, a
review finding or a failing test. An ECO leaves the RTL and its scripts as
they are.

Release 1.0 is the run r28 of commit f3423d2. ``make top-final`` and ``make
top-signoff`` still build and sign off its top, and section 10 gives the
settings that hand it off.

12.2 Release 1.1
----------------

Release 1.1 (commit 7dfcf9d, run r30) is release 1.0's partition and
release 1.0's routed top with the credit guard added as an ECO
(*eupheme-opn release 1.1: credit guard*). ``make pair-final`` and ``make
eco-final`` build it.

12.3 Release 1.2
----------------

Release 1.2 is commit 403a6b1. From a clean checkout of it with an empty
build folder, ``make signoff SIGNOFF_FLAGS=--record``, ``make
checks-faults``, ``make handoff`` and the release bars of ``make release``
(its four runs, two at a time) gave the verdicts of run r32. The sign-off
runs signed off both partitions (``SIGNOFF PASS opn_pair`` and ``SIGNOFF
PASS opn_pair_1200``) and left both tops ``SIGNOFF OPEN`` on two tool rows
(section 13). Flat timing of both levels with all four partition instances,
the clock checks and every other own check passed at both grades in the
same run. Both partitions pass the release bars. The two tops do not
(``SIGNOFF FAIL opn_top_eco``, ``SIGNOFF FAIL opn_top_1200``), because the
release bars count their two open tool rows as failures.

Release 1.2 adds the following to release 1.1:

- The 1.20 GHz speed grade of section 11, built with ``make GRADE=1200`` into
  ``build/opn_pair_1200`` and ``build/opn_top_1200`` from release 1.1's
  sources (``grade/grade.mk``). Its constraints are files of their own with
  the period and the spine-edge budgets as variables
  (``constraints/opn_pair_1200.*.sdc``, ``constraints/opn_top_1200.*.sdc``),
  derived in *eupheme-opn timing constraints*, section 9. Its sign-off
  configurations ``signoff/opn_pair_1200.toml`` and
  ``signoff/opn_top_1200.toml`` include the locked limits of their names.
- Two layout settings of the grade (``flow/opn_pair_1200.tcl``,
  ``flow/opn_top_1200.tcl``): SLVT hold padding on the partition's spine
  outputs and no global-route reserve on M6 and M7 over the partitions (run
  r31). No RTL path needed retiming.
- ``grade/assertion_arming.patch``: the RTL checks of the grade arm after
  three cycles of reset, because the gate-level runs with random power-up
  state stopped on release 1.1's checks (*eupheme-opn verification*,
  section 9). No synthesized logic changes.
- ``make signoff`` builds and signs off both grades, with the own checks of
  each, and ``make checks-faults``, ``make handoff`` and ``make release``
  cover both. The floorplan and scan rules run in the own checks of both
  grades, and flat timing reads budgets that the constraints give by
  variable.
- Findings on release 1.1: the Python cache committed under
  ``tests/cases/grid_share`` is gone and ignored, and the fault runs follow
  what ``make signoff`` builds, at both grades.

Releases 1.0 and 1.1 are still built by make. Their RTL, constraints and
layout scripts are unchanged, and r32 rebuilt the 1.12 GHz netlists, DEF
files, parasitics and views byte for byte. The GDS files differ only in
their time stamps. The 1.12 GHz figures of r32 are therefore those of r30
to the digit. ``make handoff`` delivers the views of sections 10 and 11.6
into ``build/handoff/`` and ``build/handoff_1200/``, each with a manifest
of their checksums, and none of them is committed.

12.4 Cell counts and SRAM power of the targets
----------------------------------------------

The locked limits give a cell count of 44,000 for the partition and 33,000
for the top. These figures are ceilings at twice the planned sizes of 22,000
and 16,500 (*eupheme-opn specification*, section 2), because the synthesis
settings alone can move a cell count by about half. The sign-off size check
holds each level's netlist, buffers and ties aside, to 1.5 times the locked
figure (66,000 and 49,500). In run r28 the partition has 15,939 such cells
(36% of 44,000), and the top has 9,377 without its partitions (28% of
33,000).

The sign-off power counts each of the sixteen SRAMs at 8.0 mW, the 6.2 mW
that its Liberty view gives on the workload plus the 1.8 mW at full
activity that the specification assumes (*eupheme-opn specification*,
section 9.2). The SRAMs make up 32.0 mW of the partition's 42.1 mW and
128 mW of the top's 177.0 mW. With each SRAM at the specification's 1.8 mW
alone, the instance power of run r28 gives 17.3 mW for the partition and
77.8 mW for the top (section 6.2). The static drop
figures were computed at the sign-off power and are conservative by that
difference. At 1.20 GHz each SRAM counts 8.6 mW, its Liberty view's 6.6 mW
on the workload at 833 ps and the 1.93 mW that the grade's limits assume,
so that the SRAMs make up 34.2 mW of the partition's 45.3 mW (r32).

12.5 Release 1.3
----------------

Release 1.3 is the commit that lands run r34, whose layouts and sign-off
runs were made from commit dbd9a01 (later commits change documents and run
records alone). From a clean checkout of dbd9a01 with an empty build folder,
``make signoff SIGNOFF_FLAGS=--record`` signed off both partitions
(``SIGNOFF PASS opn_pair`` and ``SIGNOFF PASS opn_pair_1200``) and left the
three tops ``SIGNOFF OPEN`` on the two tool rows (``opn_top_eco``,
``opn_top_1200`` and ``opn_top_1200_eco``). Every own check passed on every
top, and ``make checks-faults`` and ``make handoff`` ran after it
(``runs/r34_release_1_3.rst``).

Release 1.3 adds the following to release 1.2:

- Spare cells in both levels of the 1.20 GHz grade, placed by a spare stage
  after global placement, counted and checked by the floorplan check, and
  left out of the judged SLVT and hold-buffer shares (section 11.9).
- ``SNAPSHOT_CLEAR`` at ring address 0x8, made in metal alone on the grade's
  routed top with spares (``eco_1200/``, ``signoff/opn_top_1200_eco.toml``).
- The bench run ``snapshot_clear`` and 16 hand mutants of the change, as
  patches on the locked bench (``eco_1200/bench.patch``,
  ``tests/cases/snapshot_clear_mutants``).
- ``make signoff`` runs the two grades in two lanes side by side, and ``make
  handoff`` takes the 1.20 GHz top from the change.

Release 1.2's layouts without spares are rebuilt from release 1.2's commit,
403a6b1. From release 1.3 on, ``make GRADE=1200`` builds the grade with
spares.

12.6 Release 1.4
----------------

Release 1.4 is the commit that lands run r37, whose layouts and sign-off
runs were made from commit 895da78 (later commits change documents and run
records alone). From a clean checkout of 895da78 with an empty build
folder, ``make signoff SIGNOFF_FLAGS=--record`` signed off the three
partitions (``opn_pair``, ``opn_pair_1200`` and ``opn_pair_1200_lp``) and
left the four tops ``SIGNOFF OPEN`` on the two tool rows. Every own check
passed on every top, and ``make checks-faults`` and ``make handoff`` ran
after it (``runs/r37_release_1_4.rst``).

Release 1.4 adds the following to release 1.3:

- Revision B of the 1.20 GHz grade (section 11.10): each SRAM port clocked
  through a gate of its own on ICGx8DC, enabled by the port's registered
  enable, and ``SNAPSHOT_CLEAR`` in the RTL; 31.96 mW a partition and
  137.79 mW for the block on the workload, against 45.50 and 191.65 mW.
- The SRAM clock step of the revision taps the gates' clock inputs and
  chooses the tap again on global routes, and the spare flip-flops of both
  levels join leaf nets of the tree after it is built, which brought the
  partition's skew back to 30.0 ps and the top's hold to +6.0 ps.
- The bench run ``clear_sweep`` (``lp/bench.patch``), run on revision B and
  on release 1.3's change, and six hand mutants of the SRAM port gates.
- The floorplan check's ``SRAM port gates`` item and the clock check's
  gated SRAM items, each with a fault run.
- ``make signoff`` runs three lanes side by side; ``make checks-faults``,
  ``make handoff`` and ``make release`` cover the revision.

12.7 Release 1.5
----------------

Release 1.5 is the commit that lands run r39, the release run of derivative
W. Figures named r38 come from the development runs that preceded it.

Release 1.5 adds the following to release 1.4:

- Derivative W (section 11.11): revision B in a die of 324.000 um by
  108.000 um (3.0 to 1), with its own sign-off configurations
  ``opn_pair_wide`` and ``opn_top_wide``, revision B's limits with die-area
  goals of 6,085 to 6,140 um2 and 34,990 to 34,995 um2, and ``make
  GRADE=wide``. The main design keeps its 2.3 to 1 outline.
- The SRAMs of W's partition in two columns of two, with the rows at the
  north and south ends of the core and an M5 strap pair over each column,
  chosen over two other arrangements by global-route trials (run r38).
- The partition's scan and test pins on the north and south edges at the
  spine corner, and the top's scan ports of the partition chains straight
  above and below them.
- W's clock steps: the first cell of each SRAM clock path at the tapped
  net's driver, each spare flip-flop on the least used leaf within 10 um of
  its nearest, and the spine's grid spare flip-flops beside a register of
  the ungated tree where none stands within 15 um.
- Floorplan rules of W's own in ``flow/check_floorplan.py``, each with a
  fault run, and ``runs/crossing_tracks.py``, which counts the M6 tracks
  that the exchange wires take over B and B'.
- ``make signoff`` runs four lanes side by side, ``make checks-faults``,
  ``make handoff`` and ``make release`` cover W, and CI places W's partition
  and runs its floorplan check and early run.

Releases 1.0 to 1.4 build as before. The files that they read and that W
changed (the Makefile, the make includes, the scan stitch, the spare stage
and the floorplan check) take W's steps only under W's settings, and the
release run r39 rebuilt their layouts byte-equal to r37's (49 of 49 files,
GDS but for time stamps). In r39 W's partition passed sign-off
(``SIGNOFF PASS opn_pair_wide``) and its top was open on the two tool rows
alone, with every own check passing on it.

12.8 Release 1.6
----------------

Release 1.6 is the commit that lands run r41, the release run of
derivative R. Figures named r40 come from its floorplan trials.

Release 1.6 adds the following to release 1.5:

- Derivative R (section 11.12): revision B with each staging bank in the
  kit's 128 x 64 register file, its lower 64 words used and address bit 6
  tied low by a tie cell, in a die of 292.032 um by 125.280 um (2.33 to 1),
  with its own configurations ``opn_pair_rf128`` and ``opn_top_rf128`` and
  ``make GRADE=rf128``.
- The SRAM macro named once for each configuration, in its sign-off
  configuration, and read from there by the Makefile, the constraints'
  derate and the flat, clock and floorplan checks, which fail when the name
  matches no macro.
- Via resistance in R's extractions, so R's hand-off parasitics carry it.
- The floorplan check reads a derivative's settings as the flow does, and
  holds R to its own rule set; the tie-cell check and fault runs for R's
  floorplan rules, its SRAM derate and its SRAM clock items.
- The top's change stage puts one strong buffer ahead of ``src_valid``
  where the repair has split the port's net, as on R's top.
- ``make signoff`` runs five lanes side by side, ``make checks-faults``,
  ``make handoff`` and ``make release`` cover R, and CI runs R's lock,
  design and bench checks, places its partition and runs its floorplan,
  tie-cell and early checks.

Releases 1.0 to 1.5 build as before: run r41 rebuilt their layouts
byte-equal to a rebuild of r39's commit (63 of 63 files, GDS but for time
stamps). In r41 R's partition passed sign-off (``SIGNOFF PASS
opn_pair_rf128``) and its top was open on the two tool rows alone, with
every own check passing on it.

12.9 Release 1.7
----------------

Release 1.7 is the commit that lands run r42, whose layouts and sign-off
runs were made from a clean checkout of commit 92a4321 with an empty build
folder (``runs/r42_release_1_7.rst``). It adds the following to release
1.6:

- The core reset fix (``reset_fix/rtl.patch``) at 1.12 GHz and in R: the
  output data registers load zero in every cycle in which the partition
  reset clears ``fma_valid`` (*eupheme-opn specification*, section 4.4),
  and ``CONFIG_BUSY`` reads 1 while the ring sees the core in reset. Its
  ``STATUS`` part is completed in release 1.8 (section 12.10). Both levels
  of both were laid out again.
- The 1.12 GHz partition's change stage (``flow/eco.tcl``), which takes
  hold cells that setup pays for out of the spine's input paths on the
  routed database, and the 1.12 GHz top with no global-route reserve on M6
  and M7, as at 1.20 GHz.
- R's top takes two of its five spine root delay cells on the SLVT flavour
  in its change stage, so that A's and A''s south outputs meet their
  minimum in flat timing.
- The flat-timing check reads every port of each port group and fails on a
  port in no group or in two, with a fault run for it.
- The open items in ``tb/pending`` alone.

In r42 ``opn_pair`` passed sign-off with +1.8 ps of setup and +5.7 ps of
hold, the 1.12 GHz top (``opn_top_eco``) was open on the two tool rows
alone with +28.6 ps and +7.7 ps, and added 21 cells to the base top and
moved none. ``opn_pair_rf128`` passed with +10.8 ps and +6.7 ps, and R's
top was open on the tool rows alone with +46.1 ps and +7.2 ps. Every own
check passed on all six tops. The other figures of both are given in the
README's tables. Releases 1.0, 1.1 and 1.6 as released are built by commit
f680c78.

12.10 Release 1.8
-----------------

Release 1.8 is the commit that lands run r43, whose layouts and sign-off
runs were made from a clean checkout of commit 4d2be4e with an empty build
folder (``runs/r43_release_1_8.rst``). It completes the ``STATUS`` part of
the core reset fix at 1.12 GHz and in R: ``CONFIG_BUSY`` is set whenever
the ring does not see the core ready, so that no ``STATUS`` read shows
``CORE_READY`` and ``CONFIG_BUSY`` both clear between a core reset,
however short, and the return of the configuration (*eupheme-opn
specification*, section 7.2). The change lies in the spine: the partitions'
netlists and layouts are release 1.7's, and both tops were laid out again.

In r43 ``opn_pair`` passed sign-off with +1.8 ps of setup and +5.7 ps of
hold, the 1.12 GHz top (``opn_top_eco``) was open on the two tool rows
alone with +38.4 ps and +5.6 ps, and the credit guard added 21 cells to the
base top and moved none. ``opn_pair_rf128`` passed with +10.8 ps and
+6.7 ps, and R's top was open on the tool rows alone with +52.1 ps and
+7.1 ps. Every own check passed on all six tops, and flat timing met every
budget of every port (*eupheme-opn timing constraints*, section 5.3). The
other figures of both are given in the README's tables. After the run,
``make handoff-grade`` and ``make GRADE=rf128 handoff-grade`` wrote the 28
files of each manifest from the new layouts into ``build/handoff/`` and
``build/handoff_rf128/``. Release 1.7's tops are built by commit 97f5ff9.

13 Weak points
==============

The open rows and the weak points of releases 1.2 to 1.8 are given in the
table below, each with the run that measured it. The open rows are those of
sections 9.2 and 11.8, where the sign-off command stops at a partition's
pins and a check of the project's stands in.

.. table:: Weak points

   ==========================================  ===================================================================
   Weak point                                  Treatment
   ==========================================  ===================================================================
   ``electrical:port_buffers`` of every top    The 2,052 top ports are wired straight to partition pins, and the
   (tool)                                      command does not look behind them. ``make port-buffers`` finds
                                               each of them alone on one pin with a buffer inside the partition
                                               (11 passed, 0 failed at every top, r37).
   ``ir:drop/VDD`` and ``ir:drop/VSS`` of      The command loads each partition onto one node at its centre and
   every top (tool)                            reads 3.95% and 3.90% there at ``opn_top_eco``, 4.27% and 4.21% at
                                               ``opn_top_1200`` and its change, and 3.00% and 2.96% at
                                               ``opn_top_1200_lp`` (r37). ``make top-grid-share`` draws each
                                               partition's current at its own supply pins and passes all 22 items
                                               at every top (r37).
   Thin margins at 1.20 GHz                    In r32 the partition's setup (+7.5 ps), its drop on ``VSS`` (0.467%
                                               of its 0.5% share), and the north inputs' minimum delay, met by
                                               0.5 ps in the flat relation at ``u_pair_a`` (*eupheme-opn project
                                               checks*, section 12). With spares (r34) setup is +20.6 ps and the
                                               north inputs' margin 4.5 ps, while the drop is unchanged, the top's
                                               hold is +3.9 ps (7.8 ps in r32) and the partition's skew 38.5 ps of
                                               its 50 ps share (29.1 ps in r32). In revision B (r37) the
                                               partition's setup is +4.5 ps, on its input ports ``seq_command``
                                               and ``config_bank_map``, its hold +6.8 ps and the top's hold
                                               +6.0 ps. A changed layout at either level can take any of them.
   A plan mismatch in the clearing copy cycle  The bench cannot make ``PLAN_MISMATCH`` rise, which a correct
   is not tested                               design never does, so the hand mutant that clears it over its own
                                               copy-cycle event survives as a listed survivor (r34, r37).
   The copy-cycle sweep's limits               ``clear_sweep`` places a stall or a credit error in every core cycle
                                               from the accepting write to the capture, one in the copy cycle
                                               (r37), but sweeps no event before the write or after the capture,
                                               and its seed changes data, not the cycles of its cases. It runs in
                                               the event simulator (``make GRADE=1200_lp revision-checks``), not
                                               among the sign-off command's bench runs, which allow twelve. The
                                               outcome of a core reset of two cycles, or of one between accept
                                               and launch, is accepted either way, in order.
   The patched bench is not built in the       Its build of the bench with ``snapshot_clear`` was stopped after
   second simulator                            about 80 minutes of compiling; the runs of ``snapshot_clear`` and
                                               ``clear_sweep`` were made in the event simulator and, for the
                                               first, by the sign-off command.
   An SRAM port gate with its test pin tied    The bench holds ``test_mode`` low, so the hand mutant that ties
   off passes the bench                        the gates' test pins off survives as a listed survivor; the
                                               floorplan check's ``SRAM port gates`` item finds such a gate on
                                               the placed partition (r37).
   SRAM clock leads vary from run to run       The revision's SRAM clock step chooses each tap within 1.3 ps on
                                               global routes, but the repairs that follow move the registers'
                                               mean; the routed leads lie between 9.9 and 16.9 ps at
                                               the slow corner (r37). The partition's skew is 30.0 ps of its
                                               50 ps share, and its registers alone spread by 26.4 ps in the
                                               flow's extraction (17.7 ps in r34).
   Six spare flip-flops of the spine stand     They hang on a leaf net up to 72.6 um away, since no register
   far from any clocked logic                  clocked by ``clk`` stands within 34 um of them (r36); a change
                                               there needs logic that does not exist nearby. Revision B keeps
                                               them. In W the flip-flops of the grid clusters without such a
                                               register within 15 um stand beside the nearest one, and the
                                               clusters' gates stay on the grid; W's spare flip-flops hang at
                                               most 35.6 um from their leaf buffer, against 59.1 um (r39).
   No logic measure in revision B              Gating the lane converters raised the partition's power (r36), so
                                               the logic's power is that of the grade.
   Release bars of release 1.4                 Run in r37 for revision B's two configurations: the partition
                                               passes (29 passed), the top fails on the tool rows alone (28
                                               passed). The other five were not run again, since their layouts
                                               are byte-equal to r34's, whose bars (r32, r34) gave the same
                                               verdicts.
   W's partition hold buffers near their       Repairing hold to 11 ps takes 9.2% of the partition's functional
   limit                                       cell area against the 10% share (8.8% in revision B), for
                                               +5.0 ps of sign-off hold and +5.0 ps flat (r39); at 8 ps the share
                                               was 8.4% and the hold +3.5 ps (r38).
   W's inner staging band near its density     The staging band beside the inner SRAM column holds 64.2% against
   limit                                       the floorplan check's 65% (r39), and the outer band 40.1%.
   W's top share of the drop above revision    The M8 feeds keep revision B's pattern over partitions 15 um lower
   B's                                         and 8 um wider: the top's share reads 0.950% on ``VDD`` against
                                               0.716% (r39), within 1.5%. The tool row reads 2.71% at
                                               ``u_pair_b``'s centre node.
   W's floorplan rules are coarse in places    The scan pins must stand in the east quarter of their edge, not at
                                               a given track, and the top's chain ports over their partition's
                                               spine-side quarter, not exactly over their pins. The crowding
                                               fault runs move cells without legalizing them.
   CI over its 20-minute aim                   With W's job in its first step CI took 1,259 s on a quiet machine,
                                               59 s over the aim (r39); release 1.4's took 1,200 s.
   W's bench runs only in ``make signoff``     CI runs W's lock and design checks, its placement, floorplan rules
                                               and early run, but not its bench, mutants or coverage, which
                                               repeat revision B's on the same sources (*eupheme-opn
                                               verification*, section 12).
   R's partition constraints need the macro's  The hand-off copies of ``opn_pair``'s constraints read the SRAM's
   name from the environment                   name from ``SRAM_MASTER`` and stop when it is not set or names no
                                               library cell. A flow that reads them must set it to
                                               ``fakeregfile_128x64``.
   R's unused SRAM words                       Each bank addresses half of its macro, so 748.8 um2 of macro is
                                               drawn for nothing across the block. The kit's views give both
                                               register files the same leakage, so the leakage of the unused
                                               half is not known and no figure of the sign-off shows it.
   R's partition setup is thin                 Sign-off reads +2.9 ps at SS on the ``exchange_out_data`` outputs,
                                               whose hold padding for the -70 ps minimum sits inside the send
                                               budget; the flow's own extraction reads -4.6 ps (run r41).
   R's hold buffers                            9.5% of the partition's functional cell area against the 10%
                                               share, most of it padding for the spine-edge minima (run r41).
   R's clock branch to the partitions          The trunk, outer and inner nets need twice the width and spacing:
                                               with the default rule, sign-off's extraction put A's clock pin
                                               6 to 11 ps behind the others, which the flow's extraction did not
                                               show (run r41).
   R's bank 0 staging registers                They are clocked about 10 ps after every other group, behind a
                                               clock gate one buffer level deeper than bank 1's; the partition's
                                               registers spread by 25.0 ps (run r41).
   Release 1.1's RTL checks arm on the first   Its gate-level runs passed with the seeds that the sign-off command
   sample of reset                             drew, but another random power-up state can stop them, as it
                                               stopped the 1.20 GHz grade's before ``grade/assertion_arming.patch``.
                                               The 1.12 GHz sources are left as they are, so that release 1.1
                                               stays as released.
   The credit guard cannot tell an extra       It bounds the count, but until the count is full again, pending
   credit from a due one while credits are     writes are released one credit early and an operation can be
   reserved                                    accepted one credit short (*eupheme-opn specification*, section
                                               5.4).
   The bench accepts either outcome in two     A credit judged in the cycle in which an acceptance's credits are
   cases                                       taken, and either snapshot for an error set while one is in flight
                                               (*eupheme-opn verification*, section 8).
   The SRAM has a typical-only timing view     Every path through it carries a 10% derate and is an estimate.
   The configuration handshake needs the       The core period must stay under half the ring period
   core period under half the ring period      (*eupheme-opn specification*, section 7.2).
   The equivalence job takes the queue's       A check of the reference's unknowns guards it.
   read past its last entry as a don't-care
   Surviving mutants                           Some mutants survive, each with its reason in *eupheme-opn
                                               verification*.
   No via resistance in the flow's own         The kit's LEF gives none. The sign-off command sets it before its
   parasitics                                  own extraction. R's flow sets the same values before its own
                                               extractions, but no earlier release's flow does.
   Core reset faults in releases 1.2 to 1.5    The 1.20 GHz grade, release 1.3's change, revision B and W keep
                                               release 1.6's RTL: in the first cycle of a core reset that meets a
                                               beat, ``fma_a_data`` and ``fma_b_data`` carry it with
                                               ``fma_valid`` low, and a ``STATUS`` read can show ``CORE_READY``
                                               and ``CONFIG_BUSY`` clear for one ring cycle, as the ring first
                                               sees a long core reset or after a reset of two or three core
                                               cycles that holds no ring clock edge. Their ``core_reset`` and
                                               ``snapshot_clear`` runs fail and stand in ``tb/pending`` (run
                                               r43).
   The 1.12 GHz partition's setup is thin      +1.8 ps in sign-off after the change stage, +3.1 ps in the flow's
                                               extraction (runs r42 and r43, one partition layout).
   R's hold buffers                            9.7% of the partition's functional cell area against the 10%
                                               share (run r43).
   North minimum at every top                  The partition's north minimum delay holds in all four instances
                                               of every top, but only 2.1 to 4.5 ps below the flat figures,
                                               short of the 6 ps that its derivation gave; the 1.20 GHz grade's
                                               and revision B's ``src_valid`` minimum keeps 3.5 to 4.8 ps, and
                                               revision B's ``src_valid`` maximum 2.6 ps against 8 ps (run r43;
                                               *eupheme-opn timing constraints*, sections 5.3 to 12.3).
   Flat hold at 1.12 GHz                       +2.8 ps at the fast corner, on a top scan input into the spine
                                               (run r43).
   ==========================================  ===================================================================
