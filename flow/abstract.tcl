# ==========================================================================
# abstract.tcl: LEF and timing view of the placed partition
# ==========================================================================

source flow/common.tcl
read_db $build_dir/place.odb

# The view is written from the constraints without their driving cells,
# which would count the clock port's driver into every arc. Scan stays off.
set constraints [open $::env(FLOW_SDC)]
set view_sdc [open $build_dir/abstract.sdc w]
foreach line [split [read $constraints] \n] {
  if {![string match "*set_driving_cell*" $line]} {
    puts $view_sdc $line
  }
}
close $constraints
close $view_sdc

set scan_free 0
read_sdc $build_dir/abstract.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
write_timing_model -library_name ${level}_slow -cell_name $level $build_dir/${level}_slow.lib
