.. ==========================================================================
.. verification.rst: testbench, runs, checks and results
.. ==========================================================================

============================
eupheme-opn verification
============================

1 Testbench
===========

The self-checking testbench ``opn_tb`` drives one instance of ``opn_top`` as
``dut`` and judges it at its ports alone. Each partition is tested where it
stands, as ``dut.u_pair_a`` to ``dut.u_pair_a_mirror``. The bench is written
from the specification and reads nothing inside ``dut``. It is built from
``tb/opn_tb.f`` and runs in the two-state simulator of the sign-off command,
and ``make bench`` runs the same files in the team's four-state simulator as
well. Both run on the configuration's patched copy of the sources
(``build/src`` at 1.12 GHz). The bench writes no file and uses no
DPI.

The bench is made of the modules and packages listed in the table below.

.. table:: Bench parts

   ==========================  =================================================================
   Part                        Contents
   ==========================  =================================================================
   ``tb/opn_tb.sv``            Clocks, watchdog, run selection, operation words, ring helpers
                               and the test sequence of every run
   ``tb/opn_tb_core.sv``       Operation port driver, register file, FMA lanes (credits and
                               register writes), destination beat checker, core reset driver
   ``tb/opn_tb_ring.sv``       Ring byte driver and monitor, register model of ``BANK_MAP``,
                               ``ROUND_MODE`` and ``MAP_REFUSED``, ring reset driver
   ``model/opn_model_pkg.sv``  Reference model: decode, source and destination beat patterns,
                               bank-map timing, conversions
   ==========================  =================================================================

The core clock takes its period from ``+period_ns`` (0.893 ns). The ring
clock runs at 5 ns with a phase of 1.37 ns, so the two clocks drift against
each other over a run. The bench drives its inputs 60 ps after the core clock
edge and samples the outputs 40 ps before the next one, and the ring's 250 ps
after and 200 ps before. A watchdog ends a run after 20 us with BENCH FAIL.
The last line of a run is BENCH PASS only when no check has failed.

1.1 Register file and FMA lanes
-------------------------------

The register file holds the 32 vector registers and presents the source beats
of every accepted operation in the pattern of its class, from
``SRC_OFFSET`` cycles after acceptance (specification, section 3.4). The
FMA lanes return one credit for each destination beat, in order, after a
delay that each run sets (1 to 14 cycles), and write the beat's register at
most ``FMA_WRITE_DELAY`` cycles after its credit. A run can hold credits
back to put fewer than ``FMA_CREDITS`` in circulation. A written register
takes a new value, so a read that comes before the write returns the old
one.

The FMA lanes can also return extra credits, which no operation has
reserved. An extra credit takes its cycle on ``fma_credit``, and a due credit
waits for the next cycle.

1.2 Credit count
----------------

The bench keeps the credit count of specification 5.4 from the credits that
it returns. Each cycle judges the credit of the cycle before. At a count of
``FMA_CREDITS`` the credit is dropped and sets ``CREDIT_ERROR``, and
otherwise it is counted and releases the oldest pending FMA write. An
operation reserves its beats in its check cycle, one cycle before
``op_ready``, and must not have more beats than the count. The core sees the
reset port through its two-stage synchronizer, so the bench takes the core
to be in reset from the second cycle after ``rst_n`` falls to the first
cycle after it rises, and ignores the credits of those cycles. The
specification takes an operation's credits from the count in the cycle after
its acceptance, two cycles after its check cycle (section 5.4), but the bench
reserves them in the check cycle. In the two cycles between, it allows the
higher count and either outcome for the error of a credit that meets a count
full before the acceptance. The RTL drops such a credit and sets
``CREDIT_ERROR`` at once, as the specification says, and the bench does not
hold it to that.

The count gives the cycles from which ``CREDIT_ERROR`` may and must be set
in the core. A core reset clears both.

1.3 Configuration candidates
----------------------------

The configuration that an operation uses is fixed at acceptance but reaches
the core through an asynchronous handshake, so the bench keeps a list of the
bank maps and rounding modes that the ring has held. An operation accepted
while a transfer is pending may use any value from the last settled one on;
once a transfer is known to be complete, or a core reset has ended, the
older values are dropped. The first destination beat that matches narrows
the operation to one candidate, and every later beat must match it. The list
holds 128 changes and a run that fills it fails.

2 Checks
========

The checks made in every core cycle once the first core reset has acted are
listed in the table below. Nothing is judged before the core reset port has
been held low for eight cycles, because a synthesized netlist starts from any
state (section 6).

.. table:: Checks in every core cycle

   ===========================================  ==============================================
   Check                                        Specification
   ===========================================  ==============================================
   The four ``fma_valid`` bits are equal        4.4
   ``fma_a_data`` and ``fma_b_data`` are zero   4.4 (every cycle, a core reset included)
   without ``fma_valid``
   Each destination beat leaves in the cycle    3.4, 4.3 (bank conflicts by the map in force)
   of its operation's plan
   Each destination beat's data, every lane     3.1, 3.4, 3.5 (by the reference model)
   and both operands
   Each element's latency                       3.4 (12 or 13 cycles with a conflict-free
                                                map)
   No destination beat that no operation        3.4
   expects
   ``op_ready`` only for an operation held on   5.2
   the port for the two cycles before
   No destination beat and ``op_ready`` low     6.2
   in a core reset
   Known ``op_ready`` and ``fma_valid``         6.2
   after reset
   ===========================================  ==============================================

At each acceptance the bench checks that the operation's first source beat
follows every earlier operation's source cycles, that no two source beats
share a cycle, and that the operation has no more beats than the credit
count of section 1.2 (specification, sections 5.2 to 5.4). At each source
beat it checks that no register read has a pending FMA write, where a write
ends ``FMA_WRITE_DELAY`` + 1 cycles after the credit that released it (5.3,
5.4). At the end of each operation it
checks its first read against the last read of the operation before, its
first staging write against the last read of the operation two before (the
same group), and that a changed bank map was applied only after the earlier
reads (5.2, 7.3).

The ring monitor checks every byte two ring cycles after it entered
(specification, section 7.1): idle bytes return unchanged, frames for no
station and frames already answered pass unchanged, every other command byte
comes back with done set and the expected not-ready bit, the data byte of a
write passes unchanged, and ``ring_out`` is zero through a ring reset. Reads
of ``BANK_MAP`` and ``ROUND_MODE`` must return the register model, and
``CREDIT_ERROR`` and ``MAP_REFUSED`` are checked at every ``STATUS`` read.
A ring reset clears the bench's copy of ``CREDIT_ERROR``, and each completed
snapshot sets it to the value that the core held when it copied the
counters. The copy falls between the cycle in which the ``SNAPSHOT`` data
byte entered the ring and the cycle in which ``SNAP_DONE`` is read, and the
bit must be 1 if the error was set before that interval and 0 if it was set
after it.
During a snapshot the bench reads ``STATUS`` in back-to-back frames and
fails a read that shows ``SNAP_DONE`` beside ``SNAP_BUSY``, or loses
``SNAP_DONE`` once set. ``CREDIT_ERROR`` may change once in these reads, from
the old value to the copied one, and every read with ``SNAP_DONE`` must show
the copied value. The four ``CONFLICTS`` registers must be equal and
lie between the conflict cycles of the operations completed and of those
accepted before the snapshot.

3 Runs
======

Every run starts with a core reset of 20 cycles and a ring reset of 4 ring
cycles and checks that ``STATUS`` then reads 0x01. The runs are named by their
plusargs and listed in the table below, with the findings of the design
review (*Design review findings*, sections 2 and 3) that each one covers.

.. table:: Bench runs

   ======================  ======  ===============================================================  ========
   Run                     Cycles  Contents                                                         Findings
   ======================  ======  ===============================================================  ========
   ``test=workload``       2,553   300 widening multiply-accumulates on four-register groups with   1, 3, 11
                                   27 credits; the south port must be busy in every cycle of the
                                   steady state; prints ``FIGURE latency_cycles``,
                                   ``FIGURE widen_group_cycles`` and ``FIGURE cycles``
   ``test=classes``        4,280   Every function code (reserved codes included), size, element     12, 15
                                   width and rounding-mode field, on edge-biased values, with
                                   random gaps, credit delays and early FMA writes
   ``test=edges``          6,656   Directed FP and integer edge words for every function, mode and
                                   width; FP narrowing with the ring's default of every mode;
                                   results below the normal range for every shift distance and
                                   every bit position of the shifted field, in every lane and
                                   operand, under round-to-odd
   ``test=conflicts``      6,564   Seven bank maps with conflicts, and seven that put two slots in  3
                                   each bank with each of slots 0 to 2 as the lower one; refused
                                   maps; counter saturation at 255
   ``test=credits``        2,326   Random credit delays of 1 to 14 cycles; 8 credits in             11, 17
                                   circulation; operations three cycles apart up to the credit
                                   limit, each short by one credit; one to three credits
                                   circulating
   ``test=hazards``        11,082  Writer and reader pairs (wrapping groups, narrow shift           16
                                   operands, in-place groups); chained traffic on shared
                                   registers; one pending register in a group of two, four or
                                   eight from every start, through both operands
   ``test=ring``           2,152   Register reads, snapshots and map and mode changes under         4, 10
                                   traffic; frames for no station and frames already answered
   ``test=core_reset``     20,405  Core resets of 1 to 300 cycles under traffic; ring accesses and  5, 6, 9,
                                   a refused snapshot in reset; reset with bank maps one bit from   14
                                   the reset value; resets while a transfer is in flight; writes
                                   that land in a reset; resets across a write; ``STATUS`` read
                                   back to back across resets of 2, 3 and 30 cycles
   ``test=ring_reset``     831     Ring resets with a map and a mode write in flight; a frame in    5, 6
                                   the reset and one taken at the third ``ring_clk`` edge after
                                   ``ring_rst_n`` rises (specification 6.2)
   ``test=op_port``        1,254   Operations withdrawn after one and two cycles; back-to-back      2, 18
                                   operations; reserved codes; every size of every class
   ``test=credit_guard``   15,248  Extra FMA credits at the full count, around the check cycle of
                                   an acceptance, while credits are reserved, in and after a core
                                   reset and while a snapshot is in flight; ``CREDIT_ERROR``
                                   through snapshots, ring and core resets (section 3.2)
   ======================  ======  ===============================================================  ========

Findings 7, 8 and 13 are timing and floorplan findings, which the bench does
not cover. The cycle counts are those of the two-state runs.

3.1 Core reset and the configuration transfer
---------------------------------------------

The ``core_reset`` run holds the rule of sections 6.2 and 7.3 that a core
copies only a request that rises after its own reset has ended, and that the
ring starts no transfer while it sees the core in reset. Its cases are listed
in the table below. In each case the operations accepted after the reset must
use the named map, a widening operation offered in the first cycle after the
reset must be accepted, and ``STATUS`` must return to ``CORE_READY`` with
``CONFIG_BUSY`` clear.

.. table:: Core reset cases

   ==================  ===========  ===============================================================
   Case                Reset        Stimulus and expected map
   ==================  ===========  ===============================================================
   Long reset          300 cycles   ``ROUND_MODE``, ``BANK_MAP`` and ``SNAPSHOT`` written in the
                                    reset; ``STATUS`` shows ``CONFIG_BUSY`` and ``SNAP_FAILED``;
                                    0xE4, the map written in the reset
   Short resets        1 to 40      Traffic on map 0x50; 0x50
   One bit from reset  1 to 12      Ring map 0xE5, 0xE0, 0xF4 or 0xA4; that map
   Transfer in flight  1, 2 and 8   Maps 0x50 and 0xA4 written back to back; the reset starts 16
                                    or 22 core cycles after the second data byte, while the first
                                    transfer's request is high; 0xA4
   Write in reset      about 70     Maps 0x50 and 0xA4 written while the ring sees the core in
                                    reset; the reset ends 0 to 10 core cycles after the second
                                    data byte; 0xA4
   Reset across write  12           The reset starts 0 to 5 core cycles into the ring cycle
                                    before a write of 0xA4; 0xA4
   Reset under reads   30           ``STATUS`` read in back-to-back frames, the fall of ``rst_n``
                                    moved over the ring period in 12 steps of one core cycle;
                                    every read with ``CORE_READY`` clear shows ``CONFIG_BUSY``
   Short reset under   2 and 3      As above, the fall moved over six steps of one core cycle,
   reads                            so that most resets hold no ring clock edge; every read with
                                    ``CORE_READY`` clear shows ``CONFIG_BUSY``
   ==================  ===========  ===============================================================

The cases were seen to fail on three altered copies of
``rtl/opn_ring_config.sv`` built outside the repository: a core whose
request synchronizer and last-request register leave reset low (it copies a
request that was high when its reset ended), a ring that launches and raises
a transfer without regard to the core's reset, and a ring that only
launches without that regard. The first fails in the transfer cases, the
other two in the reset-across-write cases, because the transfer they start
in the reset carries the old map 0x44. In the other cases a ring that starts
a transfer in the reset is covered by the core's own rule: the request is
already high when the core's reset ends, and the core does not copy it.

The one- and two-cycle transfer cases rest on an assumption that the
specification does not state: that the ring raises the first transfer's
request within two ring cycles of the write landing, so that the request is
high when the core's reset ends. The design meets it. The other cases need
no such assumption, because a reset of eight core cycles or more is longer
than a ring cycle, so the ring must see it, and only a transfer loaded after
that may make the configuration valid.

3.2 Credit guard
----------------

The ``credit_guard`` run holds the credit guard of specification 5.4 to the
table of extra FMA credits (*eupheme-opn interface*, section 4). Besides the
checks of section 2, it measures the credit count at the ports: with every
credit held back, one-beat operations are offered until the count is used
up, and exactly ``FMA_CREDITS`` of them must be accepted. Each ``STATUS``
bit 7 named below is read after a snapshot. The cases are listed in the table
below, in the order of the run.

.. table:: Credit guard cases

   ======================  ===============================================  ==========================================
   Case                    Stimulus                                         Expected
   ======================  ===============================================  ==========================================
   Due credit in the       A held-back credit returned in the check         Accepted in the cycle after the check;
   check cycle             cycle of an eight-beat operation, at counts 7    bit 7 clear
                           and 26
   Extra credit, count 26  Extra credit in the check cycle, the due         Accepted in the cycle after the check;
                           credits held back                                bit 7 clear until the due credits return,
                                                                            then set, count 27
   Extra credit, count 27  Extra credit from one cycle before to two        Accepted in the cycle after the check;
                           cycles after the check cycle, the due credits    bit 7 set at once up to the check cycle,
                           held back, each after a core reset               count 27
   Core reset              Core reset with the error set                    Bit 7 stays 1 until the first snapshot
                                                                            after the reset, which reads 0
   Full count              One extra credit at the idle port, then two      Count 27; bit 7 set and kept through a
                           writer and reader pairs                          later snapshot; no early read
   Ring reset              Ring reset with the error set                    Bit 7 reads 0 until the next snapshot,
                                                                            which reads 1
   Repeated                Six extra credits in consecutive cycles, then    Count 27; 30 widening groups keep the
                           four every second cycle                          south port busy
   Credits reserved        Extra credit while both credits of a             A reader of the first register is
                           two-register write are held back                 accepted and one of the second is not;
                                                                            bit 7 clear until the due credits return
   Traffic                 Six extra credits at random times in traffic,    Count 27 and bit 7 set after the traffic
                           credit delays of 1 to 8 cycles
   In a core reset         Extra credits in cycles 0, 1, 2, 6 and 11 of a   Bit 7 clear after the reset; count 27
                           reset of 12 cycles
   After a core reset      One extra credit 0 to 3 cycles after ``rst_n``   Ignored at 0 and 1, where the core is
                           rises                                            still in reset; bit 7 set at 2 and 3;
                                                                            count 27
   Snapshot in flight      One extra credit at the full count 4 to 24       Bit 7 set in this snapshot or else in
                           cycles after the ``SNAPSHOT`` data byte          the next; both outcomes must occur
                           entered the ring, after a core reset
   ======================  ===============================================  ==========================================

The run ends with 30 widening groups that must keep the south port busy,
as in the workload run, and prints how many extra credits the count model
dropped, counted or left open, and how many ``STATUS`` reads showed the new
bit 7 beside ``SNAP_BUSY``.

The run was seen to fail on the release 1.0 RTL (commit f3423d2), where the
first snapshot after an extra credit reads bit 7 as 0, an operation of one
beat is accepted with 28 beats outstanding, and 28 one-beat operations are
accepted on 27 credits.

4 Mutants
=========

The sign-off command's mutants check draws 30 mutants over all modules of a
level and 20 more in its control logic, and the benches must catch 26 and 14
of them. The partition is tested where it stands, as ``dut.u_pair_a``. The
results before and after the tests of this revision are given in the table
below. The figures before come from the check on commit a861a20 and from a
whole sign-off run of ``opn_pair`` on the earlier bench; those after come
from the whole sign-off run of ``opn_top`` and from
``signoff run signoff/opn_pair.toml --only mutants`` on this bench.

.. table:: Mutants caught

   ==========  =======  ===========  ===========  =====
   Level       Draw     Before       After        Bar
   ==========  =======  ===========  ===========  =====
   opn_top     all      23 of 30     29 of 30     26
   opn_top     control  18 of 20     18 of 20     14
   opn_pair    all      28 of 30     28 of 30     26
   opn_pair    control  16 of 20     16 of 20     14
   ==========  =======  ===========  ===========  =====

The six survivors of the top that the new tests catch are listed in the table
below with the run and the check that catch each one. The numbers are those
of the draw.

.. table:: Survivors now caught

   ===  =================================================  ===================  =================================
   No.  Change                                             Run                  Check
   ===  =================================================  ===================  =================================
   0    The first staging write of slot 0 into bank 3      ``test=conflicts``   Destination data (maps 0x0F and
        ignores the command's valid bit                                         0xBB share bank 3)
   3    The sticky bit of the FP64 to FP32 shift takes     ``test=edges``       Destination data (subnormal
        field bit 17 only for shifts above 21                                   sweep, round to odd)
   4    The check of eight registers from v22 misses       ``test=hazards``     Read of a pending register
        v26 to v29
   13   ``SNAP_DONE`` is set before the snapshot's         ``test=ring``        ``STATUS`` burst in a snapshot
        acknowledge has fallen
   22   The sequencer's map leaves reset as 0xE5           ``test=core_reset``  Destination timing after a
                                                                                reset with ring map 0xE5
   23   The credit threshold after an acceptance reads     ``test=credits``     Credits reserved at acceptance
        at least 16 credits
   ===  =================================================  ===================  =================================

The survivors that remain are listed in the table below. None of them
changes a port of the top in a way that the specification determines.

Release 1.1's configuration draws its mutants over the patched RTL
(``signoff/opn_top_eco.toml``). Before the ``credit_guard`` run was written,
the draw left one survivor in the change itself, ``!credit_dropped`` stuck
at 1, which removes the guard (run r29). With the run, the release run r30
caught 29 of 30 and 18 of 20, and its three survivors are the top's three
below, numbered 28, 104 and 105 in that draw.

.. table:: Survivors left

   ========  ===  =====================================  =======================================================
   Level     No.  Change                                 Reason
   ========  ===  =====================================  =======================================================
   opn_top   28   Function code 13 counts as FP in the   With ``rm`` 6 or 7 the reserved code takes the ring's
                  rounding-mode default                  default ``frm`` instead of ``rm``. The mode reaches
                                                         only the beat command, and a ``PASS`` beat ignores it,
                                                         so no port of the top changes.
   opn_top   103  The operation register's valid bit     In the first cycle after a core reset the configuration
                  leaves reset high                      is not valid and the partitions have not left reset
                                                         (both are cleared by the same reset), so ``op_ready``
                                                         cannot rise; from the next cycle the bit follows
                                                         ``op_valid``. No port can change.
   opn_top   104  The ring adds a pending transfer for   After a core reset the ring sends one more transfer of
                  the core's request while a transfer    the same values. The only trace is ``CONFIG_BUSY``
                  is in flight                           staying high for one more transfer, and the
                                                         specification gives no transfer duration.
   opn_pair  13   Bank 0's second read register is       In a simulation without delays the register takes the
                  clocked on the falling edge            same SRAM output half a cycle early. A beat loads the
                                                         second register at least one cycle after the beat
                                                         before it has used it, so no port changes.
   opn_pair  16,  The intake valid bit is stuck high     The exchange send register then reloads the unchanged
             101                                         intake register in every cycle. The shuffle samples it
                                                         only in the cycle after a source beat, when both hold
                                                         the beat.
   opn_pair  92,  A bank's write enable is stuck high    The bank rewrites the last written word with its own
             96                                          value, because the address and data registers load
                                                         only for a write. No read sees a difference.
   opn_pair  105  The destination-valid register has     Only after a one-cycle core reset can a read in flight
                  no reset                               send one beat of a cancelled operation, within the
                                                         first eight cycles of the reset. The specification has
                                                         the FMA lanes discard such beats (section 6.2) and
                                                         gives no cycle after which they must stop.
   ========  ===  =====================================  =======================================================

4.1 Credit guard mutants
------------------------

The mutants of the credit guard are unified diffs against ``rtl/`` in
``tests/cases/credit_guard_mutants/``. ``make -f eco/mutants.mk
credit-guard-mutants`` copies the sources once unchanged and once for each
mutant, applies the patch and runs ``test=credit_guard`` alone in the
four-state simulator (``MUTANT_TARGET=bench-verilator`` selects the
two-state one). The unchanged copy must pass, and every mutant must end with
BENCH FAIL from the bench's own checks. A patch that does not apply, a build
that fails, a run without a verdict, or a mutant seen only by an assertion
of the RTL fails the target. The mutants and the first check that failed
on each are listed in the table below.

.. table:: Credit guard mutants

   ======================================  ===================================  ==================================
   Mutant                                  Change                               First failing check
   ======================================  ===================================  ==================================
   ``01_guard_removed``                    Every credit counted and popped,     Operation of one beat accepted at
                                           the error still set                  a count of 0, probe 28
   ``02_dropped_credit_pops_scoreboard``   A dropped credit pops the            Reader never accepted, no idle
                                           scoreboard
   ``03_error_not_sticky``                 The error follows the last credit    Bit 7 reads 0 after the due
                                                                                credits return
   ``04_error_kept_in_core_reset``         A core reset keeps the error         First snapshot after a core reset
                                                                                reads 1
   ``05_hold_bit_not_loaded``              The snapshot's hold bit is never     Unknown ``ring_out`` (four-state);
                                           loaded                               bit 7 reads 0 (two-state)
   ``06_status_bit_reads_mismatch``        Bit 7 shows the copied               Bit 7 reads 0 after the due
                                           ``PLAN_MISMATCH``                    credits return
   ``07_compare_credits_minus_one``        Credits dropped at 26                Bit 7 reads 1 after due credits
                                                                                only
   ``08_ring_reset_keeps_bit``             A ring reset keeps bit 7             ``STATUS`` after a ring reset
   ``09_bit_follows_hold_register``        Bit 7 loads from the hold register   ``STATUS`` after a ring reset
                                           in every ring cycle
   ======================================  ===================================  ==================================

All nine were caught and the unchanged copy passed. The target took 52 s.

5 Coverage
==========

The sign-off command's coverage check counts the lines and branches of the
RTL reached over all runs, with each module's instances counted once. The
figures are given in the table below. No line or branch is excluded.

.. table:: Coverage

   ==========  =================  =================  ==========================================
   Level       Lines              Branches           Run
   ==========  =================  =================  ==========================================
   opn_top     931 of 931 (100%)  366 of 366 (100%)  Whole sign-off run of ``opn_top``
   opn_pair    511 of 511 (100%)  202 of 202 (100%)  ``signoff run signoff/opn_pair.toml
                                                     --only gatesim,coverage``
   ==========  =================  =================  ==========================================

The partition's coverage was already complete before these tests (499 of
499 lines and 196 of 196 branches of the RTL before its assertions were armed
by the first reset, whole sign-off run of ``opn_pair``). The tests added here
answer the mutants and the reset rules.

6 Gate-level start
==================

The sign-off command's gatesim check runs every bench run on the synthesized
and the final netlist, from three random start states and from all ones.
Before this revision every run failed in its first cycle with ``fma_valid
bits differ`` (whole sign-off run of ``opn_pair`` on the earlier bench),
because the bench judged the outputs of a netlist that no reset had yet
reached. The bench now judges nothing until ``rst_n`` has been low for eight
core cycles, enough for the two-stage synchronizer, the partition reset
register and the output registers (specification, section 6.2), and the ring
monitor nothing until ``ring_rst_n`` has been low for three ring cycles.
Every check after that is unchanged or stronger: the ``fma_valid`` check and
the zero-data check now hold from the eighth cycle of the first reset on.
The RTL's own assertions are armed by the first reset for the same reason,
and in the 1.20 GHz grade by three cycles of reset in a row (section 9).

The results are given in the table below.

.. table:: Gate-level runs

   ==========  ===================  ===================================  ==========================================
   Level       Netlists             Result                               Run
   ==========  ===================  ===================================  ==========================================
   opn_top     synthesized, final   All ten runs pass from seeds 1 to 3  Whole sign-off run of ``opn_top``
                                    and from all ones
   opn_pair    synthesized, final   All ten runs pass from seeds 1 to 3  ``signoff run signoff/opn_pair.toml
                                    and from all ones                    --only gatesim,coverage``
   ==========  ===================  ===================================  ==========================================

7 Run time
==========

The eleven runs take 3.6 s together in the two-state simulator on this
machine (``make bench-verilator``), against the 40 s allowed. The
``core_reset`` run is the longest, at 0.8 s, and ``credit_guard`` takes
0.7 s. The ten runs before ``credit_guard`` took 5.1 s as the sign-off
command measures them (figure ``rtl_simulation_s`` of the whole sign-off run
of ``opn_top``), and the eleven have not been measured that way.

8 What the bench does not check
===============================

The bench holds ``scan_en`` and ``test_mode`` at 0 and does not read
``scan_out``. The shift mode, the test-mode reset bypass and the scan chains
are left to the project's scan simulation (*eupheme-opn project checks*,
section 1). The bench runs without delays, so it says nothing about timing,
and it runs with the core and ring periods of ``func`` only.

The partition ports inside the top (``exchange_*``, ``seq_*``,
``config_bank_map``, ``status_conflict``) are not checked directly, because
the bench reads nothing inside ``dut``. Their faults show only through the
top's ports. The rounding mode of a reserved function code is such a case
(survivor 28 of the top).

The acceptance rules of section 5.2 are checked as necessary conditions. The
bench does not check that ``op_ready`` rises as soon as every condition
holds, because the specification gives no cycle for the arrival of a
configuration. It requires only that an operation offered after a core
reset is accepted within 600 cycles, that the workload run keeps the south
port busy in its steady state, and that 8 credits give a lower rate than
27. The number and duration of
configuration transfers are not checked (survivor 104 of the top), and the
conflict counters are checked against bounds while traffic runs, exactly
only when it has stopped.

Beats of operations cancelled by a core reset are not judged in the first
eight cycles of the reset, where the specification lets the FMA lanes
discard them (survivor 105 of the partition).

The cycle in which the core copies the counters for a snapshot is not seen
at the ports. An error set between the ``SNAPSHOT`` write and ``SNAP_DONE``
may therefore be in either snapshot, and a hold register that took the
error a few cycles later than the counters would not be found.

``STATUS`` bit 7 takes the copied value while ``SNAP_BUSY`` still reads 1,
in the first read after the ``SNAPSHOT`` write (0x85 before 0x89), when the
ring captures the snapshot (specification 7.2). The bench accepts the change
from the first read of the snapshot on and prints the number of such reads,
but it does not require the change before ``SNAP_DONE``.

A credit judged in the cycle in which an operation's credits are taken, at
a count that was full before the acceptance, is dropped at once by the
design, as specification 5.4 gives it. The bench accepts that or a counted
credit (section 1.2), and prints which it saw.

A credit in the cycle in which ``rst_n`` rises or in the next one is ignored
by the design, because the core is still in reset behind its synchronizer
(specification 5.4), and the first credit after that is dropped. The bench
requires both, as the table of extra FMA credits gives them.

Release 1.1's RTL checks arm on the first sample of reset, and a gate-level
run from another random power-up state can stop on them falsely (section 9).

9 Speed grade 1.20 GHz
======================

The 1.20 GHz grade (*eupheme-opn specification*, section 10) is judged by
release 1.1's testbench, reference model and bench patch
(``eco/bench.patch``), which stay unchanged and locked. ``grade/grade.mk``
copies ``rtl/``, ``tb/``, ``model/`` and ``sim/`` into ``build/src_1200``
and applies release 1.1's patches and then ``grade/assertion_arming.patch``,
which changes only the RTL's own checks.

The patch arms those checks after three cycles of reset in a row. The reset
reaches the partitions through the two stages of its synchronizer and a
fan-out register, none of which has a reset of its own, so they power up at
random in a gate-level run. A partition can then sample its reset low, high
and low again in its first three cycles, and a check armed on the first low
judges the random state of the cycle after it. Before the patch, every gate-level
run of ``opn_top_1200`` from seed 2 stopped at 2.0 ns on ``beat command with
unused kind 7`` in ``u_pair_a_mirror.u_exchange``. With it, every run
passed. The synthesized netlists of both levels are byte-equal with and
without the patch.

The results of the grade's sign-off runs in the release run r32 are given in
the table below.

.. table:: Bench results of the speed grade, run r32

   ==================  ===========================================  ==========================================
   Level               Check                                        Result
   ==================  ===========================================  ==========================================
   ``opn_top_1200``    Gate-level runs, synthesized and final       22 of 22 passed
                       netlists
   ``opn_top_1200``    Mutants, all and control                     29 of 30 and 18 of 20 (bars 26 and 14)
   ``opn_top_1200``    Coverage                                     Every line and branch
   ``opn_pair_1200``   Gate-level runs, synthesized and final       20 of 20 passed
                       netlists
   ``opn_pair_1200``   Mutants, all and control                     28 of 30 and 16 of 20 (bars 26 and 14)
   ``opn_pair_1200``   Coverage                                     511 of 511 lines, 202 of 202 branches
   ==================  ===========================================  ==========================================

The survivors are those of release 1.0 and 1.1, with the reasons of section
4: 13, 16, 92, 96, 101 and 105 in the partition, and 28, 104 and 105 in the
top, numbered as in release 1.1's draw. The nine credit guard mutants of
section 4.1 run on release 1.1's sources (``make eco-checks``) and not on the
grade's, whose RTL differs only in when its checks arm.

Release 1.1's RTL keeps the arming on the first sample of reset, so that
release 1.1 stays as released. Its gate-level runs passed from seeds 1 to 3
and from all ones (r30), but on another seed the same false stop can occur.
This is a weakness of release 1.1's checks and not of its logic, and it is
not corrected there.

10 Release 1.3
==============

10.1 Run ``snapshot_clear``
---------------------------

Release 1.3's change adds the bench run ``snapshot_clear``, written from
the interface document by a reader who did not write the change's RTL. It
is a patch on the locked bench (``eco_1200/bench.patch``), applied with the
change's RTL patch to a copy of the grade's sources, and runs at the
grade's period with a watchdog of its own (80 us). Like every run it reads
only the ports. Its parts are listed in the table below.

.. table:: Parts of ``snapshot_clear``

   ==============================  ==========================================================
   Part                            Check
   ==============================  ==========================================================
   Register map                    A read of 0x8 is answered with done and data 00 and leaves
                                   with address 0x8; frames for 0x9 to 0xF and answered
                                   frames pass unchanged; data bytes shaped like a 0x8
                                   command disturb no read; ``SNAPSHOT`` with data 08, C8,
                                   FF, 88 and random data clears nothing
   Clearing                        A clearing snapshot reads the window's counts and bit 7,
                                   the next one reads zero; ``SNAP_DONE`` never shows beside
                                   ``SNAP_BUSY``
   Copy-cycle events               Stalls and extra credits swept around the copy cycle, one
                                   core cycle apart: every event lies in exactly one of two
                                   clearing windows
   Counters at 254 and 255         A stall swept around the copy from 254; a saturated
                                   counter cleared with and without traffic
   Refused writes                  Clearing writes behind a snapshot in flight (not_ready,
                                   nothing cleared) and with the core in reset (not_ready,
                                   ``SNAP_FAILED``)
   Core resets                     One to eight core cycles in traffic; 2 and 40 cycles from
                                   five ring cycles before to three after a clearing launch
   Ring resets                     From four ring cycles before to four after a clearing
                                   launch; no window is read twice
   ==============================  ==========================================================

It fails on the grade's RTL without the change and passes with it (event
simulator, seeds 1 to 4, at 833 and 893 ps). In r34 the change's sign-off
run passed the bench, all twelve runs with ``snapshot_clear``, on the
patched RTL (16 of 16 items) and on the synthesized and final netlists
(``gatesim``, 24 of 24). The bench cannot place an event exactly in the copy
cycle, so the copy-cycle parts rest on the sweeps, and at a saturated
counter the next window is only bounded. The reference model holds no ring
state and needs no change.

10.2 Hand mutants of the change
-------------------------------

Sixteen hand mutants of the change stand in
``tests/cases/snapshot_clear_mutants``, each a patch on the change's
sources, and ``make GRADE=1200 eco13-mutants`` runs ``snapshot_clear`` on
each at 833 ps (``checks/bench_mutants.sh``). In r34 15 were caught. Mutant
15 clears ``PLAN_MISMATCH`` over its own copy-cycle event; a correct design
never sets the bit (the RTL assertion ``plan_against_report``), and the
bench reads only the ports, so no test can catch it. It is listed with that
reason in the folder's ``survivors`` file, which the script requires to
survive and fails on if it is caught.

The sign-off command's own draw over the change's configuration caught 29
of 30 and 18 of 20 in r34. Its three survivors are release 1.1's top
survivors of section 4, numbered 28, 105 and 106 in this draw.

10.3 What was not run
---------------------

The bench with ``snapshot_clear`` was not built in the second simulator: its
build was stopped after about 80 minutes of compiling, and the project's
``make bench`` on the change's sources is not run anywhere. The runs of
``snapshot_clear`` rest on the event simulator and on the sign-off command.

11 Revision B
=============

11.1 Bench on the revision
--------------------------

Revision B is judged by the locked bench with both bench patches, release
1.1's (``eco/bench.patch``) and release 1.3's (``eco_1200/bench.patch``),
unchanged: its twelve runs, ``snapshot_clear`` among them, are those that
judged release 1.3's change. The SRAM port gates change no port operation,
so the bench needs no new check for them. A gate held open draws power and
changes no function, so the power goals of ``opn_pair_1200_lp`` and
``opn_top_1200_lp`` judge it, and the bench cannot.

11.2 Run ``clear_sweep``
------------------------

The run ``clear_sweep`` (``lp/bench.patch``, a patch of its own on the
locked bench) places one event in every core clock cycle from the accepting
``SNAPSHOT_CLEAR`` write to the ring's capture, so that exactly one case
lands in the copy cycle. It finds the cycles from the ports alone. Probes
with plain snapshots and back-to-back ``STATUS`` reads find the capture,
the answered command byte finds the accepting write, and a binary search
with an extra credit finds the copy cycle. Each case starts on a ring edge
whose next 24 ring edges fall in the same core cycles as the first case's,
because the two clocks drift by 2 ps a ring cycle at 833 ps. The kinds
swept are given in the table below, each with the values that the clearing
snapshot and the next one must read.

.. table:: Events swept by ``clear_sweep``

   ===================================  ========================  ========================
   Event                                Before the copy cycle     In or after it
   ===================================  ========================  ========================
   Stall, counter from 0                1, then 0                 0, then 1
   Stall, counter from 254              255, then 0               254, then 1
   Stall, counter at 255                255, then 0               255, then 1
   Credit error, bit clear              1, then 0                 0, then 1
   Credit error, bit already set        1, then 0                 1, then 1
   ===================================  ========================  ========================

At 833 ps the accepting write is core cycle 48 of a case, the copy cycle 56
and the capture 72, so each kind has 25 cases, one in the copy cycle, which
the run prints. ``PLAN_MISMATCH`` is not swept, since no port can raise it
in a correct design (section 10.2), and a stall of one pair alone cannot be
made, since the four pairs stall together; the run checks that the four
counters agree.

The run passes with seeds 1 and 2 on the revision's sources and on release
1.3's change (``make GRADE=1200_lp revision-checks``). Of release 1.3's 16
hand mutants it catches 12, among them the three that misplace a
copy-cycle event (03, 04, 11), each failing in the copy-cycle cases alone.
It misses the register-map and refusal mutants 06, 07 and 10, which
``snapshot_clear`` catches, and mutant 15, so it stands beside
``snapshot_clear``, not in its place. The seed changes operation words and
data bytes but not the cycles of the cases, and events before the
accepting write or after the capture are not swept. The run is not among
the sign-off command's bench runs, which allow twelve.

11.3 Hand mutants of the SRAM port gates
----------------------------------------

Six hand mutants of the gates stand in ``tests/cases/sram_gate_mutants``,
each a patch on the revision's sources, run with the workload run at 833 ps
by ``make GRADE=1200_lp revision-mutants``. They are given in the table
below.

.. table:: Hand mutants of the SRAM port gates

   ==================================  ====================================================
   Mutant                              Result
   ==================================  ====================================================
   01 write gate on the read enable    Caught: the first destination beat reads unknown data
   02 read and write gates swapped     Caught
   03 write enable a cycle late        Caught
   04 read enable a cycle late         Caught
   05 test pins tied off               Listed survivor: the bench holds ``test_mode`` low,
                                       where such a gate gates as the correct one does; the
                                       floorplan check's ``SRAM port gates`` item finds it
   06 read gate on the write enable    Caught
   ==================================  ====================================================

11.4 Sign-off runs of revision B
--------------------------------

The results of the sign-off runs of revision B in the release run r37 are
given in the table below.

.. table:: Revision B in the release run r37

   ======================  ======================================  ==========================================
   Configuration           Check                                   Result
   ======================  ======================================  ==========================================
   ``opn_pair_1200_lp``    Bench                                   14 of 14 items
   ``opn_pair_1200_lp``    Gate-level runs                         22 of 22 passed
   ``opn_pair_1200_lp``    Coverage                                523 of 529 lines, 208 of 211 branches
   ``opn_pair_1200_lp``    Mutants, all and control                28 of 30 and 16 of 20 (bars 26 and 14)
   ``opn_top_1200_lp``     Bench                                   16 of 16 items
   ``opn_top_1200_lp``     Gate-level runs                         24 of 24 passed
   ``opn_top_1200_lp``     Coverage                                983 of 1,001 lines, 390 of 399 branches
   ``opn_top_1200_lp``     Mutants, all and control                29 of 30 and 18 of 20
   ======================  ======================================  ==========================================

Every line and branch that the command counts in the SRAM wrapper, the SRAM
port gates and the snapshot clear is covered; the lines and branches left
are the checks' arming branches (``grade/assertion_arming.patch``). The
survivors of the draws are those of the earlier releases, with the reasons
of section 4: 13, 17, 92, 96, 101 and 105 in the partition (17 is release
1.0's 16 in this draw), and 28, 105 and 106 at the top. In revision B the
partition's survivors 92 and 96, a bank's write enable stuck high, also hold
that bank's write clock gate open, and 17, the intake gate's enable stuck
high, holds the intake gate open. Each of them draws power and changes no
function, so the bench cannot catch it; the power goal counts it.

The bench on revision B's sources was run in the event simulator and by the
sign-off command; ``make bench`` in the second simulator was not run on it.

12 Derivative W
===============

Derivative W is revision B laid out again, from the same sources, patches
and netlist (specification 14), so it is judged by revision B's bench: the
locked bench with release 1.1's and release 1.3's bench patches, whose
twelve runs are those of ``opn_pair_1200_lp`` and ``opn_top_1200_lp``
(section 11.1). The sign-off runs of ``opn_pair_wide`` and
``opn_top_wide`` in ``make signoff`` run that bench, the gate-level runs on
W's own netlists, coverage and mutants, and equivalence of W's netlists
with the RTL.

CI runs the lock and design checks of both of W's configurations and W's
partition through placement with its floorplan rules and early run, but
not W's bench, mutants or coverage. W's bench would repeat revision B's on
the same sources, which CI runs in its revision job, and CI's mutants and
coverage run on release 1.1's top as before. The sign-off runs of ``make
signoff`` run all three on W's sources and netlists. The revision checks of section
11 (``clear_sweep`` and the SRAM gate mutants) are not run again for W for
the same reason.

13 Derivative R
===============

Derivative R is revision B with each staging bank in the 128 x 64 register
file (specification 15). Its RTL differs from revision B's in the SRAM
wrapper alone, which addresses the lower 64 words and holds address bit 6
low, so it is judged by revision B's locked bench on R's own sources, with
the project's 128-word model of the macro in place of the 64-word one. The
sign-off runs of ``opn_pair_rf128`` and ``opn_top_rf128`` in ``make
signoff`` run that bench on R's RTL and netlists (latency 13 cycles,
widening group in 8 cycles), coverage and mutants on R's RTL, and the
equivalence of R's netlists with R's RTL. In run r41 the partition's run
caught 28 of 30 mutants (93.3%, one more proved equivalent) and 16 of 20
control mutants, and covered 98.9% of lines and 98.6% of branches. The own
check ``check-tie-cells`` shows that a tie-low cell drives address bit 6 of
every SRAM port, in the synthesized and the signed-off netlists.

CI runs the lock and design checks of both of R's configurations, R's
bench on the top's configuration, R's partition through placement with its
floorplan rules, the tie cells and its early run. R's mutants and coverage
run only in ``make signoff``, which keeps CI near its 20-minute aim. The
revision checks of section 11 are not run again for R: the SRAM port gates
and the copy cycle are revision B's, unchanged by the wrapper.

14 Core reset fix
=================

The core reset fix (``reset_fix/rtl.patch``, releases 1.7 and 1.8) mends
two faults that a core reset shows in the RTL of releases 1.0 to 1.6: the
FMA data buses keep a beat in the first cycle of a core reset whose
``fma_valid`` is already low, and a ``STATUS`` read can show ``CORE_READY``
and ``CONFIG_BUSY`` both clear, for one ring cycle as the ring first sees
a long reset, and at once after a reset of two or three core cycles that
holds no ring clock edge (specification 4.4 and 7.2). The bench's
``core_reset`` run checks both: the data buses in every cycle without
``fma_valid`` once the first reset has acted (section 2), and ``STATUS``
in the case "Reset under reads" of section 3.1 and in back-to-back reads
across resets of two and three core cycles, whose fall is moved over six
phases of the ring period. The results of the run on the sources with and
without the fix are given in the table below, from the simulator of
``make bench`` with seed 1 (run r43).

.. table:: The core_reset run with and without the fix

   ======================  =========  ============================================================
   Sources                 Period     Result
   ======================  =========  ============================================================
   1.12 GHz, without fix   0.893 ns   BENCH FAIL: 15 times "FMA data not zero without fma_valid",
                                      5 times "STATUS 08 with a reset of 30 cycles ... CORE_READY
                                      and CONFIG_BUSY clear", 4 times the same with a reset of 2
                                      or 3 cycles
   1.12 GHz, with fix      0.893 ns   BENCH PASS
   R, without fix          0.833 ns   BENCH FAIL: 18, 5 and 3 times, as above
   R, with fix             0.833 ns   BENCH PASS
   ======================  =========  ============================================================

The 1.20 GHz grade, release 1.3's change, revision B and W keep their
sources, so their ``core_reset`` run, and the ``snapshot_clear`` run of
the last three, which resets the core in mid-traffic, fail on the RTL and
on both netlists. The mutants check stops on the failing run before it
draws. Each of these stands in ``tb/pending`` with its cause, and their
sign-off runs are open on them.

