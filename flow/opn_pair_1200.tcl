# ==========================================================================
# opn_pair_1200.tcl: partition settings of the 1.20 GHz speed grade
# ==========================================================================

# Hold padding of the spine outputs. The send side keeps 281 ps inside the
# partition, and the padding for the -70 ps minimum takes most of it. An
# SLVT buffer's slow-corner delay is 1.6 times its fast-corner delay,
# against 1.9 for RVT, so the same hold costs less setup.
set hold_buffer BUFx2_ASAP7_75t_SL

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

# Ten spares and a tie cell a cluster. AND2 and INV are the kinds a change
# needs most: clearing or gating a register bit is an AND with one input
# inverted, and every flip-flop gives QN alone.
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

# 20 clusters on the grid and 12 over the intake and the bank scheduler:
# 320 spares, 2% of the 15,940 logic cells of r32
set spare_grid  {5 4}

# The clusters stand firm while the placer spreads the cells around them
# again. Legalization alone moved cells up to 6 um and cost the send side
# 17 ps at global route, with one gcell over at the east edge.
set spare_spread 1
set spare_focus {
  {u_intake.* u_bank_sched.*} 12 clk
}
