.. ==========================================================================
.. constraints.rst: timing constraints and the derivation of their budgets
.. ==========================================================================

==============================
eupheme-opn timing constraints
==============================

1 Design
========

The design is timed at two levels and in two modes. The partition
``opn_pair`` is timed alone, with one set of port budgets that serves all four
instances. The top ``opn_top`` is timed with the partitions as hardened
blocks. Each level has a constraint file for each mode, listed in the table
below. All times are in ps and all loads in fF, the units of the ASAP7
Liberty files.

.. table:: Constraint files

   ===================================  ========  =====  ======================================
   File                                 Level     Mode   Read by
   ===================================  ========  =====  ======================================
   ``constraints/opn_pair.func.sdc``    opn_pair  func   synthesis, layout, sign-off
   ``constraints/opn_pair.shift.sdc``   opn_pair  shift  sign-off
   ``constraints/opn_top.func.sdc``     opn_top   func   synthesis, layout, sign-off
   ``constraints/opn_top.shift.sdc``    opn_top   shift  sign-off
   ===================================  ========  =====  ======================================

Every file is arranged by clock and then by interface. Port budgets count from
the mean clock arrival at the registers of the level, as the interface
document requires (*eupheme-opn interface*, section 1). The files take that
arrival from the sign-off command's procedure ``at_mean_arrival``, which gives
the clock alone before the clock tree is built and adds the register nearest
the mean as reference pin after it.

2 Clocks and variation
======================

The clocks of each mode are given in the table below. The ring clock takes
the core clock's uncertainty.

.. table:: Clocks

   ============  =======  ==========  ====================  ===================
   Clock         Mode     Period      Setup uncertainty     Hold uncertainty
   ============  =======  ==========  ====================  ===================
   ``clk``       func     893         30                    8
   ``ring_clk``  func     5000        30                    8
   ``clk``       shift    10000       30                    8
   ``ring_clk``  shift    10000       30                    8
   ============  =======  ==========  ====================  ===================

On-chip variation is a derate of 5% on every cell and net, early and late. The
staging SRAM ``fakeregfile_64x64`` has a typical timing view only, so its cell
delays carry 10% each way. The derate is set in the partition's files alone,
because the top sees the SRAMs only inside the partition's own timing views.
Figures that rest on the SRAM's view are estimates.

3 Modes
=======

In ``func`` the inputs ``scan_en`` and ``test_mode`` are held at 0 by case
analysis. In ``shift`` both are held at 1, so every scan flip-flop takes its
scan input, every clock gate is open through its test pin and the reset ports
reach the registers past their synchronizers.

The layout flow reads the ``func`` files. It sets the Tcl variable
``scan_free`` to 1 before it reads them, which leaves both inputs free, so
that placement and timing repair also see the shift paths. Sign-off never sets
it.

4 Top-level ports
=================

The budgets of the top-level ports are those of the interface document
(*eupheme-opn interface*, section 1), with ``-min 0`` on every one. The ring
ports count from ``ring_clk`` and all others from ``clk``. The ports that the
interface document leaves without a budget are constrained as given in the
table below.

.. table:: Further top-level budgets

   ============================  =====  ================  ================  ====================================
   Ports                         Clock  ``func``          ``shift``         Reason
   ============================  =====  ================  ================  ====================================
   ``scan_in[111:0]``            clk    450 in            4000 in           Idle in ``func``; the tester in
                                                                            ``shift``
   ``scan_out[111:0]``           clk    450 out           4000 out          As above
   ``scan_in[113:112]``          ring   2000 in           4000 in           Ring-domain chains
   ``scan_out[113:112]``         ring   2000 out          4000 out          Ring-domain chains
   ``rst_n``, ``ring_rst_n``     none   asynchronous      asynchronous      Section 7
   ``scan_en``, ``test_mode``    none   case analysis 0   case analysis 1   Section 3
   ============================  =====  ================  ================  ====================================

In ``func`` the scan ports carry nothing, but they still reach the scan
inputs of flip-flops. Left without delays they fail the sign-off check for
unconstrained ports (an early run on the placed partition named all 24 of its
scan inputs and outputs), so they get a budget of the decoded-operation port's
size. In ``shift`` the tester drives and strobes them at 100 MHz, and
4000 ps each way leaves the chains' own wires 6000 ps. The functional ports
keep their ``func`` budgets in ``shift``, since their wires are the same.

Every input is driven by ``BUFx4_ASAP7_75t_L`` (drive 4, within the limit of
8), clocks included. Every output drives 4 fF, an estimate of the wire and
input pin of the neighbouring row's first cell.

5 Partition ports
=================

5.1 Setup budgets
-----------------

The partition's budgets must hold in all four instances. Setup binds in A and
A', whose spine wires cross B and B', and hold binds in B and B', whose spine
wires are a few microns long.

The north and south ports sit under and over their lanes' top-level pins, so
the top adds only its port buffer and a short wire, taken as 20 ps. The top's
budget of 360 ps therefore becomes 380 ps at the partition pin, in for the
source operands and out for the FMA operands.

A path between a partition pin and a spine register has the budget given in
the table below, from the specification's period, uncertainty, skew limit and
5% OCV.

.. table:: Register-to-register path across the spine edge

   ==========================================  ======
   Item                                        ps
   ==========================================  ======
   Period                                      893
   Setup uncertainty                           -30
   Skew across both levels                     -100
   OCV, 5% of the path                         -45
   Left for logic and wire                     718
   Inside the partition                        251
   Top-level wire                              215
   Inside the spine                            251
   ==========================================  ======

The partition keeps its 251 ps, and everything outside it counts as port
delay: 893 - 30 - 251 = 612 ps, in for ``exchange_in_data``, ``seq_valid``,
``seq_command``, ``config_bank_map`` and ``rst_n``, and out for
``exchange_out_data`` and ``status_conflict``. The spine's registers and the
top wire then share the other 466 ps with the skew and OCV terms, as the table
shows.

``src_valid`` gets 450 ps in, and the other north ports 380 ps. It enters the
top at the north end of the spine, not above a lane, and one buffered net
takes it to all four partitions, up to about 150 um away for A and A'. That
route is allowed 90 ps at the slow corner, so the signal reaches the
partition pin 90 ps after the top's budget of 360 ps. Inside the partition it
drives the enable of the intake clock gate, whose setup check is made at the
gate's clock pin. That pin is ahead of the registers' mean arrival by the
gated subtree, so the 893 - 30 - 450 = 413 ps left inside also pays the gate's
setup (39 ps for ``ICGx1_ASAP7_75t_L`` at the slow corner) and that early
clock.

5.2 Hold budgets
----------------

The minimum delays cover hold in instance B, whose spine wires are taken as
zero. The partition times its own registers against its mean clock arrival,
so the budget only has to cover how far a spine register's clock may stand
from that mean. That is the top's share of the skew limit (30 ps) and the
margin (20 ps), 50 ps in all, because the partition's own share (50 ps) is
timed inside the partition. The figures of the kit's flip-flop were read by
OpenSTA from the LVT Liberty of ``SDFHx1_ASAP7_75t_L``, the scan flip-flop of
every register after the swap, with an ideal clock and a 2 fF load.

.. table:: Scan flip-flop figures

   ======  ==================  ===============
   Corner  Clock to QN (min)   Hold time (max)
   ======  ==================  ===============
   FF      32                  1
   SS      64                  7
   ======  ==================  ===============

An input launched by a spine register can arrive as early as the fastest
clock to output less how early the spine register's clock may be:
32 - 50 = -18 ps, rounded to a minimum input delay of -20 ps.

An output must not change before the capturing spine register's hold time
plus how late that register's clock may be: 7 + 50 = 57 ps, rounded to a
minimum output delay of -60 ps. The exchange send register gives about 32 ps
of clock to output at the fast corner, so the layout pads these outputs.

These minima were the plan's. Flat timing then measured the relation that
the four instances really see (section 5.3), and every budget of the
partition now follows it.

5.3 Flat relation of the four instances
---------------------------------------

Flat timing (``make flat-timing``, *eupheme-opn project checks*, section 4)
links both levels with every instance's extracted parasitics and reads, for
every port of each port group of the partition, the latest and earliest
arrival at the first cell behind an input, and the outside share of each
output, all relative to the mean clock arrival at that instance's own
registers. These are exactly the quantities that the partition's input and
output delays stand for. The figures over the four instances at SS and FF on
the layouts of the release run r43 are given in the table below with each
group's budget and the margin from each figure to its limit. The table is
made by ``checks/flat_groups.py`` from the check's result files of the run.

.. table:: Flat figures of the port groups at 1.12 GHz, opn_top_eco, run r43 (ps)

   ================  ===  ==========  ==============  ======  ==============  ======
   Group             Dir  Budget      Earliest        Margin  Latest          Margin
   ================  ===  ==========  ==============  ======  ==============  ======
   ``north_data``    in   -25 to 400  -20.6 (B', SS)  4.4     390.8 (A', SS)  9.2
   ``source_valid``  in   -5 to 505   4.0 (B, FF)     9.0     474.0 (A', SS)  31.0
   ``south_data``    out  -25 to 390  -16.2 (B, SS)   8.8     375.8 (B', SS)  14.2
   ``spine_in``      in   -20 to 612  22.7 (B', FF)   42.7    345.9 (A', SS)  266.1
   ``spine_out``     out  -70 to 450  -55.2 (B', SS)  14.8    195.2 (A', SS)  254.8
   ``scan_inputs``   in   -25 to 612  -0.2 (B, FF)    24.8    528.3 (A', SS)  83.7
   ``scan_outputs``  out  -15 to 612  6.8 (B', FF)    21.8    549.3 (A, SS)   62.7
   ================  ===  ==========  ==============  ======  ==============  ======

The budgets were first set from the flat figures of release 1.0's layouts,
with each minimum at least 6 ps below the earliest figure, because hold
inside a block reads 4 to 6 ps worse flat than alone and that margin must
stay in the block, and each maximum at least 8 ps above the latest figure.
On the layouts of r43 every maximum keeps that margin, and so does every
minimum except that of ``north_data``, which lies 4.4 ps below the earliest
north input, at B' at the slow corner. Flat timing holds the figures to the
budgets themselves, so every item passes, and the whole design meets hold
flat at the fast corner; but on the north inputs less than the intended
margin for hold inside the partition remains. The budgets stay: a lower
north minimum would pad every north input of the partition again, and the
partition's layout would change with it.

The top's port budgets count from the clock arrival at one register that
stands at the mean, and in a hold check that arrival carries the 5% early
derate. Measured against the partition's own mean, data launched there
reaches the north and south edges up to 21 ps early, which is why the
north and south minima lie at -25 ps and not at zero. The spine outputs'
maximum is 450 ps rather than the spine inputs' 612 ps, so that the hold
padding that their -70 ps minimum needs fits inside the partition at the
slow corner. With 612 ps it left the partition only 251 ps and global
routing missed setup by 21.5 ps.

The top rebuilt with the new grid (run r27) brought ``src_valid`` to
``u_pair_a`` 528.5 ps after its mean clock, beyond the 505 ps budget,
because the top's own view of that path, through the partition's timing
model, had over 100 ps to spare and its repair left three buffers in the
branch. The budget stays, and the top is held to it by an ECO stage on its
routed database (``flow/top_eco.tcl``), which gives each outer partition one
``BUFx12f_ASAP7_75t_R`` on the port buffer's net. In r43 the latest arrival
is 474.0 ps and the earliest 4.0 ps, over all four instances and both
corners. The same stage puts a ``BUFx6f_ASAP7_75t_R`` beside each scan port
that was wired straight to a partition pin. Before it, the scan outputs of
B read 16.0 ps before its mean clock against the -15 ps minimum (run r27).
The buffer's delay now lies outside the partition, and in r43 the earliest
scan output reads 6.8 ps after it.

The partition's clock latency is the insertion from its ``clk`` pin to the
mean arrival at its registers. The top's tree reaches the four ``clk`` pins
within 10 ps of each other, so that the one set of budgets serves all four
instances. The figures of the closure run are given in *eupheme-opn
specification*, section 9.

5.4 Budgets of the partition
----------------------------

The budgets that the partition's sign-off configuration holds its constraints
to are given in the table below, in both modes unless a mode is named.

.. table:: Partition port budgets

   ========================================  =====  ======  ======  =======================
   Ports                                     Dir    Min     Max     Reason
   ========================================  =====  ======  ======  =======================
   ``src_a_data``, ``src_b_data``            in     -25     400     Section 5.3
   ``src_valid``                             in     -5      505     Section 5.3
   ``fma_valid``, ``fma_a_data``,            out    -25     390     Section 5.3
   ``fma_b_data``
   ``exchange_in_data``, ``seq_valid``,      in     -20     612     Sections 5.1 to 5.3
   ``seq_command``, ``config_bank_map``,
   ``rst_n``
   ``exchange_out_data``,                    out    -70     450     Section 5.3
   ``status_conflict``
   ``scan_in`` (``func``)                    in     -25     612     Section 5.3
   ``scan_out`` (``func``)                   out    -15     612     Section 5.3
   ``scan_in`` (``shift``)                   in     -25     4500    Top's 4000 and route
   ``scan_out`` (``shift``)                  out    -15     4500    Top's 4000 and route
   ========================================  =====  ======  ======  =======================

Every input is driven by ``BUFx4_ASAP7_75t_L``, and every output drives 3 fF,
an estimate of the input pin of a buffer in the channel beside the partition
and the wire to it. The top places that buffer, so that the long wire of A
across B is the top's and counts in its 215 ps.

6 Case analysis and derates
===========================

The exceptions other than crossings are listed in the table below.

.. table:: Case analysis and derates

   ==========================================  =======  ======================================================
   Exception                                   Modes    Reason
   ==========================================  =======  ======================================================
   ``scan_en`` = 0, ``test_mode`` = 0          func     Scan shift, reset bypass and clock-gate test
                                                        enables are off in functional use
   ``scan_en`` = 1, ``test_mode`` = 1          shift    Every flip-flop shifts, every clock gate is open and
                                                        the resets bypass their synchronizers
   10% derate on ``fakeregfile_64x64``         both     Typical timing view only
   ==========================================  =======  ======================================================

7 Asynchronous inputs and crossings
===================================

The core and ring clocks are asynchronous. No clock group is set. Each
crossing is bounded instead by ``set_max_delay -ignore_clock_latency`` from
its sending registers to the first synchronizer stage or the capturing
register, with ``set_false_path -hold`` on the same paths, so that every
crossing keeps a bound and nothing else is cut. The crossings are listed in
the table below.

.. table:: Crossings of the spine

   ==============================================  ======================================================  ============
   From                                            To                                                      Scheme
   ==============================================  ======================================================  ============
   ``rst_n`` port                                  ``u_reset.u_core_sync``, first stage                    synchronizer
   ``ring_rst_n`` port                             ``u_reset.u_ring_sync``, first stage                    synchronizer
   ``u_reset.u_core_sync`` (core reset)            ``u_ring.u_core_reset_sync``                            synchronizer
   ``u_reset.u_ring_sync`` (ring reset)            ``u_ring.u_config.u_ring_reset_sync``                   synchronizer
   ``u_ring.core_ready_q``                         ``u_ring.u_core_ready_sync``                            synchronizer
   ``u_ring.u_config.ring_request``                ``u_ring.u_config.u_request_sync``                      synchronizer
   ``u_ring.u_config.core_acknowledge``            ``u_ring.u_config.u_acknowledge_sync``                  synchronizer
   ``u_ring.u_config.core_request``                ``u_ring.u_config.u_core_request_sync``                 synchronizer
   ``u_ring.u_snapshot.ring_request``              ``u_ring.u_snapshot.u_request_sync``                    synchronizer
   ``u_ring.u_snapshot.core_acknowledge``          ``u_ring.u_snapshot.u_acknowledge_sync``                synchronizer
   ``u_ring.u_config.transfer_bank_map``,          ``u_ring.u_config.config_bank_map``,                    qualified
   ``transfer_round_mode``                         ``config_round_mode``
   ``u_ring.u_snapshot.hold_counts``,              ``u_ring.u_snapshot.conflicts``, ``mismatch``           qualified
   ``hold_mismatch``
   ==============================================  ======================================================  ============

From release 1.1 the snapshot's hold register also holds
``hold_credit_error``, which the ring captures into its own
``credit_error``. The constraint patch of the ECO (``eco/constraints.patch``)
adds both to the snapshot's existing exception in both modes, with the same
bound and the same reason (*eupheme-opn release 1.1: credit guard*,
section 4).

Release 1.3's snapshot clear adds one held word, the clear bit, which the
core's counters and sticky flags read in the copy cycle that the
synchronized snapshot request gives. Its constraint patch
(``eco_1200/constraints.patch``) bounds it to the 1.20 GHz grade's core
period (833 ps in ``func``, one shift period in ``shift``) from the bit to
those registers, with no hold relation. In the change's layout the bit is a
spare flip-flop, found by the net at its D input (*eupheme-opn release 1.3:
snapshot clear in metal*, section 4).

In ``func`` each bound is one core clock period, 893 ps. A qualified word is
loaded at least one ring cycle before its request rises, and is taken only
after the request has passed two stages of the receiving clock, so a bound of
one core period keeps every bit of the word settled well before it is taken.
The synchronizer bounds keep the wire into each first stage short, so that the
stage has nearly a whole period to resolve.

In ``shift`` ``test_mode`` takes both reset ports past their synchronizers to
the registers of their domains. The tester holds the resets inactive through
the shift, so each port is bounded to one shift period (10000 ps) from the
port to every register it reaches, with no hold check. The crossings between
the two clocks keep their structure in ``shift`` and are bounded to one shift
period.

The sign-off configuration of the top lists the same crossings, with the
reset ports as synchronizer inputs in ``func`` and as a listed test-mode
bypass in ``shift``.

8 Checks
========

CI holds the constraints to the limits at every landing with the sign-off
command's early run, on the placed partition and on the synthesized top. The
early run finds constraints easier than the limits, unconstrained endpoints,
unbounded crossings and exceptions that match nothing or carry no reason. The
whole sign-off run adds the crossing search and the timing of the routed
layout. The checks made on the constraints so far are listed in the table
below.

.. table:: Checks of the constraints

   ===========================================  ==========================================  ==========================================
   Check                                        Input                                       Result
   ===========================================  ==========================================  ==========================================
   Early run, partition                         placed partition (``make pair-place``)      sdc 20 of 20, constrained 19 of 19,
                                                                                            exceptions 3 of 3 passed
   Early run, top, partition as a black box     synthesized top (``make top-synth``)        sdc 21 of 21, constrained 12 of 12,
                                                                                            exceptions 3 of 3 passed
   Early run, top, partition views              synthesized top                             not run: the partition has a slow
                                                                                            view only
   Crossing search, partition                   placed partition                            2 of 2 passed
   Crossing search, top                         synthesized top                             11 of 12 passed; ``rst_n`` failed
   Early run, partition, spine inputs at        placed partition                            sdc failed on the spine inputs, as it
   500 ps (a deliberate fault)                                                              should
   Flat timing of both levels                   none yet                                    not run
   ===========================================  ==========================================  ==========================================

The crossing search of the top fails on ``rst_n`` because synthesis builds
the ``test_mode`` bypass of each reset synchronizer as a glitch-free OA222
cell. Its consensus term keeps a timing arc from ``rst_n`` to the core reset
while ``test_mode`` is held at 0, so the search finds ``rst_n`` at every core
register. The bypass needs a structure that case analysis cuts. The miss
stands in ``tb/pending`` until then.

9 Speed grade 1.20 GHz
======================

9.1 Files
---------

The 1.20 GHz speed grade (*eupheme-opn specification*, section 10) is timed
with files of its own, listed in the table below, and the 1.12 GHz files
stay as they are. Clocks, uncertainties, derates, modes, case analysis,
drivers and loads are those of sections 2 to 6, with ``clk`` at 833 ps in
``func``. The top-level port budgets of section 4 are unchanged.

.. table:: Constraint files of the speed grade

   ========================================  ========  =====  ==============================================
   File                                      Level     Mode   Change from the 1.12 GHz file
   ========================================  ========  =====  ==============================================
   ``constraints/opn_pair_1200.func.sdc``    opn_pair  func   Period, spine-edge and scan maxima
   ``constraints/opn_pair_1200.shift.sdc``   opn_pair  shift  Spine-edge maxima
   ``constraints/opn_top_1200.func.sdc``     opn_top   func   Period and crossing bounds, and the credit
                                                              error bit in the snapshot exception
   ``constraints/opn_top_1200.shift.sdc``    opn_top   shift  Credit error bit in the snapshot exception
   ========================================  ========  =====  ==============================================

The sign-off configurations ``opn_pair_1200`` and ``opn_top_1200`` read
these files, and the partition's configuration holds its constraints to the
budgets of section 9.3. The top's files carry release 1.1's snapshot
exception (section 7) in their own text, where release 1.1 takes it from the
ECO's constraint patch. In ``func`` each crossing of the top is bounded to
one core period, now 833 ps. The reasoning of section 7 is unchanged, since a
qualified word is still loaded at least one ring cycle (5000 ps) before its
request rises.

9.2 Path across the spine edge
------------------------------

A path between a partition pin and a spine register carries no logic
(section 5.1). At 833 ps the split of section 5.1 no longer fits. Its
251 + 215 + 251 = 717 ps exceed the 661 ps that the period leaves after the
uncertainty, the skew limit and 5% of the period for OCV (*Design review
findings*, section 6, finding 26). The grade also counts OCV where the derate
acts, on the data path and on the parts of the launch and capture clock paths
that are not shared (finding 27). The data path of about 660 ps gives 33 ps. The
clock paths are taken at the whole insertion that run r28 measured,
317.6 ps each, which overstates them by the trunk of the tree that they
share, and give 31.8 ps. The budget of the path in each direction is given in
the table below, beside that of section 5.1. The column "in" is the path from
the spine into the partition, and "out" the path from the partition to the
spine.

.. table:: Register-to-register path across the spine edge (ps)

   ==============================================  ========  ==========  ===========
   Item                                            893       833, in     833, out
   ==============================================  ========  ==========  ===========
   Period                                          893       833         833
   Setup uncertainty                               -30       -30         -30
   Skew across both levels                         -100      -100        -100
   OCV on the data path                            -45       -33         -33
   OCV on the unshared clock paths (2 x 317.6)     none      -32         -32
   Left for logic and wire                         718       638         638
   Inside the partition                            251       251         281
   Top-level wire                                  215       215         215
   Inside the spine                                251       172         142
   ==============================================  ========  ==========  ===========

Into the partition, the partition keeps its 251 ps, so the inputs at its
spine edge get 833 - 30 - 251 = 552 ps.

Out of the partition, ``exchange_out_data`` carries the hold padding that
B's -70 ps minimum needs (section 5.3), and that padding does not shrink with
the period. With 251 ps inside at 893 ps, global routing missed setup on
``exchange_out_data`` by 21.5 ps (run r26), which is why the 1.12 GHz
maximum was lowered from 612 to 450 ps, leaving 413 ps inside. At 833 ps the
partition gets at least 281 ps on this side, 8.5 ps more than the padded path
needed then, so the outputs at its spine edge get at most
833 - 30 - 281 = 522 ps.

The top-level wire keeps its 215 ps in both directions, because A's wire
over B on M6 carries no repeaters and its delay does not fall with the
period. The spine takes what is left, 172 ps where it sends and 142 ps where
it receives.

The skew term stays at the limit of 100 ps. The partition already takes
42.6 ps of its 50 ps share (run r28), so the clock tree has little time to
give back for the shorter period (finding 29).

9.3 Budgets of the partition
----------------------------

The partition's budgets at 833 ps are given in the table below beside those
of section 5.4, in both modes unless a mode is named.

.. table:: Partition port budgets of the speed grade

   ========================================  =====  ======  ==========  ==========  ================================
   Ports                                     Dir    Min     Max, 893    Max, 833    Reason
   ========================================  =====  ======  ==========  ==========  ================================
   ``src_a_data``, ``src_b_data``            in     -25     400         400         Section 5.3, unchanged
   ``src_valid``                             in     -5      505         505         Section 5.3, unchanged
   ``fma_valid``, ``fma_a_data``,            out    -25     390         390         Section 5.3, unchanged
   ``fma_b_data``
   ``exchange_in_data``, ``seq_valid``,      in     -20     612         552         251 ps inside (section 9.2)
   ``seq_command``, ``config_bank_map``,
   ``rst_n``
   ``exchange_out_data``,                    out    -70     450         522         281 ps inside, with the hold
   ``status_conflict``                                                              padding for B (section 9.2)
   ``scan_in`` (``func``)                    in     -25     612         552         Spine inputs' maximum
   ``scan_out`` (``func``)                   out    -15     612         552         Spine inputs' maximum
   ``scan_in`` (``shift``)                   in     -25     4500        4500        Top's 4000 and route
   ``scan_out`` (``shift``)                  out    -15     4500        4500        Top's 4000 and route
   ========================================  =====  ======  ==========  ==========  ================================

One set of budgets serves all four instances, as at 1.12 GHz. The north and
south budgets and every minimum are those of section 5.4. They stand for the
top's port budgets, the routes to the partition pins and the spine
registers' clock-to-output and hold figures, and none of these depends on the
period. The spine outputs' maximum rises from 450 to 522 ps, because the
partition can no longer be given 413 ps on that side. Drivers and loads are
those of section 5.4.

Flat timing of all four instances at 833 ps against these budgets is what
confirms the split (*eupheme-opn project checks*, section 4). The figures of
every port group on the grade's layouts in the release run r43, on the
grade's top and on release 1.3's change in metal, are given in the tables
below (made by ``checks/flat_groups.py``).

.. table:: Flat figures of the port groups at 833 ps, opn_top_1200, run r43 (ps)

   ================  ===  ==========  ==============  ======  ==============  ======
   Group             Dir  Budget      Earliest        Margin  Latest          Margin
   ================  ===  ==========  ==============  ======  ==============  ======
   ``north_data``    in   -25 to 400  -20.5 (A, SS)   4.5     389.5 (A', SS)  10.5
   ``source_valid``  in   -5 to 505   -0.2 (B, SS)    4.8     456.2 (A', SS)  48.8
   ``south_data``    out  -25 to 390  -16.1 (B', SS)  8.9     373.9 (B, SS)   16.1
   ``spine_in``      in   -20 to 552  25.1 (B', FF)   45.1    389.8 (A', SS)  162.2
   ``spine_out``     out  -70 to 522  -59.7 (B', SS)  10.3    243.1 (A', SS)  278.9
   ``scan_inputs``   in   -25 to 552  2.9 (B, SS)     27.9    525.5 (A, SS)   26.5
   ``scan_outputs``  out  -15 to 552  5.1 (B, FF)     20.1    527.9 (A', SS)  24.1
   ================  ===  ==========  ==============  ======  ==============  ======

.. table:: Flat figures of the port groups at 833 ps, opn_top_1200_eco, run r43 (ps)

   ================  ===  ==========  ==============  ======  ==============  ======
   Group             Dir  Budget      Earliest        Margin  Latest          Margin
   ================  ===  ==========  ==============  ======  ==============  ======
   ``north_data``    in   -25 to 400  -21.9 (A, SS)   3.1     390.9 (A', SS)  9.1
   ``source_valid``  in   -5 to 505   -1.5 (B, SS)    3.5     457.6 (A', SS)  47.4
   ``south_data``    out  -25 to 390  -17.5 (B', SS)  7.5     377.3 (A, FF)   12.7
   ``spine_in``      in   -20 to 552  25.1 (B', FF)   45.1    389.8 (A', SS)  162.2
   ``spine_out``     out  -70 to 522  -59.7 (B', SS)  10.3    243.1 (A', SS)  278.9
   ``scan_inputs``   in   -25 to 552  1.6 (B, SS)     26.6    526.9 (A, SS)   25.1
   ``scan_outputs``  out  -15 to 552  0.5 (B, FF)     15.5    529.2 (A', SS)  22.8
   ================  ===  ==========  ==============  ======  ==============  ======

Every maximum keeps more than the 8 ps of section 5.3 above the latest
figure; the spine-edge maxima keep 162.2 ps and 278.9 ps, so the split of
the spine edge by direction leaves room on both sides. The minima of
``north_data`` and ``source_valid`` lie only 3.1 to 4.8 ps below the
earliest figures, at the slow corner, short of the 6 ps that section 5.3
leaves for hold inside the partition; the other minima keep 7.5 ps or more.
Every item passes, and the budgets stay, since changing a minimum would
change the grade's frozen partition.

9.4 Time behind the block ports
-------------------------------

The time left inside the partition behind a port is the period less the
setup uncertainty and the partition's budget at that port. It is taken from
the partition's budgets at 833 ps and not from the top's port budget, which
leaves out the route between the top's pin and the partition's (finding 28).
The figures are given in the table below, beside those at 893 ps.

.. table:: Time inside the partition behind each port (ps)

   ========================================  =====  ==========  =============  ==========  =============
   Ports                                     Dir    Max, 893    Inside, 893    Max, 833    Inside, 833
   ========================================  =====  ==========  =============  ==========  =============
   ``src_valid``                             in     505         358            505         298
   ``src_a_data``, ``src_b_data``            in     400         463            400         403
   ``fma_valid``, ``fma_a_data``,            out    390         473            390         413
   ``fma_b_data``
   Spine-edge inputs, scan ports (``func``)  both   612         251            552         251
   ``exchange_out_data``,                    out    450         413            522         281
   ``status_conflict``
   ========================================  =====  ==========  =============  ==========  =============

``src_valid`` is the tightest. Its 833 - 30 - 505 = 298 ps also pay the
setup of the intake clock gate (39 ps for ``ICGx1_ASAP7_75t_L`` at the slow
corner), and the gate's clock pin stands ahead of the registers' mean arrival
by the gated subtree (section 5.1). Less than 259 ps therefore remain for the
path from the pin to the gate's enable.

10 Revision B
=============

Revision B of the 1.20 GHz grade has constraint files of its own, so that
the grade's files stay as release 1.3 reads them. The partition's files
(``constraints/opn_pair_1200_lp.func.sdc`` and ``.shift.sdc``) hold the
grade's constraints unchanged. The SRAM port gates are timed by their
cells' own gating checks: each enable comes from a register clocked at the
registers' mean arrival, and each gate's clock input stands about 50 ps
ahead of it at the slow corner (the SRAM pin's lead of up to 20 ps and the
gate's 36 ps). The enable has the period less that lead and the gate's
setup, and it changes that long after the gate's clock edge, which meets
the gate's hold. No exception covers them.

The top's files (``constraints/opn_top_1200_lp.func.sdc`` and
``.shift.sdc``) are the grade's with release 1.3's bound on the clear bit
(section 7), which names the RTL register ``u_ring.u_snapshot.clear_request``
in place of the spare flip-flop of the change in metal. The sign-off
configuration ``opn_top_1200_lp`` lists that register as a qualified
crossing.

The figures of every port group of revision B's partition in its top, on
the layouts of the release run r43, are given in the table below (made by
``checks/flat_groups.py``).

.. table:: Flat figures of the port groups, opn_top_1200_lp, run r43 (ps)

   ================  ===  ==========  ==============  ======  ==============  ======
   Group             Dir  Budget      Earliest        Margin  Latest          Margin
   ================  ===  ==========  ==============  ======  ==============  ======
   ``north_data``    in   -25 to 400  -22.0 (B, SS)   3.0     388.3 (A', SS)  11.7
   ``source_valid``  in   -5 to 505   -0.8 (B, SS)    4.2     502.4 (B', SS)  2.6
   ``south_data``    out  -25 to 390  -13.2 (B, SS)   11.8    374.9 (B', SS)  15.1
   ``spine_in``      in   -20 to 552  23.6 (B', FF)   43.6    402.1 (A', SS)  149.9
   ``spine_out``     out  -70 to 522  -47.1 (B', SS)  22.9    300.3 (A', SS)  221.7
   ``scan_inputs``   in   -25 to 552  0.9 (B, SS)     25.9    529.3 (A', SS)  22.7
   ``scan_outputs``  out  -15 to 552  8.9 (B', FF)    23.9    525.4 (A, SS)   26.6
   ================  ===  ==========  ==============  ======  ==============  ======

Two limits keep less than the margins of section 5.3. The latest
``src_valid`` arrival, at B' at the slow corner, lies 2.6 ps inside its
505 ps maximum against the 8 ps of that section, and the minima of
``north_data`` and ``source_valid`` lie 3.0 ps and 4.2 ps below the
earliest figures, against 6 ps. Every item passes, and the budgets stay
with revision B's frozen layouts.

11 Derivative W
===============

11.1 Files
----------

Derivative W, revision B in the 3.0 to 1 outline (*eupheme-opn
specification*, section 14), has constraint files of its own,
``constraints/opn_pair_wide.func.sdc`` and ``.shift.sdc`` and
``constraints/opn_top_wide.func.sdc`` and ``.shift.sdc``. They are revision
B's files (section 10) with their own title lines, so the clocks,
uncertainties, derates, modes, crossings, drivers and loads of sections 2 to
7 and 9 hold for W unchanged. The sign-off configurations ``opn_pair_wide``
and ``opn_top_wide`` read them, and the partition's configuration holds its
constraints to the budgets of section 11.2.

11.2 Budgets of the partition
-----------------------------

W's partition budgets are revision B's, as given in the table below in both
modes unless a mode is named.

.. table:: Partition port budgets of derivative W

   ========================================  =====  ======  ======  ==================================
   Ports                                     Dir    Min     Max     Reason
   ========================================  =====  ======  ======  ==================================
   ``src_a_data``, ``src_b_data``            in     -25     400     Section 5.3, unchanged
   ``src_valid``                             in     -5      505     Section 5.3, unchanged
   ``fma_valid``, ``fma_a_data``,            out    -25     390     Section 5.3, unchanged
   ``fma_b_data``
   ``exchange_in_data``, ``seq_valid``,      in     -20     552     251 ps inside (section 9.2)
   ``seq_command``, ``config_bank_map``,
   ``rst_n``
   ``exchange_out_data``,                    out    -70     522     281 ps inside, with the hold
   ``status_conflict``                                              padding for B (section 9.2)
   ``scan_in`` (``func``)                    in     -25     552     Spine inputs' maximum
   ``scan_out`` (``func``)                   out    -15     552     Spine inputs' maximum
   ``scan_in`` (``shift``)                   in     -25     4500    Top's 4000 and route
   ``scan_out`` (``shift``)                  out    -15     4500    Top's 4000 and route
   ========================================  =====  ======  ======  ==================================

A partition budget counts from the mean clock arrival at the partition's own
registers and stands for everything outside its pins. Inside, W has
revision B's netlist and layout settings, so the time that each port needs
inside the partition (section 9.4) is unchanged. Outside, the outline
changes the top's wires in three ways, and none of them needs another
budget:

- A's and A''s spine-edge wires are longer. They set the spine-edge maxima,
  and the extra delay falls in the top's wire share (section 11.3).
- B's and B''s spine-edge wires cross a channel of 10.656 um against
  9.696 um. Hold binds in these two instances, and a longer wire makes no
  arrival earlier, so the minima of section 5.3 stand.
- The scan ports of the partition chains stand straight above or below
  their partition pins, as the lane ports do, in place of at the spine's
  south end. Their top wires are a few microns long, and the top's ECO
  stage keeps a ``BUFx6f_ASAP7_75t_R`` beside each port, so the scan
  outputs' minimum holds as in section 5.3.

The north and south ports still stand straight above and below their
lanes' top-level pins, and the 20 ps allowed for the top's buffer and wire
there (section 5.1) stands. ``src_valid`` leaves the spine's north end and
reaches A's pin through about 76 um of top wire against about 62 um in
revision B (layouts of runs r38 and r28). The top's ECO stage still drives
its branch to each outer partition through one ``BUFx12f_ASAP7_75t_R``
(section 5.3). In the grade's flat timing it keeps 48.8 ps of its 505 ps
budget, and in W's 19.3 ps (run r43).

The top's tree reaches the four partition clock pins within 10 ps of each
other in W as well (138.7 ps at the slow corner, 3.9 ps apart, run r38), so
one set of budgets still serves all four instances. Flat timing of both
levels with all four instances checks every budget at SS and FF
(*eupheme-opn project checks*, section 4). The figures of every port group
on W's layouts in the release run r43 are given in the table below (made
by ``checks/flat_groups.py``).

.. table:: Flat figures of the port groups, opn_top_wide, run r43 (ps)

   ================  ===  ==========  ==============  ======  ==============  ======
   Group             Dir  Budget      Earliest        Margin  Latest          Margin
   ================  ===  ==========  ==============  ======  ==============  ======
   ``north_data``    in   -25 to 400  -22.2 (B', SS)  2.8     386.8 (A', SS)  13.2
   ``source_valid``  in   -5 to 505   22.8 (B, FF)    27.8    485.7 (A', SS)  19.3
   ``south_data``    out  -25 to 390  -12.6 (B, SS)   12.4    375.4 (B', SS)  14.6
   ``spine_in``      in   -20 to 552  20.3 (B', FF)   40.3    339.9 (A, SS)   212.1
   ``spine_out``     out  -70 to 522  -44.2 (B', SS)  25.8    256.1 (A', SS)  265.9
   ``scan_inputs``   in   -25 to 552  -2.9 (A, FF)    22.1    515.1 (B', SS)  36.9
   ``scan_outputs``  out  -15 to 552  5.6 (B, FF)     20.6    509.1 (B', SS)  42.9
   ================  ===  ==========  ==============  ======  ==============  ======

Every maximum keeps more than 8 ps, the latest ``src_valid`` arrival
19.3 ps among them, so the longer branch to A keeps part of its budget.
The ``north_data`` minimum lies 2.8 ps below the earliest north input, at
B' at the slow corner, against the 6 ps of section 5.3; every other minimum
keeps 12.4 ps or more. Every item passes, and the budgets stay with W's
frozen layouts.

11.3 Top wire share
-------------------

A path between a partition pin and a spine register at 833 ps keeps the
split of section 9.2, as given in the table below. The period, the
uncertainty, the skew limit and the on-chip variation are unchanged, and so
is each share.

.. table:: Register-to-register path across the spine edge in derivative W (ps)

   ==============================================  ==========  ===========
   Item                                            833, in     833, out
   ==============================================  ==========  ===========
   Period                                          833         833
   Setup uncertainty                               -30         -30
   Skew across both levels                         -100        -100
   OCV on the data path                            -33         -33
   OCV on the unshared clock paths (2 x 317.6)     -32         -32
   Left for logic and wire                         638         638
   Inside the partition                            251         281
   Top-level wire                                  215         215
   Inside the spine                                172         142
   ==============================================  ==========  ===========

The top-level wire is the share that the outline changes. Nothing is
placed over a partition, so A's exchange wires cross B on M6 without a
repeater. The lengths that they span are given in the table below.

.. table:: Span of A's exchange wires, from A's spine edge to the spine (um)

   ===================  ==========  ============
   Span                 Revision B  Derivative W
   ===================  ==========  ============
   Channel A to B       9.696       10.656
   Partition B          51.408      59.184
   Channel B to spine   9.696       10.656
   Total                70.8        80.5
   ===================  ==========  ============

The delay of an unrepeated wire grows with the square of its length, so the
wire that is 14% longer takes about 30% more, about 7 ps at the slow corner.
The figure is an estimate, and its on-chip variation adds less than 0.5 ps.
The share of 215 ps stays. On release 1.2's layouts of the grade, with the
same budgets, flat timing finds the latest spine input and output of any
instance 162.2 ps and 278.9 ps inside their maxima (run r43), so the longer
wire takes a small part of that margin. The estimate assumes that the wires
run straight, and they can: the crossing takes 432 of the 1,117 M6 tracks
that the via stacks leave free over B (39%), and 413 over B', and the top's
global route had no overflow with no reserve on M6 and M7 (run r38). The
spine keeps its shares of 172 ps and 142 ps.

12 Derivative R
===============

12.1 Files
----------

Derivative R, revision B on the 128 x 64 register file (*eupheme-opn
specification*, section 15), has constraint files of its own,
``constraints/opn_pair_rf128.func.sdc`` and ``.shift.sdc`` and
``constraints/opn_top_rf128.func.sdc`` and ``.shift.sdc``. The top's files
are revision B's (section 10) with their own title lines. The partition's
files are revision B's but for the SRAM derate, which takes the macro from
the environment variable ``SRAM_MASTER`` in place of a name written in the
file. The clocks, uncertainties, derates, modes, crossings, drivers and
loads of sections 2 to 7 and 9 hold for R unchanged. The sign-off
configurations ``opn_pair_rf128`` and ``opn_top_rf128`` read these files, and
the partition's configuration holds its constraints to the budgets of
section 12.3.

12.2 Macro and SRAM derate
--------------------------

R's staging SRAM is the kit's ``fakeregfile_128x64``, whose Liberty view is
typical only, as the 64 x 64 macro's is, so its cell delays carry 10% each
way. The name is set once, as ``sram_master`` in the ``[vars]`` table of each
sign-off configuration, and each mode of the configuration passes it to the
constraints as ``SRAM_MASTER``. For the layout, the Makefile takes the same
name from the partition's configuration (``flow/sram_master.py``), reads the
macro's Liberty view and LEF from the kit's files of that name, keeps the
macro an empty cell in the GDS, and exports the name to the flow and the
checks. The partition's files stop with an error when the variable is not
set or names no library cell, since the derate would otherwise fall on
nothing and every SRAM path would lose its 10%.

The derate stays in the partition's files alone, as in section 2, because
the top sees the SRAMs only inside the partition's timing views. The flat
timing check sets the same derate on the configuration's macro, and fails
when it finds fewer or more than 16 instances of it.

12.3 Budgets of the partition
-----------------------------

R's partition budgets are revision B's, the same as W's (section 11.2), in
both modes unless a mode is named. They are listed in the sign-off
configuration ``signoff/opn_pair_rf128.toml``, one set for all four
instances. The spine-edge maxima split the path by direction, 251 ps inside
on the receive side (552 ps in) and 281 ps inside on the send side (522 ps
out). Inside, R has revision B's logic, so the time that each port needs
inside the partition (section 9.4) is unchanged. The SRAM paths lie inside
the partition and reach no port.

Outside, the taller and wider outline changes the top's wires as follows,
and none of the changes needs another budget:

- A's and A''s spine-edge wires span 72.960 um, against 70.8 um in revision
  B and 80.5 um in W. They set the spine-edge maxima, and the extra delay
  falls in the top's wire share (section 12.4).
- B's and B''s spine-edge wires cross channels of revision B's width
  (9.696 um and 9.720 um). Hold binds in these two instances, and their
  earliest arrivals are unchanged, so the minima of section 5.3 stand.
- The scan ports of the partition chains stand straight above or below
  their partition pins, as in W (section 11.2), so the scan outputs'
  minimum holds as in section 5.3.

The top's tree reaches the four partition clock pins within 10 ps of each
other in R too, so one set of budgets still serves all four instances.
Flat timing of both levels with all four instances checks every budget at
SS and FF (*eupheme-opn project checks*, section 4). The figures of every
port group on R's layouts in the release run r43 are given in the table
below (made by ``checks/flat_groups.py``).

.. table:: Flat figures of the port groups, opn_top_rf128, run r43 (ps)

   ================  ===  ==========  ==============  ======  ==============  ======
   Group             Dir  Budget      Earliest        Margin  Latest          Margin
   ================  ===  ==========  ==============  ======  ==============  ======
   ``north_data``    in   -25 to 400  -22.9 (B, SS)   2.1     388.7 (A', SS)  11.3
   ``source_valid``  in   -5 to 505   6.3 (B', SS)    11.3    460.5 (A', SS)  44.5
   ``south_data``    out  -25 to 390  -16.5 (A', SS)  8.5     373.2 (A, SS)   16.8
   ``spine_in``      in   -20 to 552  21.0 (B, FF)    41.0    343.8 (A, SS)   208.2
   ``spine_out``     out  -70 to 522  -26.8 (B', SS)  43.2    175.1 (A', SS)  346.9
   ``scan_inputs``   in   -25 to 552  -1.3 (A, FF)    23.7    507.4 (A', SS)  44.6
   ``scan_outputs``  out  -15 to 552  5.7 (A', FF)    20.7    498.2 (B', SS)  53.8
   ================  ===  ==========  ==============  ======  ==============  ======

Every maximum keeps more than 8 ps. The ``north_data`` minimum lies only
2.1 ps below the earliest north input, at B at the slow corner, against
the 6 ps of section 5.3, and every other minimum keeps 8.5 ps or more.
Every item passes. The budgets stay: a lower north minimum would pad R's
north inputs again and change its partition.

12.4 Top wire share
-------------------

A path between a partition pin and a spine register at 833 ps keeps the
split of section 9.2, with 638 ps left for logic and wire after
uncertainty, skew and on-chip variation, as section 11.3 derives it. The
lengths that A's exchange wires span are given in the table below.

.. table:: Span of A's exchange wires in derivative R, from A's spine edge to the spine (um)

   ===================  ==========  ============  ============
   Span                 Revision B  Derivative W  Derivative R
   ===================  ==========  ============  ============
   Channel A to B       9.696       10.656        9.696
   Partition B          51.408      59.184        53.568
   Channel B to spine   9.696       10.656        9.696
   Total                70.8        80.5          73.0
   ===================  ==========  ============  ============

Nothing is placed over a partition, so the wires cross B on M6 without a
repeater. The wire that is 3% longer than revision B's takes about 6% more
delay, about 1.5 ps at the slow corner when scaled from W's estimate of
section 11.3. The figure is an estimate. The share of 215 ps stays, and so
do the spine's shares of 172 ps and 142 ps.
