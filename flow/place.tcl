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
# Spare cells
# --------------------------------------------------------------------------

if {[info exists spare_cluster]} {
  source flow/spares.tcl
  if {$spare_spread} {
    global_placement -timing_driven -density $place_density -incremental
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
}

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

# Mode ports whose buffering later repairs must leave as it stands here
if {[info exists held_port_nets]} {
  foreach port $held_port_nets {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

save_stage place

# The DEF carries no dont_touch marks, so the floorplan check reads them here.
if {[info exists spare_cluster]} {
  set listing [open $report_dir/place_dont_touch.txt w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      puts $listing [$inst getName]
    }
  }
  close $listing
}
