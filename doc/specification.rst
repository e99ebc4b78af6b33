.. ==========================================================================
.. specification.rst: eupheme-opn functional specification
.. ==========================================================================

==============================
eupheme-opn specification
==============================

1 Design
========

eupheme-opn is the widening and narrowing operand network of a 512-bit RISC-V
vector unit with eight 64-bit lanes. It takes two 512-bit source operands per
cycle from the register file, moves elements between lanes so that registers
stay in memory order, extends or converts them, and delivers two 512-bit
destination-width operands per cycle to the FMA lanes. The clock is 893 ps
(1.12 GHz) in ASAP7, and 833 ps (1.20 GHz) in the speed grade of section 10.

The design has two levels. The partition ``opn_pair`` serves one lane pair and
is hardened once and placed four times. The top ``opn_top`` holds the spine
logic (shuffle station, sequencer, control ring, reset and test control) and
the four partition instances listed in the table below.

.. table:: Partition instances

   ===================  =====  ===========  ==========  ==========  ==========
   Instance             Slot   Orientation  Pair index  Outer lane  Inner lane
   ===================  =====  ===========  ==========  ==========  ==========
   ``u_pair_a``         A      R0           0           0           1
   ``u_pair_b``         B      R0           1           2           3
   ``u_pair_b_mirror``  B'     MY           2           5           4
   ``u_pair_a_mirror``  A'     MY           3           7           6
   ===================  =====  ===========  ==========  ==========  ==========

Inside a partition the lane nearer the spine is the inner lane. Bits [63:0] of
every 128-bit partition operand port belong to the outer lane and bits
[127:64] to the inner lane, so the partition needs no position input. Bit 64k
of a 512-bit top-level port is bit 0 of lane k.

2 Parameters
============

The fixed parameters of the design are given in the table below. They are
defined once, in ``rtl/opn_pkg.sv``.

.. table:: Design parameters

   ========================  =====  ==================================================
   Name                      Value  Meaning
   ========================  =====  ==================================================
   ``SRC_OFFSET`` (O)        4      Cycles from acceptance to the first source beat
   ``PATH_CYCLES``           12     North port to south port, no bank conflict
   ``FMA_CREDITS``           27     FMA credits after reset (range 8 to 63)
   ``FMA_WRITE_DELAY`` (W)   6      Credit to register-file write, at most
   ``SCHED_QUEUE_DEPTH``     24     Read queue entries per partition (8 to 24)
   ``PAIR_CHAINS``           24     Scan chains per partition
   ``SPINE_CHAINS``          18     Scan chains of the spine (16 core, 2 ring)
   ``SCAN_CHAINS``           114    Top-level scan ports (4 x 24 + 18)
   ========================  =====  ==================================================

``SCHED_QUEUE_DEPTH`` is the sizing parameter of the partition. The plan put
the partition at 22,000 cells. The first synthesis gave 15,888 cells with 16
entries and 16,202 with 24, so the depth is set to 24, the value nearest the
plan, and the planned sizes are corrected to the measured ones in the table
below (runs r07 and r08 in ``runs/``). No logic was added or removed to reach
a figure.

.. table:: Planned and measured size

   ==========  ===========  ========================================
   Level       Plan         Measured at first synthesis
   ==========  ===========  ========================================
   Partition   22,000       16,202 cells (24 queue entries)
   Spine       16,500       9,400 cells (top netlist without the
                            partitions)
   ==========  ===========  ========================================

3 Operation
===========

3.1 Element movement
--------------------

A widening operation sends the low 32-bit half of source lane k to
destination lane 2k mod 8 and the high half to lane 2k+1 mod 8. Destination
lane d of the even destination register takes its halves from source lane
d/2 (rounded down), and of the odd register from source lane d/2+4. One source
register therefore yields two destination registers, whatever the element
width.

A narrowing operation is the reverse move. Destination lane d takes the wide
lanes 2d mod 8 and 2d+1 mod 8 of wide register 2r when d < 4, and of wide
register 2r+1 when d >= 4. The wide lane 2d mod 8 gives bits [31:0] of the
destination lane and the wide lane 2d+1 mod 8 gives bits [63:32].

A narrow second operand (the shift amounts of a vector narrowing shift) is
already in its lane and passes the spine unpermuted in a beat of its own.

3.2 Operation classes
---------------------

The conversion function of an operation selects its class, as listed in the
table below. Reserved function codes are executed as ``PASS``.

.. table:: Conversion functions (``op_data[3:0]``)

   ====  ===================  ===========  ==========================================
   Code  Name                 Class        Function
   ====  ===================  ===========  ==========================================
   0     ``PASS``             same width   Both operands unchanged
   1     ``WIDEN_SEXT``       widening     Sign extension, SEW to 2 x SEW
   2     ``WIDEN_ZEXT``       widening     Zero extension, SEW to 2 x SEW
   3     ``WIDEN_FP16``       widening     FP16 to FP32
   4     ``WIDEN_BF16``       widening     BF16 to FP32
   5     ``WIDEN_FP32``       widening     FP32 to FP64
   6     ``NARROW_SRL``       narrowing    Logical right shift, 2 x SEW to SEW, truncated
   7     ``NARROW_SRA``       narrowing    Arithmetic right shift, 2 x SEW to SEW, truncated
   8     ``NARROW_CLIPU``     narrowing    Unsigned shift, rounding, unsigned saturation
   9     ``NARROW_CLIP``      narrowing    Signed shift, rounding, signed saturation
   10    ``NARROW_FP16``      narrowing    FP32 to FP16, rounded
   11    ``NARROW_BF16``      narrowing    FP32 to BF16, rounded
   12    ``NARROW_FP32``      narrowing    FP64 to FP32, rounded
   ====  ===================  ===========  ==========================================

An integer narrowing operation (codes 6 to 9) with ``op_data[9]`` set takes
its shift amounts from a narrow second operand, and belongs to the class
*narrowing pair*. Every other narrowing operation belongs to the class
*narrowing single*, with the scalar shift amount of ``op_data[15:10]`` for
codes 6 to 9.

3.3 Decoded operation format
----------------------------

The fields of ``op_data`` are listed in the table below. Bits that the table
does not name are ignored.

.. table:: Operation format

   ========  =============  =============================================================
   Bits      Field          Meaning
   ========  =============  =============================================================
   [3:0]     ``func``       Conversion function (section 3.2)
   [5:4]     ``sew``        Narrow element width of integer functions: 0 = 8, 1 = 16,
                            2 = 32; 3 is taken as 32
   [8:6]     ``rm``         Rounding mode; 7 (and 6) select the ring's default
   [9]       ``shift_vec``  Integer narrowing: shift amounts from ``vs1``
   [15:10]   ``shift``      Integer narrowing: scalar shift amount
   [17:16]   ``size``       Destination registers: 1 << size (1, 2, 4, 8)
   [22:18]   ``vd``         First register written by the FMA lanes for this operation
   [27:23]   ``vs1``        First register of the narrow second operand or of operand b
   [32:28]   ``vs2``        First register of operand a (the wide pair when narrowing)
   [33]      ``vs1_used``   ``vs1`` is read; otherwise operand b is not read
   ========  =============  =============================================================

A widening operation with ``size`` 0 is executed with two destination
registers, and a narrowing operation with ``size`` 3 with four. Register
numbers wrap modulo 32. The registers that an operation reads are given in
the table below, for n destination registers.

.. table:: Registers read

   ================  ========================  =================================
   Class             Operand a                 Operand b or narrow operand
   ================  ========================  =================================
   Widening          vs2 to vs2+n/2-1          vs1 to vs1+n/2-1 if ``vs1_used``
   Same width        vs2 to vs2+n-1            vs1 to vs1+n-1 if ``vs1_used``
   Narrowing single  vs2 to vs2+2n-1           none
   Narrowing pair    vs2 to vs2+2n-1           vs1 to vs1+n-1 (always)
   ================  ========================  =================================

For FP functions ``rm`` holds the rounding mode of the RISC-V ``frm`` encoding
(0 RNE, 1 RTZ, 2 RDN, 3 RUP, 4 RMM) or 5 for round-to-odd. For fixed-point
functions ``rm`` holds the ``vxrm`` encoding (0 rnu, 1 rne, 2 rdn, 3 rod). The
mode is resolved at acceptance: 6 and 7 take the default from the
``ROUND_MODE`` register (``frm`` for functions 3 to 5 and 10 to 12, ``vxrm``
for functions 6 to 9; other functions carry ``rm`` unchanged), and the resolved mode travels with every beat of
the operation, so a later ring write never changes an accepted operation.

Values 4 and 5 of ``rm`` with functions 6 to 9, and 6 or 7 in ``ROUND_MODE``
bits [2:0], are reserved and must not be used.

3.4 Source beats and destination beats
--------------------------------------

The register file presents the source beats of an accepted operation in the
fixed pattern of its class. The first source beat is on the north port exactly
``SRC_OFFSET`` (4) cycles after the cycle in which the operation is accepted,
and ``src_valid`` is high in exactly the cycles that carry a beat. A
destination beat leaves 12 cycles after the last source beat that it needs, or
one cycle later where the operation's previous destination beat holds that
cycle, plus the bank-conflict cycles of section 4.3. The patterns are given in
the table below, with cycles counted from the first source beat and n
destination registers.

.. table:: Beat patterns

   ================  ==============================  ========================  ==================
   Class             Source beat k (cycle)           Destination beat (cycle)  Element latency
   ================  ==============================  ========================  ==================
   Widening          k = 0..n/2-1 at 2k: a = vs2+k,  2k+12 (register vd+2k),   12 and 13
                     b = vs1+k; cycle 2k+1 is kept   2k+13 (register vd+2k+1)
                     free
   Same width        k = 0..n-1 at k: a = vs2+k,     k+12 (register vd+k)      12
                     b = vs1+k
   Narrowing single  k = 0..n-1 at k: a = vs2+2k,    k+12 (register vd+k)      12
                     b = vs2+2k+1
   Narrowing pair    wide pair of register r at 2r   2r+13 (register vd+r)     13 (wide) and
                     (a = vs2+2r, b = vs2+2r+1);                               12 (narrow)
                     narrow at 2r+1 (a = vs1+r)
   ================  ==============================  ========================  ==================

A widening multiply-accumulate on a four-register group (n = 8) takes four
source beats over eight cycles and delivers its eight destination registers in
eight consecutive cycles. Operand b of a widening or same-width beat is
carried and converted whether or not ``vs1_used`` is set.

The destination data of each class is given in the table below. A and B name
the 64-bit words of the lane pair as the shuffle delivers them (section 5.1).

.. table:: Destination data

   ================  ===============================================================
   Class             Destination lane contents
   ================  ===============================================================
   Widening          a: widened low or high 32-bit half of operand a's source lane;
                     b: the same for operand b
   Same width        a and b unchanged
   Narrowing         a: narrowed wide lanes as in section 3.1; b: zero
   ================  ===============================================================

3.5 Conversions
---------------

Integer widening extends each SEW-bit element of a 32-bit half to 2 x SEW
bits, by sign or zero. The elements keep their order.

Integer narrowing takes each 2 x SEW-bit element v of a wide lane and a shift
amount s. The shift amount is the low log2(2 x SEW) bits of the scalar
``shift`` field, or of the element at the same position in the narrow second
operand (an SEW-bit element). ``NARROW_SRL`` and ``NARROW_SRA`` return the low
SEW bits of v shifted right by s, logically or arithmetically, without
rounding. ``NARROW_CLIPU`` and ``NARROW_CLIP`` shift v (unsigned or signed)
right by s, add the rounding increment r of the ``vxrm`` mode given below, and
saturate the result to the unsigned or signed SEW-bit range. For s = 0 the
increment is 0.

.. table:: Fixed-point rounding increment r for a shift by s > 0

   ====  =====  ==================================================
   vxrm  Name   r
   ====  =====  ==================================================
   0     rnu    v[s-1]
   1     rne    v[s-1] and (v[s-2:0] != 0 or v[s])
   2     rdn    0
   3     rod    not v[s] and (v[s-1:0] != 0)
   ====  =====  ==================================================

FP up-conversion (FP16, BF16 to FP32, FP32 to FP64) is exact. Subnormal FP16
and FP32 inputs become normal results, and subnormal BF16 inputs stay
subnormal FP32 values. Infinities and zeros keep their sign. Every NaN input
gives the canonical NaN of the result format (FP32 0x7FC00000, FP64
0x7FF8000000000000).

FP down-conversion (FP32 to FP16, FP32 to BF16, FP64 to FP32) rounds the exact
value by the operation's mode. Round-to-odd truncates toward zero and sets the
least significant bit of the result when the result is inexact. A finite
value too large for the result format gives infinity under RNE and RMM, the
largest finite magnitude under RTZ and round-to-odd, and under RDN and RUP
infinity in the direction of rounding and the largest finite magnitude in the
other. Results below the normal range are rounded to subnormals or zero by
the same mode (no flush). Infinities keep their sign, and every NaN input
gives the canonical NaN (FP16 0x7E00, BF16 0x7FC0, FP32 0x7FC00000). The
network raises no exception flags.

4 Partition
===========

4.1 Pipeline
------------

Every element follows the same 12-stage path, listed in the table below with
cycles counted from the source beat's cycle T on the north port. Each stage
is a register that captures at the end of the cycle named.

.. table:: Pipeline stages

   =====  ====================================================  ==========================
   Cycle  Register                                              Place
   =====  ====================================================  ==========================
   T      Intake register, clock gated by ``src_valid``         partition, north band
   T+1    Exchange send register, drives ``exchange_out_data``  partition, spine edge
   T+2    Shuffle input register                                spine
   T+3    Shuffle output register, drives ``exchange_in_data``  spine
   T+4    Exchange receive register, clock gated by the beat    partition, spine edge
   T+5    Staging write registers (first write)                 partition, beside the SRAMs
   T+6    SRAM write of first words; second words registered    SRAM
   T+7    SRAM write of second words; read address sampled      SRAM
   T+8    Read data registers, straight from the SRAM outputs   partition, beside the SRAMs
   T+9    Conversion stage 1 (slot select and first half)       partition, southern part
   T+10   Conversion stage 2                                    partition, southern part
   T+11   Output register, drives the south port in T+12        partition, south band
   =====  ====================================================  ==========================

Cycles T+1 to T+4 keep every path between a partition pin and a spine
register free of logic. A destination beat whose last read address is
sampled at the end of cycle R appears on the south port in cycle R+5.

4.2 Beat commands
-----------------

The sequencer sends every partition the same command for each source beat.
``seq_valid`` and ``seq_command`` are on the partition pins in cycle T+3, one
cycle ahead of the beat's data on ``exchange_in_data``. The command fields
are listed in the table below.

.. table:: Beat command (``seq_command[22:0]``)

   ========  =============  ================================================================
   Bits      Field          Meaning
   ========  =============  ================================================================
   [2:0]     ``kind``       1 widening, 2 same width, 3 narrowing single, 4 narrowing pair
                            wide beat, 5 narrowing pair narrow beat; 0 and 6, 7 unused
   [3]       ``group``      Staging group of the operation
   [6:4]     ``beat``       Index of the beat within the operation (source beat k)
   [10:7]    ``func``       Conversion function (section 3.2)
   [12:11]   ``sew``        Integer element width code
   [15:13]   ``rm``         Resolved rounding mode
   [21:16]   ``shift``      Scalar shift amount
   [22]      ``shift_vec``  Shift amounts from the narrow beat
   ========  =============  ================================================================

Reserved function codes are sent as ``PASS`` and ``sew`` 3 as 2. ``shift_vec``
is set only for a narrowing pair, whose beat index counts both its wide and
narrow beats (0 to 2n-1).

4.3 Staging buffer and bank map
-------------------------------

The staging buffer holds four 64 x 64 two-clock SRAM banks, both clocks on
``clk``. In revision B each port's clock is gated by its registered enable
(section 13.2). A beat carries four 64-bit word slots (slot s is bits [64s+63:64s] of
``exchange_in_data``). Word slot s of source beat k of staging group g is
stored at address {g, k[2:0], s[1:0]} of its bank. The bank of slot s is
``bank_map[2s+1:2s]`` for widening beats and s for every other beat. The bank
map is set over the ring (section 7) and only changes while no operation is
in flight.

Each bank takes one write and one read per cycle. Where the map places two
slots of a widening beat in one bank, the lower slot is written in cycle T+6
and the higher in cycle T+7; the cycle after each widening beat carries no
beat, so the exchange receive register still holds it. A map that names one
bank for three or four slots is refused by the ring (section 7.2).

A destination beat reads the slots listed in the table below, in slot order.
Each read cycle reads at most one word from each bank; a word whose bank is
already read in the current cycle starts the next read cycle. Every extra read
cycle forced this way is a bank conflict. It delays the destination beat and
all later ones by one cycle. ``status_conflict`` is a register output, high
during each extra read cycle (the cycle at whose end the SRAM samples the extra
read address). The pair's conflict counter counts a stall in the cycle after
its extra read cycle, so a stall counted in the copy cycle of a clearing
snapshot (section 12.2) belongs to the new window.

.. table:: Read plan of a destination beat

   ======================  ==============================  =====================
   Destination beat        Words read                      Read cycles
   ======================  ==============================  =====================
   Widening, even          slots 0, 1 of beat k            1, or 2 when
                                                           map[0] = map[1]
   Widening, odd           slots 2, 3 of beat k            1, or 2 when
                                                           map[2] = map[3]
   Same width              slots 0 to 3 of beat k          1
   Narrowing single        slots 0 to 3 of beat r          1
   Narrowing pair          slots 0 to 3 of beat 2r, then   2 (planned, no
                           slots 0 and 2 of beat 2r+1      conflict)
   ======================  ==============================  =====================

The first read of a beat's destination is at T+7 at the earliest, and reads
are issued in order from a queue of ``SCHED_QUEUE_DEPTH`` entries. A word is
never read in the cycle in which it is written, and an assertion checks it.
Each bank has two read data registers: the first word read from a bank for a
destination beat goes to the first register, a second word (a conflict, or the
narrow words of a narrowing pair) to the second.

For a widening operation with e = (map[0] = map[1]) and o = (map[2] = map[3]),
every source beat costs c = 2 + e + o read cycles. Counted from the
operation's first source beat, the reads of beat k start at 7 + k c, the even
destination leaves at 12 + k c + e, the odd one at 13 + k c + e + o, and the
operation's last read is at 6 + c n/2. With the reset map (0xE4) c is 2 and
the timing of section 3.4 holds.

4.4 Output
----------

``fma_valid`` is high in each cycle that carries a destination beat. In every
other cycle ``fma_a_data`` and ``fma_b_data`` are zero. The four partitions
receive identical commands and configuration through pipelines of equal
depth, so their ``fma_valid`` outputs are equal in every cycle.

5 Spine
=======

5.1 Shuffle station
-------------------

The shuffle input register captures the four partitions' ``exchange_out_data``
(slots: 0 operand a outer lane, 1 operand b outer lane, 2 operand a inner lane,
3 operand b inner lane). The shuffle output register of partition p selects,
for each slot, one 64-bit word by the beat's kind, as given in the table
below. For widening beats the 32-bit halves of each word are swapped for the
mirrored partitions (pair index 2 and 3), so that bits [31:0] of every
delivered word always belong to the partition's outer lane.

.. table:: Shuffle per beat kind, for partition with pair index p, outer lane o and inner lane i

   ==================  ===================  ===================  ===================  ===================
   Beat kind           Slot 0               Slot 1               Slot 2               Slot 3
   ==================  ===================  ===================  ===================  ===================
   Widening            a lane p             b lane p             a lane p+4           b lane p+4
   Same width,         a lane o             b lane o             a lane i             b lane i
   narrow beat
   Narrowing single,   X lane 2o mod 8      X lane 2o+1 mod 8    Y lane 2i mod 8      Y lane 2i+1 mod 8
   wide beat
   ==================  ===================  ===================  ===================  ===================

In the narrowing row X is operand a when o < 4 and operand b otherwise, and Y
is chosen the same way by i.

5.2 Sequencer
-------------

An operation is accepted in a cycle in which ``op_valid`` and ``op_ready`` are
both high. Once ``op_valid`` is high, ``op_data`` stays unchanged until the
operation is accepted. ``op_valid`` may fall before acceptance, and the
operation is then not accepted (*eupheme-opn interface*, section 4).
``op_ready`` is a register output. An operation on the port in cycle c is
registered at the end of c, checked in c+1, and ``op_ready`` can be high in
c+2 at the earliest. ``op_ready`` is high only in a cycle whose operation was
also on the port in the two cycles before, so after each acceptance the next
one is three cycles later at the earliest.

An operation accepted in cycle a is accepted only when all of these hold,
with times counted in absolute cycles:

- its first source beat (a+4) follows the last source cycle of every earlier
  operation, including the free cycle after each widening beat;
- its first read (a+11) follows the last read of every earlier operation;
- the staging group it takes (the groups alternate) has had its last read
  before the operation's first write (a+10);
- at least as many FMA credits are free as it has destination beats;
- no register that it reads has a pending FMA write (section 5.3);
- no bank-map change is pending, the configuration has been received since
  the last core reset, and the partitions have left reset.

Destination beats of successive operations therefore never share a cycle, and
a bank conflict never delays a later operation beyond its plan.

The sequencer knows the conflict cycles of each operation from its class and
the bank map. It adds them to a balance for each partition at acceptance and
subtracts each reported stall. A negative balance, a non-zero balance when no
read is outstanding, or partitions that report differently in one cycle set
the sticky ``PLAN_MISMATCH`` status bit, and an assertion in the RTL fires.

5.3 FMA credits and register hazards
------------------------------------

The sequencer holds ``FMA_CREDITS`` credits after reset. It reserves one
credit for each destination beat at acceptance, and gets one back for each
cycle in which ``fma_credit`` is high. Credits returned while the core is in
reset are ignored. ``FMA_CREDITS`` must be at least 8, the largest number of
destination beats of one operation; the RTL checks this at elaboration.

Destination beat k of an operation is written by the FMA lanes to register
vd+k. The FMA lanes return credits in the order of the destination beats, and
write the result of a beat into the register file at most ``FMA_WRITE_DELAY``
(6) cycles after the cycle in which its credit is on ``fma_credit``. The
register file presents a value written in cycle w from cycle w+1. A register
is pending from the acceptance of an operation that writes it until W+1 cycles
after the credit of the beat that writes it, and an operation whose first
source beat would come before that is not accepted. An operation's reads
always precede the FMA writes of later operations, so only read-after-write
hazards need checking.

The credit count that sustains back-to-back widening operations follows from
the timing. An operation accepted at a has its destination beats at a+16 to
a+23 and its credits back at a+16+R to a+23+R, where R is the FMA lanes'
return delay, and they can be used from the next cycle. R may be 0, so a
credit may be on ``fma_credit`` in the cycle of its own beat. At the
acceptance of each operation, 8 cycles after the previous one, the two
previous operations hold all their 16 credits and the third holds 3 (R = 2),
so 8 + 16 + 3 = 27 credits sustain the rate. In general the count is
O + R + 21, and the workload runs with R = 2 and 27 credits. With fewer
credits (at least 8) every operation completes correctly at a lower rate.

5.4 Credit guard
----------------

The count never exceeds ``FMA_CREDITS``. An operation accepted in cycle a
takes its credits from the count at the end of a+1. A credit on
``fma_credit`` in cycle x is judged in x+1 against the count at the start of
that cycle, before any reservation that x+1 makes. If the count stands at
``FMA_CREDITS`` then, no credit is reserved and the credit is extra: it is
dropped, it releases no pending write, and it sets the sticky
``CREDIT_ERROR`` bit at the end of x+1. An operation whose credits are taken
in x+1 reserves its beats from ``FMA_CREDITS`` as if no credit had come. A
credit driven in the acceptance cycle a, or in a-1, is therefore judged
before that operation's reservation. Only a core reset clears
``CREDIT_ERROR``.

An extra credit that arrives while credits are reserved looks like a due one.
It is counted, and from then on the count stands one above the credits
really free and the scoreboard releases each pending write one credit early.
Until a credit is dropped, a register can be read before the FMA lanes write
it, and an operation can be accepted one credit short, so that the FMA lanes
receive a beat that they gave no credit for. The error shows only when the
count would pass ``FMA_CREDITS``, which is once every reserved credit has
returned: the last due credit is then dropped, which restores the count and
the scoreboard and sets ``CREDIT_ERROR``. Under continuous traffic that can
be long after the extra credit. The guard therefore bounds the count and
reports every extra credit, but it cannot protect the beats between an extra
credit and the drop that answers it.

The core leaves reset through its reset synchronizer (section 6.2). Credits
driven in the cycle in which ``rst_n`` rises and in the cycle after it are
ignored. The first credit judged is one driven in the second cycle after the
rise or later. One driven in the second cycle may be judged or ignored, and
every later one is judged. The first credit that the core judges after a reset
finds the count at ``FMA_CREDITS``, because no operation can be accepted
before the configuration has arrived, so it is dropped and sets
``CREDIT_ERROR``.

``CREDIT_ERROR`` reaches the ring in the counter snapshot (section 7.2) and
reads as ``STATUS`` bit 7. The outcome of each case in which an extra credit
meets another request, in this release and in release 1.0, is given in
*eupheme-opn interface*, section 4.

Release 1.0 counts every credit. An extra credit at a full count lifts the
five-bit count above ``FMA_CREDITS``, and it also moves the scoreboard's read
pointer one entry ahead of its writes. The sequencer then accepts operations
without credits, and after four more extras with no acceptance between them
the count wraps to zero, and operations with more destination beats than the
count are never accepted again. Only the simulation assertions
``credit_overflow`` and ``credit_without_write`` report it.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The clocks are listed in the table below. They are asynchronous to each other.

.. table:: Clocks

   ============  ============  ====================  ====================  ===========================
   Clock         Port          ``func`` period       ``shift`` period      Domain
   ============  ============  ====================  ====================  ===========================
   ``clk``       ``clk``       0.893 ns              10 ns                 everything but the ring
   ``ring_clk``  ``ring_clk``  5 ns                  10 ns                 ring stations
   ============  ============  ====================  ====================  ===========================

In the speed grade of section 10 the ``func`` period of ``clk`` is 0.833 ns.

6.2 Resets
----------

Each domain has its own reset port, ``rst_n`` and ``ring_rst_n``. Both are
asynchronous, active low, and pass through a two-stage synchronizer of their
own clock. A reset must be low for at least two periods of its own clock to
act for certain. A shorter pulse may be ignored, and the domain then keeps
its state. Every register that has a reset uses a synchronous one. The core
reset reaches the four partitions through a pipeline of equal depth, so they
leave reset in the same cycle. Each domain sees the other's reset through a
two-stage synchronizer.

A core reset cancels every accepted operation. The register file stops
presenting their source beats in the cycle in which ``rst_n`` falls, and the
FMA lanes discard their beats. Beats already in the partitions can still leave
up to four cycles after ``rst_n`` falls. A core reset clears the sequencer
(the operation register, credits, plans, scoreboard and balances), the
partitions' valid bits and queues, the conflict counters, and the core's copy
of the configuration, which returns to the reset values of the ring registers.
``op_ready`` stays low during the reset and afterwards until the partitions
have left reset and the configuration has arrived. The core raises a
configuration request at its reset and holds it until the ring has answered it
through the handshake after the reset has ended, so a core reset of any length
that the core recognizes leads to a new transfer. While the core is in reset
the ring keeps working: register reads and writes complete normally, and a
counter snapshot request is answered at once with the not-ready bit.

A ring reset clears the ring registers to their reset values and holds
``ring_out`` at zero; frames that arrive during it are lost. The core keeps
its configuration and keeps working. When the ring reset ends, the ring sends
its whole configuration to the core again, so the core takes the reset
values. A transfer in flight at a ring reset delivers either the old complete
value or none, because the transfer register holds its value until the core
has copied it.

An operation presented in the first cycle after the core reset ends is not
accepted before the configuration is in place, and is accepted normally then.
A frame whose command byte enters ``ring_in`` at the third ``ring_clk`` edge
after ``ring_rst_n`` rises, or later, is answered normally. A byte taken at
the first edge is lost, and one taken at the second may be lost or answered.

6.3 Modes
---------

The modes are ``func`` and ``shift``. In ``shift`` ``scan_en`` and
``test_mode`` are 1 and both clocks run at 100 MHz. ``test_mode`` bypasses the
reset synchronizers and opens every clock gate through its test pin. Scan is
full scan with clock gating. A chain holds at most 250 flip-flops and stays
inside one partition or the spine, and no chain mixes the two clocks. In the
RTL the scan outputs are tied low; the chains are inserted after placement.

7 Control ring
==============

7.1 Frames and registers
------------------------

The ring's frames, stations and registers are defined in
*eupheme-opn interface*, section 3. The ring domain owns the configuration
(``BANK_MAP`` and ``ROUND_MODE``); the core holds a copy, and the conflict
counters live in the core domain.

7.2 Configuration transfer
--------------------------

A write to ``BANK_MAP`` or ``ROUND_MODE`` updates the ring register and starts
a transfer of both registers to the core. A ``BANK_MAP`` value that names one
bank for three or four slots is refused: the register keeps its value and
``MAP_REFUSED`` is set until the next legal ``BANK_MAP`` write. A refused
write starts no transfer.

The transfer is a four-phase request and acknowledge handshake with two-stage
synchronizers. The transfer register is loaded only while no transfer is in
flight and holds its value until the acknowledge returns. The core copies the
data into its own register on the first synchronized request and
acknowledges at once. A write that arrives during a transfer is sent by the
next one.

While the ring sees the core in reset, no transfer starts, and a request
already raised is dropped with its transfer kept pending. The core copies
only a request that it sees rise after its own reset has ended; a request
that was already high then is acknowledged without a copy. Once the ring sees
the core running, it loads the transfer register with the current ring
registers and sends them, and only that copy answers the core's request and
makes the configuration valid. Dropping a request is safe because two core
clock periods (1.8 ns) are shorter than one ring clock period (5 ns); the
handshake requires that ratio in ``func``. ``CONFIG_BUSY`` reads 1 while the
ring sees the core in reset or does not see it ready, so that no ``STATUS``
read shows ``CORE_READY`` and ``CONFIG_BUSY`` both clear between a core
reset and the return of the configuration. A core reset that holds no ring
clock edge reaches the ring only through the core's ready bit and request,
which cross in synchronizers of their own.

The core applies a new default rounding mode at once; it affects operations
accepted later. A changed bank map is held pending: ``op_ready`` stays low
until every accepted operation has finished its reads and their stall reports
have arrived (four cycles after the last read), and the new map then applies
in all four partitions in the same cycle.

A write to ``SNAPSHOT`` requests, by the same kind of handshake, a copy of the
four conflict counters, the mismatch bit and the credit error bit, which the
core takes on the first synchronized request. The ring captures the copy on
the synchronized acknowledge, a few ring cycles before ``SNAP_DONE``
rises, and reads of ``CONFLICTS_0..3`` and of ``PLAN_MISMATCH`` and
``CREDIT_ERROR`` in ``STATUS`` return the last captured values. A ring reset
clears them, and the next snapshot reads the core's bits again. A core reset
clears the core's bits. A snapshot that the ring started before it saw the
core reset can still complete during the reset and capture the cleared bits.

From release 1.3 a write to ``SNAPSHOT_CLEAR`` requests a snapshot that also
clears the counters and both bits in the core (section 12).

8 Floorplan
===========

8.1 Outline
-----------

The layout is one row, A B, spine, B' A', and each partition spans the full
core height. The plan's first outline followed from 22,000 cells of about
0.14 um2 and four SRAMs of 234 um2 at 54% utilization. The outline measured
from the synthesized partition (16,202 cells and 3,170 um2 with its SRAMs,
run r08) replaces it, as given in the table below.

.. table:: Outline

   ===============================  ======================  ==========================
   Item                             First figure            Measured (run r08)
   ===============================  ======================  ==========================
   Partition                        59.6 um by 125.3 um     51.408 um by 118.800 um,
                                                            54.1% at synthesis
   Spine                            about 38 um wide        38.016 um
   Channel between neighbours       about 4 um              9.696 um (at most 12 um)
   Die                              about 292 um by 127 um  283.392 um by 123.120 um
                                                            (34,891 um2, 2.30 to 1)
   ===============================  ======================  ==========================

The die keeps the 2.3 to 1 aspect that matches the lane pitch of the
neighbouring rows, so the channels take the width that the smaller
partitions leave.

The RTL and this outline are frozen at commit 3dae8c7.

The partition's width is a multiple of 0.432 um and its height a multiple of
2.16 um, so that a mirrored copy keeps its cells on sites and its pins on the
M1, M3 and M5 tracks.

8.2 Partition
-------------

The four SRAMs stand in one column along the outer edge, flipped so that
their pins face the spine. The staging write and read data registers sit in a
band along the SRAM pins. The intake registers lie in the north band under
their lanes' pins, the exchange registers along the spine edge, the
conversion units across the whole free width of the southern two thirds, and
the output registers in the south band. Conversion is more than half of the
partition's cells, and the outer lane's half beside the SRAM column cannot
hold its share at the target density, so the placement spreads both lanes'
conversion over the whole width and keeps each region's density near 60%.

Source and FMA pins are on M5 on the north and south edges, each lane's bits
above or below its lane. Every other pin is on M4 on the spine edge, with the
clock and reset in the middle. The partition routes M1 to M5. Its grid is M1
and M2 rails under M5 straps, which also strap the SRAMs' M4 supply stripes,
and its supply pins are the M5 straps.

8.3 Top
-------

The spine holds the sequencer and the ring at its north end beside their
ports, the shuffle station along its full height facing the partitions'
exchange pins, and the credit counter at its south end. The exchange wires of
A and A' cross B and B' on M6 and turn down on M7. Nothing is placed over a
partition, so those wires carry no repeaters, and the top's buffers stand in
the channels. The top routes signals up to M7, and M8 and M9 carry a power
mesh that reaches the partitions' M5 straps and the spine's rails through via
stacks. The M9 straps are the top's supply pins: fourteen pairs, 1.6 um wide
at a 21.0 um pitch, span the die with equal margins. M8 straps, 0.8 um wide
at a 3.6 um pitch, feed every M5 strap below them once every 3.6 um.

9 Budgets
=========

9.1 Paths between the levels
----------------------------

Cycles T+1 to T+4 of the pipeline cross between a partition pin and a spine
register with no logic on the way. Such a path has 718 ps after the 30 ps
setup uncertainty, 100 ps of skew and 45 ps (5% of the period) of on-chip
variation. It is split 251 ps inside the partition, 215 ps on the top-level
wire and 251 ps inside the spine. The partition's own constraints therefore
give its spine-side ports an input and output delay of 893 - 30 - 251 =
612 ps. Setup binds in A and A', whose exchange wires are the longest, and
hold binds in B and B', whose wires to the spine are a few microns long. The
one set of partition budgets carries a minimum delay that covers B's hold and
a maximum that covers A's setup. Every budget of the partition, at every
edge, follows the flat relation that the four instances see: each minimum
lies at least 6 ps below the earliest flat arrival, so that the 4 to 6 ps by
which hold inside a block reads worse flat stays in the block, and each
maximum lies at least 8 ps above the latest (*eupheme-opn timing
constraints*, section 5.3). Flat timing with each instance's parasitics
checks both in all four instances at SS and FF.

The partition's clock latency is its insertion from its ``clk`` pin to the
mean arrival at its own registers. The top's tree reaches the four ``clk``
pins within 10 ps of each other, so that this one latency and one set of
budgets serve all four instances.

9.2 Clock, power and cell budgets
---------------------------------

The remaining budgets are shared between the levels as given in the table
below.

.. table:: Budget split

   ==========================  ========  ============  ============  =========================
   Item                        Limit     Top           Partition     Note
   ==========================  ========  ============  ============  =========================
   Clock insertion             600 ps    300 ps        300 ps        Root to every flop and
                                                                     SRAM clock pin; the four
                                                                     partition clock pins
                                                                     within 10 ps
   Skew                        100 ps    30 ps         50 ps         20 ps margin
   Static IR drop per rail     2%        1.5%          0.5%          The drops add
   Hold buffers                10%       10%           10%           Of cell area, each level
   SLVT share                  35%       35%           35%           Of cells, each level
   ==========================  ========  ============  ============  =========================

Skew is the spread of the clock arrivals over a set of sinks at one bound,
early or late, whichever is wider. The two bounds at one pin differ by up to
23 ps at the slow corner because the kit's Liberty gives each pin a range of
capacitance. That difference is carried by the timing checks themselves and
is not counted as skew.

The top is fed over its M9 supply pins, and each partition over its own M5
supply pins. Of the 2% of static drop allowed on each rail, 1.5% is the
top's share, measured from the M9 pins to the partitions' M5 pins and to
the top's own cells, and 0.5% is the partition's, measured from its M5 pins
to its cells. The two are added at every instance. Each SRAM is assumed to
draw 1.8 mW at full activity, and the figure is an estimate.

The SRAM macro needs 50 ps of hold at every corner and its clock pin is reached
by a different part of the tree than the registers beside it. Its inputs are
driven straight from registers, so hold padding only spends setup slack. An
earlier clock tap for the SRAMs is used only within the partition's 50 ps
share of the skew. Each SRAM's clock pins are driven by a buffer of their
own, tapped from the ungated tree for a lead of 20 ps over the registers'
mean arrival at the slow corner. In revision B the buffer drives the SRAM's
two port gates, and the tap counts the gate's delay (section 13.3).

The SRAM Liberty view is typical only, so it carries a 10% derate, and every
figure that rests on it is an estimate.

10 Speed grade 1.20 GHz
=======================

10.1 Function and implementation
--------------------------------

The speed grade runs ``clk`` at 833 ps (1.20 GHz) with the function of
release 1.1, the credit guard of section 5.4 included. Sections 1 to 8 hold
for it unchanged, apart from the period. The latency stays at 13
cycles, a widening group on four registers still delivers its destination
beats in 8 cycles, and the parameters, the partition and spine logic, the
ring, the resets and modes, the outline, the floorplan, the pins and the four
instances are those of release 1.1. Two core clock periods (1.67 ns) are
still shorter than one ring clock period (5 ns), as the configuration
handshake of section 7.2 requires.

Both levels are implemented again from the RTL at the new period, not as an
ECO on the layouts of release 1.1. The grade's sources are release 1.0's RTL
and bench with the release 1.1 patches (``eco/rtl.patch`` and
``eco/bench.patch``) and the grade's own ``grade/assertion_arming.patch``
applied by ``grade/grade.mk``, so the testbench and reference model that
judged release 1.1 judge the grade unchanged. The levels
are signed off as ``opn_pair_1200`` and ``opn_top_1200``. ``make GRADE=1200``
builds them in ``build/opn_pair_1200`` and ``build/opn_top_1200``, beside the
1.12 GHz releases, which build as before.

10.2 Clock and power
--------------------

The values in which the grade differs from the 1.12 GHz releases, apart from
the partition's port budgets of section 10.3, are given in the table below.

.. table:: Speed grade values

   ==================================  ============  =================
   Item                                1.12 GHz      1.20 GHz
   ==================================  ============  =================
   ``clk`` period in ``func``          0.893 ns      0.833 ns
   SRAM power at full activity, each   1.8 mW        1.93 mW
   Partition sign-off configuration    ``opn_pair``  ``opn_pair_1200``
   Top sign-off configuration          ``opn_top``   ``opn_top_1200``
   ==================================  ============  =================

The SRAM figure is the 1.8 mW of section 9.2 scaled with the clock from
1.12 to 1.20 GHz, and it remains an estimate. Each sign-off configuration
includes the locked limits file of its own name. The partition's limits
differ from those of the 1.12 GHz releases in the period and the SRAM power
alone. The top's limits differ in the period alone and hold no SRAM figure,
because the top counts each partition with the power of the partition's own
sign-off run. The 1.93 mW therefore reaches the top's drop only through the
partition currents that the top's grid-share check draws from that run
(*eupheme-opn project checks*, section 7).

10.3 Budgets
------------

The clock, power and cell budgets of section 9.2 are unchanged. Clock
insertion stays at 600 ps, split 300 ps top and 300 ps partition, skew at
100 ps, split 50 ps partition, 30 ps top and 20 ps margin, and static IR drop
at 2% per rail, split 0.5% partition and 1.5% top. Hold buffers stay under
10% of the cell area and SLVT cells at most 35% of the cells at each level.
The partition's utilization at synthesis is held to 54% in the grade as
well, in the outline of section 8.1.

The top-level port budgets (*eupheme-opn interface*, section 1) are
unchanged as well: 360 ps at the register file and FMA ports, 400 ps at
``fma_credit``, 450 ps at the operation port and 2.0 ns at the ring. A port
budget stands for the neighbour's clock-to-output and its wire to the pin, or
for the wire and setup behind the pin, and neither scales with the period.
The 60 ps that the grade takes from the period therefore falls on the logic
inside the blocks. For the same reason the partition keeps its budgets on the
north and south edges and every minimum.

A path between a partition pin and a spine register (section 9.1) has
833 - 30 - 100 = 703 ps after uncertainty and skew. On-chip variation is
counted at 5% on the data path and on the parts of the launch and capture
clock paths that are not shared, these taken at the insertion of 317.6 ps
measured in run r28. That is about 65 ps, and about 638 ps are left. The split of section 9.1 no longer
fits, so the grade splits the path by direction, as given in the table below
and derived in *eupheme-opn timing constraints*, section 9.

.. table:: Partition-to-spine path at 833 ps

   ====================  =========  ========  ============  ==========================
   Direction             Partition  Top wire  Spine         Partition port maximum
   ====================  =========  ========  ============  ==========================
   Spine to partition    251 ps     215 ps    about 172 ps  552 ps in
   Partition to spine    281 ps     215 ps    about 142 ps  522 ps out
   ====================  =========  ========  ============  ==========================

The input maximum of 552 ps applies to ``exchange_in_data``, ``seq_valid``,
``seq_command``, ``config_bank_map`` and ``rst_n``, and in ``func`` to
``scan_in``. The output maximum of 522 ps applies to ``exchange_out_data``
and ``status_conflict``, and ``scan_out`` in ``func`` keeps the input side's
552 ps. The send side needs at least 281 ps inside the partition, because
``exchange_out_data`` carries the hold padding that its -70 ps minimum needs
for B. The top-level wire keeps 215 ps in both directions, because A's wire
over B on M6 carries no repeaters. The budgets follow the flat relation of
section 9.1, and flat timing of all four instances at 833 ps checks them.

Timed at 833 ps, release 1.1's layouts would miss setup. The partition's
sign-off setup slack of +19.1 ps (run r28) and the top's +50.5 ps, on the
path from the credit count through the guard to the scoreboard (run r30),
fall by 60 ps to -40.9 ps and -9.5 ps. The partition's skew already takes
42.6 ps of its 50 ps share (run r28), so the clock tree has little to give.
The period is closed on the layout first, by Vt assignment within the SLVT
share, sizing, placement and synthesis settings. The four instances share
one netlist, so an SLVT swap made for A's setup lands in B too, where hold
binds, and it raises the partition's drop toward its 0.5% share. The
partition's drop of 0.436% in run r28, scaled with the clock, is about 0.47%
before any upsizing. A path that the layout cannot close is retimed in the
RTL without changing the latency, as a patch in ``grade/`` on release 1.1's
sources with its timing report as the reason. The credit guard path is the
first candidate.

Both levels were implemented again from release 1.1's RTL at 833 ps (run
r31). Every path class inside the partition kept over 27 ps except the
send side of the spine edge, where the hold padding for B's -70 ps minimum
takes most of the 281 ps. That padding is made of SLVT buffers at the grade,
whose slow-corner delay is a smaller multiple of their fast-corner delay
than that of RVT buffers. At the top, the credit guard path closed once the
spine was placed from the RTL, and M6 and M7 over the partitions keep no
global-route reserve, so that the exchange wires to A' cross B' without
overflow. No RTL path needed retiming, so the grade's logic is release 1.1's.
Its sources differ from release 1.1's only in the arming of the RTL checks
(``grade/assertion_arming.patch``): they arm after three cycles of reset in
a row, because the reset reaches each module through registers that power up
at random (*eupheme-opn verification*, section 9).

11 Spare cells
==============

11.1 Base revision with spares
------------------------------

Release 1.3 gives the 1.20 GHz grade spare cells in both levels, so that a
functional change after tape-out can be made in metal alone. Both levels of
the grade are laid out again from the RTL of section 10 (release 1.1's
sources with ``grade/assertion_arming.patch``) with the spare cells added,
and are signed off under their names ``opn_pair_1200`` and
``opn_top_1200``. The logic of the design does not change. The first change
made on the spares is the snapshot with clear of section 12.

The spares are 2% of each level's logic cells as measured in run r32, in
clusters of ten cells and a tie cell. The figures of each level are given
in the table below. The spine holds more than 2%, so that its north end has
twice what the change of section 12 takes there.

.. table:: Spare cells per level

   =======================================  ==============  ==================
   Item                                     Partition       Spine
   =======================================  ==============  ==================
   Logic cells (r32)                        15,940          9,226
   Spare cells planned, 2%                  about 320       about 185
   Spare cells placed                       320 (2.0%)      240 (2.6%)
   Clusters on the grid                     20 (5 by 4)     8 (2 by 4)
   Clusters added at the control logic      12              16
   Grid pitch, x by y                       7.1 by 24.7 um  28.0 by 27.7 um
   Spare flip-flops on ``clk``              32              22
   Spare flip-flops on ``ring_clk``         none            2 (at least 2)
   =======================================  ==============  ==================

11.2 Cluster
------------

Each cluster holds ten spare cells and one tie cell, as listed in the table
below.

.. table:: Spare cluster

   ==========================  =====  ====================================================
   Cell                        Count  Use in a change
   ==========================  =====  ====================================================
   ``SDFHx1_ASAP7_75t_L``      1      New state bit, the design's scan flip-flop
   ``INVx2_ASAP7_75t_R``       2      Inversion of a flip-flop's ``QN``, a select
   ``BUFx2_ASAP7_75t_R``       1      Fan-out or a long wire
   ``NAND2xp5_ASAP7_75t_R``    1      Decode
   ``NOR2xp33_ASAP7_75t_R``    1      Decode
   ``AND2x2_ASAP7_75t_R``      2      Clear or enable of a register bit
   ``AOI21xp5_ASAP7_75t_R``    1      Set and hold of a flag
   ``AO22x1_ASAP7_75t_R``      1      Two-input multiplexer, with the inverter
   ``TIELOx1_ASAP7_75t_R``     1      Ties every spare input and the flip-flop's D
   ==========================  =====  ====================================================

The make-up follows from what a small change to the control logic is made
of. Such a change clears or enables a register bit under a new condition,
selects between two sources, decodes a new address or command, or adds a
flag or a state bit. In the kit a bit is cleared by an AND with the inverted
condition, and every flip-flop of the design gives ``QN`` alone, so AND2 and
the inverter are the kinds a change takes most and a cluster holds two of
each. The kit has no two-input multiplexer cell, and an AO22 with an
inverter on its select forms one. NAND2 and NOR2 decode, AOI21 sets and
holds a flag, the buffer drives a wider fan-out or a long wire, and the
flip-flop holds a new bit.

A counter is cleared through its reset rather than bit by bit. The
synchronous core reset enters the next-state gate of each counter bit at
one or more inputs, and those inputs move to a counter reset that is also
active in the clearing copy cycle. The change of section 12 therefore takes
about 40 gates, not the 28 AND2 gates of a bit-by-bit clear.

The gates are RVT, the functional mix of the design, so that a change keeps
its Vt mix. The flip-flop is LVT, like every flip-flop of the design, and
like them it has only the inverted output ``QN``, so that it inverts the
pattern of its chain.

A spare cell is named ``spare_NNN_KIND`` followed by its index in the
cluster, where ``NNN`` is the cluster's number within its level, in three
digits (``spare_017_and2_1``). The tie cell of that cluster is
``spare_017_tie``.

11.3 Placement
--------------

The clusters stand on a regular grid over each level's core area. Further
clusters stand at the control logic, where a change is most likely: in the
partition at the intake and the bank scheduler, in the spine at its north
end with the ring stations, the conflict counters and the sequencer's flags.
At least two spare flip-flops of the spine are on ``ring_clk`` and lie within
20 um of the ring stations. Every other spare flip-flop is on ``clk``.

A spare stage of the layout flow runs after global placement and before the
scan stitch and legal placement. It finds the places of the grid over the
level's cells, and the control logic by the prefixes of its register names,
and puts each cluster there in two rows centred on its point. It ties the
spare inputs, sets the spare gates ``dont_touch``, connects each spare
flip-flop's clock to the ungated root net of its domain and its scan enable
to the domain's scan enable, and leaves its D input tied. The clock tree
then makes each spare flip-flop a sink of an ungated leaf, and the scan
stitch puts it into a chain of its domain. In the partition the placer then
spreads the cells around the clusters again, which the legalizer alone did
at a cost of 17 ps on the send side. In the top the legalizer alone makes
room, because spreading again moved the sequencer's registers at the north
end, and their wires to A then crowded the strip above the partitions.

Before the base revision is routed, the plan is checked against the change
of section 12 on the placed top (``make GRADE=1200 eco13-plan``). The
change's own edit script runs there and stops after choosing its spares:
each gate of the change must take a spare of its kind within 30 um of every
pin it joins, and as many spares of each kind must be left free within
30 um of the change's pins of that kind for a later change. The result is
given in the run record of the release.

11.4 Tie-offs and spare flip-flops
----------------------------------

Every input of a spare gate is tied low by its cluster's tie cell, and every
output is left open. The spare gates are ``dont_touch``, so that the
optimization and repair steps of the flow neither resize nor remove them.

The spare flip-flops are members of a clock domain from the base revision
on. Each is clocked from an ungated leaf of its domain's tree and stitched
into a scan chain of that domain, with its D input tied. A change uses one by
rewiring D and ``QN`` alone, and the clock tree and the chains stay as they
are. A flip-flop without a clock would need a new branch of the tree, which
a change in metal alone cannot make.

11.5 Counts and shares
----------------------

The spare flip-flops count in the limit of 250 flip-flops a chain (section
6.3) and in the clock insertion and skew of section 9.2. With one a cluster
they add 32 flip-flops to the partition's 24 chains, and 24 to the spine's
18 chains (22 on ``clk``, 2 on ``ring_clk``), against the longest chains of
136 and 188 flip-flops in run r28.

The SLVT share and the hold-buffer share (section 9.2) are held to their
limits on the functional cells alone, and are also given with the spares
counted. The spares hold neither SLVT cells nor hold buffers, so counting
them would lower both shares with no change to the logic. The spares count
in the cell area, the utilization and the power of their level.

12 Snapshot with clear
======================

12.1 Reason
-----------

The four conflict counters saturate at 255, and ``PLAN_MISMATCH`` and
``CREDIT_ERROR`` are cleared only by a core reset (sections 5.2 and 5.4).
After the first 255 stall cycles of a pair, or after the first error, a
snapshot therefore tells the ring nothing new until the core is reset, and
a core reset cancels every accepted operation. Release 1.3 adds a snapshot
that also clears the counters and both bits, so that each snapshot reads
the events since the last clearing one.

12.2 Operation
--------------

A write of any data to ``SNAPSHOT_CLEAR`` (ring address 0x8) is answered as
a write to ``SNAPSHOT``, and once accepted it requests a clearing snapshot.
In the core clock cycle in which the core copies the four counters,
``PLAN_MISMATCH`` and ``CREDIT_ERROR`` into the snapshot hold register (its
copy cycle), it also clears them. The copied values reach the ring as those
of any snapshot. A write to ``SNAPSHOT`` keeps its meaning and clears
nothing. The frames, and the outcome wherever a clearing snapshot meets
another request or a reset, are given in *eupheme-opn interface*, sections
3 and 4.

The events of the copy cycle itself belong to the new window. A conflict stall
of pair p that its counter counts in the copy cycle (section 4.3) is not in
the copied count, and the counter holds 1 after the copy. A plan mismatch or a
dropped credit in the copy cycle is not in the copied bit and sets the bit
again. Every stall cycle and every error event is therefore counted in exactly
one snapshot window, and counts are lost only where a counter reaches 255
within one window, as before.

12.3 The clear bit across the clocks
------------------------------------

The clear bit is a ``ring_clk`` register. While no snapshot is in flight it
takes, at every ring cycle, whether the byte at station 0 is a command for
``SNAPSHOT_CLEAR``. From the accepting write until the snapshot ends
(``SNAP_BUSY`` low again) it holds, so it keeps the accepting write's bit
through the whole handshake. No write is accepted while a snapshot is in
flight, and the request is launched at least one ring period after the
accepting write. The core reads the bit only in its copy cycle, qualified
by the synchronized request.

The core reads the bit at the end of its copy cycle, at most four core
periods after the launch: up to one period until the first synchronizer
stage samples the request, one more where that sample resolves late, the
second stage and the copy cycle. At 833 ps that is 3.3 ns, or about 3.5 ns
with the difference of the clock arrivals. A ring reset acts at
``ring_clk`` edges through the ring's reset synchronizer, so it reaches the
ring's registers no sooner than one ring period (5 ns) after a launch.
During a ring reset no frame is accepted, and after it a new snapshot is
launched only once the core's acknowledge of the aborted one is seen low
(section 7.2). The bit is therefore stable whenever the core can read it,
and it has no reset.

12.4 Resets
-----------

A core reset leaves the core side of the snapshot handshake alone (section
7.2), so a launched clearing snapshot completes through it. The reset holds
the counters and both bits at zero, so a clear during it changes nothing that
the reset has not cleared, and after it the counters count from zero. A core
reset of any length that the core recognizes is seen by the ring through the
configuration request that the core raises at its reset and holds until the
ring answers it (section 6.2).

A ring reset between the launch and the ring's capture clears the ring's
captured values, and the ring does not capture this snapshot, while the
core still copies and clears. The window's counts are then lost, never
counted twice, and the next snapshot starts from the cleared counters. The
outcome at each point of the handshake is given in *eupheme-opn interface*,
section 4.

12.5 Change in metal
--------------------

The change is an RTL patch on the grade's sources (``eco_1200/rtl.patch``).
Station 0 answers a frame for 0x8 as one for ``SNAPSHOT`` and restores the
address 0x8 in the command byte on ``ring_out``. The clear bit follows the
command bytes while no snapshot is in flight and holds from the accepting
write, without a reset. The core's copy cycle with the bit set
gives a one-cycle clear to the counters, ``PLAN_MISMATCH`` and
``CREDIT_ERROR``, and keeps the copy cycle's own events. All of it lies in
the spine's ring and sequencer, so the partition with spares is used as it
is.

The change is made on the routed database of the grade's top with spares,
by a scripted stage of the flow, and uses spare cells alone. No cell is
added, removed, moved or resized, and the fill stays, so the base layers are
unchanged and only metal and via layers differ. The clear bit is held in one
of the ring-clock spare flip-flops beside the ring stations, which is
already a sink of the tree and a member of a ring chain.

The ECO's sign-off configuration ``opn_top_1200_eco`` includes the locked
limits of ``opn_top_1200``. Its ``[frozen]`` table starts at the grade's
routed top, keeps the base layers, the pins, the pin order, the outline and
the clock tree, and holds every routing layer that the change does not
need, M6 and M7 over the partitions and the supply layers at least.

13 Revision B of the 1.20 GHz grade
===================================

13.1 Reason
-----------

Release 1.3's base draws 45.5 mW a partition and 191.6 mW for the block on
the workload, and the sixteen SRAMs make up 138 mW of it (run r35). Each
SRAM's Liberty view charges 6.49 mW of internal power at its clock pins,
``rclk`` and ``wclk``, at every edge whatever ``ren_in`` and ``wen_in`` are.
In the workload every bank is written and read in 46.8% of the cycles,
because a widening source beat is followed by an empty cycle (section 4.3)
and a widening destination beat reads two of the four banks. Revision B
clocks each SRAM port only in the cycles in which it is enabled. Function,
latency, throughput, ports, pins, outline, floorplan and periods are those
of release 1.3 with ``SNAPSHOT_CLEAR`` (section 12), which revision B has in
its RTL.

13.2 SRAM port gates
--------------------

Each SRAM port has a clock gate of its own in the SRAM wrapper
(``opn_sram_bank``). ``wclk`` is gated by the registered write enable and
``rclk`` by the registered read enable, the same register outputs that
drive ``wen_in`` and ``ren_in``. A gate's enable therefore comes straight
from a flip-flop and has nearly the whole cycle. A port that is not enabled
does nothing at an edge, so every port operation is unchanged. The read data
holds between reads, in the macro and in the design's use of it, because
the read data registers load only in the cycle after a read (section 4.3).
The test pin of every gate is ``test_mode``, as for the design's other
gates.

A gate drives the SRAM's 25 fF clock pin directly. The design's own gate
(ICGx1) would give about 314 ps of slew at the slow corner there, beyond the
SRAM's 227 ps limit and the clock slew limit, so the SRAM port gate is a
wrapper of its own (``opn_sram_clock_gate``) on the kit's ICGx8DC, with
about 36 ps of delay and 43 ps of slew at the slow corner. The two gates of
an SRAM stand in the first free sites east of its halo, on the rows of its
clock pins, and are fixed from global placement on.

13.3 Clock tap
--------------

The tree builder places the SRAM clocks too early (section 9.2), so the
gates' clock inputs leave the clock net while the tree is built. Each SRAM
then gets one clock buffer for its two gates, driven from a net one to
three levels above the leaf buffer nearest the gates, directly or through a
second clock buffer, whichever net and buffer sizes bring the later SRAM
clock pin nearest its planned lead of 20 ps before the registers' mean
arrival at the slow corner, with the gate's delay counted. The choice is made on placement estimates and made
again on global routes, because a trunk net's placement estimate was up to
10 ps off once routed. The SRAM pins so stay within the partition's 300 ps
insertion and 50 ps skew shares, and the 50 ps SRAM hold is closed by the
hold repair that follows, within the hold-buffer share.

The spare flip-flops (section 11.4) also leave the clock net while the tree
is built, and each then joins the nearest leaf net of its domain's ungated
tree, at both levels. As sinks of the tree builder they had stretched the
spine's tree by 13 ps of insertion and 5 ps of spread in release 1.3, which
took the top's hold margin from 7.8 ps to 3.9 ps (run r36).

13.4 Estimate and goals
-----------------------

The workload of 300 widening operations writes and reads each bank 1,200
times in about 2,557 cycles (activity 0.47). Each gated clock pin then
saves about 1.7 mW, or 13.7 mW a partition, which leaves about 31.8 mW a
partition and about 137 mW for the block, with each gate adding a few
microwatts. The sign-off goals of revision B are 34.0 mW for the partition
and 146.5 mW for the top, on the locked workload. The partition goal lies
about 7% above the estimate, for the gates, their tree and the new
implementation, and is missed if two of the eight gates do not gate. A gate
held open is a power fault, not a function fault: the power goal finds it,
and the bench does not.

The logic of a partition draws about 11.3 mW and that of the spine about
9.65 mW. The largest registers clocked at every edge are the two lane
converters' stages (586 registers, 1.43 mW) and the output register. Gating
the converters' two stages by a valid bit carried beside them was tried
(run r36): their registers fell by 0.09 mW, but the gated branches took 38
more clock buffers and the closure more logic, and the partition rose from
31.74 mW to 32.06 mW with 14.5 ps less setup slack in the flow. Revision B
therefore adds no logic measure. The SLVT share is not spent on power.

14 Derivative W
===============

14.1 Reason and outline
-----------------------

Derivative W is revision B of the 1.20 GHz grade (section 13) laid out
again for a row of 324.000 um by 108.000 um, 3.0 to 1, which stands between
a register file row and an FMA row of a wider lane pitch and a lower row
height than the main design's. Its RTL, synthesized netlist, periods,
ports, lane order, spares, SRAM port gates and power goals are revision B's,
and so is every limit but the die area. The floorplan, the pins, the power
grid, the clock tree, the budgets across the boundary and the closure are
new, and this section gives them. The partition keeps the pin sides and
layers of revision B for every pin but the scan and test pins (section
14.3).

The main design keeps the 2.3 to 1 outline of section 8.1, and releases 1.0
to 1.4 build as before. W is a derivative, and its 3.0 to 1 outline is a
requirement of its own. Its sign-off configurations are ``opn_pair_wide``
and ``opn_top_wide``, whose locked limits are revision B's with die-area
goals of 6,085 to 6,140 um2 for the partition and 34,990 to 34,995 um2 for
the top. ``make GRADE=wide`` builds them into ``build/opn_pair_wide`` and
``build/opn_top_wide``.

The outline follows from the die. The partitions span the core height,
which is the die less 2.16 um above and below, so each partition is
103.680 um high and its core 101.520 um. Revision B's cells and SRAMs take
about 3,189 um2 at synthesis, 54.1% of its 50.544 um by 116.640 um core. At
a core height of 101.52 um the same share needs a core about 58.1 um wide,
which on the 0.432 um step gives a partition of 58.752 um (54.3%) or
59.184 um (53.9%). W takes 59.184 um, which leaves room for the two SRAM
columns and the band between them (section 14.2). The spine keeps its area
at the lower height and is 43.632 um wide. With side margins of 0.432 um,
each channel is (324.000 - 0.864 - 4 x 59.184 - 43.632) / 4 = 10.692 um,
10.656 um on the 0.048 um M5 grid, within the limit of 12 um. With
58.752 um partitions it would be 11.088 um, and a spine narrower than about
40.1 um would then push a channel past 12 um. The 0.144 um that the grid
leaves over goes to the half-pitch shift of the mirrored copies (0.024 um)
and to the east margin, which is 0.552 um. The figures are given in the
table below, W's from run r38.

.. table:: Outline of derivative W (run r38)

   ===============================  ==========================  ==========================
   Item                             Revision B                  Derivative W
   ===============================  ==========================  ==========================
   Die                              283.392 um by 123.120 um    324.000 um by 108.000 um
                                    (34,891 um2, 2.30 to 1)     (34,992 um2, 3.00 to 1)
   Partition                        51.408 um by 118.800 um     59.184 um by 103.680 um
                                                                (6,136.2 um2)
   Partition core                   50.544 um by 116.640 um     58.320 um by 101.520 um
                                                                (5,920.6 um2)
   Cells and SRAMs at synthesis     54.1% of the core           53.9% of the core (54.6%
                                                                with taps and end caps)
   Spine                            38.016 um                   43.632 um
   Channel between neighbours       9.696 um                    10.656 um
   ===============================  ==========================  ==========================

At synthesis the partition's cells take 2,254.9 um2 and its SRAMs 936.3 um2,
and the taps and end caps add 42.9 um2 (run r38).

The floorplan check holds W to rules of its own where the released ones
would fail it. The die must be 324.000 um by 108.000 um in place of an
aspect of 2.2 to 2.4, the SRAMs must stand as section 14.2 gives in place of
one column, the spine must be at least 40.1 um wide, the staging registers
must stand beside their own SRAM, no cell may stand in the spine edge's
keep-out, and the scan and test pins must stand at the spine corner. Each
new rule must be seen to fail once on a bad copy of the placed layout.

14.2 SRAM arrangement
---------------------

The column of four SRAMs of the main design (4 x 28.08 = 112.3 um) does not
fit a core 101.52 um high. Every SRAM pin is on M4 along one long edge of
the macro, and the macro blocks M1 to M4, so a macro cannot be turned by
90 degrees. The partition has no horizontal layer above the SRAMs, because
M6 is the top's, so a net in a band between two columns can leave it only
at the band's north or south end. About 208 nets of each outer bank must
leave that way: 64 write data, about 16 address, enable and gate nets, and
128 outputs of the read data registers. A band of about 10.8 um between the
SRAM edges, halos included, carries them.

Three arrangements were tried at global route on the same netlist, with a
5% reserve (run r38). Each puts the SRAMs in two columns at the outer edge
with their pins facing the spine. In the second trial of each, the part of
the band between the columns that the staging cells do not take is left
to the wires. The results are given in the table below, in gcell edges over
their capacity and in the flow's setup and hold after the clock tree of
the second trial.

.. table:: Trials of the SRAM arrangement (run r38)

   =======================================  =============  =============  ================
   Arrangement                              Overflow,      Overflow,      Setup and hold
                                            first trial    band left to   after the clock
                                                           the wires      tree
   =======================================  =============  =============  ================
   Rows in the middle of each column, band  13             9              +9.0 ps, +4.8 ps 
   between the columns
   Rows at the north and south ends of the  1              0              +23.6 ps, +7.0 ps
   core (split)
   Staggered columns, outer north, inner    82             82             +9.1 ps, +6.3 ps
   south, 6.48 um apart
   =======================================  =============  =============  ================

With the rows in the middle, the wires crowded the band itself (x 10.8 to
15.4 um, y 67 to 74 um) and its north mouth, and with the band left to them
they still overflowed at the mouths of the inner column (y 23 and 82 um) and
twice on the spine edge. With the staggered columns, 21% of the die asked
more than detailed routing can fill, up to 139% of it where the columns
overlap. The split rows overflowed one gcell edge at the mouth of the south
band, and none with the band left to the wires. The split arrangement is
chosen, and its partition then routed with no violation (section 14.7).

In the split arrangement the rows stand at the north and south ends of the
core, and the middle between them (about 32.3 um to 71.3 um with the halos)
is free over the whole width. Conversion lies there, and both bands open
onto it. The banks stand as given in the table below (x and y of the
SRAM's lower left corner, as drawn).

.. table:: SRAM banks of derivative W (run r38)

   ====  =============  =====  =========================
   Bank  Column         Row    Position (um)
   ====  =============  =====  =========================
   0     outer (west)   north  (0.432, 72.384)
   1     inner          north  (19.656, 72.384)
   2     outer (west)   south  (0.432, 3.264)
   3     inner          south  (19.656, 3.264)
   ====  =============  =====  =========================

Each SRAM (8.36 um by 28.0 um) is flipped (MY) so that its pins face the
spine. The band between the SRAM edges is 10.864 um, the planned 10.8 um
rounded up to 0.216 um. Each SRAM's staging registers, the write data,
address, enable and read data registers and the inverters between them (282
cells), stand in a region 4.65 um wide beside that SRAM, sized for 60%
density. The rest of the band between the columns is a soft placement
blockage and is left to the outer column's escape wires. The outer column's
four SRAM port gates (section 13.2) and their clock buffers stand in the
band, on the rows of their SRAMs' clock pins.

14.3 Pins
---------

The lane pins stand on the north and south edges on M5, bits [63:0] over
the outer lane's west half and bits [127:64] over the inner lane's half, as
in revision B. Revision B had 597 pins on its spine edge: 512 exchange pins,
33 command, configuration and status pins, ``clk``, ``rst_n``, ``scan_en``,
``test_mode`` and 48 scan pins, 0.195 um a pin over 116.64 um. Its global
route overflowed one gcell there at a 10% reserve and routed at 5%. On W's
101.52 um edge those pins would be 15% denser. The scan and test pins
therefore move to the north and south edges on M5, at the east end beside
the spine corner: ``scan_en`` and the ports of chains 0 to 11 on the north
edge, ``test_mode`` and those of chains 12 to 23 on the south edge. The
spine edge keeps 547 pins on M4, 0.186 um a pin, in revision B's order with
the clock and reset in its middle third. The north and south pins keep
clear of the M5 straps, the column pairs of section 14.4 included.

A hard placement blockage 1.08 um wide, about two gcells of 0.57 um, runs
along the east core edge west of the end caps. It keeps the port buffers
and every other cell out of the gcells where the port wires turn onto M2
and M4. Chains 0 to 11 run down the west half of their strip and back up,
so that both their ends lie at the north edge beside their ports. Chains 12
to 23 run as in revision B, with both ends at the south edge.

At the top, each scan port of a partition chain stands straight above or
below its partition pin, as the lane ports do, and the top's ECO stage puts
its buffer beside it as in revision B. A first top with these ports at the
spine's south end, as in revision B, missed setup by 48.1 ps after the
clock tree, on scan output paths through 100 um of top wire (118 ps), and
overflowed one gcell at the north-west corner of B' (run r38). The spine's
south group keeps ``fma_credit``, ``scan_en``, ``test_mode`` and the ports
of the spine's chains.

Both levels were tried at global route before the floorplan was fixed. The
partition routed without overflow in the split arrangement (section 14.2),
and the top without overflow with no reserve on M6 and M7, the grade's
setting (run r38).

14.4 Power grid
---------------

The partition keeps revision B's grid: M1 and M2 rails under M5 strap
pairs, 0.12 um wide at a 4.32 um pitch, which also strap the SRAMs' M4
supply stripes. A column's supply stripes are 8.17 um long, against the
4.32 um pitch of the straps, so a stripe can meet a single strap of each
rail. Each SRAM column therefore gets a strap pair of its own over its
middle, in the gap between the regular pairs nearest the column's middle.
The two column pairs stand at x = 4.320 and 4.896 um (outer column) and
24.672 and 25.248 um (inner column), as drawn. With the 14 regular pairs,
the partition has 16 M5 straps a rail, and its supply pins are these
straps, as in revision B.

The top keeps revision B's feed pattern: M8 straps 0.8 um wide at a 3.6 um
pitch feed every M5 strap below them through via stacks of six cut rows,
and 16 pairs of M9 straps, 1.6 um wide at the 21.0 um pitch of revision B,
are the supply pins. The via stacks take M6 tracks over each partition, and
A's exchange wires cross B on M6. The pattern was therefore checked against
the crossing's track count on the routed top (``runs/crossing_tracks.py``),
as given in the table below.

.. table:: M6 tracks over the inner partitions (run r39)

   ====================================  ============  ===================
   Figure                                ``u_pair_b``  ``u_pair_b_mirror``
   ====================================  ============  ===================
   M6 tracks over the partition          1,620         1,620
   Under the 57 rows of via stacks       503           503
   Free                                  1,117         1,117
   Exchange wires crossing on M6         425 (38%)     415 (37%)
   ====================================  ============  ===================

The remaining exchange wires of A and A' pass above and below B and B' on
M2 and M4, and the top routed globally without overflow (section 14.3).
The drop of the feed pattern is checked by the sign-off drop check of each
level, and at the top by ``make top-grid-share``, which draws each
partition's current at its own M5 straps. The limits are those of section
9.2, 0.5% in the partition and 1.5% for the top. In run r39 the
partition read 0.284% and the top's share 0.950% on ``VDD`` and 0.754% on
``VSS`` at the worst instance, 1.214% and 1.038% with the partition's own
drop, against 0.716% and 0.675% for revision B's top. Revision B's count
on its own top (r37) gives 1,282 free tracks and 666 and 740 crossing
wires, so W's feed pattern needs no gap over B.

14.5 Clock tree
---------------

Revision B's partition registers spread by 26.4 ps in the flow's extraction
(run r37), and its worst setup (+4.5 ps) ran from ``seq_command`` and
``config_bank_map``. The cause was found on r37's layout, by replaying the
flow's clock steps. Revision B's SRAM clock step (section 13.3) placed the
first buffer of each SRAM's clock path beside the SRAM's gates. Three of
the four level-2 trunks of the tree (``clknet_2_1_0``, ``clknet_2_2_0``
and ``clknet_2_3_0``) each then drove a long wire out to the SRAMs and
reached all their registers 4.5 to 9.8 ps later. The fourth trunk, which
clocks the output register and the outer lane's second conversion stage,
stayed early (174.1 ps against a mean of 186.5 ps). The spread was 10.9 ps
after the tree was built, 10.8 ps after the spare flip-flops joined it and
20.4 ps after the SRAM taps.

The spare flip-flop step added to it. Five spare flip-flops joined one
``BUFx6f`` leaf (``clknet_leaf_56_clk``) that also clocks the exchange
registers of the worst path, which made those registers 3 to 5 ps later.
These registers (``u_exchange.command[0..2]`` and ``bank_map[0..4]``)
receive their clock at 195.4 to 195.9 ps, 9 ps after the mean. The port's
hold budget of -20 ps counts from the mean register, so a late capturing
register needs more hold padding. The ``seq_command[0]`` path carried
207.7 ps of it, against 186 ps in release 1.3, and that cost the setup. The
sign-off report shows the capture at 161.8 ps and the launch reference at
184.3 ps, a difference that comes mostly from the 0.95 and 1.05 derates,
not from an early register.

W's flow fixes both steps. The first cell of each SRAM's clock path stands
at the driver of the tapped net, so the trunk carries one more input pin
and no wire. A spare flip-flop joins the least used leaf within 10 um of
its nearest leaf. Tried on a copy of revision B's database, which was not
released, the fix brought the routed spread from 26.4 ps to 20.5 ps,
the exchange registers to 2.6 ps after the mean, and the ``seq_command[0]``
path's setup from +0.6 ps to +35.0 ps in the flow's single-corner timing
(run r38). Revision B's flow is left as released.

The top's tree reaches the four partition clock pins within 10 ps of each
other, so that one latency and one set of budgets serve all four instances
(section 14.7). The grid points in the spine's south half have no register
of the ungated ``clk`` tree nearby, so in revision B the spare flip-flops of
the grid clusters there hung on far leaves. In W the spare flip-flop of a
grid cluster with no such register within 15 um stands beside the nearest
one that no other spare flip-flop has taken, and the cluster's gates stay
at its grid point. The spare flip-flops stay members of their domain's
chains and ungated leaves (section 11.4).

14.6 Budgets across the boundary
--------------------------------

The budgets across the boundary are derived again at 833 ps. A path between
a partition pin and a spine register has 833 - 30 - 100 = 703 ps after
uncertainty and skew, and about 638 ps after on-chip variation, as in
section 10.3. One set of partition budgets serves all four instances, and
flat timing checks it in all four.

Every partition budget of revision B is kept, the split of the spine edge
by direction included: 251 ps inside the partition on the receive side
(552 ps in), 281 ps on the send side (522 ps out), 215 ps for the top's wire
and the rest in the spine. A partition budget counts from the mean clock
arrival at the partition's own registers and stands for what lies outside
its pins. Inside, W has revision B's netlist and repair settings, so the
time that the partition needs behind each port is unchanged.

Outside, the top's wires change. Each of A's spine-edge wires crosses a
channel, B and a second channel on M6 to reach the spine, about 81 um
against about 71 um in revision B, with no repeater over B. An unrepeated
wire's delay grows with the square of its length, so the longer wire adds
about 7 ps at the slow corner, an estimate. That falls within the top's
share of 215 ps, and the grade's flat timing kept the spine-edge arrivals
far inside their maxima (*eupheme-opn timing constraints*, section 11.3).
Hold binds in B and
B', whose wires to the spine cross one channel of 10.656 um against
9.696 um, so their earliest arrivals come no sooner and the minima stand.
The north and south ports stand straight above and below their lanes'
top-level pins, as before. The partition's scan ports now do so too, which
shortens their top wires (section 14.3).

14.7 Closure
------------

W is closed by the grade's flow with revision B's settings and W's own
steps, in this order: the global-route trials of both levels (sections 14.2
and 14.3), the floorplan, the clock trees with the fixes of section 14.5,
routing, and the sign-off runs. The partition repairs hold to 11 ps in the
flow, against the grade's 8 ps, since at 8 ps its sign-off run kept
+3.5 ps of hold (run r38). The figures of the release run are given in the
table below.

.. table:: Closure of derivative W (run r39)

   ===========================================  =============================
   Figure                                       Value
   ===========================================  =============================
   Partition setup and hold (SS, FF)            +10.7 ps, +5.0 ps
   Top setup and hold (SS, FF)                  +41.5 ps, +6.6 ps
   Flat setup and hold, all four instances      +39.6 ps, +5.0 ps
   Partition registers' spread (SS)             18.0 ps (revision B 26.4 ps)
   Skew over both levels (SS, FF)               37.8 ps, 28.2 ps
   Partition clock pins apart (SS, FF)          2.8 ps, 5.3 ps
   Hold buffers, partition and top              9.2%, 1.7% of the cell area
   SLVT, partition and top                      11.8%, 0.1% of the cells
   Power, partition and top                     32.23 mW, 138.80 mW
   ===========================================  =============================

Both levels are signed off as ``opn_pair_wide`` and ``opn_top_wide``: the
partition passes, and the top is open on the two tool rows of revision B's
top alone. Flat timing, the clock check, the cell shares, the top's grid
share, the port buffers and the floorplan and scan rules of section 14.1
pass on them.

15 Derivative R
===============

15.1 Reason and outline
-----------------------

Derivative R is revision B of the 1.20 GHz grade (section 13) for a core
whose memory set carries one two-clock register file, the 128 x 64
``fakeregfile_128x64``, and not the 64 x 64 ``fakeregfile_64x64``. Each of
the sixteen staging banks is that macro. The function is revision B's. Each
bank uses its lower 64 words, the SRAM wrapper drives address bit 6 low on
both ports, and the upper half is never addressed. In the synthesized
partition one ``TIELOx1`` cell drives bit 6 of all four SRAMs on both ports
(run r40). Revision B's locked bench, model and workload run on R's RTL with
a 128-word simulation model of the macro. Periods, ports, pin layers, lane
order, spares, SRAM port gates, power goals and every limit of revision B
stand. The floorplan, the power grid, the clock tree and the closure are
new, in the main design's rules of section 8.1: about 2.3 to 1, 54% at
synthesis and channels of at most 12 um.

R's sign-off configurations are ``opn_pair_rf128`` and ``opn_top_rf128``,
whose locked limits are revision B's with the macro's name in the SRAM power
entry (1.93 mW each) and die-area goals of 6,475 to 6,485 um2 for the
partition and 36,580 to 36,590 um2 for the top. ``make GRADE=rf128`` builds
them into ``build/opn_pair_rf128`` and ``build/opn_top_rf128``. R's wrapper
change is a patch on revision B's RTL (``rf128/rtl.patch``), which make
applies to a copy of the sources. Revision B's RTL and scripts stay as they
are, and releases 1.0 to 1.5 build as before.

The kit's views of the two macros differ as given in the table below. Their
Liberty views are otherwise the same, with equal timing arcs, pin
capacitances, internal power and leakage (128.9 uW each).

.. table:: The two register files of the kit

   ===========================  ===========================  ===========================
   Item                         ``fakeregfile_64x64``        ``fakeregfile_128x64``
   ===========================  ===========================  ===========================
   Words, address bits          64, 6                        128, 7
   Size as drawn                8.36 um by 28.00 um          8.36 um by 33.60 um
                                (234.1 um2)                  (280.9 um2)
   Signal pins, on M4 along     0.096 um pitch over 25.7 um  0.144 um pitch over 31.8 um
   one long edge
   M4 supply stripes            18 or 19 a rail at 1.536 um  44 a rail at 0.768 um
   ===========================  ===========================  ===========================

The outline follows from the measured cells and the larger SRAMs. Revision
B's cells take 2,254.9 um2 at synthesis (run r38) and R's four SRAMs
4 x 280.9 = 1,123.6 um2, together 3,378.5 um2, so at 54% the partition's
core needs about 6,256 um2. R keeps revision B's spine of 38.016 um, its
side margins and its channels of 9.696 um. The partition stays on the
0.432 um and 2.16 um steps of section 8.1. The candidates near 54% on these
steps are given in the table below, each with the die that it gives.

.. table:: Partition outlines on the steps

   ======================  ==============  ===============  =======================  ======
   Partition (um)          Area (um2)      At synthesis     Die (um)                 Aspect
   ======================  ==============  ===============  =======================  ======
   53.136 by 120.960       6,427.3         54.4%            290.304 by 125.280       2.32
   53.568 by 120.960       6,479.6         54.0%            292.032 by 125.280       2.33
   52.704 by 123.120       6,488.9         53.9%            288.576 by 127.440       2.26
   ======================  ==============  ===============  =======================  ======

R takes 53.568 um by 120.960 um, which lies nearest 54% and leaves the most
width beside the SRAM columns (section 15.2). The locked die-area goals
admit this outline alone. The die's width is the smallest multiple of
0.432 um that holds the margins, the four partitions, the spine and four
channels of 9.720 um. On the 0.048 um M5 grid each channel is then
9.696 um, and the channel between the spine and B' is 9.720 um because of
the half-pitch shift of the mirrored copies, as in revision B. R's outline
is compared with revision B's in the table below.

.. table:: Outline of derivative R

   ===============================  ==========================  ==========================
   Item                             Revision B                  Derivative R
   ===============================  ==========================  ==========================
   Die                              283.392 um by 123.120 um    292.032 um by 125.280 um
                                    (34,891.2 um2, 2.30 to 1)   (36,585.8 um2, 2.33 to 1)
   Partition                        51.408 um by 118.800 um     53.568 um by 120.960 um
                                    (6,107.3 um2)               (6,479.6 um2)
   Partition core                   50.544 um by 116.640 um     52.704 um by 118.800 um
                                                                (6,261.2 um2)
   SRAMs of a partition             4 x 234.1 = 936.3 um2       4 x 280.9 = 1,123.6 um2
   Cells and SRAMs at synthesis     54.1% of the core           54.0% of the core (run r40)
   Spine                            38.016 um                   38.016 um
   Channel between neighbours       9.696 um                    9.696 um
   ===============================  ==========================  ==========================

The cost of R is area. Each macro is drawn 280.9 - 234.1 = 46.8 um2 larger
than revision B's, 748.8 um2 over the sixteen banks, and half of its words
are never used. The partition grows by 372.3 um2 (6.1%) against revision B.
The die is 8.640 um wider and 2.160 um taller than revision B's, and
1,694.5 um2 (4.9%) larger. The kit's views give both macros the
same leakage and internal power, so no power or leakage figure of the
sign-off shows a cost of the unused half, and none is stated here. The
wider pin pitch and the denser supply stripes of the larger macro add no
cost, since they spread the pin escape and put more stripes under each
column strap.

The floorplan check holds R to the main design's aspect (2.2 to 2.4),
channel, outline step and utilization rules, with W's two-column
arrangement, band, spine-edge keep-out, corner scan pin and top chain port
rules in place of the single column and the main pin-side rules. W's die
size and spine width rules do not apply, since R's spine of 38.016 um is
narrower than W's minimum of 40.1 um and its channels are still 9.696 um.
Each rule that R adds to its check must be seen to fail once on a bad copy
of the placed layout.

15.2 SRAM arrangement
---------------------

Four macros in one column need 4 x 33.6 = 134.4 um and their halos against
a core 118.8 um high, so revision B's column does not fit. A macro cannot
be turned. Its M4 supply stripes would then run north to south, and the
partition's only layer above them is M5, which runs the same way, so no
strap could cross them. The banks therefore stand in W's two columns of two
at the outer edge (section 14.2), flipped so that their pins face the spine,
with the band between the columns sized for the outer column's escape. The
band is 10.864 um between the SRAM edges and holds the outer column's four
SRAM port gates and their clock buffers. Each column has its own M5 strap
pair (section 15.4).

The columns, the band and the inner column's halo reach x = 29.312 um, so
about 23.8 um of the core's width remain east of them for logic, less the
1.08 um keep-out of the spine edge, against 29.0 um in W.

Two arrangements were tried on one netlist with a 5% global-route reserve
(run r40). In the split arrangement, W's, the rows stand at the core's north
and south ends. In the block arrangement both columns form one block in the
middle of the core, with the two macros of a column 0.048 um apart, so that
the north end is left to the intake and the south end to the output. The
results are given in the table below.

.. table:: Trials of the SRAM arrangement (run r40)

   ============  ==========  ==========  ============  ================
   Arrangement   Placed      Placed      Global route  After the clock
                 setup       hold        overflow      tree, setup and
                                                       hold
   ============  ==========  ==========  ============  ================
   Split         +33.9 ps    -9.2 ps     0             +5.3 ps, +5.5 ps
   Block         -71.1 ps    -9.7 ps     15 tracks     +2.5 ps, +9.7 ps
   ============  ==========  ==========  ============  ================

The block arrangement overflowed at the inner column's east halo (x 27.9 to
32.5 um, y 75 to 95 um), where the staging cells of the north bank meet the
band's mouth and the conversion paths. The split arrangement routed globally
with no overflow, with setup -1.5 ps, hold +11.0 ps and hold buffers at
8.8% of the cell area in the flow's estimates, and then to a
detailed route with no DRC violation, setup -4.6 ps and hold +1.1 ps on
extracted wires with the via resistance of section 15.7. The split
arrangement is chosen. Its negative setup is left to the closure of section
15.8.

In the split arrangement the middle of the core between the rows, about
37.9 um to 83.0 um with the halos, is free over the whole width. Conversion
lies there, and both bands open onto it. The banks stand as given in the
table below (x and y of the SRAM's lower left corner, as drawn).

.. table:: SRAM banks of derivative R (run r40)

   ====  =============  =====  =========================
   Bank  Column         Row    Position (um)
   ====  =============  =====  =========================
   0     outer (west)   north  (0.432, 84.096)
   1     inner          north  (19.656, 84.096)
   2     outer (west)   south  (0.432, 3.264)
   3     inner          south  (19.656, 3.264)
   ====  =============  =====  =========================

Each SRAM's staging registers stand in a region beside it, sized for 60%
density, and the rest of the band is a soft placement blockage left to the
escape wires, as in W (section 14.2).

15.3 Pins
---------

R takes W's pin plan (section 14.3). The lane pins stand on the north and
south edges on M5, bits [63:0] over the outer lane's west half and bits
[127:64] over the inner lane's half. ``scan_en`` and the ports of chains 0
to 11 stand at the east end of the north edge, and ``test_mode`` and those
of chains 12 to 23 at the east end of the south edge, beside the spine
corner. Each of these edges carries 282 pins over 52.7 um. The spine edge
keeps 547 pins on M4, 0.217 um a pin over 118.8 um, in revision B's order
with the clock and reset in its middle third. A hard placement blockage
1.08 um wide keeps every cell out of the spine edge's gcells.

Revision B's plan, with all 597 pins on the spine edge at 0.199 um a pin,
would serve only if both levels routed with no overflow and with no more
global-route reserve than revision B's. The spine edge limited revision B's
routing, so R starts from W's plan.

At the top, each scan port of a partition chain stands straight above or
below its partition pin, at the partitions' corners, as in W. A chain pin at
a partition's north corner is at least 121 um of top wire from the spine's
south end. W's first top, with these ports at the spine's south end, missed
setup by 48.1 ps on 100 um of such wire (run r38). The spine's south group
keeps ``fma_credit``, ``scan_en``, ``test_mode`` and the ports of the
spine's chains.

15.4 Power grid
---------------

The partition keeps revision B's grid: M1 and M2 rails under M5 strap
pairs, 0.12 um wide at a 4.32 um pitch, which also strap the SRAMs' M4
supply stripes. As in W, each SRAM column gets a strap pair of its own over
its middle, in the gap between the regular pairs nearest the column's
middle. The columns stand at W's x, so the pairs fall at x = 4.320 and
4.896 um (outer column) and 24.672 and 25.248 um (inner column). With the
12 regular pairs of the narrower partition, the partition has 14 M5 straps
a rail, and its supply pins are these straps.

The top keeps revision B's feed pattern. M8 straps 0.8 um wide at a 3.6 um
pitch feed every M5 strap below them through via stacks of six cut rows,
and 14 pairs of M9 straps, 1.6 um wide at the 21.0 um pitch, are the supply
pins. The first strap's centre stands 7.284 um from the core's edge, so
that the fourteen pairs leave equal margins of 6.484 um at both ends of the
wider die. B is 120.96 um high, which gives
1,890 M6 tracks over it for those of A's exchange wires that cross it. The
crossing's track count is taken on the routed top with
``runs/crossing_tracks.py``, as for W (section 14.4), and given in section
15.8.

The drop limits are those of section 9.2, 0.5% in the partition and 1.5%
for the top, 2% together at every instance. The drop is checked by the
sign-off drop check of each level and at the top by ``make
top-grid-share``.

15.5 Clock tree
---------------

R's settings source W's, so W's clock fixes of section 14.5 carry over. The
first cell of each SRAM's clock path stands at the driver of the tapped net,
a spare flip-flop joins the least used leaf within 10 um of its nearest
leaf, and at the top the spare flip-flop of a grid cluster with no register
of the ungated ``clk`` tree within 15 um stands beside the nearest such
register. The SRAM clock tap of section 13.3 is chosen as in revision B,
for a lead of 20 ps over the registers' mean at the slow corner.

The clock limits of section 9.2 stand, with insertion of at most 600 ps,
300 ps of it in the partition, and skew of at most 100 ps, of which 50 ps
fall to the partition and 30 ps to the spine. The top's tree reaches the
four partition clock pins within 10 ps of each other, so that one latency
and one set of budgets serve all four instances. The branch that feeds them
(trunk, outer and inner nets) is routed at twice the width and spacing.
With the default rule, sign-off's extraction read A's pin 6 ps (SS) and
11 ps (FF) behind the others, where the flow's own extraction had read the
four within 4.1 and 7.7 ps, and A's north and south budgets failed in flat
timing (run r41, section 2). The hold-buffer and SLVT
shares of section 9.2 hold at both levels. Every one of the 32 SRAM clock
pins of the block must hang on its port gate.

15.6 Budgets across the boundary
--------------------------------

A path between a partition pin and a spine register has 833 - 30 - 100 =
703 ps after uncertainty and skew, and about 638 ps after on-chip variation,
as in section 10.3. R keeps every partition budget of revision B, one set
for all four instances (*eupheme-opn timing constraints*, section 12).

Each of A's spine-edge wires crosses a channel, B and a second channel on
M6, 9.696 + 53.568 + 9.696 = 72.960 um, against 70.8 um in revision B and
80.5 um in W, with no repeater over B. The wire is 3% longer than revision
B's, which adds about 6% to an unrepeated wire's delay. Scaled from W's
estimate of 7 ps for a wire 14% longer (section 14.6), that is about 1.5 ps
at the slow corner, an estimate, well within the top's share of 215 ps.
B's and B''s wires to the spine cross channels of revision B's width, so
their earliest arrivals and the minima stand. Flat timing with each
instance's parasitics checks every budget at every edge of all four
instances at SS and FF.

15.7 Parasitics
---------------

The kit's technology file gives the vias no resistance, and the flows of
releases 1.0 to 1.5 extract without it, so their hand-off SPEF files leave
it out. The sign-off command sets it before its own extraction. R's flow
sets the same resistances on the cut layers before each of its extractions,
on the routed and on the final layout of both levels, as given in the table
below.

.. table:: Via resistance in R's extraction

   ===========  ===================
   Cut layers   Resistance (ohm)
   ===========  ===================
   V1 to V3     17.2
   V4 and V5    11.8
   V6 and V7    8.2
   V8 and V9    6.3
   ===========  ===================

The wire estimates before routing take the same values of V1 to V8 from the
kit's estimate settings. R's placement, tree, routing and hand-off
parasitics therefore carry via resistance. The difference between the
flow's timing and the sign-off timing on R's worst setup and hold paths is
given in section 15.8, against revision B's.

15.8 Macro name and closure
---------------------------

The macro's name is set once for each configuration, as ``sram_master`` in
the ``[vars]`` table of its sign-off configuration. ``flow/sram_master.py``
reads it from the partition's configuration for the Makefile, which lists
the macro's library, LEF and empty GDS cell and passes the name to the
layout, the constraints and the checks. The readers are given in the table
below. The locked limits also name the macro in their SRAM power entry.

.. table:: Readers of the macro's name

   =================================  ==================================================
   Reader                             Use
   =================================  ==================================================
   Sign-off configurations            The macro's entry with its 128-word model, and the
                                      constraints' variable in both modes
   Partition constraints              The 10% SRAM derate, which stops with an error
                                      when the name matches no library cell
   Layout settings                    SRAM placement, column straps and clock tap
   Flat timing check                  The SRAM derate item, which needs 16 instances
   Clock check                        The 32 SRAM clock pins among the sinks, and the
                                      gated SRAM items, which need 32 of 32 on gates
   Floorplan check                    The SRAM columns, the band and the port gates
   =================================  ==================================================

R is closed by the grade's flow with revision B's settings, W's steps and
R's outline, in this order: the SRAM arrangement trials (section 15.2), the
global-route trial of both levels with W's pin plan, the floorplan, the
clock trees, routing and the sign-off runs. The partition repairs hold to
11 ps in the flow, as in W. The figures of run r41 are given in the
table below.

.. table:: Closure of derivative R (run r41)

   ===========================================  =============================================
   Figure                                       Value
   ===========================================  =============================================
   Global-route overflow, partition and top     0, 0
   Partition setup and hold (SS, FF)            +2.9 ps, +8.0 ps
   Top setup and hold (SS, FF)                  +38.5 ps, +6.0 ps
   Top setup in shift (SS)                      +5,676 ps at the shift period
   Flat setup and hold, all four instances      +38.8 ps, +6.0 ps
   Flow against sign-off, worst setup and hold  sign-off +7.5 ps, +6.9 ps above the flow
                                                (revision B +3.9 ps,
                                                +5.7 ps)
   Clock insertion, largest (SS, FF)            321.3 ps, 194.9 ps
   Skew over both levels (SS, FF)               41.1 ps, 28.8 ps
   Partition and spine skew (SS)                37.9 ps, 19.3 ps
   Partition registers' spread (SS)             25.0 ps (mean 182.0 ps)
   SRAM clock pins on gates, lead (SS)          32 of 32, 14.7 to 20.8 ps
   Partition clock pins apart (SS, FF)          3.4 ps, 1.6 ps
   Partition drop, ``VDD`` and ``VSS``          0.319%, 0.305%
   Top share of drop, worst instance            0.763% (A), 0.697% (A')
   Both levels, worst instance                  1.082%, 1.002%
   Exchange wires on M6 over B, free tracks     571 of 1,298
   Hold buffers, partition and top              9.5%, 2.0%
                                                of the cell area
   SLVT, partition and top                      9.9%, 0.2% of the cells
   Cells placed, partition and top              22,824, 15,732
   Partition utilization, final                 67.2% (54.0% at synthesis)
   Power, partition and top                     32.42 mW, 139.29 mW
   ===========================================  =============================================

Both levels are signed off as ``opn_pair_rf128`` and ``opn_top_rf128``
(``SIGNOFF PASS opn_pair_rf128``, 28 passed; ``opn_top_rf128`` OPEN on the two tool rows alone, 27 passed, with their stand-ins passing). Flat timing, the clock check, the cell shares, the
top's grid share, the port buffers and the floorplan and scan rules of
section 15.1 are run on them (all passed in run r41: scan shift 28 and 118, reset 11, flat timing 402, clocks 50, cell shares 4, top grid share 22, port buffers 11, tie cells 9, floorplan and scan rules 29 and 27).

16 Verification
===============

The reference model (``model/``) gives the expected destination beats and
their cycles for every class and rounding mode. Its FP conversions are
checked against an independent exact implementation. The self-checking
top-level testbench (``tb/``) checks every lane and beat against the model,
and every element's latency against the value of section 3.4. Its runs are
listed in *eupheme-opn verification*, section 3, with what each covers. The
workload run prints ``FIGURE latency_cycles`` and ``FIGURE widen_group_cycles``
and gives the activity for power.

Each partition is tested where it stands by the top's bench. The project's
own scripts cover a scan shift simulation through every chain, a four-state
reset simulation, flat timing across both levels, clock insertion and skew
over every flop and SRAM clock pin, the Vt share, the hold-buffer share, and
the floorplan and scan rules.

From release 1.3 the bench has the run ``test=snapshot_clear`` for the
snapshot with clear of section 12, with core resets of one to eight core
cycles in traffic and core and ring resets at each point of a clearing
snapshot's handshake. The spare flip-flops of section 11 lie on the chains,
so the scan shift simulation and the clock check cover them.

Derivative W (section 14) has revision B's RTL and bench. Its sign-off runs
repeat the bench on it, and the project's checks run on its layouts with
the floorplan rules of section 14.1 in place of the outline and SRAM column
rules of the main design.

Derivative R (section 15) has RTL of its own, revision B's with the SRAM
wrapper on the 128 x 64 macro, so revision B's bench runs on R's RTL with
the 128-word model of the macro, and its runs on revision B do not stand
for R. The project's checks run on R's layouts with the floorplan rules of
section 15.1.
