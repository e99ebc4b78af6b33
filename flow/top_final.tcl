# ==========================================================================
# top_final.tcl: top final database, netlist and parasitics
# ==========================================================================

source flow/common.tcl
lappend tree_stages eco
load_stage eco

write_verilog $build_dir/final.v

# The two-level tree is reported on the extracted wires.
time_stage final
set stage_figures [pair_clock_figures]
save_stage final
