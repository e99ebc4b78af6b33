.. ==========================================================================
.. r22_top_signoff.rst: first sign-off runs of the routed top
.. ==========================================================================

============================================
r22: first sign-off runs of the routed top
============================================

The top was built from synthesis to GDS (``make top-final``) on the views of
the partition's final database, and judged by the whole sign-off run
(``signoff run signoff/opn_top.toml -j 8``). The partition's GDS fills its
four instances in the top's GDS. A first start of the sign-off stopped in
its timing checks because the partition's views were being written again
under it, and was run again once they stood.

The first whole run failed on two DRC rules that stock blocks do not break,
and on the static drop:

.. code-block:: text

   fail rule/M6.W.2: 170 of 'Max. vertical width of M6 : 640nm' at (131.26, 93.56) in opn_top ...
   fail rule/V7.M7.EN.1: 21 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
   fail drop/VDD: 13.813 % (at most 1.5), 96.7 mV at u_pair_a_mirror (258.557, 61.56)
   fail drop/VSS: 15.188 % (at most 1.5), 106 mV at u_pair_a_mirror (259.133, 61.56)

Both DRC rules come from the via stacks between the M8 straps and the M5
straps. Each stack filled the whole 1.6 um width of the M8 strap with cuts,
so its M6 pads were 1.536 um tall against M6's largest width of 0.64 um, and
the stack's V7 array had one row more than its V6 array, whose last cuts
stood outside the M7 pad. The stacks now keep to six rows (``stack_rows``),
which leaves M6 pads 0.44 um tall and every V7 cut inside the M7 pad of the
V6 array below it.

The four worst points of the drop are the centres of the four partitions,
where the check puts each partition's whole current (42.42 mW, from the
partition's own run) on one node. Every other node of the top's grid stays
within 3.5 mV (0.5%) of the supply. A real partition draws its current along
its M5 straps, and its own run judges its drop with those straps fed over
their whole length, while the top feeds them only where an M8 strap crosses.
At the M8 pitch of 21.6 um the drop along a strap between two feeds is
estimated at 1.3% for the partition's current, so M8 now runs at 10.8 um
(``feed_pitch``), half the M9 pitch, which brings that estimate to 0.3%. With
both changes the global route kept no overflow and the detailed route no
violation.

The table below compares the two runs.

.. table:: Sign-off of the top, first and second run

   ==============================  ================  ================
   Figure                          First run         Second run
   ==============================  ================  ================
   Setup slack (func, SS)          +72.0 ps          +70.1 ps
   Hold slack (func, FF)           +5.4 ps           +7.3 ps
   Clock latency (spine, SS)       303.4 ps          304.4 ps
   Clock skew (spine)              19.0 ps           18.4 ps
   Port skew                       9.7 ps            9.8 ps
   Clock slew at registers         33.4 ps           33.3 ps
   DRC, rules stock blocks keep    191 markers       0
   Drop, VDD                       13.8%             8.3%
   Drop, VSS                       15.2%             4.9%
   Router violations               0                 0
   Wire length (M6, M7)            238.1 mm (77.0,   237.1 mm (78.9,
                                   16.8)             16.0)
   Cells (no taps, fill)           14,377            14,414
   Cell area                       2,259.3 um2       2,261.5 um2
   Verdict                         FAIL              FAIL
   ==============================  ================  ================

The DRC deck ran on 76 of the die's 377 windows in each run. The stage
figures of the second build are given in the table below, from the stage
summaries in ``build/opn_top/reports/``: setup at the slow corner in the
functional mode, hold at both corners, clock figures without derates.

.. table:: Top figures by stage (second build)

   ================================  ============  ============  ============
   Figure                            Tree          Global route  Routed
   ================================  ============  ============  ============
   WNS (func)                        +64.7 ps      +66.8 ps      +68.4 ps
   TNS (func)                        0             0             0
   Hold, slow corner                 +18.5 ps      +17.4 ps      +12.8 ps
   Hold, fast corner                 +5.5 ps       +3.4 ps       +3.5 ps
   Partition pins, latest (slow)     145.7 ps      142.5 ps      134.7 ps
   Partition pins, spread (slow)     0.4 ps        1.3 ps        4.7 ps
   Spine flip-flops, spread (slow)   16.4 ps       22.8 ps       17.3 ps
   Skew over both levels (slow)      48.5 ps       55.6 ps       58.7 ps
   Skew over both levels (fast)      38.8 ps       43.7 ps       39.0 ps
   Hold cells, of cell area          1.1%          1.7%          1.7%
   SLVT cells                        0.3%          0.3%          0.3%
   Overflow                          not routed    0             0
   Router violations                 not routed    0             0
   Stage time                        50 s          in routed     37 s
   ================================  ============  ============  ============

The final stage took 17 s and the GDS stream 47 s. A chain of nine BUFx12f
at the root of the spine's tree balances the two levels (r20); the search
allows ten at most.

The second run still fails, for these reasons:

- ``drop/VDD`` and ``drop/VSS`` stay at 8.3% and 4.9%, at the partitions'
  centre nodes as above. The top's own grid is within 0.5%.
- ``electrical``, ``port_buffers``: the 2,244 ports wired straight to
  partition pins (source and FMA operands, the partitions' scan chains)
  have no buffer at the top. The partition buffers its own pins, and no row
  lies between the die edge and a partition for a top buffer.
- ``structure``, ``unread_input``: ``op_data[95:34]`` are read by nothing,
  as the specification's operation format leaves them unnamed, and are not
  listed under ``[[allow]]``.
- ``crossings``, ``other/rst_n``: the shift-mode entry for both reset ports
  matches no crossing, since the search does not run in ``shift``.
- ``levels``: the partition's last run is OPEN, and its RTL has changed
  since. ``record``: no row in ``runs/signoff.csv`` yet.
- Thirteen checks pass now but fail on their rows in ``signoff/pending``,
  which say that the top is not routed yet (``routing``, ``parasitics``,
  ``slack``, ``clocks``, ``corners``, ``sdc``, ``constrained``,
  ``exceptions``, ``power``, ``lvs``, ``drc``, ``mutants`` and
  ``crossings:synchroniser/rst_n``).

Flat timing across both levels and the top's own clock and share scripts
were not run in this task. The top's figures rest on the partition's timing
views, which rest on the SRAM's typical view, so they are estimates.
