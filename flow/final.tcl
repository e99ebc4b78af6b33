# ==========================================================================
# final.tcl: final database, netlist and parasitics
# ==========================================================================

source flow/common.tcl

# The routed database, or the one that the change stage left
set final_from route
if {[info exists env(FLOW_FINAL_FROM)]} {
  set final_from $env(FLOW_FINAL_FROM)
  lappend tree_stages $final_from
}
load_stage $final_from

write_verilog $build_dir/final.v
save_stage final
