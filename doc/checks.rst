.. ==========================================================================
.. checks.rst: the project's own checks and their last results
.. ==========================================================================

==========================
eupheme-opn project checks
==========================

1 Checks
========

The sign-off command judges most of the design. Eight checks that the
project writes itself cover what the command does not measure: the scan
chains in shift, unknown control outputs after reset, timing across both
levels with all four partition instances, clock insertion and skew from the
top's clock port to every register and SRAM, the threshold-voltage and
hold-buffer shares of each level, and two checks that stand in where the
command stops at a partition's pins (the drop through the top's grid and the
buffers behind the top's ports). The floorplan rules (utilization, channel widths, keep-outs, pin sides,
chains by domain) are held by ``flow/check_floorplan.py`` (``make pair-check``,
``make top-check``) and are not repeated here.

The checks are listed in the table below. Each runs from the project's root,
writes its results into ``build/checks/``, prints one line for each item it
judges and ends with the line ``N passed, N failed``. It exits non-zero when
any item fails, and also when it cannot run: a missing database, netlist,
parasitics or constraint file, a result file without its closing count, a
line that its reader does not know, a crash or a run beyond the time-out
(``CHECK_TIMEOUT``, 1800 s) are failures. The tool commands stand in
``tools/checks.mk``, and the scripts in ``checks/``.

.. table:: Project checks

   ====================  =====================================  =======================================  =========
   Target                Checks                                 Limit                                    Wall time
   ====================  =====================================  =======================================  =========
   ``pair-scan-sim``     Shift through every partition chain    Every chain shows its pattern            5 s
   ``top-scan-sim``      Shift through every top-level chain    Every chain shows its pattern            9 s
   ``reset-xcheck``      Control outputs after reset            No unknown sample                        3 s
   ``flat-timing``       Setup, hold and partition budgets      Slack >= 0, budgets of the partition     15 s
   ``clock-check``       Clock insertion and skew               600 ps and 100 ps, shares of section 5   10 s
   ``cell-shares``       SLVT and hold-buffer shares            35% of cells, 10% of cell area           1 s
   ``top-grid-share``    Drop through the top's grid at the     1.5% a rail, 2% with the partition's     55 s
                         partitions' pins and the top's cells   own drop
   ``port-buffers``      Buffers behind top ports on            One buffer inside for each port          5 s
                         partition pins
   ====================  =====================================  =======================================  =========

``make checks`` runs the first six and counts them. The last two read the
sign-off runs of both levels and run from ``make signoff``. The variable
``CHECK_STAGE``
(default ``place``) names the stage whose databases the checks read, so that
the same targets serve the placed, clock-tree and routed databases. From
``CHECK_STAGE=cts`` on, clocks are propagated. With ``CHECK_STAGE=final`` the
flat timing and clock checks read the sign-off run's netlists and extracted
parasitics (``build/signoff/LEVEL/layout/final.v``,
``build/signoff/LEVEL/parasitics/SS.spef`` and ``FF.spef``). Earlier stages use
a netlist written from the stage's database and parasitics estimated from the
placement, and every result file says which it used.

2 Scan shift simulation
=======================

The netlist is written from the stage's database. A trace follows every chain
from its ``scan_in`` port through buffers, inverters and the ``SI`` to ``QN``
path of each scan flip-flop to the ``scan_out`` port it reaches. At the top,
a chain that enters a partition instance continues with the traced chain of
the partition's netlist and leaves at the instance's ``scan_out`` pin. The
kit's scan flip-flop has only ``QN``, so each flip-flop inverts: the trace
gives each chain its length and whether it inverts, from the netlist alone.
It also requires that every scan flip-flop lies on exactly one chain, that
every scan enable is driven by ``scan_en`` without inversion, and that the
chain counts are the specification's (24 and 114).

A testbench generated from the trace then runs in the simulator with the
kit's cell models, without timing, and the SRAM model of ``sim/``. Both
clocks run at 10 ns with ``scan_en`` and ``test_mode`` at 1 and both resets
held inactive. Every other input is unknown. All chains shift at once. Each
``scan_out`` must show 128 bits of its chain's own pattern, inverted where the
chain inverts, exactly its length after they entered. A chain passes only
when the trace and the simulation both pass.

The kit ships functional models for its regular-threshold cells alone.
``checks/kit_models.py`` writes a copy for each threshold suffix into
``build/checks/models/`` at run time.

The results of the run on the placed databases of run r08 (commit a861a20)
are given in the table below.

.. table:: Scan shift, stage place

   ========  ======  ==========  ==========================  ==========  ====================
   Level     Chains  Flip-flops  Chain lengths               Bit errors  Result
   ========  ======  ==========  ==========================  ==========  ====================
   opn_pair  24      3,244       4 x 136, 20 x 135           0           28 passed, 0 failed
   opn_top   114     16,081      96 partition chains as      0           118 passed, 0 failed
                                 above, 5 x 188 and 11 x
                                 187 (core), 2 x 54 (ring)
   ========  ======  ==========  ==========================  ==========  ====================

Chains of even length do not invert and those of odd length do, since no
inverter lies on any chain.

3 Four-state reset simulation
=============================

Two simulations start from an all-unknown state. The first runs the RTL of
``opn_top`` with the models of ``sim/``. Both reset ports fall 0.3 ns after
the start, asynchronous to either clock, stay low for 80 ns (16 ring clock
cycles) and rise together, and 200 ns of idle follow. The second runs the
partition's netlist with the kit's cell models: its synchronous ``rst_n`` is
low for 40 clock cycles from just after a rising edge, and 200 idle cycles
follow. In both, ``scan_en``, ``test_mode`` and the valid and credit inputs
are 0, ``ring_in`` carries idle bytes, the partition's bank map is the reset
value ``0xE4``, and every data input is unknown.

The reset has acted 40 ns after the reset ports fall at the top (8 ring clock
cycles, about 45 core clock cycles) and 8 clock cycles after ``rst_n`` falls
at the partition. From then to the end, every sample of the outputs in the
table below, taken at the falling edge of the output's clock, must be known. The partition has no
valid output on its exchange port, whose validity travels in ``seq_valid``
from the spine. The FMA data outputs are included because the specification
holds them at zero in every cycle without a destination beat
(*eupheme-opn specification*, section 4.4).

.. table:: Reset simulation, stage place

   ========  ===================  =============  ========  ========  ======
   Design    Output               Known from     Samples   Unknown   Result
   ========  ===================  =============  ========  ========  ======
   opn_top   ``op_ready``         0.594 ns       268       0         pass
   opn_top   ``fma_valid``        3.276 ns       268       0         pass
   opn_top   ``fma_a_data``       4.170 ns       268       0         pass
   opn_top   ``fma_b_data``       4.170 ns       268       0         pass
   opn_top   ``ring_out``         9.700 ns       48        0         pass
   opn_pair  ``fma_valid``        1.800 ns       232       0         pass
   opn_pair  ``status_conflict``  1.800 ns       232       0         pass
   opn_pair  ``fma_a_data``       2.700 ns       232       0         pass
   opn_pair  ``fma_b_data``       2.700 ns       232       0         pass
   ========  ===================  =============  ========  ========  ======

Times count from the fall of the reset. Note that the RTL simulation takes
the ``else`` branch of a register whose reset condition is unknown, so
``op_ready`` is known before the reset reaches it. The netlist simulation has
no such optimism.

4 Flat timing
=============

Both netlists are linked into one hierarchical design without LEF, so the
partition's pins remain as points that paths pass. The top's parasitics are
read for the top, and the partition's parasitics once for each instance with
its path. The top's ``func`` constraints are read as sign-off reads them
(``scan_en`` and ``test_mode`` at 0), and the SRAM cells carry their 10%
derate. The slow corner (SS libraries, maximum RC) and the fast corner (FF
libraries, minimum RC) run in sessions of their own. The ASAP7 kit has one
set of extraction rules, so before routing both corners use the same
estimates.

Each session first reads the port groups of the partition's constraints
(``constraints/opn_pair.func.sdc``). A group is a variable that the file
sets with ``get_ports`` and constrains through that variable. Its ports are
given as one name or as a brace list of names and bus patterns (``rst_n
exchange_in_data[*] seq_valid``), and every entry of the list belongs to
the group. The session takes each group's minimum and maximum delay and the
two uncertainties. A ``get_ports`` assignment of any other form, a file
without groups, a group without both delays and a delay on a group that the
file does not set fail the check as unread.

Every port of the partition must lie in exactly one group, except ``clk``,
``scan_en`` and ``test_mode``. The ports are read as the pins of each
instance in the flat design. An instance without pins, a port in no group,
a port in two groups and a pattern that matches no pin each fail the check,
and the failing line names the buses concerned.

The session then judges setup and hold WNS and TNS of the whole design, and
of the paths through each port group of each instance, and holds each
instance to the partition's budgets. Times count from the mean clock
arrival at the instance's registers, midway between the early and late
arrival. The latest and earliest arrivals at the partition's first cell
behind each input must lie within the input delays. For the outputs, the
outside share is what the flat required time at the partition's last cell
leaves: the period plus the mean clock arrival, less the setup uncertainty
and the required time, for the maximum, and the mean clock arrival plus the
hold uncertainty less the hold required time for the minimum. The short
wire between those cells and the pin therefore counts against the budget.

The results of the run on the placed databases of run r08 (commit a861a20),
with ideal clocks and estimated parasitics, are given in the table below.

.. table:: Flat timing, stage place

   =======================================  =========  =========  ============
   Figure                                   Slow       Fast       Limit
   =======================================  =========  =========  ============
   Design setup WNS                         +36.5 ps   +250.7 ps  >= 0
   Design hold WNS                          +4.0 ps    -11.9 ps   >= 0
   Design hold TNS                          0          -7,495.6   >= 0
   Spine paths, setup WNS, worst instance   +418.8 ps  +623.7 ps  >= 0
   Spine paths, hold WNS, worst instance    +84.4 ps   +37.1 ps   >= 0
   Input arrival, latest (A')               332.6 ps   165.4 ps   <= 612 ps
   Input arrival, earliest (B')             68.1 ps    35.0 ps    >= -20 ps
   Output outside delay, max (A')           239.7 ps   121.7 ps   <= 612 ps
   Output outside delay, min (B, B')        -1.1 ps    -2.4 ps    >= -60 ps
   Result                                   56 passed  54 passed
                                            0 failed   2 failed
   =======================================  =========  =========  ============

The fast-corner hold misses are the SRAM write data against the 50 ps hold of
the macro (``u_staging.g_bank[3].data_register[34]`` to ``wdata_in[34]``,
-11.9 ps, in every instance). Hold is repaired only with the clock tree, so
these misses stood until then. That run checked the spine-side groups alone.

The figures of every port group on the layouts of the latest release run,
with each group's margin to its budget, are given in *eupheme-opn timing
constraints*, sections 5.3, 9.3, 10, 11.2 and 12.3. ``checks/flat_groups.py``
makes those tables from the check's result files of a run. It stops with an
error where a group lacks a figure of any instance at either corner, or a
line of the files is not a result line, a note or the closing count.

5 Clock insertion and skew
==========================

The clock check runs in the flat design of section 4, at each corner, with
propagated clocks and without the on-chip variation derates, which the timing
budgets carry on their own. Its sinks are every flip-flop clock pin and every
SRAM clock pin (``rclk`` and ``wclk``) on ``clk``, in the spine and in the four
instances; the ring-domain registers run on ``ring_clk`` and are not sinks.
A partition's clock pin is timed at the cells that its clock port drives
inside. Before a clock tree stands the check fails with "no clock tree": it
reads the stage, and the root net of any level that still drives more than 16
cells itself marks that level as without a tree.

Insertion is the latest late arrival. Skew over a set of sinks is the spread
of their arrivals at one bound, early or late, whichever is wider. The two
bounds of one pin differ by up to 23 ps at the slow corner, because the
kit's Liberty gives every pin a range of capacitance and the early bound
takes its low end. The check prints the spread from the earliest early bound
to the latest late bound as a note.

The limits, from the specification's budget split (*eupheme-opn
specification*, section 9.2), are given in the table below.

.. table:: Clock limits

   ==============================================  =======
   Figure                                          Limit
   ==============================================  =======
   Insertion, ``clk`` port to any sink             600 ps
   Skew over all sinks                             100 ps
   Insertion to each partition clock pin           300 ps
   Spread of the four partition clock pins         10 ps
   Skew over the spine's registers                 30 ps
   Insertion inside each partition, from its pin   300 ps
   Skew inside each partition                      50 ps
   ==============================================  =======

The placed databases of run r08 have no clock tree, and the check fails on
them at both corners (0 passed, 2 failed).

6 Cell shares
=============

Each level is read from the stage's database. Its cells leave out macros
(SRAMs and partition instances) and cells without function (taps, fillers,
decaps). The SLVT share counts cells with the kit's ``_SL`` suffix and is held
to 35% of the cells. Hold buffers are the cells that hold repair adds: the flow
renames each of them with the prefix ``hold_`` after the repair (the repair's
own names start with ``hold`` as well), and the check counts every cell whose
name starts with ``hold``, tie cells that the repair splits off included. Their
area is held to 10% of the level's cell area. Before the clock tree no cell
carries such a name, and the check says so.

The results of the run on the placed databases of run r08 are given in the
table below.

.. table:: Cell shares, stage place

   ========  ======  ===================  ==============  ==========  =========
   Level     Cells   SLVT cells           SLVT share      Hold area   Result
   ========  ======  ===================  ==============  ==========  =========
   opn_pair  18,212  603                  3.3%            0.0%        pass
   opn_top   13,673  96                   0.7%            0.0%        pass
   ========  ======  ===================  ==============  ==========  =========

7 Static drop through the top grid
==================================

The sign-off command's drop check at the top puts the power of each partition
on one node at its centre, which the top's grid reaches only through the
partition's M5 straps. ``top-grid-share`` measures the top's own share of the
drop, with each partition drawing its current at its own supply pins.

The resistive network of each supply net is built from the special wiring of
the routed top (``build/opn_top/final.def``) and from the M5 pin shapes of
``opn_pair.lef``, placed at each instance's location and orientation. Every
via counts by its cuts, and the cuts of a long array, such as the M1 to M2
rows along the rails, are lumped per micron of its length. The pin shapes are
wires of the network, so the drop along a partition strap between two via
stacks of the top counts in the top's share. The nets are fed over their M9
pins, which are held at 0.7 V and 0 V.

Each instance draws the current that leaves the partition's pin shapes in the
partition's own sign-off run (``ir/VDD.current.csv`` and
``ir/VSS.current.csv``), at the points where it leaves them. That sum must lie
within 3% of the partition's power on the workload divided by 0.7 V. Each cell
of the top draws its power on the workload (``power/instances.tsv`` of the
top's run) from the M1 rail at its edge, at its own x. The total load must lie
within 3% of the top's power divided by 0.7 V.

Sheet and cut resistances are read from the technology LEF. The kit's LEF
states none, so they are taken from the kit's RC script (``setRC.tcl``), whose
resistance per micron is multiplied by the layer's default width. That script
has no value for M8 and M9. They are given M7's 0.401 ohm per square, which
is also what the sign-off command's drop check uses. A layer of the grid that
has no value from any of these fails the check.

The limits come from the budget split (*eupheme-opn specification*, section
9.2) and are given in the table below.

.. table:: Drop limits

   ===============================================  =====
   Figure                                           Limit
   ===============================================  =====
   Top share at each instance's pins, each rail     1.5%
   Top share and the partition's own drop           2%
   Top share at the top's own cells, each rail      1.5%
   Pin current against the partition's power        3%
   Total load against the top's power               3%
   ===============================================  =====

The partition's own drop is the ``drop/VDD`` or ``drop/VSS`` figure of its
sign-off run. The network leaves out the partition's rails below M5, which
also join its straps, so each strap carries exactly the current that the
partition's run shows at it. Where one strap carries far more than its
neighbours the share is overstated.

The results on the routed top of run r25 and the partition's run r24 are
given in the table below. The total load is 254.5 mA on each net, of which
60.60 mA is drawn at each instance's pins and 12.15 mA by 14,414 cells.

.. table:: Drop through the top grid, runs r24 and r25

   ===================  ==========  ==========  ======================  ======
   Point                Share, VDD  Share, VSS  Worst point, VDD        Result
   ===================  ==========  ==========  ======================  ======
   ``u_pair_a``         4.32%       3.11%       M5 (4.824, 80.751)      FAIL
   ``u_pair_b``         4.45%       3.47%       M5 (65.928, 80.751)     FAIL
   ``u_pair_b_mirror``  4.45%       3.39%       M5 (217.392, 80.751)    FAIL
   ``u_pair_a_mirror``  5.26%       5.12%       M5 (278.496, 80.751)    FAIL
   Top cells            0.63%       0.67%       ``clkbuf_0_clk``        pass
   ===================  ==========  ==========  ======================  ======

With the partition's own 0.31% (VDD) and 0.44% (VSS), the sums are 3.5% to
5.6%, all over the 2% limit. The run took 54 s and 0.4 GB. The grid was
changed at that cause (*eupheme-opn specification*, section 8.3, and run
r26), and the figures of the release run r28 are given in section 10.6.

Every worst point lies on the strap over the SRAM column, which carries
26.9 mA of the partition's 60.6 mA on VDD, midway between two feeds of the
top at the 10.8 um M8 pitch. About 4 mV of the 30 mV at ``u_pair_a`` fall
in the M8 and M9 mesh, 12 mV in the six-row via stack from M8 to M5 and
14 mV along the strap between two stacks. With M8 and M9 at half or twice
the assumed sheet resistance the worst share was 4.5% and 6.8% on VDD.

8 Port buffers behind partition pins
====================================

The sign-off command's port-buffer check stops at the pins of a hardened
partition, so a top port wired straight to a partition pin counts as a port
without a buffer. ``checks/port_buffers.py`` follows each such port into the
partition. It reads the netlists of both sign-off runs
(``build/signoff/LEVEL/layout/final.v``), the pin directions from the kit's
LEF, and the unread inputs allowed in ``signoff/opn_top.toml``. A line or
construct that its netlist reader does not know (an attribute, a connection
by position, a replication, a parameter) stops the check as a failure.

Every top port bit is sorted by what its net meets. A port on top cells alone
is left to the sign-off check and only counted. A port on nothing must be an
input listed as unread. A port on a partition pin must meet that one pin and
nothing else, so a second partition pin, a top cell, an assign or a pin of
the other direction fails it. Inside the partition, the net of an input pin
must have exactly one load and no driver, and the net of an output pin
exactly one driver and no other load. That cell must be a kit buffer
(``BUFx*``). Hold delay cells (``HB*``) are not port buffers, and such a cell
as the only load fails. The partition's ``clk`` pin is not reached, because
the top's ``clk`` port meets the top's clock tree first.

On the netlists of runs r25 (top) and r24 (partition) the check found the
2,244 ports that the sign-off check reports, 280 inputs and 281 outputs of
each instance, each alone on one partition pin with a buffer behind it. Of
the other top ports, 96 meet top cells and 62 are the listed unread
operation bits (11 passed, 0 failed). The figures of the release run r28
are given in section 10.7.

9 Checks on bad inputs
======================

Each check was seen to fail on an input with a known fault. ``make
checks-faults`` repeats these runs from the placed databases. Each run passes
only when the check fails on the item that the fault breaks. The inputs are
made by the files of ``tests/cases/`` listed in the table below, with the
results of the run of run r08's databases.

.. table:: Bad inputs

   ====================  ======================================  ==========================================
   Check                 Fault (``tests/cases/``)                Failing items
   ====================  ======================================  ==========================================
   ``pair-scan-sim``     ``scan_swap.py``: the ``SI`` nets of    Chains 8 and 20 reach each other's
                         the 10th and 2000th scan flip-flops     ``scan_out`` (163 and 107 flip-flops),
                         of the netlist swapped                  75 and 97 of 128 bits wrong (26 passed,
                                                                 2 failed)
   ``reset-xcheck``      ``reset_xcheck_fault.patch``: the       ``fma_valid``, ``fma_a_data`` and
                         read queue's ``count`` without its      ``fma_b_data`` of ``opn_top`` unknown in
                         reset, in a copy of the RTL             215 of 268 samples, and the queue's
                                                                 assertions fire (7 passed, 4 failed)
   ``flat-timing``       ``flat_budget_fault.patch``: spine      Latest and earliest ``spine_in`` arrival
                         input delays of 120 ps max and          in every instance (314.7 ps against
                         200 ps min, in a copy of the            120 ps in ``u_pair_a`` at the slow
                         partition's constraints                 corner, r24 and r25 layouts)
   ``flat-timing``       ``flat_group_fault.patch``:             ``ports in no group`` in every instance
                         ``config_bank_map`` taken out of        at both corners, naming the eight bits
                         ``spine_in``, in a copy of the          of ``config_bank_map``
                         partition's constraints
   ``clock-check``       ``clock_stock_tree.tcl``: the tree      Partition clock pins 115.9 ps apart, skew
                         builder's own tree at each level        226.4 ps, spine skew 44.4 ps at the slow
                         alone                                   corner (6 failed over both corners)
   ``cell-shares``       ``cell_shares_fault.tcl``: every        SLVT share 51.7%, hold-buffer share 12.0%
                         second cell of the placed partition
                         made SLVT, and cells renamed as hold
                         buffers up to 12% of the area
   ``top-grid-share``    ``grid_share/scale_currents.py``: the   ``VDD opn_pair pin current`` at 75.75 mA
                         partition's VDD pin currents times      against 60.60 mA
                         1.25, in a copy of its run
   ``top-grid-share``    ``grid_share/thin_feeds.py``: two of    Top share at every instance, 3.9 to 4.5%
                         every three M8 heights and their via    on VDD
                         stacks taken out of the top's layout
   ``port-buffers``      ``port_buffers/``: six small            One failing item in each case: a port
                         netlists and one configuration, and     also on a top cell, a port on two pins,
                         a good case that must pass              a NAND or a hold cell as an input's only
                                                                 load, an output driven by a flop, a
                                                                 connection by position, an unlisted
                                                                 unread input
   ====================  ======================================  ==========================================

The group fault run (``check-fault-group``) was added after run r41 and is
not part of a recorded run. It was seen to fail the check on the placed
levels of the 1.12 GHz design, the 1.20 GHz grade, revision B and the
derivatives W and R. On W's placed levels the former check failed no item
of the fault, because it never held the partition's ports to the groups.

A trace that meets a loop (two scan inputs of one chain swapped) leaves flip-
flops off every chain, which the rule of section 2 fails. That case was not
run.

10 Results of the release run
=============================

The release run r28 ran ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit f3423d2. Both levels were built from the RTL to GDS, the
top with its ECO stage (``flow/top_eco.tcl``), and after the two sign-off
runs the six checks of ``make checks`` ran with ``CHECK_STAGE=final``,
followed by ``top-grid-share`` and ``port-buffers``. Flat timing and the
clock check read the sign-off runs' netlists and extracted parasitics. Every
item of every check passed. The runs on bad inputs of section 9 are not part
of ``make signoff`` and were not repeated in r28.

10.1 Scan shift
---------------

The scan shift results on the final databases are given in the table below.
Each chain shifted 128 bits at 10 ns.

.. table:: Scan shift, stage final, run r28

   ========  ======  ==========  ==========================  ==========  ====================
   Level     Chains  Flip-flops  Chain lengths               Bit errors  Result
   ========  ======  ==========  ==========================  ==========  ====================
   opn_pair  24      3,244       4 x 136, 20 x 135           0           28 passed, 0 failed
   opn_top   114     16,081      96 partition chains as      0           118 passed, 0 failed
                                 above, 5 x 188 and 11 x
                                 187 (core), 2 x 54 (ring)
   ========  ======  ==========  ==========================  ==========  ====================

The chains have the lengths that the placed databases of r08 gave, and every
scan flip-flop lies on a chain with its enable driven by ``scan_en``.

10.2 Reset simulation
---------------------

The top's RTL and the partition's final netlist were simulated as section 3
describes. The results are given in the table below.

.. table:: Reset simulation, stage final, run r28

   ========  =======  ===================  ========================  =======  ======
   Design    Outputs  Known from           Samples each              Unknown  Result
   ========  =======  ===================  ========================  =======  ======
   opn_top   5        0.594 to 9.700 ns    268 (48 of ``ring_out``)  0        pass
   opn_pair  4        1.800 to 2.700 ns    232                       0        pass
   ========  =======  ===================  ========================  =======  ======

Both simulations ran to their end, and the check passed 11 items of 11.
Every output became known at the same time as in the run of section 3.

10.3 Flat timing
----------------

The figures of the whole design at both corners are given in the table
below.

.. table:: Flat timing, stage final, run r28

   ==================  =========  =========  =====
   Figure              Slow       Fast       Limit
   ==================  =========  =========  =====
   Design setup WNS    +63.8 ps   +247.3 ps  >= 0
   Design hold WNS     +14.9 ps   +3.4 ps    >= 0
   Design setup TNS    0          0          >= 0
   Design hold TNS     0          0          >= 0
   ==================  =========  =========  =====

The check passed all 400 items over both corners (400 passed, 0 failed).
The figures of each port group on the layouts of the latest release run
are given in *eupheme-opn timing constraints*, section 5.3.

The ECO stage's two effects show in the groups that failed in r27. The
latest ``source_valid`` arrival is 474.9 ps against 527.6 ps in r27, and the
earliest scan output of B reads 9.2 ps after its mean clock, against 16.0 ps
before it in r27.

10.4 Clock insertion and skew
-----------------------------

The check found the clock tree at both levels and timed all 16,005 sinks,
the 32 SRAM clock pins among them. The results are given in the table below.

.. table:: Clock insertion and skew, stage final, run r28

   ==============================================  ===============  ===============  ======
   Figure                                          Slow             Fast             Limit
   ==============================================  ===============  ===============  ======
   Insertion, ``clk`` port to any sink             317.6 ps         188.1 ps         600 ps
   Skew over all sinks                             60.4 ps          37.8 ps          100 ps
   Insertion to the latest partition clock pin     139.1 ps (A)     84.9 ps (A)      300 ps
   Spread of the four partition clock pins         1.8 ps           6.0 ps           10 ps
   Skew over the spine's registers                 13.9 ps          17.0 ps          30 ps
   Insertion inside a partition, from its pin      167.1 ps         105.5 ps         300 ps
   Skew inside a partition                         42.6 ps          31.7 ps          50 ps
   Result                                          19 passed        19 passed
                                                   0 failed         0 failed
   ==============================================  ===============  ===============  ======

The insertion and skew inside a partition are the largest over the four
instances. The spread from the earliest early bound to the latest late
bound, which the check prints as a note, is 67.5 ps (slow) and 42.3 ps
(fast) over all sinks and 32.7 ps and 25.9 ps over the spine.

10.5 Cell shares
----------------

The shares were read from the final databases. They are given in the table
below.

.. table:: Cell shares, stage final, run r28

   ========  ======  ==========  ==========  ==========  ====================  ==========  ======
   Level     Cells   SLVT cells  SLVT share  Hold cells  Hold area             Hold share  Result
   ========  ======  ==========  ==========  ==========  ====================  ==========  ======
   opn_pair  20,989  1,336       6.4%        2,885       206.5 of 2,869.7 um2  7.2%        pass
   opn_top   14,623  35          0.2%        594         36.8 of 2,287.8 um2   1.6%        pass
   ========  ======  ==========  ==========  ==========  ====================  ==========  ======

Most of the hold cells are ``HB1`` cells (1,107 in the partition and 521 in
the top). The check passed 4 items of 4.

10.6 Static drop through the top grid
-------------------------------------

The check read the routed top of r28 and the currents of the partition's own
sign-off run of r28. Each instance draws 60.20 mA at its pins on each rail,
and the top's 14,623 cells draw 12.06 mA, so the load is 252.8 mA on
``VDD`` and 252.9 mA on ``VSS``, against 252.8 mA from the two runs' power
divided by 0.7 V. The top's share at each instance and at its own cells is
given in the table below, with its sum with the partition's own drop of
0.315% (``VDD``) and 0.436% (``VSS``).

.. table:: Drop through the top grid, run r28

   ===================  ==========  ==========  ==========  ==========  ======
   Point                Share, VDD  Sum, VDD    Share, VSS  Sum, VSS    Result
   ===================  ==========  ==========  ==========  ==========  ======
   ``u_pair_a``         0.988%      1.303%      0.816%      1.253%      pass
   ``u_pair_b``         1.113%      1.428%      0.770%      1.206%      pass
   ``u_pair_b_mirror``  0.886%      1.201%      1.048%      1.485%      pass
   ``u_pair_a_mirror``  0.928%      1.243%      0.944%      1.381%      pass
   Top cells            0.383%                  0.487%                  pass
   Limit                1.5%        2%          1.5%        2%
   ===================  ==========  ==========  ==========  ==========  ======

The check passed 22 items of 22.

10.7 Port buffers
-----------------

The check read the netlists of both sign-off runs of r28. The top's ports
are counted in the table below by what their nets meet.

.. table:: Port buffers, run r28

   ==================================================  ======
   Top port bits                                       Count
   ==================================================  ======
   On top cells, left to the sign-off check            288
   On nothing, each a listed unread input              62
   On one partition pin with a buffer behind it        2,052
   All                                                 2,402
   ==================================================  ======

At each instance, 256 top inputs and 257 top outputs are wired straight to
its pins. Behind those pins stand 2,016 ``BUFx2_ASAP7_75t_R`` and 36
``BUFx4_ASAP7_75t_R``, and no hold delay cell. The check passed 11 items of
11. The 192 partition scan ports (``scan_in`` and ``scan_out`` [95:0]) now
meet the buffers that the ECO stage puts beside them, so they count among
the ports on top cells (96 in r25, 288 in r28) and not among the 2,244 on
partition pins of r25.

11 Release 1.1
==============

11.1 Checks on the ECO's top
----------------------------

From release 1.1 the checks run on the ECO's top (*eupheme-opn release 1.1:
credit guard*). ``make eco-checks`` runs the six checks of ``make checks``
with ``CHECK_STAGE=final``, ``top-grid-share`` and ``port-buffers`` with the
ECO's database, final DEF, constraints from the patched sources, patched RTL
for the reset simulation, and the netlist and parasitics of the ECO's sign-off
run, and writes into ``build/checks_eco/``. ``make eco-checks-faults`` runs
the fault runs of section 9 against the ECO's sign-off run and final DEF.

``make eco-mutants`` is a ninth check, on the bench rather than the design.
Nine mutants of the change, one patch each in
``tests/cases/credit_guard_mutants/``, are applied in turn to a copy of the
patched sources, and the bench's ``test=credit_guard`` run
(``checks/bench_mutants.sh``) must end with ``BENCH FAIL`` on each.
The unchanged copy must pass first. A survivor, a patch that does not apply,
a build or run without a verdict, and a catch by an RTL assertion alone are
failures, and the closing line counts the mutants caught. The mutants remove
the guard, let the dropped credit pop the scoreboard, make the error
non-sticky, keep it through a core reset, leave the hold bit unloaded, read
``PLAN_MISMATCH`` into bit 7, compare the count against 26, keep bit 7
through a ring reset, and reload bit 7 from the hold register in every ring
cycle.

11.2 Results of the release 1.1 run
-----------------------------------

The release run r30 ran ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 7dfcf9d. After the sign-off runs of the partition and of
the ECO's top, ``make eco-checks`` ran the mutants of section 11.1 and every
check of sections 2 to 8 on the ECO's top. Every item passed, as the closing
lines in the table below show.

.. table:: Own checks on release 1.1, run r30

   ====================  =====================  ==================================================
   Target                Closing line           Main figures
   ====================  =====================  ==================================================
   ``eco-mutants``       9 of 9 mutants caught  The unchanged sources pass first             
   ``pair-scan-sim``     28 passed, 0 failed    24 chains, 3,244 flip-flops
   ``top-scan-sim``      118 passed, 0 failed   114 chains, 16,084 flip-flops, longest 188
   ``reset-xcheck``      11 passed, 0 failed    No unknown control output after reset, on the
                                                patched RTL
   ``flat-timing``       400 passed, 0 failed   Setup +50.5 ps (SS), hold +3.7 ps (FF)
   ``clock-check``       38 passed, 0 failed    Insertion 317.6 ps, skew 60.3 ps (SS); pins
                                                1.9 ps apart (SS), 6.0 ps (FF)
   ``cell-shares``       4 passed, 0 failed     Hold buffers 7.2% and 1.6%, SLVT 6.4% and 0.3%
   ``top-grid-share``    22 passed, 0 failed    Top share 1.113% VDD, 1.048% VSS at worst; with
                                                the partition's drop 1.428% and 1.485%
   ``port-buffers``      11 passed, 0 failed    2,052 ports on one partition pin each
   ====================  =====================  ==================================================

The ECO changed flat setup from +63.8 ps to +50.5 ps, on the path from the
credit count through the guard, and hold from +3.4 ps to +3.7 ps. The clock
figures moved by 0.1 ps at most (skew 60.4 to 60.3 ps, partition pins 1.8 to
1.9 ps apart), and the other figures are those of release 1.0 in r28. The fault
runs of section 9 were run afterwards in r30's folder with
``make eco-checks-faults``, as ``runs/r30_release_1_1.rst`` records.

12 Release 1.2
==============

12.1 Checks on the speed grade
------------------------------

Release 1.2 adds the 1.20 GHz speed grade (*eupheme-opn specification*,
section 10), whose levels, constraints and sign-off runs carry the suffix
``_1200``. ``make GRADE=1200 grade-checks`` runs the six checks of ``make
checks`` with ``CHECK_STAGE=final``, ``top-grid-share`` and ``port-buffers``
on the grade, and writes into ``build/checks_1200/``. The checks read the
grade's databases in ``build/opn_pair_1200`` and ``build/opn_top_1200``, its
constraints ``constraints/opn_pair_1200.func.sdc`` and
``constraints/opn_top_1200.func.sdc``, the grade's patched RTL in
``build/src_1200`` for the reset simulation, and the netlists, parasitics and
currents of the sign-off runs in ``build/signoff/opn_pair_1200`` and
``build/signoff/opn_top_1200``. The limits are those of sections 2 to 8, and
flat timing holds each instance to the grade's partition budgets
(*eupheme-opn timing constraints*, section 9.3).

``make signoff`` runs the checks of both grades, each after the sign-off
runs of its own levels: ``eco-checks`` for 1.12 GHz (section 11.1) and
``grade-checks`` for 1.20 GHz. From release 1.2 both also run the floorplan
and scan rules of section 1 (``make pair-check`` and ``make top-check``) on
the placed levels, read with the final partition views that the top was
built with (``PAIR_VIEWS_FROM=final``), and a failure of either fails the
target. The credit guard mutants of section 11.1 run in ``eco-checks`` alone,
on release 1.1's sources. The grade's RTL differs from those only in when
its RTL checks arm (*eupheme-opn verification*, section 9).

The grade's partition constraints give the two spine-edge maxima by
variables (``spine_in_max`` and ``spine_out_max``). Flat timing takes a delay
that names a variable when the file sets that variable to a number with
``set``, and fails as unread where the file does not set it, in the same way
as a delay on a group that the file does not set.

``make checks-faults`` runs the fault runs of section 9 at both grades:
``eco-checks-faults`` against the ECO's sign-off run (section 11.1), and
``make GRADE=1200 grade-checks-faults`` against the grade's placed levels and
sign-off runs, into ``build/checks_1200/faults/``. At the grade the budget
fault is made by ``tests/cases/flat_budget_fault_1200.patch``, which puts the
spine input delays of section 9 (120 ps max, 200 ps min) into a copy of the
grade's constraints, and the run must fail on the latest ``spine_in``
arrival of ``u_pair_a``. The group fault is made by
``tests/cases/flat_group_fault_1200.patch`` in the same way, and revision B
and the derivatives W and R each have their own patch of every kind. The
grade adds the fault run given in the table below. The 1.12 GHz constraints
give every budget as a number, so it runs at the grade alone. Like every
fault run, it is not part of ``make signoff``.

.. table:: Bad input of the speed grade

   ====================  ======================================  ==========================================
   Check                 Fault (``tests/cases/``)                Failing item
   ====================  ======================================  ==========================================
   ``flat-timing``       ``flat_budget_unset_1200.patch``: the   ``partition constraints unread``: the
                         line that sets ``spine_out_max`` taken  maximum delay of group ``spine_out`` names
                         out of a copy of the grade's partition  ``$spine_out_max``, which the file does
                         constraints                             not set to a number
   ====================  ======================================  ==========================================

12.2 Results of the release 1.2 run
-----------------------------------

The release run r32 ran ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 403a6b1. After the sign-off runs of the grade's partition
and top, ``make GRADE=1200 grade-checks`` ran every check of sections 2 to 8
on the grade, and the floorplan and scan rules. Every item passed, as the
closing lines in the table below show.

.. table:: Own checks on the 1.20 GHz grade, run r32

   ====================  =====================  ==================================================
   Target                Closing line           Main figures
   ====================  =====================  ==================================================
   ``pair-scan-sim``     28 passed, 0 failed    24 chains, 3,244 flip-flops
   ``top-scan-sim``      118 passed, 0 failed   114 chains, 16,084 flip-flops
   ``reset-xcheck``      11 passed, 0 failed    No unknown control output after reset, on the
                                                grade's patched RTL
   ``flat-timing``       400 passed, 0 failed   Setup +35.2 ps (SS), hold +4.2 ps (FF); every
                                                budget met in all four instances
   ``clock-check``       38 passed, 0 failed    Insertion 313.5 ps, skew 31.7 ps (SS); pins
                                                2.7 ps apart (SS), 7.0 ps (FF)
   ``cell-shares``       4 passed, 0 failed     Hold buffers 7.9% and 1.7%, SLVT 8.2% and 0.1%
   ``top-grid-share``    22 passed, 0 failed    Top share 1.192% VDD, 1.125% VSS at worst; with
                                                the partition's drop 1.529% and 1.592%
   ``port-buffers``      11 passed, 0 failed    2,052 ports on one partition pin each
   ``pair-check``        20 passed, 0 failed    Floorplan and scan rules of the placed partition
   ``top-check``         17 passed, 0 failed    Floorplan and scan rules of the placed top
   ====================  =====================  ==================================================

Against release 1.1 in r30, flat setup fell from +50.5 ps to +35.2 ps with
the 60 ps shorter period, and flat hold rose from +3.7 ps to +4.2 ps. The
rebuilt clock trees halve the skew over all sinks at the slow corner (31.7 ps
against 60.3 ps) and bring the worst partition skew from 42.6 ps to 29.1 ps,
while the spine skew rose from 13.9 ps to 19.5 ps and the partition pins lie
2.7 ps apart against 1.9 ps. The SLVT hold padding raised the partition's
SLVT share from 6.4% to 8.2% (1,745 of 21,222 cells) and its hold-buffer
share from 7.2% to 7.9% (229.4 of 2,900.8 um2). The top's share of the drop
rose with the partition's current, 64.75 mA a rail against 60.20 mA, to
1.192% and 1.125% from 1.113% and 1.048%.

The figures of each port group at 833 ps on the layouts of the latest
release run are given in *eupheme-opn timing constraints*, section 9.3.

13 Release 1.3
==============

13.1 Spare cells
----------------

The floorplan and scan rules (``make pair-check``, ``make top-check``) read
a level's grade settings, and where they place spares the check adds the
items of the table below. DEF carries no dont_touch marks, so the placement
stage lists the dont_touch cells for it.

.. table:: Spare items of the floorplan check

   ===========================  ======================================================
   Item                         Rule
   ===========================  ======================================================
   Spare count                  At least 2% of the level's logic cells of r32
   Spare kinds                  Every kind of the cluster at its share of the count
   Spare inputs tied            Every gate input and flip-flop D on a tie cell's net
   Spare outputs open           No spare gate output on a net
   Spare dont_touch             Every spare gate and tie cell
   Spare flip-flop clocks       Each on ``clk`` or ``ring_clk`` through buffers alone
   Spare flip-flops stitched    SI driven and QN read
   Ring-clock spares (top)      At least two within 20 um of a ring station cell
   ===========================  ======================================================

The cell-share check judges the SLVT and hold-buffer shares on the
functional cells, spares and their tie cells left out, and gives the shares
with spares in notes; the spares are neither SLVT nor hold buffers, so
counting them could only lower both. Its fault run
(``check-fault-shares-spares``) makes both shares exceed their limits on
the functional cells while they stay under them with the spares counted.
The floorplan check's fault run (``check-fault-spares``) removes one kind,
cuts and misconnects spare pins, clears one dont_touch and moves the
ring-clock spares away; each of the eight items fails.

13.2 Spare plan and mutant list
-------------------------------

The spare plan of the change in metal is checked by the change's own edit
script on the placed top, stopped after it has chosen its spares (``make
GRADE=1200 eco13-plan``): a gate farther than 30 um from a pin it joins,
or a kind with fewer free spares within 30 um of the change's pins than it
took, fails it. Its fault run shortens the reach to 2 um.

The hand mutants of a change are run by ``checks/bench_mutants.sh``. A
mutant listed in the folder's ``survivors`` file must survive, and one that
is caught fails the run, so that the list stays true; the fault run
``check-fault-mutant-list`` lists a mutant that the bench catches.

13.3 Results of the release 1.3 run
-----------------------------------

In r34 every own check passed on the three tops: scan shift 28 and 118
passed, reset 11, flat timing 400, clocks 38, cell shares 4 (1.12 GHz) and
6 (1.20 GHz), top grid share 22, port buffers 11, and the floorplan and scan
rules 27 and 25 at the 1.20 GHz levels (20 and 17 at 1.12 GHz). The
change's mutants gave 15 of 16 caught and one listed survivor.

14 Revision B
=============

14.1 SRAM port gates
--------------------

Where a level's settings name an SRAM gate cell (revision B), the floorplan
check adds the item ``SRAM port gates``. Each of the 32 SRAM clock pins
must be driven by a gate of that cell of its own, standing within 3 um of
the pin, with its enable on the net at the port's enable pin (``wen_in``
or ``ren_in``), its test pin on ``test_mode`` through buffers alone, and
its clock from ``clk``. Its fault run (``check-fault-sram-gates``) moves one
gate 12 um east, gives another the write port's enable and ties a third
gate's test pin to a net of its own; the item fails with three faults.

With ``CHECK_SRAM_GATES`` set, as ``GRADE=1200_lp`` sets it, the clock check
adds two kinds of item at each corner. ``SRAM clock pins on gates`` requires
every SRAM clock pin to hang on a clock gate. ``SRAM lead`` requires every
SRAM clock pin of a partition instance to arrive before the mean arrival of
that instance's registers, at its late bound, and gives the largest lead.
The SRAM pins stay among the sinks of the skew and insertion items. The
fault run ``check-fault-sram-clocks`` reads the clock check's own fault run,
where a stock tree takes the gates as sinks like the registers, so that the
SRAM pins trail by the gate's delay, and runs the check on release 1.3's
ungated levels, where no SRAM clock pin hangs on a gate.

The cell-share check needs no new item: the SRAM port gates and the SRAM
clock buffers are functional cells, counted as such, and the hold padding
of the SRAM inputs carries the prefix of every hold cell.

14.2 Mutants and the copy-cycle sweep
-------------------------------------

``make GRADE=1200_lp revision-checks`` runs the six hand mutants of the SRAM
port gates (``tests/cases/sram_gate_mutants``) with the workload run at
833 ps, through ``checks/bench_mutants.sh``, and the runs
``clear_sweep`` and ``snapshot_clear`` with seeds 1 and 2 on the revision's
sources and on release 1.3's change with the sweep's bench patch.

14.3 Results of the release 1.4 run
-----------------------------------

In r37 every own check passed on the four tops. On revision B's top: scan
shift 28 and 118 passed, reset 11, flat timing 400, clocks 48 (with the
gated SRAM items), cell shares 4, top grid share 22, port buffers 11, and
the floorplan and scan rules 28 and 25 (``SRAM port gates``: 8 gates, at
most 1.6 um from their pins; 330 spares against at least 324). The SRAM
gate mutants gave five of six caught and one listed survivor, and the
copy-cycle sweep passed on revision B and on release 1.3's change.

The floorplan check's spare count reads the revision's own logic cells
(``spare_logic_cells``), and it failed once on the revision's first
partition with 320 spares (``spare count 320 ... at least 324``, run r36)
before the revision's settings added a cluster.

15 Derivative W
===============

15.1 Floorplan rules of the 3 to 1 outline
------------------------------------------

For the build folders ``opn_pair_wide`` and ``opn_top_wide`` the floorplan
check replaces the main design's aspect and single-column rules with
derivative W's own (specification 14). The items that change or are added
are given in the table below. Every other item stands as for revision B,
the spare count among them with W's 16,151 logic cells.

.. table:: Floorplan items of derivative W

   ============================  ==============================================================
   Item                          Rule
   ============================  ==============================================================
   ``SRAM arrangement``          Four SRAMs, all FN, in two columns, the outer one at the
                                 core's west edge and the inner one at least the settings'
                                 band east of it; one row at each end of the core, at most
                                 2.7 um from its edge; bank 0 outer north, 1 inner north,
                                 2 outer south, 3 inner south
   ``spine edge keep-out``       No cell other than taps and end caps in the strip of
                                 ``spine_edge_keepout`` west of the east end caps
   ``staging registers``         Each register on an SRAM's pins within 8 um east of its own
                                 SRAM's halo and within that SRAM's height
   ``density ...``               At most 65% in the north and south bands, each column's
                                 staging band, the spine band and the middle between the rows
   ``pin sides and layers``      ``scan_en`` and chains 0 to 11 on the north edge,
                                 ``test_mode`` and chains 12 to 23 on the south edge, on M5 in
                                 the east quarter; the rest as before
   ``die size`` (top)            Exactly 324.000 um by 108.000 um, in place of the aspect
   ``spine span`` (top)          At least 40.1 um between B and B' less the two channels
   ``pin sides and layers``      The scan ports of the partition chains over their own
   (top)                         partition's spine-side quarter, chains 0 to 11 of each
                                 partition on the north edge and 12 to 23 on the south edge
   ============================  ==============================================================

The fault run ``make GRADE=wide check-fault-floorplan-wide`` writes bad
copies of both placed levels with ``tests/cases/floorplan_wide_faults.py``
and requires each new or changed item to fail on its copy: the SRAMs in
one column, the inner column nearer than the band, both rows in the middle,
banks 0 and 1 swapped, a staging register of bank 2 beside bank 0, three
scan pins moved, a cell in the spine edge's strip, crowded staging bands
and middle, and at the top a 2.3 to 1 die, a narrow spine and two chain
ports away from their partitions. It is part of ``make checks-faults``.

15.2 Other checks
-----------------

The other own checks run on W's levels as on revision B's (section 14),
with W's constraints: scan shift, reset, flat timing with W's partition
budgets in all four instances, the clock check with the gated SRAM items,
cell shares, the top grid share and the port buffers. W's sources and bench
are revision B's, so the revision checks (section 14.2) are not run again
for W. The flat-timing fault runs use W's own patches
(``tests/cases/flat_budget_fault_wide.patch``,
``flat_budget_unset_wide.patch`` and ``flat_group_fault_wide.patch``).

15.3 Results of the release 1.5 run
-----------------------------------

In r39 every own check passed on the five tops. On W's top: scan shift 28
and 118 passed, reset 11, flat timing 400 (setup +39.6 ps at SS, hold
+5.0 ps at FF), clocks 48 (with the gated SRAM items), cell shares 4, top
grid share 22, port buffers 11, and the floorplan and scan rules 29 and 25
with W's own items. ``make checks-faults`` passed 13 of 13 fault runs on W,
with ``check-fault-floorplan-wide`` among them.

W's floorplan check failed once on its first partition, with two grid
points of the spare clusters on the inner SRAMs (``spare count 310 in 31
clusters, at least 324``, run r38), before W's settings added two clusters.

16 Derivative R
===============

16.1 Floorplan rules
--------------------

For the build folders ``opn_pair_rf128`` and ``opn_top_rf128`` the
floorplan check takes the rule set of derivative R (specification 15.1).
It reads R's settings as the flow does: a settings file's ``source`` lines
first, then its own values, with ``$::env(...)`` taken from the
environment and derived figures worked out. A value that the check cannot
work out fails the item that reads it. The items are given in the table
below.

.. table:: Floorplan items of derivative R

   ============================  ==============================================================
   Item                          Rule
   ============================  ==============================================================
   ``outline steps``             Partition and die on the 0.432 um and 2.16 um steps
   ``outline as set``            Partition and die as the settings give them
   ``utilization ...``           52% to 56% at synthesis, at most 66% placed (main design)
   ``SRAM arrangement``          W's two columns of two, band, rows and bank slots
                                 (section 15.1)
   ``spine edge keep-out``       As in W
   ``staging registers``,        As in W, at most 65% in each region
   ``density ...``
   ``pin sides and layers``      W's partition pins, scan and test pins at the spine corners
   ``die aspect`` (top)          2.2 to 2.4 to 1 (main design), in place of W's die size
   ``channels`` (top)            At most 12 um (main design)
   ``spine span`` (top)          At least 38.0 um between B and B' (main design), in place of
                                 W's 40.1 um less the two channels
   ``pin sides and layers``      W's chain ports over the partitions' corners
   (top)
   ============================  ==============================================================

The fault run ``make GRADE=rf128 check-fault-floorplan-rf128`` writes bad
copies of both placed levels with ``tests/cases/floorplan_rf128_faults.py``
and requires 21 lines to fail: W's nine partition faults on R's partition,
the SRAMs in one column of four, the partition 122.040 um high (off the
2.16 um step), and at the top a 2.50 to 1 die, a die off the step, a
12.576 um channel, a 37.584 um spine and two chain ports away from their
partitions.

16.2 Checks on the SRAM macro
-----------------------------

The macro is named once, in the partition's sign-off configuration, and
the checks that name it take it from there (specification 15.8). Three
fault runs show that a name which matches no macro cannot pass unseen.

.. table:: Checks on derivative R's SRAM macro

   ===============================  =================================================================
   Check or fault run               Requirement
   ===============================  =================================================================
   ``check-tie-cells``              Address bit 6 of both ports of the four SRAMs comes from a net
                                    whose one driver is a tie-low cell's output, in the synthesized
                                    netlist (CI) and in the signed-off netlist (``make signoff``)
   ``check-fault-tie-cells``        One read address bit left open, one on logic and one write
                                    address bit on a bare constant must fail
   ``check-fault-sram-derate``      R's partition constraints, read by the router with a macro name
                                    that matches no library cell, must stop on the derate's guard in
                                    both modes; with the configuration's name they must read
   ``check-fault-sram-none``        The flat and clock checks on the clock-tree stage with a name
                                    that matches no macro must fail ``SRAM derate`` and every SRAM
                                    clock item
   ===============================  =================================================================

The read clock pins of the SRAMs are found among the register clock pins
even when the name matches nothing, so the sink and lead items fail on 16
of 32 and 4 of 8 pins rather than on none.

16.3 Results of the release 1.6 run
-----------------------------------

In run r41 every own check passed on the six tops. On R's top: scan shift
28 and 118 passed, reset 11, flat timing 402 (setup +38.8 ps at SS, hold
+6.0 ps at FF), clocks 50 (with the gated SRAM items), cell shares 4, top
grid share 22, port buffers 11, tie cells 9 on the signed-off partition
netlist, and the floorplan and scan rules 29 and 27 with R's rule set.
``make checks-faults`` passed 16 of 16 fault runs on R, with
``check-fault-floorplan-rf128``, ``check-fault-tie-cells``,
``check-fault-sram-derate`` and ``check-fault-sram-none`` among them.

R's top first failed four items of its own checks, all at instance A
(``u_pair_a north_data arrival, earliest`` -29.6 ps against -25 ps, and
``partition clock pins, spread`` 11.3 ps against 10 ps among them), because
A's clock pin arrived 6 to 11 ps late in sign-off's extraction. The fix and
its figures are given in run r41, section 2.3.
