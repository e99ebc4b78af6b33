# ==========================================================================
# spares.tcl: spare cell clusters for changes in metal
# ==========================================================================

# Runs on the globally placed database, ahead of the scan stitch and legal
# placement. The clusters stand firm at their points, where the level's
# spare_spread asks the placer to spread the cells around them again, and
# are legalized with the rest. The level's settings give spare_cluster (master, kind, count),
# spare_tie, spare_grid (columns and rows over the standard-cell area) and
# spare_focus (cell name patterns, clusters, clock port), and the scan
# stitch then puts the spare flip-flops into chains of their domain.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Standard-cell area
# --------------------------------------------------------------------------

set cell_points {}
set named_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend cell_points [list $x $y]
  lappend named_points [list $x $y [$inst getName]]
}
if {[llength $cell_points] == 0} {
  error "spares: no standard cells placed"
}

# The grid spans the middle 90% of the cells each way, so that the few
# repeaters in the channels and at the ports do not stretch it.
proc percentile {values fraction} {
  set sorted [lsort -integer $values]
  set index [expr {int($fraction * ([llength $sorted] - 1))}]
  return [lindex $sorted $index]
}

set xs {}
set ys {}
foreach point $cell_points {
  lappend xs [lindex $point 0]
  lappend ys [lindex $point 1]
}
set area_x0 [percentile $xs 0.05]
set area_x1 [percentile $xs 0.95]
set area_y0 [percentile $ys 0.05]
set area_y1 [percentile $ys 0.95]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

proc inside_macro {x y} {
  foreach box $::macro_boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# --------------------------------------------------------------------------
# Cluster points
# --------------------------------------------------------------------------

# Regular grid first, then clusters spread over the cells that match
# each focus entry, taken at even steps of their order by row.
set points {}
lassign $spare_grid columns rows
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$area_x0 + int(($column + 0.5) * ($area_x1 - $area_x0) / $columns)}]
    set y [expr {$area_y0 + int(($row + 0.5) * ($area_y1 - $area_y0) / $rows)}]
    if {[inside_macro $x $y]} {
      puts "spares: grid point ([expr {$x / $dbu}], [expr {$y / $dbu}]) on a macro, skipped"
      continue
    }
    lappend points [list $x $y clk grid]
  }
}

# Where the level asks for it (spare_grid_snap: clock port, reach in um),
# the spare flip-flop of a grid cluster with no register on that port's
# net within the reach stands beside the nearest such register that no
# other spare flip-flop has taken, so that a leaf of the ungated tree is
# close by. The cluster's gates stay at the grid point.
set flop_points [dict create]
if {[info exists spare_grid_snap]} {
  lassign $spare_grid_snap snap_port snap_reach
  set snap_net [[$block findBTerm $snap_port] getNet]
  set registers {}
  foreach iterm [$snap_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers [$inst getLocation]
    }
  }
  if {[llength $registers] == 0} {
    error "spares: no register on $snap_port to place the spare flip-flops by"
  }
  set reach [expr {$snap_reach * $dbu}]
  set taken {}
  for {set index 0} {$index < [llength $points]} {incr index} {
    lassign [lindex $points $index] x y clock origin
    set spans {}
    foreach register $registers {
      lassign $register register_x register_y
      lappend spans [list [expr {abs($register_x - $x) + abs($register_y - $y)}] $register_x $register_y]
    }
    set spans [lsort -integer -index 0 $spans]
    if {[lindex $spans 0 0] <= $reach} {
      continue
    }
    foreach candidate $spans {
      lassign $candidate span register_x register_y
      set free 1
      foreach other $taken {
        if {abs([lindex $other 0] - $register_x) + abs([lindex $other 1] - $register_y) < $reach / 2} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend taken [list $register_x $register_y]
        dict set flop_points $index [list $register_x $register_y]
        puts [format "spares: flip-flop of grid point (%.1f, %.1f) beside the %s register at (%.1f, %.1f)" \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $snap_port \
          [expr {double($register_x) / $dbu}] [expr {double($register_y) / $dbu}]]
        break
      }
    }
  }
}

foreach {patterns count clock} $spare_focus {
  set matched {}
  foreach entry $named_points {
    foreach pattern $patterns {
      if {[string match $pattern [lindex $entry 2]]} {
        lappend matched $entry
        break
      }
    }
  }
  if {[llength $matched] < $count} {
    error "spares: [llength $matched] cells match $patterns, fewer than $count clusters"
  }
  set matched [lsort -integer -index 1 [lsort -integer -index 0 $matched]]
  for {set index 0} {$index < $count} {incr index} {
    set entry [lindex $matched [expr {int(($index + 0.5) * [llength $matched] / $count)}]]
    lappend points [list [lindex $entry 0] [lindex $entry 1] $clock [lindex $patterns 0]]
  }
}

# --------------------------------------------------------------------------
# Clusters
# --------------------------------------------------------------------------

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "spares: no net scan_en"
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

set cluster 0
set spare_count [dict create]
foreach point $points {
  lassign $point x y clock origin
  set prefix [format "spare_%03d" $cluster]
  set clock_port [$block findBTerm $clock]
  if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "spares: no clock net at port $clock"
  }
  set clock_net [$clock_port getNet]

  # Two rows centred on the point, the tie cell first
  set cluster_width [[spare_master $spare_tie] getWidth]
  foreach {master_name kind count} $spare_cluster {
    incr cluster_width [expr {$count * [[spare_master $master_name] getWidth]}]
  }
  set row_width [expr {$cluster_width / 2}]
  set row_height [[spare_master $spare_tie] getHeight]
  set left [expr {$x - $row_width / 2}]

  set tie [odb::dbInst_create $block [spare_master $spare_tie] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $low
    }
  }
  $tie setLocation $left $y
  $tie setPlacementStatus FIRM
  $tie setDoNotTouch 1

  set offset [[$tie getMaster] getWidth]
  foreach {master_name kind count} $spare_cluster {
    for {set index 0} {$index < $count} {incr index} {
      set master [spare_master $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}$index]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        } elseif {[$master isSequential] && $pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {[$master isSequential] && $pin eq "SE"} {
          $iterm connect $scan_enable
        } elseif {[$master isSequential] && $pin eq "SI"} {
          continue
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      if {[$master isSequential] && [dict exists $flop_points $cluster]} {
        $inst setLocation {*}[dict get $flop_points $cluster]
      } elseif {$offset >= $row_width} {
        $inst setLocation [expr {$left + $offset - $row_width}] [expr {$y + $row_height}]
      } else {
        $inst setLocation [expr {$left + $offset}] $y
      }
      $inst setPlacementStatus FIRM
      set offset [expr {$offset + [$master getWidth]}]

      # Spare flip-flops stay free for the tree builder, which stops on a
      # dont_touch sink.
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      dict incr spare_count $kind
    }
  }
  $low setDoNotTouch 1
  puts [format "spares: %s at (%.1f, %.1f) on %s, %s" $prefix \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $clock $origin]
  incr cluster
}

puts "spares: $cluster clusters, [join [lmap {kind count} $spare_count {list $kind $count}] {, }]"
