# ==========================================================================
# credit_guard.tcl: release 1.1 credit guard on the routed 1.0 top
# ==========================================================================

source flow/common.tcl
lappend tree_stages final
read_db $::env(FLOW_START_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Lookups
# --------------------------------------------------------------------------

# Registers by their RTL name, without the suffix that synthesis adds
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set name [string map {\\ {}} [$inst getName]]
    dict set registers [regsub {\$_[A-Z0-9_]+$} $name {}] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "credit_guard: no register $name"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "credit_guard: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_inst {net} {
  set driver [net_driver $net]
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Nets in the fan-in of a pin, up to and including register outputs
proc fanin_nets {iterm} {
  set seen [dict create]
  set pending [list [$iterm getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set inst [driver_inst $net]
    if {$inst eq "NULL" || [is_register $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend pending [$input getNet]
      }
    }
  }
  return [dict keys $seen]
}

# True where a net carries another's value through buffers and pairs of
# inverters alone
proc buffered_from {net root} {
  set inverted 0
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq $root} {
      return [expr {!$inverted}]
    }
    set inst [driver_inst $net]
    if {$inst eq "NULL"} {
      return 0
    }
    if {[string match INV* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    } elseif {![is_buffer $inst]} {
      return 0
    }
    set net [pin_net $inst A]
  }
  return 0
}

# --------------------------------------------------------------------------
# Edit procedures
# --------------------------------------------------------------------------

set added   {}
set touched {}

# A cell at its anchor's place, which the legalizer then moves to the
# nearest free sites
proc add_cell {name master anchor connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "credit_guard: cannot create $name ($master)"
  }
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    lappend ::touched $net
  }
  lappend ::added $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create $::block ${name}_net]
  lappend ::touched $net
  return $net
}

# Every load of a net but those listed moves to another net.
proc move_loads {from to keep} {
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $keep} {
      $iterm disconnect
      $iterm connect $to
    }
  }
  lappend ::touched $from $to
}

# Scan inputs that a buffer tree carries from a net stay on the net itself,
# so that the chain keeps the register's own output.
proc keep_scan_inputs {tree register_net} {
  set pending [list $tree]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        $iterm connect $register_net
        lappend ::touched $net $register_net
        puts "credit_guard: [$inst getName]/SI kept on [$register_net getName]"
      } elseif {[is_buffer $inst]} {
        lappend pending [pin_net $inst Y]
      }
    }
  }
}

# A new register goes into the scan chain right after an existing one of the
# same clock: it takes over the scan input that the existing register fed.
proc stitch_after {register existing} {
  set pending [list [pin_net $existing QN]]
  set next "NULL"
  while {$next eq "NULL" && [llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next $iterm
        break
      }
      if {[is_buffer [$iterm getInst]]} {
        lappend pending [pin_net [$iterm getInst] Y]
      }
    }
  }
  if {$next eq "NULL"} {
    error "credit_guard: no scan input follows [$existing getName]"
  }
  set chain_net [$next getNet]
  $next disconnect
  [$register findITerm SI] connect $chain_net
  $next connect [pin_net $register QN]
  lappend ::touched $chain_net [pin_net $register QN]
  puts "credit_guard: [$register getName] stitched between [$existing getName] and [[$next getInst] getName]"
}

# --------------------------------------------------------------------------
# Start
# --------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# --------------------------------------------------------------------------
# Credit guard
# --------------------------------------------------------------------------

# The full count is FMA_CREDITS, 27 (binary 11011), so that bit 2 is the
# only clear one.
set credits      u_sequencer.u_credits
set returned     [register $credits.credit_returned]
set returned_n   [pin_net $returned QN]
set count_n      [lmap bit {0 1 2 3 4} {pin_net [register "$credits.credit_count\[$bit\]"] QN}]
lassign $count_n count0_n count1_n count2_n count3_n count4_n

set count_low    [add_net eco_credit_count_low]
set count_high   [add_net eco_credit_count_high]
set counted_n    [add_net eco_credit_counted_n]
add_cell eco_credit_count_low  NOR2x1_ASAP7_75t_R $returned [list A $count0_n B $count1_n Y $count_low]
add_cell eco_credit_count_high NOR2x1_ASAP7_75t_R $returned [list A $count3_n B $count4_n Y $count_high]

# The counted credit replaces the returned one at every load, and the scan
# chain keeps the register's own output.
set counted [add_cell eco_credit_counted AO31x2_ASAP7_75t_R $returned \
  [list A1 $count_low A2 $count_high A3 $count2_n B $returned_n]]
set returned_true [add_net eco_credit_returned]
set returned_inverter [add_cell eco_credit_returned INVx1_ASAP7_75t_R $returned \
  [list A $returned_n Y $returned_true]]
move_loads $returned_n $counted_n [list $counted $returned_inverter]
[$counted findITerm Y] connect $counted_n
keep_scan_inputs $counted_n $returned_n

# Sticky error, cleared by the core reset
set core_reset_root [pin_net [$block findInst u_reset.u_core_bypass.u_select] Y]
set core_reset "NULL"
foreach input [[driver_inst [pin_net $returned D]] getITerms] {
  if {[$input isInputSignal] && [buffered_from [$input getNet] $core_reset_root]} {
    set core_reset [$input getNet]
  }
}
if {$core_reset eq "NULL"} {
  error "credit_guard: no core reset at the input of [$returned getName]"
}

set dropped      [add_net eco_credit_dropped]
set error_n      [add_net eco_credit_error_n]
set error_true   [add_net eco_credit_error]
set error_next   [add_net eco_credit_error_next]
add_cell eco_credit_dropped AND4x1_ASAP7_75t_R $returned \
  [list A $returned_true B $count_low C $count_high D $count2_n Y $dropped]
set error_register [add_cell "$credits.credit_error\$_SDFF_PP0_" SDFHx1_ASAP7_75t_L $returned \
  [list CLK [pin_net $returned CLK] SE [pin_net $returned SE] D $error_next QN $error_n]]
add_cell eco_credit_error INVx1_ASAP7_75t_R $returned [list A $error_n Y $error_true]
add_cell eco_credit_error_next OA21x2_ASAP7_75t_R $returned \
  [list A1 $error_true A2 $dropped B $core_reset Y $error_next]
stitch_after $error_register $returned

# --------------------------------------------------------------------------
# Snapshot
# --------------------------------------------------------------------------

# The hold register bit shares the counters' gated clock.
set snapshot      u_ring.u_snapshot
set hold_mismatch [register $snapshot.hold_mismatch]
set hold_error_n  [add_net eco_hold_credit_error_n]
set hold_register [add_cell "$snapshot.hold_credit_error\$_DFF_P_" SDFHx1_ASAP7_75t_L $hold_mismatch \
  [list CLK [pin_net $hold_mismatch CLK] SE [pin_net $hold_mismatch SE] D $error_true QN $hold_error_n]]
stitch_after $hold_register $hold_mismatch

# The ring's copy takes the capture logic of the mismatch bit, with the
# mismatch inputs replaced by the credit error's.
set mismatch      [register $snapshot.mismatch]
set mismatch_n    [pin_net $mismatch QN]
set hold_mismatch_n [pin_net $hold_mismatch QN]
set capture       [driver_inst [pin_net $mismatch D]]
if {[is_buffer $capture] || [is_register $capture]} {
  error "credit_guard: [$mismatch getName]/D is driven by [[$capture getMaster] getName]"
}
set status_n      [add_net eco_status_credit_error_n]
set status_next   [add_net eco_status_credit_error_next]
set connections {}
set replaced 0
foreach input [$capture getITerms] {
  if {![$input isInputSignal]} {
    continue
  }
  set net [$input getNet]
  if {$net eq $mismatch_n} {
    set net $status_n
    incr replaced
  } elseif {$net eq $hold_mismatch_n} {
    set net $hold_error_n
    incr replaced
  }
  lappend connections [[$input getMTerm] getName] $net
}
if {$replaced != 2} {
  error "credit_guard: the capture of [$mismatch getName] reads its own and the hold bit $replaced times, not twice"
}
lappend connections Y $status_next
add_cell eco_status_credit_error_next [[$capture getMaster] getName] $mismatch $connections
set status_register [add_cell "$snapshot.credit_error\$_SDFFE_PP0P_" SDFHx1_ASAP7_75t_L $mismatch \
  [list CLK [pin_net $mismatch CLK] SE [pin_net $mismatch SE] D $status_next QN $status_n]]
stitch_after $status_register $mismatch

# --------------------------------------------------------------------------
# STATUS bit 7
# --------------------------------------------------------------------------

# Station 0's answer bit 7 is the last net that both the output register
# and station 1's frame decode read, that carries BANK_MAP bit 7, and that
# no register of station 1 reaches.
set output_bit [register "u_ring.ring_out\[7\]"]
set decode     [register u_ring.u_station1.data_phase]
set bank_bit_n [pin_net [register "u_ring.bank_map\[7\]"] QN]
set output_cone [fanin_nets [$output_bit findITerm D]]
set candidates {}
foreach net [fanin_nets [$decode findITerm D]] {
  set inst [driver_inst $net]
  if {$inst eq "NULL" || [is_register $inst] || $net ni $output_cone} {
    continue
  }
  set cone [fanin_nets [net_driver $net]]
  if {$bank_bit_n ni $cone} {
    continue
  }
  set station1 0
  foreach source $cone {
    set driver [driver_inst $source]
    if {$driver ne "NULL" && [string match u_ring.u_station1.* [$driver getName]]} {
      set station1 1
      break
    }
  }
  if {!$station1} {
    lappend candidates $net
  }
}
set answers {}
foreach net $candidates {
  set later 0
  foreach other $candidates {
    if {$other ne $net && $net in [fanin_nets [net_driver $other]]} {
      set later 1
      break
    }
  }
  if {!$later} {
    lappend answers $net
  }
}
if {[llength $answers] != 1} {
  error "credit_guard: [llength $answers] nets qualify as station 0's answer bit 7"
}
set answer [lindex $answers 0]
puts "credit_guard: station 0 answer bit 7 is [$answer getName]"

# A read of STATUS (address 2) by station 0 that is not dropped
set station0  u_ring.u_station0
set read_n    [pin_net [register $station0.answer_read] QN]
set drop_n    [pin_net [register $station0.answer_drop] QN]
set address_n [lmap bit {0 1} {pin_net [register "$station0.answer_address\[$bit\]"] QN}]
lassign $address_n address0_n address1_n
set status_read [add_net eco_status_read]
set answer_new  [add_net eco_station0_answer7]
set answer_anchor [register $station0.answer_read]
add_cell eco_status_read NOR3x1_ASAP7_75t_R $answer_anchor \
  [list A $read_n B $address1_n C $status_n Y $status_read]
set merge [add_cell eco_station0_answer7 AO31x2_ASAP7_75t_R $answer_anchor \
  [list A1 $status_read A2 $drop_n A3 $address0_n B $answer]]
move_loads $answer $answer_new [list $merge]
[$merge findITerm Y] connect $answer_new

puts "credit_guard: [llength $added] cells added"

# --------------------------------------------------------------------------
# Legal placement
# --------------------------------------------------------------------------

# Only the new cells move.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
join_regions
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst $added {
  puts "credit_guard: [$inst getName] [[$inst getMaster] getName] at [lmap v [$inst getLocation] {format %.3f [expr {double($v) / $dbu}]}]"
}

# --------------------------------------------------------------------------
# Timing of the new paths
# --------------------------------------------------------------------------

# The repair may touch the new cells and nets alone.
set clock_tree_built 1
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(FLOW_DONT_USE)
set touched [lsort -unique $touched]
foreach inst [$block getInsts] {
  if {$inst ni $added} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {$net ni $touched} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
set known [dict create]
foreach inst [$block getInsts] {
  dict set known [$inst getName] 1
}
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
foreach inst [$block getInsts] {
  if {![dict exists $known [$inst getName]]} {
    lappend added $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend touched [$iterm getNet]
      }
    }
    puts "credit_guard: repair added [$inst getName] ([[$inst getMaster] getName])"
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
join_regions
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "credit_guard: [llength $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $report_dir/final_drc.rpt -droute_end_iter 64 -verbose 1
set violations [route_violations $report_dir/final_drc.rpt]
if {$violations > 0} {
  error "credit_guard: $violations violations after detailed routing, listed in $report_dir/final_drc.rpt"
}

filler_placement $fill_cells
global_connect
check_supply_pins
check_placement -verbose

write_verilog $build_dir/final.v
time_stage final
set stage_figures [list drc $violations cells_added [llength $added] nets_rerouted [llength $touched] {*}[pair_clock_figures]]
save_stage final
