.. ==========================================================================
.. interface.rst: ports, registers and ordering rules
.. ==========================================================================

===========================
eupheme-opn interface
===========================

1 Top-level ports
=================

The ports of ``opn_top`` are listed in the table below. Every budget holds in
``func`` and counts from the mean clock arrival at the registers.

.. table:: ``opn_top`` ports

   =====================  =====  =====  ===========  ============================================
   Port                   Dir    Width  Budget       Function
   =====================  =====  =====  ===========  ============================================
   ``clk``                in     1                   Core clock, 893 ps
   ``rst_n``              in     1                   Core reset, asynchronous, active low
   ``op_valid``           in     1      450 ps in    Decoded operation valid
   ``op_ready``           out    1      450 ps out   Operation accepted when high with ``op_valid``
   ``op_data``            in     96     450 ps in    Decoded operation (specification 3.3)
   ``src_valid``          in     1      360 ps in    Source beat on the north port
   ``src_a_data``         in     512    360 ps in    Source operand a, lane k in bits [64k+63:64k]
   ``src_b_data``         in     512    360 ps in    Source operand b
   ``fma_valid``          out    4      360 ps out   Destination beat, one bit for each lane pair
   ``fma_a_data``         out    512    360 ps out   Destination operand a, zero when not valid
   ``fma_b_data``         out    512    360 ps out   Destination operand b, zero when not valid
   ``fma_credit``         in     1      400 ps in    One FMA credit returned
   ``ring_clk``           in     1                   Ring clock, 5 ns
   ``ring_rst_n``         in     1                   Ring reset, asynchronous, active low
   ``ring_in``            in     8      2.0 ns in    Ring byte from the previous node
   ``ring_out``           out    8      2.0 ns out   Ring byte to the next node
   ``scan_en``            in     1                   Scan shift enable
   ``test_mode``          in     1                   Reset bypass and clock gates open
   ``scan_in``            in     114                 Scan chain inputs
   ``scan_out``           out    114                 Scan chain outputs
   =====================  =====  =====  ===========  ============================================

Scan chains 24p to 24p+23 belong to the partition with pair index p, chains
96 to 111 to the spine's core domain, and chains 112 and 113 to the ring
domain.

2 Partition ports
=================

The ports of ``opn_pair`` are listed in the table below.

.. table:: ``opn_pair`` ports

   =====================  =====  =====  =======  ================================================
   Port                   Dir    Width  Edge     Function
   =====================  =====  =====  =======  ================================================
   ``clk``                in     1      spine    Core clock
   ``rst_n``              in     1      spine    Synchronous reset, active low
   ``src_valid``          in     1      north    Source beat valid, gates the intake register
   ``src_a_data``         in     128    north    Operand a: [63:0] outer lane, [127:64] inner
   ``src_b_data``         in     128    north    Operand b
   ``fma_valid``          out    1      south    Destination beat valid
   ``fma_a_data``         out    128    south    Destination operand a
   ``fma_b_data``         out    128    south    Destination operand b
   ``exchange_out_data``  out    256    spine    Slots 0 to 3: a outer, b outer, a inner, b inner
   ``exchange_in_data``   in     256    spine    Shuffled slots (specification 5.1)
   ``seq_valid``          in     1      spine    Beat command valid, cycle T+3
   ``seq_command``        in     23     spine    Beat command (specification 4.2)
   ``config_bank_map``    in     8      spine    Bank map in force
   ``status_conflict``    out    1      spine    One bank-conflict stall scheduled
   ``scan_en``            in     1      spine    Scan shift enable
   ``test_mode``          in     1      spine    Clock gates open
   ``scan_in``            in     24     spine    Scan chain inputs
   ``scan_out``           out    24     spine    Scan chain outputs
   =====================  =====  =====  =======  ================================================

The rounding mode of an operation travels in its beat commands, so the
partition has no rounding-mode configuration port.

3 Control ring
==============

3.1 Frames
----------

The ring carries one byte a ``ring_clk`` cycle from ``ring_in`` through two
stations to ``ring_out``, one cycle per station, so a byte leaves two
``ring_clk`` cycles after it enters. An idle byte has bit 7 low. A frame is
two bytes, a command byte followed by a data byte, as given in the table
below. Bytes are told apart by position: the byte after a command byte is
always its data byte, whatever its bit 7.

.. table:: Command byte

   =====  ==============  ==========================================================
   Bits   Field           Meaning
   =====  ==============  ==========================================================
   [7]    start           1 for a command byte
   [6]    write           1 for a write, 0 for a read
   [5]    done            set by the station that owns the address
   [4]    not_ready       set with done for a ``SNAPSHOT`` or ``SNAPSHOT_CLEAR``
                          write that is refused. A refused ``BANK_MAP`` write is
                          answered with done and not_ready clear, and sets
                          ``MAP_REFUSED``.
   [3:0]  address         register address
   =====  ==============  ==========================================================

A station answers a frame whose done bit is clear and whose address it owns.
An answering station writes not_ready with its own outcome, whatever the bit
was on arrival. For a read it replaces the data byte with the register value;
for a write it takes the data byte and passes it on unchanged. Frames with
done set, and frames for addresses that no station owns, pass unchanged. A
write to a read-only register is answered with done and has no effect, and a
read of ``SNAPSHOT`` returns zero. A ``SNAPSHOT`` write while a snapshot is in
flight is answered with not_ready and ignored; one while the core is in reset
is answered with not_ready and sets ``SNAP_FAILED``. A write while a snapshot
is in flight is ignored even while the ring sees the core in reset, and
``SNAP_FAILED`` keeps its value.

From release 1.3, and in revision B of the 1.20 GHz grade (release 1.4),
station 0 answers a frame for ``SNAPSHOT_CLEAR`` (0x8) as it
answers one for ``SNAPSHOT``, and the command byte leaves on ``ring_out`` with
its own address 0x8, done set and not_ready as for ``SNAPSHOT``. A read of
0x8 returns 0x00. A write of any data to 0x8 is handled as follows:

- While a snapshot is in flight (``SNAP_BUSY``), it is answered with
  not_ready and ignored.
- Otherwise, while the ring sees the core in reset (``rst_n`` through the
  ring's synchronizer), it is answered with not_ready and sets ``SNAP_FAILED``.
- Otherwise it is accepted, with done set and not_ready clear, and requests
  a snapshot that also clears the four conflict counters, ``PLAN_MISMATCH``
  and ``CREDIT_ERROR`` in the core (specification 12). ``SNAP_BUSY``,
  ``SNAP_DONE`` and ``SNAP_FAILED`` behave as for a ``SNAPSHOT`` write.

A refused write clears nothing. A write to ``SNAPSHOT`` with any data keeps
its meaning, a plain snapshot that clears nothing. No station owns the
addresses 0x9 to 0xF, so their frames pass unchanged, without the done bit.

3.2 Register map
----------------

The registers are listed in the table below.

.. table:: Ring registers

   =======  ==================  ======  ===========  ===========================================
   Address  Name                Access  Reset        Contents
   =======  ==================  ======  ===========  ===========================================
   0x0      ``BANK_MAP``        rw      0xE4         Bank of widening slot s in bits [2s+1:2s]
   0x1      ``ROUND_MODE``      rw      0x00         [2:0] default ``frm``, [4:3] default ``vxrm``
   0x2      ``STATUS``          r       0x00         Status bits, table below
   0x3      ``SNAPSHOT``        w       n/a          Any write requests a counter snapshot
   0x4-0x7  ``CONFLICTS_0..3``  r       0x00         Conflict stall cycles of pair index 0 to 3
                                                     at the last snapshot (saturating at 255)
   0x8      ``SNAPSHOT_CLEAR``  w       n/a          Any write requests a snapshot that clears
                                                     the counters and the core's error bits
                                                     (from release 1.3). In releases 1.0 to 1.2
                                                     no station owns 0x8, and its frames pass
                                                     unchanged.
   0x9-0xF  none                                     Unowned, frames pass unchanged
   =======  ==================  ======  ===========  ===========================================

.. table:: ``STATUS`` bits

   ===  =================  ==============================================================
   Bit  Name               Meaning
   ===  =================  ==============================================================
   0    ``CORE_READY``     The core is out of reset and holds the configuration
   1    ``CONFIG_BUSY``    A configuration transfer is pending or in flight, or the ring
                           sees the core in reset or does not see it ready
   2    ``SNAP_BUSY``      A snapshot is in flight
   3    ``SNAP_DONE``      The last snapshot completed. An accepted or a failed request
                           clears it.
   4    ``MAP_REFUSED``    The last ``BANK_MAP`` write was refused
   5    ``PLAN_MISMATCH``  Stall reports differed from the plan (at the last snapshot)
   6    ``SNAP_FAILED``    The last snapshot request met a core in reset
   7    ``CREDIT_ERROR``   An FMA credit came back that no operation had reserved (at the
                           last snapshot)
   ===  =================  ==============================================================

``CORE_READY`` and ``CONFIG_BUSY`` show the live state; the other bits are
stored. No read shows ``CORE_READY`` and ``CONFIG_BUSY`` both clear: from a
core reset that acts, however short, until the configuration is back,
``STATUS`` reads ``CONFIG_BUSY`` set. ``ROUND_MODE`` bits [7:5] read as zero.

4 Requests that meet
====================

The outcome wherever two requests meet on one address or resource is given
in the table below. Where the table says the order is free, the bench
accepts either outcome and checks that the result is consistent.

.. table:: Collisions and ordering

   ================================  ==========================================================
   Case                              Outcome
   ================================  ==========================================================
   Two reads on one staging bank     The lower slot is read first and the higher in the next
   in one cycle (widening beat,      cycle. That destination beat and every later one leave one
   map[0] = map[1] or map[2] =       cycle later, ``status_conflict`` is high during the extra
   map[3])                           cycle, and the partition's conflict counter counts it. The
                                     sequencer's plan includes the cycle (specification 4.3).
   Two writes to one bank from one   The lower slot is written at T+6 and the higher at T+7.
   widening beat                     A map that puts three or four slots in one bank is refused.
   Read and write of one staging     Never in one cycle: a word is read at least one cycle after
   word                              it is written, and a group is written again only after its
                                     last read (specification 5.2). An assertion checks it.
   Operation offered while credits,  ``op_ready`` stays low and the operation stays on the port.
   a staging group, source cycles    Conditions are checked every cycle on the registered copy,
   or read cycles are short, or a    and ``op_ready`` rises in the cycle after the first check
   register it reads has a pending   in which all hold.
   FMA write
   ``op_valid`` withdrawn before     The operation is not accepted; ``op_ready`` rises only for
   acceptance                        an operation that was on the port in the two cycles before.
   ``BANK_MAP`` write during         The change is pending from the cycle the core copies it.
   traffic                           Operations accepted before then use the old map, later ones
                                     the new. ``op_ready`` stays low until four cycles after the
                                     last planned read, and the map applies in all partitions in
                                     one cycle. Which operation is the last on the old map
                                     depends on the crossing, so that order is free.
   ``ROUND_MODE`` write during       Operations accepted after the core copies the transfer use
   traffic                           the new default; an accepted operation keeps its mode.
                                     Which operation is the first on the new default is free.
   Counter snapshot during traffic   The core copies the four counters in the cycle in which it
                                     sees the synchronized request; the counters go on counting.
                                     A clearing snapshot also clears them in that cycle (table
                                     of clearing snapshots below).
   Ring access during a core reset   Register reads and writes complete normally. A
                                     ``SNAPSHOT`` or ``SNAPSHOT_CLEAR`` write is answered with
                                     not_ready, and sets ``SNAP_FAILED`` unless a snapshot is
                                     in flight (section 3.1). Written values reach the core
                                     after its reset (specification 7.2).
   Ring access during a ring reset   The frame is lost and ``ring_out`` is zero. The core keeps
                                     its configuration and its traffic.
   ``fma_credit`` during a core      Ignored; the count restarts at ``FMA_CREDITS`` and
   reset                             ``CREDIT_ERROR`` is cleared.
   First cycle after a core reset    ``op_ready`` is low; an operation offered then is accepted
                                     once the partitions have left reset and the configuration
                                     has arrived. ``fma_credit`` is ignored in the cycles
                                     after the rise of ``rst_n`` that specification 5.4 gives.
   Frame just after a ring reset     Lost or answered normally, by the ``ring_clk`` edge after
                                     ``ring_rst_n`` rises at which its command byte enters
                                     ``ring_in`` (specification 6.2).
   ================================  ==========================================================

An FMA credit that no operation has reserved is extra. The count never
exceeds ``FMA_CREDITS`` (specification 5.4): a credit is judged in the cycle
after it is on ``fma_credit``, against the count before that cycle's
reservation, and is dropped if the count stands at ``FMA_CREDITS``. The cases
in which an extra credit meets another request are given in the table below,
with the outcome in release 1.0 beside each. An operation accepted in cycle a
takes its credits in a+1, and "the same cycle" below means a credit judged in
a+1, which is one driven on ``fma_credit`` in a. The count is
``FMA_CREDITS`` (27) less the reserved credits.

.. table:: Extra FMA credits

   =============================  ===================================  ===================================
   Case                           Outcome                              Release 1.0
   =============================  ===================================  ===================================
   Extra credit, count 27, no     Dropped. The count stays 27, no      Counted: the count becomes 28 and
   acceptance                     pending write is released, and       the scoreboard's read pointer moves
                                  ``CREDIT_ERROR`` is set.             one entry ahead.
   Extra credit, count 27, an     Dropped and ``CREDIT_ERROR`` set.    Counted: the count becomes 28 less
   acceptance in the same cycle   The operation reserves its beats     the beats, one credit more than are
                                  from 27.                             free.
   Credit, count 26, an           Counted as the due credit: the       The same.
   acceptance in the same cycle   count becomes 27 less the beats. If
                                  it was extra, the last due credit
                                  is dropped later and sets
                                  ``CREDIT_ERROR``.
   Extra credit while credits     Counted. Until a credit is dropped,  The same, but the last due credit
   are reserved                   every pending write is released one  lifts the count to 28, and the
                                  credit early and an operation can    offset never ends.
                                  be accepted one credit short. Once
                                  every reserved credit is back, the
                                  last due one is dropped and sets
                                  ``CREDIT_ERROR``.
   Repeated extra credits at      Each is dropped. The count stays     The count rises to 31 and wraps to
   count 27                       27.                                  0; operations with more beats than
                                                                       the count are never accepted.
   Credit during a core reset     Ignored. ``CREDIT_ERROR`` is         The same, without the bit.
                                  cleared by the reset.
   Credit just after ``rst_n``    Ignored, as during the reset, in     The same.
   rises                          the cycles that specification 5.4
                                  gives.
   First credit after the core    Judged at count 27, so dropped, and  Counted: the count becomes 28.
   leaves reset                   ``CREDIT_ERROR`` is set.
   ``CREDIT_ERROR`` set during a  In the snapshot if it was set by     Bit 7 reads as zero.
   snapshot in flight             the cycle in which the core copies
                                  the counters, else in the next
                                  snapshot. ``STATUS`` bit 7 changes
                                  only when the ring captures a
                                  snapshot, a few ring cycles before
                                  ``SNAP_DONE`` rises.
   Ring reset with                The ring reset clears bit 7. The     Bit 7 reads as zero.
   ``CREDIT_ERROR`` set           core keeps the error, and the next
                                  snapshot reads it as 1 again.
   Core reset with                The core's bit is cleared. Bit 7     Bit 7 reads as zero.
   ``CREDIT_ERROR`` set           keeps its value until the ring
                                  captures a snapshot. One that the
                                  ring started before it saw the
                                  reset can capture the cleared bit
                                  during the reset. A request made
                                  during the reset fails.
   =============================  ===================================  ===================================

From release 1.3 a write to ``SNAPSHOT_CLEAR`` requests a clearing snapshot
(specification 12). Revision B (release 1.4) has the same register in its
RTL, with the same rows, and no other change at the ports. The core clears the four counters, ``PLAN_MISMATCH`` and
``CREDIT_ERROR`` in its copy cycle, the core clock cycle in which it copies
them into the snapshot hold register. The cases in which a clearing snapshot
meets another request or a reset are given in the table below. Points of the
handshake are named in order: the accepting write, the launch of the
request, the core's copy, the ring's capture, and ``SNAP_DONE``.

.. table:: Clearing snapshots

   ================================  ==========================================================
   Case                              Outcome
   ================================  ==========================================================
   ``SNAPSHOT_CLEAR`` write while a  Answered with not_ready and ignored. Nothing is cleared,
   snapshot is in flight             and the snapshot in flight completes as it was requested.
   ``SNAPSHOT_CLEAR`` write while    Answered with not_ready and sets ``SNAP_FAILED``. Nothing
   the ring sees the core in reset   is cleared.
   Conflict stall of pair p          Not in the copied count. The counter holds 1 after the
   counted in the copy cycle         copy, and the stall is counted in the new window
                                     (specification 4.3).
   Plan mismatch in the copy cycle   Not in the copied bit. ``PLAN_MISMATCH`` is set again and
                                     reaches the ring with the next snapshot.
   Credit error in the copy cycle    A credit dropped in the copy cycle is not in the copied
                                     bit. ``CREDIT_ERROR`` is set again and reaches the ring
                                     with the next snapshot.
   Counter at 254, stalls across a   The snapshot reads 254, or 255 if a stall came between the
   clearing copy                     count of 254 and the copy cycle. The new window counts from
                                     0, or from 1 with a stall in the copy cycle.
   Counter at 255 at a clearing      The snapshot reads 255, and the stalls after the counter
   copy                              saturated are lost, as in a plain snapshot. The new window
                                     counts from 0, or from 1 with a stall in the copy cycle.
   Two clearing snapshots back to    The second write is answered with not_ready while the first
   back                              is in flight. Once ``SNAP_DONE`` is set, a second clearing
                                     write is accepted, and its snapshot holds the events from
                                     the first copy cycle, that cycle's own included, up to its
                                     own copy cycle.
   Core reset that the ring sees     As for a write while the ring sees the core in reset:
   before the write                  not_ready, ``SNAP_FAILED`` set, nothing cleared.
   Core reset after the accepting    The snapshot completes, because the core reset leaves the
   write, before the copy            core side of the handshake alone. The copy takes zeros, or
                                     the values of its cycle where the reset has not yet
                                     reached the counters, and the clear changes nothing that
                                     the reset has not cleared. The counters count from zero
                                     after the reset.
   Core reset between the copy and   The hold register keeps the copied values, and the ring
   the capture                       captures them and sets ``SNAP_DONE``. Events between the
                                     copy and the reset are lost with the reset, as at any core
                                     reset, and the counters count from zero after it.
   Core reset after the capture      As at any core reset: the core's counters and bits are
                                     cleared, and ``CONFLICTS_0..3`` and ``STATUS`` bits 5 and 7
                                     keep the captured values until the next snapshot.
   Core reset of one to eight core   The ring sees every such reset that the core recognizes
   cycles around a clearing          (specification 6.2) through the configuration request that
   snapshot                          the core raises at its reset and holds until the ring
                                     answers it, so ``op_ready`` rises again after the transfer.
                                     The snapshot follows the rows above.
   Ring reset before the write is    The frame is lost and ``ring_out`` is zero. Nothing is
   accepted                          requested and nothing is cleared.
   Ring reset between the accepting  The pending request is dropped, so nothing is requested and
   write and the launch              nothing is cleared.
   Ring reset between the launch     The request stays high for at least one ring period, so the
   and the copy                      core still copies and clears (specification 12.3). The ring
                                     reset clears ``CONFLICTS_0..3`` and ``STATUS`` bits 3, 5, 6
                                     and 7, and the ring does not capture this snapshot. The
                                     window's counts are lost, never counted twice, and the next
                                     snapshot starts from the cleared counters.
   Ring reset between the copy and   As between the launch and the copy: the window is lost,
   the capture                       never counted twice.
   Ring reset after the capture      ``SNAP_DONE`` and the captured values are cleared, as after
                                     any snapshot. Counts that were not read before the reset
                                     are lost, because the core has cleared them.
   Snapshot requested after a ring   A plain or clearing snapshot is launched only once the
   reset                             core's acknowledge of the aborted one is seen low, as for
                                     ``SNAPSHOT``.
   ================================  ==========================================================
