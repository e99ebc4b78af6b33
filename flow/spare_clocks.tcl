# ==========================================================================
# spare_clocks.tcl: spare flip-flops clocked from leaves of the tree
# ==========================================================================

# Spare flip-flops stand at grid points away from the logic. As sinks of
# the tree builder they stretched each level's tree (release 1.3, r34), so
# they leave the clock net while the tree is built, and each then joins the
# nearest leaf net of its domain's ungated tree.

proc spare_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc detach_spare_clocks {} {
  set detached {}
  foreach flop [spare_flops] {
    set iterm [$flop findITerm CLK]
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      error "detach_spare_clocks: [$flop getName]/CLK is not on a clock port's net"
    }
    lappend detached [list $flop [[lindex [$net getBTerms] 0] getName]]
    $iterm disconnect
  }
  return $detached
}

# Nets of buffers that drive scan flip-flops and reach the port through
# buffers alone. Buffers that drive clock gates alone stand higher in the
# tree and are left out.
proc leaf_clock_nets {port} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set drives_flops 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        set drives_flops 1
        break
      }
    }
    if {!$drives_flops} {
      continue
    }
    set source [[$inst findITerm A] getNet]
    for {set depth 0} {$depth < 32 && $source ne "NULL"} {incr depth} {
      if {[llength [$source getBTerms]] > 0} {
        if {[[lindex [$source getBTerms] 0] getName] eq $port} {
          lappend leaves [list $inst $net]
        }
        break
      }
      set driver "NULL"
      foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set source [[[$driver getInst] findITerm A] getNet]
    }
  }
  if {[llength $leaves] == 0} {
    error "leaf_clock_nets: no leaf of the ungated tree on $port"
  }
  return $leaves
}

proc attach_spare_clocks {detached} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set leaves [dict create]
  set reach 0
  foreach entry $detached {
    lassign $entry flop port
    if {![dict exists $leaves $port]} {
      dict set leaves $port [leaf_clock_nets $port]
    }
    lassign [$flop getLocation] x y
    set nearest {}
    foreach leaf [dict get $leaves $port] {
      lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
      set span [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {[llength $nearest] == 0 || $span < [lindex $nearest 0]} {
        set nearest [list $span [lindex $leaf 1]]
      }
    }
    [$flop findITerm CLK] connect [lindex $nearest 1]
    set reach [expr {max($reach, [lindex $nearest 0])}]
  }
  puts "attach_spare_clocks: [llength $detached] spare flip-flops on leaf nets,\
    at most [format %.1f [expr {double($reach) / $dbu}]] um from the leaf buffer"
}
