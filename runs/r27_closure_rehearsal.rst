.. ==========================================================================
.. r27_closure_rehearsal.rst: make signoff from a clean checkout, first try
.. ==========================================================================

==================================================
r27: make signoff from a clean checkout, first try
==================================================

``make signoff`` ran from a clean checkout of commit 41dd2e6 with an empty
build folder, without ``--record``. It took 3,849 s. Both levels were built
from the RTL to GDS with the budgets, the top grid and the checks of run
r26, and the verdicts were:

.. code-block:: text

   SIGNOFF PASS opn_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN opn_top (not signed off): 28 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults

The partition's setup slack rose from +11.9 ps (r24) to +19.1 ps and its
hold slack fell from +7.7 ps to +4.5 ps. The top read +87.3 ps and +7.0 ps.
The top's drop check read 3.95% and 3.90% at the partitions' centre nodes,
against 8.34% and 4.86% on the coarser grid of r25, and ``make
top-grid-share`` passed all 22 items (worst top share 1.11% on VDD and
1.05% on VSS, sums with the partition's own figure up to 1.49%).

Two of the project's own checks failed, as the lines below show.

.. code-block:: text

   FAIL  u_pair_a source_valid arrival, latest               527.6  <= 505 ps
   FAIL  u_pair_b scan_outputs outside delay, earliest        -16.0  >= -15 ps
   FAIL  u_pair_a_mirror source_valid arrival, latest        519.0  <= 505 ps
   397 passed, 3 failed
   FAIL  u_pair_a inputs: 280 top ports, each alone on one pin whose only
         load is a buffer: scan_in[20] on u_pair_a/scan_in[20], only load is
         HB1xp67_ASAP7_75t_R hold_hold6241/A
   7 passed, 4 failed

The top's repair had left three buffers between the ``src_valid`` port
buffer and each outer partition, because the top's own view of that path,
through the partition's timing model, had 106 ps to spare. A maximum of
540 ps in the partition's constraints was tried first: re-synthesis with it
gave a new partition whose global route after repair overflowed by one
track at the spine edge, so the budget stayed at 505 ps and the top was held
to it instead. The partition's hold repair had put a hold cell ahead of the
port buffer of ``scan_in[20]``, and the scan outputs of B met their minimum
with 1 ps too little. Both scan items come from the scan ports' long wires
from the spine's south end, which carried no buffer at the top.

An ECO stage on the routed top (``flow/top_eco.tcl``) now gives each outer
partition one ``BUFx12f_ASAP7_75t_R`` on the port buffer's net, and puts a
``BUFx6f_ASAP7_75t_R`` beside each of the 194 scan ports that were wired
straight to a partition pin. On this run's partition and the top rebuilt
with the ECO, flat timing passed all 400 items on the flow's own
parasitics, the port check passed 11 of 11 with 2,052 ports on partition
pins, and the clock check 38 of 38. The release run (r28) judges them with
the sign-off command's parasitics.

The other own checks passed in this run: scan shift through all 24 and 114
chains, the reset check (11 items), clock insertion and skew (38 items) and
the cell shares (hold buffers 7.2% and 1.6% of cell area, SLVT 6.4% and
0.2% of cells).
