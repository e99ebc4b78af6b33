# ==========================================================================
# finish.tcl: final database of the metal-only change
# ==========================================================================

source flow/common.tcl
lappend tree_stages eco_routed
load_stage eco_routed
write_verilog $build_dir/final.v

set channel [open $build_dir/eco_nets.txt]
set rerouted [llength [split [string trim [read $channel]] "\n"]]
close $channel

time_stage final
set stage_figures [list nets_rerouted $rerouted {*}[pair_clock_figures]]
save_stage final
