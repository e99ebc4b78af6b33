# ==========================================================================
# pdn.tcl: supply connections and power grid
# ==========================================================================

source flow/common.tcl
load_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supply_pins
set_voltage_domain -name CORE -power VDD -ground VSS

build_grid
pdngen

# Every supply pin of a macro must reach the grid.
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/pdn_$net.rpt
}

save_stage pdn
