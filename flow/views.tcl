# ==========================================================================
# views.tcl: LEF, netlist and one corner's timing view of the partition
# ==========================================================================

source flow/common.tcl
set stage  $::env(FLOW_VIEW_STAGE)
set corner $::env(FLOW_VIEW_CORNER)
read_db $build_dir/$stage.odb

# The views are written from the constraints without their driving cells,
# which would count the clock port's driver into every arc. Scan stays
# off. Each corner has a session of its own, because with several loaded
# every view took the slow corner's clock to output.
set constraints [open $::env(FLOW_SDC)]
set view_sdc $build_dir/views_$corner.sdc
set channel [open $view_sdc w]
foreach line [split [read $constraints] \n] {
  if {![string match "*set_driving_cell*" $line]} {
    puts $channel $line
  }
}
close $constraints
close $channel

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------

set scan_free 0
set clock_tree_built [expr {$stage in $tree_stages}]
source $platform/setRC.tcl
if {$clock_tree_built} {
  read_spef $build_dir/$stage.spef
} else {
  estimate_parasitics -placement
}
read_sdc $view_sdc
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
  write_verilog $build_dir/$level.v
}
