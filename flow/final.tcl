# ==========================================================================
# final.tcl: final database, netlist and parasitics
# ==========================================================================

source flow/common.tcl
load_stage route

write_verilog $build_dir/final.v
save_stage final
