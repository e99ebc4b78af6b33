# ==========================================================================
# top_route.tcl: top global route, repair, detailed route and fill
# ==========================================================================

source flow/common.tcl
load_stage cts
set_routing_layers -signal $signal_layers -clock $clock_layers

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# The router writes a congestion report only where there is some, and may
# accept overflow that still finds free tracks, so the report decides.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment $crossing_layers $crossing_adjustment
file delete -force $report_dir/grt_congestion.rpt
global_route -congestion_report_file $report_dir/grt_congestion.rpt
set overflow [route_overflow $report_dir/grt_congestion.rpt]
if {$overflow > 0} {
  error "top_route: global route overflows by $overflow tracks, listed in $report_dir/grt_congestion.rpt"
}

# --------------------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------------------

# No design repair here: on global routes the router's repair buffers the
# nets into and over the partitions against crosstalk, which no limit asks
# for. It added 4,343 buffers and left 25 tracks of overflow, while the
# placement's repair already meets every slew and load limit.
estimate_parasitics -global_routing
global_route -start_incremental
trim_pair_clocks
repair_timing -setup -setup_margin $setup_margin
join_regions
repair_hold
keep_pair_clocks
join_regions
repair_timing -setup -setup_margin $setup_margin

join_regions
detailed_placement
check_placement -verbose
file delete -force $report_dir/grt_congestion_repair.rpt
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair.rpt
set overflow [route_overflow $report_dir/grt_congestion_repair.rpt]
if {$overflow > 0} {
  error "top_route: global route after repair overflows by $overflow tracks"
}

global_connect
check_supply_pins
lappend stage_figures overflow $overflow {*}[pair_clock_figures]
save_stage grt

# Detailed routing starts only from a global route that meets timing, or
# nearly.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
unset_case_analysis [get_ports {scan_en test_mode}]
if {$setup_slack < $route_setup_floor || $hold_slack < $route_hold_floor} {
  error "top_route: global route ends at setup [format %.1f $setup_slack] ps and hold [format %.1f $hold_slack] ps, below $route_setup_floor and $route_hold_floor ps"
}

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [route_violations $report_dir/route_drc.rpt]
if {$violations > 0} {
  error "top_route: $violations violations after detailed routing, listed in $report_dir/route_drc.rpt"
}
set pin_layers [check_pair_pins]

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_supply_pins
check_placement -verbose

# The two-level tree is reported on the extracted wires.
time_stage route
set stage_figures [list overflow $overflow drc $violations {*}[pair_clock_figures]]
foreach {layer count} $pin_layers {
  lappend stage_figures pair_pins_$layer $count
}
save_stage route
