# ==========================================================================
# scan_stitch.tcl: scan chains stitched by location
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Clock roots
# --------------------------------------------------------------------------

# The port that clocks a pin, traced back through buffers, inverters and
# clock gates; empty where a register or macro drives the clock.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# --------------------------------------------------------------------------
# Netlist edits
# --------------------------------------------------------------------------

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Removes the cells that drove a scan output before the stitch (the RTL ties
# it low), once nothing reads them.
proc remove_unread_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal]} {
        lappend inputs $input
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unread_drivers $input
    }
  }
}

proc stitch_chain {index flops} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no port for chain $index"
  }

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_net_$index"]
    $scan_in connect $previous
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net [$flop findITerm QN]]
  }

  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL"} {
    remove_unread_drivers $tied
  }
}

# --------------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------------

# Each chain takes a strip of its domain's flip-flops by x, goes up its
# west half and comes back down its east half, so that both ends lie at the
# south end near the scan ports. Strips run west to east in chain order.
# A chain whose ports stand on the north edge (scan_north_chains) runs the
# other way round, so that both its ends lie at the north end.
proc chain_order {flops {from_north 0}} {
  set middle [expr {[llength $flops] / 2}]
  set by_x [lsort -real -index 0 $flops]
  set up [lsort -real -index 1 [lrange $by_x 0 [expr {$middle - 1}]]]
  set down [lsort -real -decreasing -index 1 [lrange $by_x $middle end]]
  if {$from_north} {
    set up [lreverse $up]
    set down [lreverse $down]
  }
  set order {}
  foreach entry [concat $up $down] {
    lappend order [lindex $entry 2]
  }

  # A chain must not end on a synchronizer's first stage.
  for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
    if {![string match $::sync_first_stage [[lindex $order $last] getName]]} {
      break
    }
  }
  set tail [lindex $order $last]
  return [concat [lreplace $order $last $last] [list $tail]]
}

set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend domain_flops $root [list $x $y $inst]
}

foreach {root first count} $scan_domains {
  if {![dict exists $domain_flops $root]} {
    error "scan_stitch: no flip-flops on clock $root"
  }
  set flops [lsort -real -index 0 [dict get $domain_flops $root]]
  dict unset domain_flops $root

  set total [llength $flops]
  if {$total > $count * $scan_chain_limit} {
    error "scan_stitch: $total flip-flops on $root exceed $count chains of $scan_chain_limit"
  }
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$total / $count + ($chain < $total % $count)}]
    set strip [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set index [expr {$first + $chain}]
    set from_north [expr {[info exists ::scan_north_chains] && $index in $::scan_north_chains}]
    stitch_chain $index [chain_order $strip $from_north]
  }
  puts "scan_stitch: $total flip-flops of $root in chains $first to [expr {$first + $count - 1}]"
}

if {[dict size $domain_flops] > 0} {
  error "scan_stitch: flip-flops on clocks without chains: [dict keys $domain_flops]"
}
