# ==========================================================================
# floorplan.tcl: outline, rows, tracks, macros, pins and taps
# ==========================================================================

source flow/common.tcl

read_verilog $build_dir/synth.v
link_design $level
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(FLOW_DONT_USE)

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

set core_area [list $core_margin_x $core_margin_y \
  [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area $core_area
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# --------------------------------------------------------------------------
# Macros and pins
# --------------------------------------------------------------------------

place_macros
check_macros
place_ports

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

save_stage floorplan
