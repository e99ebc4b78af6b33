# ==========================================================================
# route.tcl: global route, repair, detailed route and fill
# ==========================================================================

source flow/common.tcl
load_stage cts
set_routing_layers -signal $signal_layers -clock $clock_layers

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# The router writes a congestion report only where there is some, and
# accepts overflow that still finds free tracks, so the report decides.
proc global_route_clean {report} {
  file delete -force $report
  global_route -congestion_report_file $report
  set overflow [route_overflow $report]
  if {$overflow > 0} {
    error "route: global route overflows by $overflow tracks, listed in $report"
  }
}

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route_clean $report_dir/grt_congestion.rpt

# --------------------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------------------

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
pad_output_hold $padded_outputs global_routing
repair_hold
repair_timing -setup -setup_margin $setup_margin

join_regions
detailed_placement
check_placement -verbose
file delete -force $report_dir/grt_congestion_repair.rpt
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair.rpt
set overflow [route_overflow $report_dir/grt_congestion_repair.rpt]
if {$overflow > 0} {
  error "route: global route after repair overflows by $overflow tracks"
}

global_connect
check_supply_pins
lappend stage_figures overflow $overflow
save_stage grt

# Detailed routing starts only from a global route that meets timing, or
# nearly.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
unset_case_analysis [get_ports {scan_en test_mode}]
if {$setup_slack < $route_setup_floor || $hold_slack < $route_hold_floor} {
  error "route: global route ends at setup [format %.1f $setup_slack] ps and hold [format %.1f $hold_slack] ps, below $route_setup_floor and $route_hold_floor ps"
}

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------

if {[check_antennas -report_file $report_dir/route_antenna.rpt] > 0} {
  repair_antennas
}

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [route_violations $report_dir/route_drc.rpt]
if {$violations > 0} {
  error "route: $violations violations after detailed routing, listed in $report_dir/route_drc.rpt"
}
set stage_figures [list overflow $overflow drc $violations]

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_supply_pins
check_placement -verbose

save_stage route
