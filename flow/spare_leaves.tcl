# ==========================================================================
# spare_leaves.tcl: spare flip-flops spread over the nearby leaves
# ==========================================================================

# Revision B hung each spare flip-flop on its nearest leaf, and five of them
# on one BUFx6f leaf put that leaf's registers 5 ps late. A spare here joins
# the least used leaf within spare_leaf_slack of the nearest one.
set spare_leaf_slack 10.0

proc attach_spare_clocks {detached} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set slack [expr {round($::spare_leaf_slack * $dbu)}]
  set leaves [dict create]
  set taken [dict create]
  set reach 0
  foreach entry $detached {
    lassign $entry flop port
    if {![dict exists $leaves $port]} {
      dict set leaves $port [leaf_clock_nets $port]
    }
    lassign [$flop getLocation] x y
    set spans {}
    foreach leaf [dict get $leaves $port] {
      lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
      set net [lindex $leaf 1]
      set load [expr {[dict exists $taken $net] ? [dict get $taken $net] : 0}]
      lappend spans [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $load $net]
    }
    set spans [lsort -integer -index 0 $spans]
    set nearest [lindex $spans 0]
    foreach candidate $spans {
      if {[lindex $candidate 0] > [lindex $spans 0 0] + $slack} {
        break
      }
      if {[lindex $candidate 1] < [lindex $nearest 1]} {
        set nearest $candidate
      }
    }
    [$flop findITerm CLK] connect [lindex $nearest 2]
    dict incr taken [lindex $nearest 2]
    set reach [expr {max($reach, [lindex $nearest 0])}]
  }
  puts "attach_spare_clocks: [llength $detached] spare flip-flops on [dict size $taken]\
    leaf nets, at most [format %.1f [expr {double($reach) / $dbu}]] um from the leaf buffer"
}
