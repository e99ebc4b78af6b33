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
