# ==========================================================================
# opn_pair_1200_lp.tcl: partition settings of revision B, 1.20 GHz grade
# ==========================================================================

source flow/opn_pair_1200.tcl
source flow/spare_clocks.tcl

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

# The revision's netlist has 16,151 logic cells (r36), so one more cluster
# over the intake and the bank scheduler keeps the spares at 2% of them:
# 330 spares.
set spare_logic_cells 16151
set spare_focus {
  {u_intake.* u_bank_sched.*} 13 clk
}

# --------------------------------------------------------------------------
# SRAM port gates
# --------------------------------------------------------------------------

# Each SRAM port is clocked through a gate of its own. The gates stand in
# the first sites east of the SRAM's halo, on the rows of its clock pins,
# and stay fixed from global placement on.
set sram_gate_master  ICGx8DC_ASAP7_75t_L
set sram_gate_pins    {wclk u_write_clock_gate rclk u_read_clock_gate}

# The gate of an SRAM clock pin, found by the net at the pin
proc sram_gate {sram pin} {
  set net [[$sram findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "sram_gate: [$sram getName]/$pin is on no net"
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::sram_gate_master} {
    error "sram_gate: [$sram getName]/$pin is not driven by a $::sram_gate_master"
  }
  return [$driver getInst]
}

proc sram_instances {} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend srams $inst
    }
  }
  return $srams
}

# Row that holds a y coordinate, east of a given x
proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] >= $x} {
      return $row
    }
  }
  error "row_at: no row at y [expr {$y / 1000.0}] um east of [expr {$x / 1000.0}] um"
}

# First site of a row that no fixed cell covers
proc first_free_site {row width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [$box xMin]
  set moved 1
  while {$moved} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]
          && [$cell xMin] < $x + $width && [$cell xMax] > $x} {
        set x [expr {[$box xMin] + (([$cell xMax] - [$box xMin] + $site - 1) / $site) * $site}]
        set moved 1
      }
    }
  }
  return $x
}

proc place_sram_gates {} {
  set block [ord::get_db_block]
  set height [[[ord::get_db] findMaster $::sram_gate_master] getHeight]
  foreach sram [sram_instances] {
    set east [[$sram getBBox] xMax]

    # The write gate on the row of the clock pins, the read gate on the row
    # above it
    set pin_box [[$sram findITerm wclk] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set offset 0
    foreach {pin name} $::sram_gate_pins {
      set gate [sram_gate $sram $pin]
      set row [row_at $east [expr {$pin_y + $offset}]]
      set x [first_free_site $row [[$gate getMaster] getWidth]]
      $gate setOrient [$row getOrient]
      $gate setLocation $x [[$row getBBox] yMin]
      $gate setPlacementStatus FIRM
      puts "place_sram_gates: [$gate getName] at [expr {$x / 1000.0}] [expr {[[$row getBBox] yMin] / 1000.0}] um"
      incr offset $height
    }
  }
}

if {[info procs grade_placement_guides] eq ""} {
  rename placement_guides grade_placement_guides
}

proc placement_guides {} {
  grade_placement_guides
  place_sram_gates
}

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# The gates' clock inputs leave the clock net while the tree is built, in
# place of the SRAM pins, and so do the spare flip-flops. Each SRAM then gets a buffer of its own for both
# gates, tapped as the grade taps it, with the gate's delay counted in the
# lead at the SRAM pin.
proc detach_sram_clocks {} {
  set ::spare_clocks [detach_spare_clocks]
  set detached {}
  foreach sram [sram_instances] {
    foreach {pin name} $::sram_gate_pins {
      set iterm [[sram_gate $sram $pin] findITerm CLK]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "detach_sram_clocks: the gate of [$sram getName]/$pin has no clock"
      }
      lappend detached [list $sram $iterm [$net getName]]
      $iterm disconnect
    }
  }
  return $detached
}

# Leaf buffers of the ungated tree: buffers that drive flip-flop clocks
proc ungated_leaves {port} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ![ungated_clock_net $output $port]} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves $inst
        break
      }
    }
  }
  if {[llength $leaves] == 0} {
    error "ungated_leaves: no leaf buffer of the ungated tree on $port"
  }
  return $leaves
}

# Nets one to three levels above the leaf buffer nearest a point
proc sram_taps {leaves x y} {
  set nearest "NULL"
  set distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set span [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "NULL" || $span < $distance} {
      set nearest $leaf
      set distance $span
    }
  }
  set taps {}
  set tap [[$nearest findITerm A] getNet]
  while {[llength $taps] < 3 && $tap ne "NULL"} {
    lappend taps $tap
    set driver [net_driver $tap]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set tap [[[$driver getInst] findITerm A] getNet]
  }
  return [list $nearest $taps]
}

# Tap and size of an SRAM's clock buffer that bring the later of its two
# pins nearest the target, with the parasitics of the stage. A second
# buffer ahead of it may add its delay, which narrows the steps between the
# choices.
proc choose_sram_tap {sram buffer delay taps target parasitics} {
  set middle [[$delay findITerm Y] getNet]
  set best {}
  foreach tap $taps {
    foreach through [concat {{}} $::clock_buffers] {
      [$buffer findITerm A] disconnect
      [$delay findITerm A] disconnect
      if {$through ne ""} {
        $delay swapMaster [[ord::get_db] findMaster $through]
        [$delay findITerm A] connect $tap
        [$buffer findITerm A] connect $middle
      } else {
        [$buffer findITerm A] connect $tap
      }
      foreach master $::clock_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -$parasitics
        set arrival [tcl::mathfunc::max {*}[lmap pin $::sram_clock_pins {
          get_property [get_pins "[$sram getName]/$pin"] arrival_max_rise}]]
        set error [expr {abs($arrival - $target)}]
        if {[llength $best] == 0 || $error < [lindex $best 0]} {
          set best [list $error $tap $master $through]
        }
      }
    }
  }
  lassign $best error tap master through
  [$buffer findITerm A] disconnect
  [$delay findITerm A] disconnect
  if {$through ne ""} {
    $delay swapMaster [[ord::get_db] findMaster $through]
    [$delay findITerm A] connect $tap
    [$buffer findITerm A] connect $middle
  } else {
    [$buffer findITerm A] connect $tap
  }
  $buffer swapMaster [[ord::get_db] findMaster $master]
  return $best
}

proc attach_sram_clocks {detached} {
  attach_spare_clocks $::spare_clocks
  set block [ord::get_db_block]
  set port [lindex [lsort -unique [lmap entry $detached {lindex $entry 2}]] 0]
  set leaves [ungated_leaves $port]

  # Arrivals without the derates, which the constraints set again later
  foreach side {-early -late} {
    set_timing_derate $side 1.0
  }
  estimate_parasitics -placement
  set target [expr {[flop_clock_mean] - $::sram_clock_lead}]

  set chosen {}
  foreach sram [lsort -unique [lmap entry $detached {lindex $entry 0}]] {
    set clocks {}
    foreach entry $detached {
      if {[lindex $entry 0] eq $sram} {
        lappend clocks [lindex $entry 1]
      }
    }
    set gate [[lindex $clocks 0] getInst]
    lassign [$gate getLocation] gate_x gate_y
    lassign [sram_taps $leaves $gate_x $gate_y] nearest taps

    set name "[$sram getName]_clock"
    set buffer [odb::dbInst_create $block [$nearest getMaster] ${name}_buffer]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $clocks {
      $iterm connect $net
    }
    set x [expr {$gate_x + [[$gate getMaster] getWidth]}]
    $buffer setLocation $x $gate_y
    $buffer setPlacementStatus PLACED
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::clock_buffers 0]] ${name}_delay]
    [$delay findITerm Y] connect [odb::dbNet_create $block ${name}_delay_net]
    [[$delay findITerm Y] getNet] setSigType CLOCK
    $delay setLocation [expr {$x + [[$buffer getMaster] getWidth]}] $gate_y
    $delay setPlacementStatus PLACED

    lassign [choose_sram_tap $sram $buffer $delay $taps $target placement] error tap master through
    puts "attach_sram_clocks: [$sram getName] gates on [$tap getName] by $master[expr {$through ne "" ? " behind $through" : ""}], [format %.1f $error] ps from the planned lead"
    lappend chosen $sram $buffer $delay $taps
  }

  # The choice on placement estimates came up to 10 ps early once routed
  # (r36), since the trunk nets that it may tap are long. It is made again
  # on global routes, with the lead measured from the registers' mean there.
  set_global_routing_layer_adjustment $::signal_layers $::route_adjustment
  global_route
  global_route -start_incremental
  estimate_parasitics -global_routing
  set target [expr {[flop_clock_mean] - $::sram_clock_lead}]
  foreach {sram buffer delay taps} $chosen {
    lassign [choose_sram_tap $sram $buffer $delay $taps $target global_routing] error tap master through
    puts "attach_sram_clocks: [$sram getName] gates on [$tap getName] by $master[expr {$through ne "" ? " behind $through" : ""}], [format %.1f $error] ps from the planned lead on global routes"

    # An unused delay buffer leaves again.
    if {$through eq ""} {
      set middle [[$delay findITerm Y] getNet]
      [$delay findITerm Y] disconnect
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $middle
    }
  }
  global_route -end_incremental
  estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# The revision's netlist came out of synthesis 1.4% larger than release
# 1.3's, and with a reserve of 10% one gcell on the east edge, where the
# spine ports' buffer nets run along the pins, was one vertical track over.
set route_adjustment 0.05
