# ==========================================================================
# opn_top_rf128.tcl: top settings of derivative R
# ==========================================================================

source flow/opn_top_wide.tcl

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# Revision B's spine and channels beside the taller partitions: 292.032 by
# 125.28 um, 2.33 to 1. The channels come out at 9.696 um.
set spine_width    38.016
set die_width      [expr {0.432 * ceil((2 * $core_margin_x + 4 * $pair_width + $spine_width \
  + 4 * 9.720) / 0.432)}]
set die_aspect     [expr {$die_width / $die_height}]
set free_width     [expr {$die_width - 2 * $core_margin_x - 4 * $pair_width - $spine_width}]
set channel_width  [expr {0.048 * floor($free_width / 4 / 0.048)}]

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

# Fourteen M9 pairs at the 21 um pitch, with equal margins: the offset is
# the first strap's centre from the core's edge, 6.484 um of margin plus
# half a strap.
set mesh_offset    7.284

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

set sram_master    $::env(SRAM_MASTER)

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# The extraction rules and the kit's LEF hold no via resistance, so every
# extraction of the flow takes the cuts' resistance in ohms, as sign-off's
# own extraction does.
set via_resistance {
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
}

# The outer branch of the partition clocks crosses B on M6 beside A's
# exchange wires. In sign-off's extraction the west half read 4.8 ps later
# than the east half at FF, so the branch nets take twice the width and
# spacing.
rename attach_pair_clocks attach_pair_clocks_unshielded
proc attach_pair_clocks {detached} {
  attach_pair_clocks_unshielded $detached
  create_ndr -name pair_clock_rule -spacing *2 -width *2
  foreach net {pair_clock_trunk_net pair_clock_outer_net pair_clock_inner_net} {
    assign_ndr -ndr pair_clock_rule -net $net
  }
}

# --------------------------------------------------------------------------
# Change stage
# --------------------------------------------------------------------------

# Two of the five delay cells at the spine's root take the SLVT flavour on
# the routed top, on the same footprint, so their wires stay. On the
# extracted wires the spine register that the top's outputs count from was
# clocked 26 ps after A's mean register at SS, and the south outputs of A
# and A' read -25.6 and -26.6 ps against their -25 ps minimum in flat
# timing; with the two cells swapped every partition relation keeps at
# least 2 ps.
set spine_delay_flavours {spine_clock_delay_3 SL spine_clock_delay_4 SL}
