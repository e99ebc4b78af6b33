# ==========================================================================
# import.tcl: database of the spliced change
# ==========================================================================

source flow/common.tcl
read_def $build_dir/eco_spliced.def

set file [open $build_dir/eco_core.txt]
lassign [read $file] x_min y_min x_max y_max
close $file
[ord::get_db_block] setCoreArea [odb::Rect $x_min $y_min $x_max $y_max]
check_placement -verbose
write_db $build_dir/eco_routed.odb
