# ==========================================================================
# eco.tcl: last setup fixes on the routed partition
# ==========================================================================

source flow/common.tcl
lappend tree_stages eco
dict set stage_parasitics eco extracted
load_stage route
read_spef $build_dir/route.spef
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Hold buffers that setup pays for
# --------------------------------------------------------------------------

# Hold repair on global routes pads the paths from the spine's inputs, and
# on the extracted wires some of them keep more hold slack at the fast
# corner than their setup slack at the slow one can spare. On each
# functional path that misses setup, hold buffers are taken out, the one
# nearest the register first, while the fast corner's hold slack at that
# register keeps the hold margin and some room for the change of load.
set hold_room 4.0

# The flow's extraction read the worst of these paths 0.9 ps better than
# sign-off did, so every path is taken to 3 ps.
set setup_target 3.0

# Delay of each hold buffer on a path, by its output pin
proc hold_buffer_delays {path} {
  set delays {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    if {[regexp {^(hold_[^/]+)/Y$} $name -> inst] && $previous ne ""} {
      dict set delays $inst [expr {$arrival - $previous}]
    }
    set previous $arrival
  }
  return $delays
}

set_case_analysis 0 [get_ports {scan_en test_mode}]
set failing [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max $setup_target]
set setup_paths {}
foreach path $failing {
  lappend setup_paths [get_full_name [get_property $path endpoint]] [get_property $path slack] \
    [hold_buffer_delays $path]
}
unset_case_analysis [get_ports {scan_en test_mode}]
puts "eco: [llength $failing] endpoints below $setup_target ps of setup slack"

set removals {}
set short {}
foreach {endpoint slack slow_delays} $setup_paths {
  set hold_path [lindex [find_timing_paths -path_delay min -corner fast -to [get_pins $endpoint]] 0]
  set hold_slack [get_property $hold_path slack]
  set fast_delays [hold_buffer_delays $hold_path]
  set chosen {}
  foreach inst [lreverse [dict keys $slow_delays]] {
    if {$slack >= $setup_target} {
      break
    }
    if {![dict exists $fast_delays $inst] || [dict exists $removals $inst]} {
      continue
    }
    set output_net [[[$block findInst $inst] findITerm Y] getNet]
    if {[llength [$output_net getITerms]] != 2 || [llength [$output_net getBTerms]] > 0} {
      continue
    }
    set left [expr {$hold_slack - [dict get $fast_delays $inst]}]
    if {$left < $hold_margin + $hold_room} {
      continue
    }
    set hold_slack $left
    set slack [expr {$slack + [dict get $slow_delays $inst]}]
    dict set removals $inst $endpoint
    lappend chosen $inst
  }
  puts "eco: $endpoint, [llength $chosen] hold buffers out ([join $chosen]),\
    setup [format %.1f $slack] ps and fast hold [format %.1f $hold_slack] ps estimated"
  if {$slack < $setup_target} {
    lappend short $endpoint
  }
}

# Where no buffer can go, a hold cell of the path takes a faster flavour or
# the next smaller delay cell, which is as wide or narrower and stays in
# place. Each swap is timed on the extracted wires and kept only while the
# register keeps the margin and room of hold at the fast corner; the first
# that also meets the setup target ends the search.
set faster_flavours {R {L SL} L {SL} SL {}}
set delay_sizes {HB4xp67 HB3xp67 HB2xp67 HB1xp67}

proc setup_slack {pin} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set slack [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0] slack]
  unset_case_analysis [get_ports {scan_en test_mode}]
  return $slack
}

proc hold_slack {pin} {
  return [get_property [lindex [find_timing_paths -path_delay min -corner fast -to $pin] 0] slack]
}

set swapped {}
foreach endpoint $short {
  set pin [get_pins $endpoint]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set path [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0]
  unset_case_analysis [get_ports {scan_en test_mode}]
  foreach inst_name [lreverse [dict keys [hold_buffer_delays $path]]] {
    if {[setup_slack $pin] >= $setup_target} {
      break
    }
    set inst [$block findInst $inst_name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+)_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} {
      continue
    }
    set variants [lmap faster [dict get $faster_flavours $flavour] {expr {"${size}_ASAP7_75t_$faster"}}]
    if {[lsearch $delay_sizes $size] >= 0} {
      foreach smaller [lrange $delay_sizes [expr {[lsearch $delay_sizes $size] + 1}] end] {
        lappend variants ${smaller}_ASAP7_75t_$flavour
      }
    }
    set best $master
    set best_slack [setup_slack $pin]
    foreach variant $variants {
      $inst swapMaster [[ord::get_db] findMaster $variant]
      set setup [setup_slack $pin]
      set hold [hold_slack $pin]
      if {$hold >= $hold_margin + $hold_room && $setup > $best_slack} {
        set best $variant
        set best_slack $setup
        if {$setup >= $setup_target} {
          break
        }
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    if {$best ne $master} {
      dict set swapped $inst_name $best
      puts "eco: $inst_name from $master to $best"
    }
  }
  set setup [setup_slack $pin]
  puts "eco: $endpoint, setup [format %.1f $setup] ps and fast hold [format %.1f [hold_slack $pin]] ps"
  if {$setup < $setup_target} {
    error "eco: $endpoint keeps [format %.1f $setup] ps of setup slack, which its hold cells cannot raise"
  }
}

# --------------------------------------------------------------------------
# Edits
# --------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Each buffer's loads move to its input net, which its driver then routes
# again.
set touched {}
foreach inst_name [dict keys $removals] {
  set inst [$block findInst $inst_name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {[llength [$output_net getBTerms]] > 0} {
    error "eco: $inst_name drives a port"
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  lappend touched $input_net
}
puts "eco: [dict size $removals] hold buffers removed"

dict for {inst_name master} $swapped {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}
puts "eco: [dict size $swapped] hold cells swapped"

foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
set violations [route_violations $report_dir/eco_drc.rpt]
if {$violations > 0} {
  error "eco: $violations violations after detailed routing, listed in $report_dir/eco_drc.rpt"
}

filler_placement $fill_cells
global_connect
check_supply_pins
check_placement -verbose

time_stage eco
set stage_figures [list drc $violations]
save_stage eco
