# ==========================================================================
# common.tcl: kit, libraries and reports of every stage
# ==========================================================================

set level      $::env(FLOW_LEVEL)
set build_dir  $::env(FLOW_BUILD)
set report_dir $build_dir/reports
set platform   $::env(FLOW_PLATFORM)
file mkdir $report_dir

set_thread_count $::env(FLOW_THREADS)

# --------------------------------------------------------------------------
# Kit
# --------------------------------------------------------------------------

set site_name      asap7sc7p5t
set tap_master     TAPCELL_ASAP7_75t_L
set tap_distance   25
set scan_flop_from {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$}
set scan_flop_to   {SDFHx\1_ASAP7_75t_\2}

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}

# --------------------------------------------------------------------------
# Level settings
# --------------------------------------------------------------------------

source flow/$level.tcl

# --------------------------------------------------------------------------
# Stage databases
# --------------------------------------------------------------------------

# The constraints leave scan_en and test_mode free under scan_free, so that
# placement and repair see the scan paths too.
set scan_free 1

proc load_stage {stage} {
  read_db $::build_dir/$stage.odb
  read_sdc $::env(FLOW_SDC)
  source $::platform/setRC.tcl
  set_dont_use $::env(FLOW_DONT_USE)
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
  report_stage $stage
}

# --------------------------------------------------------------------------
# Regions
# --------------------------------------------------------------------------

# The legalizer keeps cells of no group out of a region, so buffers that a
# repair puts inside one would be thrown out of it. They join its group, and
# so do those within region_reach of it, which a repair may leave over a
# blocked macro whose nearest free rows lie in the region.
proc join_regions {} {
  set block [ord::get_db_block]
  set reach 0
  if {[info exists ::region_reach]} {
    set reach [expr {int($::region_reach * [$block getDbUnitsPerMicron])}]
  }
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    set group [lindex $groups 0]
    set boxes [$region getBoundaries]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      foreach box $boxes {
        if {$x >= [$box xMin] - $reach && $x < [$box xMax] + $reach
            && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          break
        }
      }
    }
  }
}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

# Each stage leaves a summary of key and value lines, which the run table
# and the floorplan check read.
proc report_stage {stage} {
  set block [ord::get_db_block]
  set prefix $::report_dir/$stage
  set placed [expr {[lsearch {gplace place} $stage] >= 0}]

  report_design_area                > ${prefix}_area.txt
  report_cell_usage                 > ${prefix}_cells.txt

  # Cells and their area leave out taps, which the utilization counts, as
  # sign-off does.
  set cells 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match *WELLTAP* [$master getType]] || [string match ENDCAP* [$master getType]]} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {![$master isFiller]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }

  # Share of each threshold flavour among the cells, by the kit's suffix
  set flavours [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }

  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]

  set summary [list \
    stage        $stage \
    cells        $cells \
    cell_area    [format %.1f $cell_area] \
    tap_area     [format %.1f $tap_area] \
    macro_area   [format %.1f $macro_area] \
    core_area    [format %.1f $core_area] \
    utilization  [format %.1f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]] \
    slvt_pct     [format %.1f [expr {100.0 * [dict get $flavours SL] / max(1, $cells)}]]]

  if {$placed} {
    estimate_parasitics -placement
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
      -digits 1                     > ${prefix}_setup.txt
    report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 \
                                    > ${prefix}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                    > ${prefix}_electrical.txt
    lappend summary \
      scan_wns_ps  [format %.1f [sta::worst_slack -max]] \
      scan_tns_ps  [format %.1f [sta::total_negative_slack -max]] \
      scan_hold_ps [format %.1f [sta::worst_slack -min]]

    # Sign-off's functional mode holds scan_en and test_mode at 0, which
    # the constraints leave free for the flow.
    set mode_ports [get_ports {scan_en test_mode}]
    set_case_analysis 0 $mode_ports
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
      -digits 1                     > ${prefix}_func_setup.txt
    lappend summary \
      wns_ps  [format %.1f [sta::worst_slack -max]] \
      tns_ps  [format %.1f [sta::total_negative_slack -max]] \
      hold_ps [format %.1f [sta::worst_slack -min]]
    unset_case_analysis $mode_ports
  }

  set channel [open ${prefix}_summary.txt w]
  foreach {key value} $summary {
    puts $channel [format "%-12s %s" $key $value]
  }
  close $channel
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Bus bits in index order, buses interleaved bit by bit: {a[0] b[0] a[1] ..}
proc interleaved_bits {buses first last} {
  set ports {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    foreach bus $buses {
      lappend ports "$bus\[$bit\]"
    }
  }
  return $ports
}

# Spreads ports evenly over a stretch of one die edge, each on a track of
# the layer and clear of the given keep-out spans (power straps).
proc place_pin_row {ports layer edge from to {keepouts {}}} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set pin_length 0.192

  set grid [$block findTrackGrid $tech_layer]
  if {[lsearch {north south} $edge] >= 0} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }

  set free {}
  foreach track $tracks {
    set position [expr {double($track) / $dbu}]
    if {$position < $from || $position > $to} {
      continue
    }
    set clear 1
    foreach span $keepouts {
      if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $position
    }
  }

  set count [llength $ports]
  if {$count == 0} {
    return
  }
  if {$count > [llength $free]} {
    error "place_pin_row: [llength $free] tracks on $layer for $count pins ($edge $from-$to)"
  }
  set step [expr {double([llength $free]) / $count}]
  set width [expr {[$tech_layer getWidth] * 1.0 / $dbu}]

  for {set index 0} {$index < $count} {incr index} {
    set position [lindex $free [expr {int(($index + 0.5) * $step)}]]
    set port [lindex $ports $index]
    switch $edge {
      north {
        set location [list $position [expr {[$die yMax] * 1.0 / $dbu - $pin_length / 2}]]
        set size [list $width $pin_length]
      }
      south {
        set location [list $position [expr {[$die yMin] * 1.0 / $dbu + $pin_length / 2}]]
        set size [list $width $pin_length]
      }
      east {
        set location [list [expr {[$die xMax] * 1.0 / $dbu - $pin_length / 2}] $position]
        set size [list $pin_length $width]
      }
      west {
        set location [list [expr {[$die xMin] * 1.0 / $dbu + $pin_length / 2}] $position]
        set size [list $pin_length $width]
      }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
  }
}
