# ==========================================================================
# level_views.tcl: netlist and estimated parasitics of one stage
# ==========================================================================

source flow/common.tcl

set stage   $::env(CHECK_STAGE)
set netlist $::env(CHECK_NETLIST)
set spef    $::env(CHECK_SPEF)

if {![file exists $build_dir/$stage.odb]} {
  error "level_views: no database $build_dir/$stage.odb"
}
read_db $build_dir/$stage.odb
source $platform/setRC.tcl

# Clock wires are estimated as the flow estimates them once a tree stands.
if {$::env(CHECK_TREE) && [info exists clock_wire_layer]} {
  set_wire_rc -clock -layer $clock_wire_layer
}

# Taps and other cells without function have no Liberty view.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [$master isFiller]} {
      lappend physical [$master getName]
    }
  }
}

file mkdir [file dirname $netlist] [file dirname $spef]
write_verilog -remove_cells $physical $netlist
estimate_parasitics -placement -spef_file $spef
puts "level_views: $level $stage written, [llength [[ord::get_db_block] getInsts]] instances"
