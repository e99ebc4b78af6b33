.. ==========================================================================
.. r10_pair_hold.rst: hold repair of the partition at both corners
.. ==========================================================================

=============================================
r10: hold repair at the slow and fast corners
=============================================

After the clock tree, ``flow/cts.tcl`` and ``flow/route.tcl`` repair hold at
the slow and fast corners together, with a margin of 8 ps for the routed
wires and for flat timing of the four instances. The hold-buffer limit is 10%
of the cell area (*eupheme-opn specification*, section 9.2). Three kinds of
endpoint need padding: the SRAM inputs (50 ps of hold), the spine inputs,
whose minimum input delay is -20 ps, and the spine outputs, which must hold
60 ps past the mean clock (*eupheme-opn timing constraints*, section 5.2).

The first repair, with a 15 ps margin and buffers only, found 2,120
endpoints short and stopped at its own cap after 3,871 buffers, with some
still short. At 8 ps the buffers took 8.9% of the cell area. The kit's delay
cells (``HB1xp67`` to ``HB4xp67``) are barred with the other weak cells, but
one of them stands for two or three small buffers, so hold repair alone may
use them (``hold_delay_cells`` in ``flow/opn_pair.tcl``). That halved the
share, to 4.6%.

At global route two kinds of path then failed setup. Hold repair had turned
the port buffers into delay cells, and a delay cell on a spine input drove
the 13.7 fF wire to its register with a slew of 316 ps, 22.5 ps short of
setup (``tools/logs/r10_pair_hold.txt``). The port buffers are now kept out
of hold repair, so its cells stand beside the registers. The spine outputs
were short of setup by 6 to 12 ps while just meeting hold: a delay cell
gives about a third of its slow-corner delay at the fast corner, and these
outputs have 251 ps for setup at the slow corner. They are padded with plain
buffers beside their pins before the general repair (``pad_output_hold``),
one a round until each has the margin.

.. table:: Hold repair (partition, slow and fast corners, margin 8 ps)

   =========================  =========  =========  ===============  ===============  =========
   Figure                     Buffers    Delay      Delay cells,     Port buffers     Outputs
                              only       cells      global route     kept, global     padded,
                                                                     route            final
   =========================  =========  =========  ===============  ===============  =========
   Hold cells                 3,105      1,755      not recorded     not recorded     2,425
   Share of cell area         8.9%       4.6%       not recorded     not recorded     6.0%
   Worst setup (func)         -2.3 ps    0.0 ps     -22.5 ps         -5.8 ps          +1.7 ps
   Worst hold, fast corner    +1.4 ps    -1.3 ps    +0.9 ps          -4.8 ps          +7.1 ps
   =========================  =========  =========  ===============  ===============  =========

The first two columns are after the clock tree, the next two after repair on
global routes (capacity adjustment 0.15), and the last is the delivered
layout with extracted parasitics (``build/opn_pair/reports/final_summary.txt``).
In it the tree stage padded 257 outputs with 688 buffers and global route 10
more with 10, and hold repair added 1,325 and 423 cells. The spine outputs
still have little room on either side: the worst setup and the worst hold
are both on ``exchange_out_data``. Sign-off's figures are in r13.
