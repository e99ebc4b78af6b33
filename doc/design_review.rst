.. ==========================================================================
.. design_review.rst: review findings on the plan and their cover
.. ==========================================================================

======================
Design review findings
======================

1 Method
========

The plan was reviewed against the requirements by readers who had no part in
it. Each finding below was shown with a concrete failing case. The table gives
the case, its severity, the fix now in the specification, and the bench run,
assertion or timing check that covers it. Bench runs are named by their
plusargs (``test=NAME``).

2 Findings on the plan
======================

The findings of the first review are listed in the table below.

.. table:: First review

   ===  ==========================================  ========  ==============================================  ==================================
   No.  Failing case                                Severity  Fix                                             Cover
   ===  ==========================================  ========  ==============================================  ==================================
   1    Back-to-back widening on a 13-cycle path    serious   12-cycle path with two conversion stages and    ``test=workload`` (FIGURE
        delivers an odd register 17 cycles after              fixed source patterns per class, so every       latency_cycles); per-element
        its data arrived; a narrow second operand             element takes 12 or 13 cycles                   latency check in every run
        in the next beat needs a read at its write
   2    ``op_ready`` computed from ``op_data``      serious   ``op_ready`` registered from a registered copy  ``test=op_port``; ``func`` timing
        leaves -37 ps before any logic                        of the port                                     of the op ports
   3    Group release on acceptance or on a late    serious   Conflicts follow from class and bank map; the   ``test=workload`` (south port
        stall report throttles the workload to                sequencer plans reads and group release         busy every cycle);
        8.5 cycles an operation                                                                               ``test=conflicts``; staging
                                                                                                              read/write assertion
   4    A bank-map change never applies under       serious   A pending change holds ``op_ready`` low until   ``test=ring``
        sustained traffic                                     the reads drain, then applies everywhere at
                                                              once
   5    Ring handshake fails across a reset of      serious   Core copies on the first synchronized request;  ``test=core_reset``,
        one domain                                            each domain sees the other's reset; snapshot    ``test=ring_reset``
                                                              during core reset answered not-ready
   6    Configuration copies diverge after a        serious   The whole configuration is sent again after     ``test=core_reset``,
        reset of one domain                                   either reset; ``op_ready`` waits for it         ``test=ring_reset``
   7    The crossing budget leaves nothing for      serious   718 ps split 251, 215 and 251 ps                Flat timing script, run r28:
        skew and OCV                                                                                          every path and every partition
                                                                                                              budget met at both corners
   8    The outer lane's conversion logic beside    serious   Conversion spread over the whole southern       Placement density map and the
        the SRAMs reaches 76% density                         width; regions held near 60%                    floorplan check
   9    An operation accepted just after a core     minor     ``op_ready`` waits until the partitions have    ``test=core_reset``
        reset loses its beats                                 left reset
   10   A rounding-mode write splits an operation   minor     Mode resolved at acceptance and carried in      ``test=ring``
                                                              the beat commands
   11   The credit count is unstated                minor     O + R + 21 = 27 derived (specification 5.3)     ``test=workload``,
                                                                                                              ``test=credits``
   12   Narrowing with a narrow second operand      serious   The narrow operand takes a beat of its own      Staging assertions,
        needs six writes on four write ports                                                                  ``test=classes``
   13   An early SRAM clock tap spends the skew     serious   SRAM inputs padded from registers beside the    Insertion and skew script, run
        budget                                                pins; early tap only within 50 ps               r28 (60.4 ps over both levels,
                                                                                                              partition 42.6 ps); hold-buffer
                                                                                                              share 7.2%
   ===  ==========================================  ========  ==============================================  ==================================

3 Findings of the second review
===============================

A second review of the plan gave the cases in the table below. Each was
settled in the specification before the RTL was written.

.. table:: Second review

   ===  ==========================================  ========  ==============================================  ==================================
   No.  Failing case                                Severity  Fix                                             Cover
   ===  ==========================================  ========  ==============================================  ==================================
   14   A core reset shorter than one ring clock    serious   The core holds a configuration request from     ``test=core_reset`` (resets of
        passes unseen by the ring, and                        its reset until a transfer answers it           1, 2 and 8 cycles around a
        ``op_ready`` stays low for good                       (specification 6.2, 7.2)                        transfer)
   15   Two operations need the same source         serious   An operation's first source beat must follow    ``test=op_port`` (a same-width
        cycle, because only output slots are                  every earlier operation's source cycles         operation behind a narrowing
        reserved                                              (specification 5.2)                             pair waits eight cycles);
                                                                                                              source-beat assertion
   16   No event ends a register-group hazard       serious   FMA writes at most ``FMA_WRITE_DELAY`` cycles   ``test=hazards`` (bench flags a
                                                              after the credit; the scoreboard waits for it   read before its write)
                                                              (specification 5.3)
   17   With fewer than eight credits a widening    serious   At least 8 credits required and checked at      ``test=credits`` (8 credits in
        group is never accepted                               elaboration (specification 5.3)                 circulation)
   18   A registered ``op_ready`` checks the        serious   ``op_ready`` only for an operation that was on  ``test=op_port``
        previous operation                                    the port for the two cycles before; three
                                                              cycles between acceptances (specification 5.2)
   ===  ==========================================  ========  ==============================================  ==================================

4 Covers in the release run
===========================

The release run r28 ran both whole sign-off runs and the project's own checks
from a clean checkout of commit f3423d2. Each sign-off run's bench ran all
ten runs (``test=NAME``) on the RTL of ``opn_top``, with each partition
where it stands, and every run ended with BENCH PASS in both. The release
runs of both levels repeated the bench with the same result. The RTL's
assertions, the staging and source-beat assertions among them, are active in
these runs, and a failing assertion stops its run. Flat timing, the clock
check and the cell shares ran among the own checks of ``make signoff``. The
floorplan check (``make pair-check`` and ``make top-check``) is not part of
``make signoff``. It ran afterwards in r28's folder, on the placed databases
of that run (20 and 17 items passed, none failed).

The cover of every finding and its result in r28 are given in the table
below.

.. table:: Covers in run r28

   ===  ==========================================  ==============================================
   No.  Cover                                       Result in r28
   ===  ==========================================  ==============================================
   1    ``test=workload`` (FIGURE latency_cycles);  Passed in both sign-off runs, latency 13 cycles
        per-element latency check in every run
   2    ``test=op_port``; ``func`` timing of the    Passed in both sign-off runs. The top's slack
        op ports                                    check passed at all three corners, with its
                                                    worst fast-corner hold path from ``op_data[11]``
                                                    (+7.0 ps)
   3    ``test=workload``; ``test=conflicts``;      Passed in both sign-off runs
        staging read/write assertion
   4    ``test=ring``                               Passed in both sign-off runs
   5    ``test=core_reset``, ``test=ring_reset``    Passed in both sign-off runs
   6    ``test=core_reset``, ``test=ring_reset``    Passed in both sign-off runs
   7    Flat timing script                          Passed, 400 items of 400 at both corners
   8    Placement density map and the floorplan     Floorplan check passed on r28's placed
        check                                       databases, after the run; the density map
                                                    was not read again
   9    ``test=core_reset``                         Passed in both sign-off runs
   10   ``test=ring``                               Passed in both sign-off runs
   11   ``test=workload``, ``test=credits``         Passed in both sign-off runs
   12   Staging assertions, ``test=classes``        Passed in both sign-off runs
   13   Insertion and skew script; hold-buffer      Passed, 38 items of 38 at both corners, and
        share                                       the cell shares check (7.2% of 10%)
   14   ``test=core_reset``                         Passed in both sign-off runs
   15   ``test=op_port``; source-beat assertion     Passed in both sign-off runs
   16   ``test=hazards``                            Passed in both sign-off runs
   17   ``test=credits``                            Passed in both sign-off runs
   18   ``test=op_port``                            Passed in both sign-off runs
   ===  ==========================================  ==============================================

5 Review of the release 1.1 change
==================================

The credit guard of release 1.1 (*eupheme-opn specification*, section 5.4, and
*eupheme-opn release 1.1: credit guard*) was reviewed before its release by a
reader who had no part in it and got the requirements, the changed sections
and the ECO plan. The reader worked the cases of the change through the RTL
patch, the change list and the budgets, with cycle-level simulation where
behaviour was in question. The findings are given in the table below, with
their fixes.

.. table:: Review of the credit guard

   ===  ==========================================  ========  ==============================================  ==================================
   No.  Failing case                                Severity  Fix                                             Cover
   ===  ==========================================  ========  ==============================================  ==================================
   19   An extra credit while credits are reserved  serious   Specification 5.4 and the interface table give  ``test=credit_guard`` (extra
        leaves every later pending write released             the whole outcome: writes released one credit   credit in mid-traffic, error after
        one credit early and lets an operation in             early and acceptance one credit short until a   the traffic drains)
        one credit short until a credit is                    credit is dropped
        dropped; the documents named only the
        oldest write
   20   Credits in the two cycles after ``rst_n``   moderate  Both tables and specification 5.4 say that      ``test=credit_guard`` (credits
        rises are ignored by the reset                        credits are ignored until the core leaves       around the end of a core reset)
        synchronizer; both columns of the table               reset and that the first judged credit is
        and an older row said otherwise                       dropped
   21   The pending rows are keyed to ``opn_top``   moderate  Rows for ``opn_top_eco`` with the ECO run's     The ECO's sign-off verdict (OPEN
        and do not cover the ECO's configuration,             figures                                         on the two tool rows)
        so its run fails on the two tool rows
   22   The bench patch was missing and the make    serious   ``eco/bench.patch`` with ``test=credit_guard``  Sign-off bench and mutants of the
        include skipped it silently                           in the ECO's design file, listed in             ECO's configuration
                                                              ``eco/eco.mk`` without a wildcard
   23   ``STATUS`` bit 7 changes when the ring      minor     Specification 7.2 and the table say that the    ``test=credit_guard`` (bit 7 read
        captures the snapshot, before                         bit follows the ring's capture, and that a      after each snapshot)
        ``SNAP_DONE`` rises, and a snapshot in                snapshot started before a core reset can
        flight at a core reset can capture the                capture the cleared bit
        cleared bit; the table said otherwise
   24   The ECO plan said the repair touched new    minor     *eupheme-opn release 1.1: credit guard*,        Sign-off ``frozen`` check: 23
        nets only, but it buffered the count                  section 3.4 lists what the repair changed: the  cells added, none moved or resized
        outputs and moved 14 inputs of release 1.0            count outputs' buffers and the 14 inputs moved
        cells behind the buffers                              behind them
   25   Release 1.0's outcome named one assertion;  minor     Specification 5.4 names both                    ``test=credit_guard`` fails on
        ``credit_without_write`` fires as well                                                                release 1.0's RTL
   ===  ==========================================  ========  ==============================================  ==================================

6 Review of the 1.20 GHz speed grade
====================================

The plan of the 1.20 GHz speed grade (specification 10) was reviewed for its
budgets by one reader who had no part in it. The findings are given in the
table below with their fixes. The review's own report numbers them 14 to 18;
here they follow on from section 5 as 26 to 30. Two runs cover them. The trial at 833 ps (run
r31) synthesizes and places both levels. The release 1.2 run (run r32) signs
off both levels and runs flat timing and the project's own checks, the
cell-share and grid-share checks among them.

.. table:: Review of the speed grade

   ===  ==========================================  ========  ==============================================  ==================================
   No.  Failing case                                Severity  Fix                                             Cover
   ===  ==========================================  ========  ==============================================  ==================================
   26   The split of specification 9.1 (251,        serious   A split by direction: 251 ps inside on the      The grade's partition constraints
        215 and 251 ps, 717 ps in all) exceeds                receive side (552 ps in), at least 281 ps       and their derivation (constraints
        the 661 ps left at 833 ps. With 251 ps                inside on the send side (522 ps out), 215 ps    9.2, 9.3); flat timing of all four
        inside, the padded send path of                       on A's unrepeated wire and the rest in the      instances at 833 ps, release 1.2
        ``exchange_out_data`` already missed                  spine (specification 10.3)                      run (run r32)
        setup by 21.5 ps at global routing (run
        r26)
   27   The OCV allowance covers the data path      minor     OCV counted on both, about 65 ps, which         Flat timing at 833 ps, which
        alone. 5% of the unshared clock paths                 leaves about 638 ps for the path                derates both, release 1.2 run
        (2 x 317.6 ps) adds 31.8 ps to the 33 ps              (specification 10.3, constraints 9.2)           (run r32)
        on the data path, 65 ps against the
        42 ps (5% of the period) planned
   28   The time inside the partition behind        minor     The time is derived from the partition          The grade's partition sign-off and
        the source ports came from the top's                  budgets at 833 ps, and ``src_valid`` is         flat timing, release 1.2 run (run
        360 ps budget alone, as 473 ps, where                 named as the tightest (constraints 9.4)         r32)
        833 - 30 - 360 = 443 ps remain before
        the route to the partition pin, and
        ``src_valid`` has 298 ps less the clock
        gate's setup
   29   The starting point is negative. Release     minor     Closure on Vt and sizing first, with hold in    The trial at 833 ps (run r31);
        1.1's layouts, at +19.1 ps (run r28) and              B and the partition's drop watched (about       the cell-share check and the
        +50.5 ps on the credit guard path (run                0.47% of 0.5% before upsizing); the credit      partition's drop, release 1.2 run
        r30), give -40.9 ps in the partition and              guard path is the first candidate for           (run r32)
        -9.5 ps at the top at 833 ps, and the                 retiming (specification 10.3)
        partition's skew is 42.6 of its 50 ps
        share
   30   The plan said that the limits files of      minor     Specification 10.2 says that the top's limits   The top's grid-share check, which
        both levels carry the SRAM power, but the             hold no SRAM figure and that the 1.93 mW        draws the partition run's
        top's file has no SRAM figure                         reaches the top only through the partition      currents, release 1.2 run (run
                                                              currents                                        r32)
   ===  ==========================================  ========  ==============================================  ==================================

The covers' results in the trial and the release run are given in the table
below.

.. table:: Covers of the speed grade review

   ===  ==========================================================================
   No.  Result
   ===  ==========================================================================
   26   The grade's partition passes sign-off at 833 ps with the split by
        direction (+7.5 ps setup, +4.2 ps hold, r32). Flat timing of all four
        instances meets every budget (400 passed, 0 failed); the spine-edge
        maxima keep 169.5 ps on the inputs and 205.3 ps on the outputs.
   27   Flat timing derates data and clock paths alike and meets setup by
        +35.2 ps at the slow corner (r32).
   28   ``src_valid`` arrives at most 466.5 ps after the partition's mean clock,
        38.5 ps inside its 505 ps budget, and the partition meets its clock
        gate's setup in its own sign-off run (r32).
   29   The trial found every partition path class above 27 ps except the
        padded send side, which SLVT hold padding closed; the credit guard path
        closed at the top without retiming (r31). The SLVT share is 8.2% and
        the hold-buffer share 7.9% in the partition, the partition's drop
        0.337% and 0.467%, and its skew 29.1 ps of 50 (r32).
   30   The top's grid-share check draws 64.75 mA a rail per partition from
        the grade's partition run and passes all 22 items (r32).
   ===  ==========================================================================

Finding 30 concerned the plan's wording alone. The top's limits file holds
no SRAM figure, and the 1.93 mW reaches the top's drop only through the
partition currents that the top's grid-share check draws from the
partition's sign-off run (*eupheme-opn project checks*, section 7).

7 Review of the spare cells and the change in metal
===================================================

The plan of release 1.3, the spare cells of the 1.20 GHz grade and the
snapshot with clear made on them in metal alone (specification 11 and 12),
was reviewed before the base revision was laid out. The review's own report
numbers its findings 19 to 27; here they follow on from section 6 as 31 to
39. Two of them were reported as serious but are not faults of the design as
specified (32) or are minor (33). The findings are given in the table below
with their fixes and covers.

.. table:: Review of the spare cells and the change

   ===  ==========================================  ==========  ==============================================  ==================================
   No.  Failing case                                Severity    Fix                                             Cover
   ===  ==========================================  ==========  ==============================================  ==================================
   31   A clear bit in the data of ``SNAPSHOT``     serious     A register of its own, ``SNAPSHOT_CLEAR`` at    The locked bench on the ECO's RTL
        changes what existing writers get. The                  0x8; ``SNAPSHOT`` keeps its meaning with any    and at gate level;
        bench writes ``SNAPSHOT`` with random                   data (interface 3.1, 3.2)                       ``test=snapshot_clear``
        data, so a clear in data bit 0 would
        clear in half of its snapshots
   32   A core reset shorter than a ring period     no fault    None needed: the core raises a configuration    ``test=snapshot_clear`` (core
        could pass unseen by the ring               (reported   request at its reset and holds it until         resets of one to eight core
                                                    serious)    answered (specification 6.2)                    cycles in traffic)
   33   A clearing snapshot can meet a core reset   minor       Outcome specified: a launched snapshot          ``test=snapshot_clear`` (core
        around its launch                           (reported   completes, and a clear during the reset         reset at each ring cycle from
                                                    serious)    changes nothing that the reset has not          three before to three after a
                                                                cleared (specification 12.4, interface 4)       clearing launch, short and long)
   34   The spare flip-flop that the change needs   serious     Spare flip-flops clocked from ungated leaves    Scan shift simulation through
        would be unclocked or outside scan                      and stitched into chains of their domain        every chain of the base and the
                                                                with D tied; two ring-clock spares within       ECO's tops; the clock check; the
                                                                20 um of the ring stations (specification       ``clock_tree`` item of the ECO's
                                                                11.3, 11.4)                                     ``[frozen]`` table
   35   A ring reset can lose the answer to a       minor       Outcome specified: the window is lost, never    ``test=snapshot_clear`` (ring
        clearing snapshot                                       counted twice (specification 12.4,              reset at each ring cycle from
                                                                interface 4)                                    the launch to the capture)
   36   The spare plan was not sized from the       minor       The plan is checked against the change before   The ECO's run record, with the
        change, which takes about 40 cells                      layout: each kind within 30 um of its loads     spares used by kind and distance
                                                                and as many left there; clusters denser at
                                                                the spine's north end (specification 11.3)
   37   Holding the clear bit through a ring        minor       None in the RTL. Specification 12.3 shows the   ``test=snapshot_clear`` (ring
        reset is not needed                                     bit stable whenever the core reads it, and it   resets); the crossing check of
                                                                has no reset                                    the ECO's sign-off run
   38   The spare counts did not match the          minor       2% of the logic cells measured in r32, about    Floorplan check, which counts the
        stated 2%                                               320 in the partition and 185 in the spine       spares
                                                                (specification 11.1)
   39   Counting the spares in the SLVT and         minor       Both shares held on the functional cells        Cell-share check on the base
        hold-buffer shares loosens both limits                  alone and given with the spares too             levels and the ECO's top
                                                                (specification 11.5)
   ===  ==========================================  ==========  ==============================================  ==================================

The results of the covers, from the release run r34 unless another run is
named, are given in the table below.

.. table:: Covers of the spare and change review

   ===  ==========================================================================
   No.  Result
   ===  ==========================================================================
   31   The change's sign-off run passed the bench (16 of 16, the locked runs and
        ``snapshot_clear``) on the patched RTL and at gate level (24 of 24). The
        run ``snapshot_clear`` writes ``SNAPSHOT`` with 08, C8, FF, 88 and random
        data and finds nothing cleared. On the RTL without the change it fails
        (event simulator, while the run was written).
   32   ``snapshot_clear`` resets the core for one to eight core cycles in
        traffic; every offered operation is accepted under the resent
        configuration, and the next clearing snapshot counts from zero. Passed.
   33   ``snapshot_clear`` asserts core resets of 2 and 40 cycles from five ring
        cycles before to three after a clearing launch; each ends refused or
        with the old or cleared counts, in order. Passed.
   34   Scan shift through every chain of the base and the change's top (118
        passed, 0 failed each, with 24 spare flip-flops in the spine's chains),
        clock checks 38 of 38 on both tops, and ``[frozen]`` ``clock_tree`` with
        0 changes. The change took ``spare_009_sdff0``, a ring-clock spare at
        the stations, without touching its clock or chain.
   35   ``snapshot_clear`` resets the ring from four ring cycles before to four
        after a clearing launch, which spans launch to capture through the
        reset's synchronizer; no window is read twice. Passed.
   36   The spare plan check passed: 40 gates within 15.6 um of their pins and,
        for every kind, at least as many free spares within 30 um as used (AND2
        12 used, 24 left; NOR2 7 and 11; AO22 6 and 12). The counters are
        cleared through their reset, which the plan's 40 cells assumed.
   37   The crossing check of the change's run lists the clear bit as qualified
        (10 of 10 items passed), and ``snapshot_clear``'s ring-reset sweep
        passed.
   38   The floorplan check counts 320 spares in the partition (at least 319)
        and 240 in the spine (at least 185). Passed at both levels.
   39   The cell-share check judges the functional cells (SLVT 8.6% and 0.4%,
        hold buffers 8.3% and 1.9%) and gives the shares with spares (8.4% and
        0.4%, 8.2% and 1.9%); its fault run, over the limits on functional cells
        and under them with spares, fails as it must.
   ===  ==========================================================================

8 Review of revision B
======================

The plan of revision B of the 1.20 GHz grade, the SRAM port clocks gated by
their enables (specification 13), was reviewed before its RTL was written.
The reviewer hunted failures against the budgets and at mode changes, and
found none in the enable timing of the gates at 833 ps, scan shift, reset
entry and exit, a core reset alone, the read data's hold with the read
clock gated, or back-to-back conflict writes. The review's own report
numbers its findings 28 to 32; here they follow on from section 7 as 40 to
44. The findings are given in the table below with their fixes and covers.

.. table:: Review of revision B

   ===  ==========================================  ==========  ==============================================  ==================================
   No.  Failing case                                Severity    Fix                                             Cover
   ===  ==========================================  ==========  ==============================================  ==================================
   40   A gate of the design's size (ICGx1)         serious     The SRAM port gate is a wrapper of its own on   The sign-off run's slew and clock
        cannot drive an SRAM clock pin: about                   the kit's ICGx8DC (about 36 ps, 43 ps of slew   checks; the clock check's items on
        314 ps of slew at SS, beyond the SRAM's                 at SS); the tap counts the gate's delay and     the 32 gated SRAM pins; SRAM hold
        227 ps limit, and a lag of 50 to 130 ps                 the lead is checked at SS and FF                at FF in flat timing
        behind the registers                                    (specification 13.2, 13.3)
   41   The flow's SRAM clock step would strip      serious     Revision B has its own settings file and        Equivalence of the revision's
        the gates and join the SRAM pins to the                 patch folder, which source the grade's; its     final netlists; the power goal;
        tree again, and the grade's settings are                SRAM clock step keeps the gates and taps        byte-equal rebuilds of releases
        read by every release                                   their clock inputs (integration 11.10)          1.0 to 1.3 in the release run
   42   The plan kept the spares as in release      minor       Every rule of section 11 of the                 The clock check's skew and the
        1.3 and asked for a fix of their skew                   specification stands; where and how the spare   top's hold in the revision's run
        rise                                                    flip-flops are clocked may change               record, against release 1.3's
                                                                (specification 13.3)
   43   The power goals were looser than stated:    minor       Goals of 34.0 mW for the partition and          The power goals of
        36.0 mW passes with two of eight gates                  146.5 mW for the top (specification 13.4)       ``opn_pair_1200_lp`` and
        never gating                                                                                            ``opn_top_1200_lp``
   44   The specification's SRAM clock text goes    minor       The staging buffer and budget sections state    The revision's specification
        stale                                                   the gated clocks, their gates and their tap
                                                                (specification 4.3, 9.2, 13)
   ===  ==========================================  ==========  ==============================================  ==================================

The results of the covers, from the release run r37 unless another run is
named, are given in the table below.

.. table:: Covers of the review of revision B

   ===  ==========================================================================
   No.  Result
   ===  ==========================================================================
   40   Both sign-off runs of revision B passed their slew, capacitance and
        clock checks; the clock check passed its gated SRAM items at both
        corners (32 of 32 SRAM clock pins on gates, leads of 9.9 to 16.9 ps at
        SS and 3.6 to 10.4 ps at FF), and flat timing held every SRAM input at
        FF (hold +5.4 ps over the whole design).
   41   The revision's final netlists were proved equal to the RTL at both
        levels (3,283 and 3,130 registers); the partition drew 31.96 mW against
        the goal of 34.0 mW; the layouts of releases 1.0 to 1.3 were rebuilt
        byte-equal to r34's.
   42   The spare flip-flops join leaf nets after the tree is built. The top's
        hold came back from +3.9 ps to +6.0 ps and the skew over both levels
        from 58.3 ps to 38.7 ps. The partition's skew, whose rise came from an
        SRAM clock tap rather than the spares (run r36), came back from 38.5 ps
        to 30.0 ps.
   43   ``opn_pair_1200_lp`` met its goal with 31.96 mW and ``opn_top_1200_lp``
        with 137.79 mW.
   44   Specification 4.3, 9.2 and 13 state the gated SRAM clocks, their gates
        and their tap.
   ===  ==========================================================================

9 Review of derivative W
========================

The plan of derivative W, revision B of the 1.20 GHz grade in a 3.0 to 1
outline (specification 14), was reviewed before its floorplan was fixed.
The review's own report numbers its findings 33 to 37; here they follow on
from section 8 as 45 to 49. The findings are given in the table below with
their fixes and covers.

.. table:: Review of derivative W

   ===  ==========================================  ==========  ==============================================  ==================================
   No.  Failing case                                Severity    Fix                                             Cover
   ===  ==========================================  ==========  ==============================================  ==================================
   45   Four SRAMs in one column need 112.3 um      serious     Two columns of two, with a band sized for       The partition's global-route
        against a core 101.5 um high, and in two                the escape, the outer banks' read registers     trials and their run record (run
        columns the nets between them can leave                 outside the band, or staggered columns, to      r38); the sign-off route, timing
        only through the band's ends: every SRAM                be chosen by global-route trials, which         and drop checks of
        pin is on M4 along one long edge, the                   chose the rows at the core's ends; an M5        ``opn_pair_wide`` in the release
        macro blocks M1 to M4 and cannot be                     strap pair over each column (specification      run r39
        turned, and the partition has no                        14.2, 14.4)
        horizontal layer above it. About 208
        nets of each outer bank must escape
   46   The spine edge was counted at 560 pins;     serious     Scan and test pins to the north and south       Global-route overflow of both
        it has 597, 15% denser on the shorter                   edges beside the spine corner; cells kept out   levels in the trials (run r38);
        edge, where revision B's global route                   of the edge gcells; the feed pattern over B     the sign-off routing of both
        already overflowed one gcell at a 10%                   designed with the crossing's track count; a     levels and flat timing in all
        reserve                                                 global-route trial of both levels before the    four instances in the release run
                                                                floorplan is fixed (specification 14.3, 14.4)   r39
   47   The outer band needs four SRAM port gates,  minor       The band holds the four gates of the outer      The floorplan check's ``SRAM port
        not two                                                 column and their clock buffers (specification   gates`` item on ``opn_pair_wide``
                                                                14.2)
   48   Channel and staggered-column arithmetic:    minor       Specification 14.1 derives the margins and      The floorplan check's outline and
        the side margins are 0.432 um, not 0.48;                the channels on the grid: 11.088 um for a       channel items on ``opn_top_wide``
        on the 0.048 um grid a channel is                       58.752 um partition and 10.656 um for W's
        11.088 um for a 58.752 um partition;                    59.184 um
        staggered columns overlap by at least
        12.8 um with their halos
   49   The released floorplan check would fail     minor       W is a configuration of its own with its own    The floorplan check on
        the derivative (aspect 2.2 to 2.4, one                  floorplan rules, and the documents present it   ``opn_pair_wide`` and
        SRAM column), and the outline differs                   as a derivative with its own outline            ``opn_top_wide`` with a fault run
        from the requirements' 2.3 to 1                         requirement (specification 14.1)                of each new rule; byte-equal
                                                                                                                rebuilds of releases 1.0 to 1.4
                                                                                                                in the release run r39
   ===  ==========================================  ==========  ==============================================  ==================================

The results of the covers in the development runs (run r38) are given in
the table below. In the release run r39 ``opn_pair_wide`` passed sign-off,
its routing, timing and drop checks among them, and ``opn_top_wide`` was
open on the two tool rows alone; flat timing met every partition budget in
all four instances at SS and FF; the floorplan check passed on both levels
with W's own rules, each of which failed on its bad copy in ``make
checks-faults``; and releases 1.0 to 1.4 were rebuilt byte-equal.

.. table:: Covers of the review of derivative W (run r38)

   ===  ==========================================================================
   No.  Result
   ===  ==========================================================================
   45   Global route at a 5% reserve, on one netlist: the rows in the middle of
        each column overflowed 13 gcell edges, and 9 with the band left to the
        wires; staggered columns 82; the split rows 1, and none with the band
        left to the wires. The split partition routed with no violation, setup
        +3.6 ps and hold +1.2 ps in the flow, 7.6% hold buffers. Each column
        has its own strap pair (x = 4.320 and 24.672 um for ``VSS``).
   46   The partition's spine edge keeps 547 pins (0.186 um a pin), and its
        global route had no overflow. The top's global route had no overflow
        with no reserve on M6 and M7; A's exchange wires take 432 of the 1,117
        free M6 tracks over B (39%) and 413 over B'. A top with the partition
        scan ports at the spine's south end missed setup by 48.1 ps and
        overflowed one gcell; with them over their pins the top's flow met
        setup by +50.4 ps and hold by +3.8 ps.
   47   The outer column's four SRAM port gates and their clock buffers stand
        in the band between the columns.
   48   The top's channels are 10.656 um (10.680 um between the spine and B',
        for the mirrored copies' half-pitch shift), with side margins of
        0.432 um and 0.552 um.
   49   ``opn_pair_wide`` and ``opn_top_wide`` have their own floorplan rules
        for the die, the SRAM arrangement, the spine edge's keep-out, the spine
        span and the scan pins, and the main design keeps the rules of its
        2.3 to 1 outline.
   ===  ==========================================================================

10 Review of derivative R
=========================

The plan of derivative R, revision B with each staging bank in the kit's
128 x 64 register file (specification 15), was reviewed before its
floorplan was fixed, against the kit's views of both macros. The review
sought failures against the budgets and the geometry at their limits, and
found none in utilization at synthesis, aspect, channels, the spine-edge
and north pin densities, the column straps against the macro's supply
stripes, the fit of the SRAM rows, the M6 crossing over B, the exchange
wire against its share at 833 ps, insertion, skew, drop and power against
W's figures, or the tie-off, simulation model, equivalence and scan. The
review's own report numbers its findings 38 to 42; here they follow on from
section 9 as 50 to 54. The findings are given in the table below with their
fixes and covers.

.. table:: Review of derivative R

   ===  ==========================================  ==========  ==============================================  ==================================
   No.  Failing case                                Severity    Fix                                             Cover
   ===  ==========================================  ==========  ==============================================  ==================================
   50   The planned partition height, 122.040 um,   serious     The partition is 53.568 um by 120.960 um        The floorplan check's outline step
        is off the 2.16 um step (56.5 steps), as                (54.0% at synthesis, 6,479.6 um2) and the die   items on ``opn_pair_rf128`` and
        is its fallback of 121.500 um, so the                   292.032 um by 125.280 um (36,585.8 um2), both   ``opn_top_rf128`` with a fault
        floorplan check's outline step item                     on the steps; the goals are 6,475 to 6,485 and  run; the die-area goals of both
        fails on R's first placement. The                       36,580 to 36,590 um2, which admit no other      sign-off runs
        planned partition goal (6,480 to 6,490                  outline on the steps (specification 15.1)
        um2) also admitted 52.704 um by
        123.120 um
   51   W's pin plan fails the rule set that the    serious     R's rule set takes W's corner scan pin and top  The floorplan check with fault runs
        plan held R to: the main partition rule                 chain port rules with the column, band and      on both levels of R; the shift-mode
        puts every other pin on the spine edge,                 keep-out rules, each with a fault run, and not  timing of ``opn_top_rf128``
        so the 50 moved pins fail it, and the                   W's die and spine width rules, since R's spine
        main top rule puts the 192 partition                    is 38.016 um against W's minimum of 40.1 um
        chain ports at the spine's south end,                   (specification 15.1, 15.3)
        which missed setup by 48.1 ps in W's
        first top
   52   The macro's name is written into the        serious     The name is set once for each configuration,    The constraint check and the clock
        constraints (the 10% SRAM derate), the                  as ``sram_master`` in its sign-off              check on ``opn_pair_rf128`` with
        flat timing and clock checks, the                       configuration, and read by the constraints,     fault runs on a name that matches
        Makefile's library, LEF and empty-cell                  the checks, the Makefile and the layout; the    no macro; the sign-off timing of
        lists and the sign-off macro entry.                     derate and the SRAM clock items fail when it    ``opn_pair_rf128``
        Changed in the limits alone, the derate                 matches no macro (specification 15.8)
        falls on nothing, R's read path loses
        about 22 ps of derate, and the clock
        check's gate item passes on no SRAM
   53   The two macros differ in more than size,    minor       The specification states the pin and stripe     Specification 15.1
        and the stated cost of the unused half                  differences, gives the cost as area (748.8 um2
        cannot be measured: both Liberty views                  of macro over the block) and says that no
        carry the same leakage and internal                     sign-off figure shows a leakage cost; the
        power. The plan's middle span, height                   figures are corrected (specification 15.1,
        change and north pin count were off                     15.2, 15.3)
   54   CI already took 1,259 s against its         minor       CI is brought back within 20 minutes on a       CI's time on a quiet machine in the
        20-minute aim, and R's RTL differs from                 quiet machine; the derivatives' benches and     release record
        revision B's in the SRAM wrapper, so its                placements run in ``make signoff`` where CI
        bench and placement add work that                       cannot hold them, and the README says which
        revision B's runs do not cover                          and why
   ===  ==========================================  ==========  ==============================================  ==================================

The results of the covers are given in the table below, from the trials of
run r40 where they were made and from run r41 for the rest.

.. table:: Covers of the review of derivative R

   ===  ==========================================================================
   No.  Result
   ===  ==========================================================================
   50   The floorplan check read the placed partition of r40 on both steps,
        53.568 um by 120.960 um, at 54.0% at synthesis. The outline step item
        on its bad copy (``make check-fault-floorplan-rf128``):
        ``FAIL outline steps 53.568 x 122.040 um``. Die-area goals in run r41:
        6,479.6 um2 (goal 6,475 to 6,485) and 36,585.8 um2 (goal 36,580 to 36,590).
   51   R's pin rules on both levels and their fault runs: every item failed on its bad copy, such as ``pin sides and layers 1108 of 1111 as planned`` at the partition and ``2400 of 2402`` at the top.
        Shift-mode setup of ``opn_top_rf128``: +5,676 ps at the shift period.
   52   The name is set once in commits 633e125 ("The staging SRAM's macro
        named once, in the partition's sign-off configuration") and 2d26934
        (the flat checks take the macro from the configuration). The derate
        (``make check-fault-sram-derate``) and the SRAM clock items on a
        name that matches no macro: the derate stopped R's constraints in both modes, and the flat and clock checks failed ``SRAM derate``, the sinks (16 of 32 SRAM pins), the gate item (0 of 32) and the lead of all four instances. The clock check's gate item on
        ``opn_pair_rf128``: 32 of 32. Sign-off setup of
        ``opn_pair_rf128``: +2.9 ps.
   53   Specification 15.1 gives the macros' differences and the cost as
        area, and states that no figure of the sign-off shows a leakage cost.
        No leakage cost was measured.
   54   CI's time on a quiet machine with R's jobs: 1,350 s on a clean clone with an empty HOME after run r41, 150 s over the aim, so this finding is not closed (run r41, section 7).
   ===  ==========================================================================
