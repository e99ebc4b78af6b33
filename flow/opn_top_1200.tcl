# ==========================================================================
# opn_top_1200.tcl: top settings of the 1.20 GHz speed grade
# ==========================================================================

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

# The partition's cluster. The grid covers the spine; the north end holds
# the ring stations, the conflict counters and the sequencer's sticky flags,
# and two clusters at the stations carry ring-clock flip-flops.
set spare_cluster {
  SDFHx1_ASAP7_75t_L    sdff  1
  INVx2_ASAP7_75t_R     inv   2
  BUFx2_ASAP7_75t_R     buf   1
  NAND2xp5_ASAP7_75t_R  nand2 1
  NOR2xp33_ASAP7_75t_R  nor2  1
  AND2x2_ASAP7_75t_R    and2  2
  AOI21xp5_ASAP7_75t_R  aoi21 1
  AO22x1_ASAP7_75t_R    ao22  1
}
set spare_tie TIELOx1_ASAP7_75t_R

# 8 clusters on the grid, 2 at the ring stations and 14 over the counters,
# the snapshot and the sticky flags: 240 spares, 2.6% of the 9,226 logic
# cells of r32. The north end holds twice what the snapshot clear of
# release 1.3 takes there.
set spare_grid  {2 4}
# The legalizer alone makes room for the clusters. Spreading the placement
# around them again pushed the sequencer's registers at the north end
# further north, and their repeated wires to A left B's M6 for the strip
# above the partitions, one track over at global route (x 97.5 um).
set spare_spread 0
set spare_focus {
  {u_ring.u_station0.* u_ring.u_station1.* u_ring.ring_in_q* u_ring.ring_out*} 2 ring_clk
  {u_ring.u_counters.* u_ring.u_snapshot.* u_sequencer.u_balance.* u_sequencer.u_credits.*} 14 clk
}

# test_mode reaches the partitions and the spine's clock gates and reset
# bypasses. Placement buffers it at the port, but the repair after the
# clock tree put two partition pins back on the port net, beside a top
# buffer, so that the partitions' own port buffers no longer stood alone
# behind the port. Its net and buffers are held from placement on.
set held_port_nets {test_mode}

# A change in metal routes on M2 to M5, so that M6 and above, with the
# crossings over the partitions and the grid's straps, stay as they are.
set eco_layers M2-M5
