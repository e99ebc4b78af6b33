# ==========================================================================
# place.tcl: global placement, scan stitch and legal placement
# ==========================================================================

source flow/common.tcl
load_stage scan_swap
set_routing_layers -signal $signal_layers -clock $clock_layers

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------

check_macros
placement_guides
global_placement -timing_driven -density $place_density
save_stage gplace

# --------------------------------------------------------------------------
# Scan chains by location
# --------------------------------------------------------------------------

source flow/scan_stitch.tcl

# --------------------------------------------------------------------------
# Buffers and legal placement
# --------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
join_regions
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

save_stage place
