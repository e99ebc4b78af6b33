# ==========================================================================
# opn_pair_wide.tcl: partition settings of derivative W
# ==========================================================================

source flow/opn_pair_1200_lp.tcl

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# 103.68 um high for the 108 um die, and 59.184 um wide, so that revision
# B's cells and SRAMs fill 53.9% of the core at synthesis.
set die_width   59.184
set die_height  103.680

# --------------------------------------------------------------------------
# SRAM columns
# --------------------------------------------------------------------------

# Four SRAMs in one column need 112.3 um against a core of 101.5 um, so
# they stand in two columns of two, both with their pins towards the spine.
# The macros block M1 to M4, so the outer column's nets leave the band
# between the columns only at its ends: the band is sized for that escape.
# Banks 0 and 1 form the north row, 2 and 3 the south row, the even bank
# in the outer column. The rows stand at the north and south ends, so both
# bands open onto the free middle, where conversion lies (run r38: no
# overflow at global route, against 9 gcell edges with the rows in the
# middle of the columns and 82 with staggered columns).
set sram_arrangement split
set sram_band        10.800
set sram_stagger_gap 6.480

# Column x and the y of its north and south SRAM, in um
proc sram_slots {} {
  set master [[ord::get_db] findMaster $::sram_master]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set outer_x $::core_margin_x
  set outer_east [expr {$outer_x + $width}]
  set core_top [expr {$::die_height - $::core_margin_y}]
  set grid 0.048

  # The SRAMs' y on the M4 pin grid, with the rows free at the core's ends
  # that revision B's column leaves
  set south_low $::sram_y
  set end_gap [expr {$south_low - $::core_margin_y}]
  set north_top [expr {$grid * floor(($core_top - $end_gap - $height) / $grid)}]
  switch $::sram_arrangement {
    band {
      set inner_x [expr {0.216 * ceil(($outer_east + $::sram_band) / 0.216)}]
      set middle  [expr {($::core_margin_y + $core_top) / 2}]
      set low     [expr {$grid * round(($middle - ($::sram_pitch + $height) / 2) / $grid)}]
      set high    [expr {$low + $::sram_pitch}]
      return [list [list $outer_x $high] [list $inner_x $high] [list $outer_x $low] [list $inner_x $low]]
    }
    split {
      set inner_x [expr {0.216 * ceil(($outer_east + $::sram_band) / 0.216)}]
      return [list [list $outer_x $north_top] [list $inner_x $north_top] \
        [list $outer_x $south_low] [list $inner_x $south_low]]
    }
    staggered {
      set inner_x [expr {0.216 * ceil(($outer_east + $::sram_stagger_gap) / 0.216)}]
      return [list [list $outer_x $north_top] [list $outer_x [expr {$north_top - $::sram_pitch}]] \
        [list $inner_x [expr {$south_low + $::sram_pitch}]] [list $inner_x $south_low]]
    }
  }
  error "sram_slots: unknown arrangement $::sram_arrangement"
}

proc place_macros {} {
  set block [ord::get_db_block]
  set srams [lsort -dictionary [lmap inst [sram_instances] {$inst getName}]]
  if {[llength $srams] != 4} {
    error "place_macros: [llength $srams] instances of $::sram_master, 4 expected"
  }
  foreach name $srams slot [sram_slots] {
    place_macro -macro_name $name -location $slot -orientation $::sram_orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts "place_macros: $name at $slot"
  }
}

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

# Each column gets its own strap pair over its SRAMs, in the gap between the
# regular pairs nearest the column's middle.
proc column_strap_offsets {} {
  set offsets {}
  set width [expr {double([[[ord::get_db] findMaster $::sram_master] getWidth]) \
    / [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set lows [lsort -unique -real [lmap slot [sram_slots] {lindex $slot 0}]]
  set pair [expr {$::strap_width + $::strap_spacing}]
  foreach x $lows {
    set middle [expr {$x + $width / 2 - $::core_margin_x - $pair / 2}]
    set best {}
    for {set step 0} {$step < 100} {incr step} {
      foreach sign {1 -1} {
        set offset [expr {0.048 * round($middle / 0.048) + $sign * $step * 0.048}]
        set clear 1
        for {set strap $::strap_offset} {$strap < $::die_width} {set strap [expr {$strap + $::strap_pitch}]} {
          if {abs($offset - $strap) < $pair + 0.8} {
            set clear 0
          }
        }
        if {$clear && $best eq ""} {
          set best $offset
        }
      }
      if {$best ne ""} {
        break
      }
    }
    if {$best eq ""} {
      error "column_strap_offsets: no room for a strap pair over the column at $x um"
    }
    lappend offsets $best
  }
  return $offsets
}

proc strap_spans {} {
  set spans {}
  set reach [expr {$::strap_width / 2 + 0.048}]
  set start [expr {$::core_margin_x + $::strap_offset}]
  set end [expr {$::die_width - $::core_margin_x}]
  set firsts [lmap offset [column_strap_offsets] {expr {$::core_margin_x + $offset}}]
  for {set x $start} {$x < $end} {set x [expr {$x + $::strap_pitch}]} {
    lappend firsts $x
  }
  foreach x $firsts {
    set second [expr {$x + $::strap_width + $::strap_spacing}]
    foreach centre [list $x $second] {
      lappend spans [list [expr {$centre - $reach}] [expr {$centre + $reach}]]
    }
  }
  return $spans
}

proc build_grid {} {
  define_pdn_grid -name core -voltage_domains CORE -pins M5
  add_pdn_stripe -grid core -layer M1 -width $::rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $::rail_width -followpins
  add_pdn_stripe -grid core -layer M5 -width $::strap_width \
    -spacing $::strap_spacing -pitch $::strap_pitch -offset $::strap_offset
  foreach offset [column_strap_offsets] {
    add_pdn_stripe -grid core -layer M5 -width $::strap_width \
      -spacing $::strap_spacing -pitch $::strap_pitch -offset $offset \
      -number_of_straps 1
  }
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}

  define_pdn_grid -name sram -macro -cells $::sram_master -voltage_domains CORE \
    -halo [list $::macro_halo_x $::macro_halo_y $::macro_halo_x $::macro_halo_y]
  add_pdn_connect -grid sram -layers {M4 M5}
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# The spine edge is 15% shorter than revision B's and was its routing
# limit. The scan and test pins leave it for the north and south edges at
# the spine corner, half the chains on each.
proc place_ports {} {
  set west   $::core_margin_x
  set east   [expr {$::die_width - $::core_margin_x}]
  set middle [expr {$::die_width / 2}]
  set keepouts [strap_spans]

  set north_test [concat scan_en [interleaved_bits {scan_in scan_out} 0 11]]
  set south_test [concat test_mode [interleaved_bits {scan_in scan_out} 12 23]]

  place_pin_row [interleaved_bits {src_a_data src_b_data} 0 63] \
    $::edge_layer north $west $middle $keepouts
  place_pin_row [concat [interleaved_bits {src_a_data src_b_data} 64 127] src_valid $north_test] \
    $::edge_layer north $middle $east $keepouts

  place_pin_row [interleaved_bits {fma_a_data fma_b_data} 0 63] \
    $::edge_layer south $west $middle $keepouts
  place_pin_row [concat [interleaved_bits {fma_a_data fma_b_data} 64 127] fma_valid $south_test] \
    $::edge_layer south $middle $east $keepouts

  set exchange_low  [interleaved_bits {exchange_out_data exchange_in_data} 0 127]
  set exchange_high [interleaved_bits {exchange_out_data exchange_in_data} 128 255]
  set control {}
  foreach bus {seq_command config_bank_map} {
    foreach port [get_ports $bus*] {
      lappend control [get_name $port]
    }
  }
  set control [concat seq_valid [lsort -dictionary $control] status_conflict]

  set spine [concat $exchange_low clk rst_n $exchange_high $control]
  place_pin_row $spine $::spine_layer east $::core_margin_y \
    [expr {$::die_height - $::core_margin_y}]
}

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

# Two points of the grid fall on the inner SRAMs and are skipped, so two
# more clusters go over the intake and the bank scheduler: 330 spares, 2% of
# the 16,151 logic cells.
set spare_focus {
  {u_intake.* u_bank_sched.*} 15 clk
}

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

# Chains 0 to 11 start and end at the north edge, beside their ports
set scan_north_chains {0 1 2 3 4 5 6 7 8 9 10 11}

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# The nearest row east of a point, since the SRAM columns cut the rows
proc row_at {x y} {
  set best "NULL"
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] >= $x} {
      if {$best eq "NULL" || [$box xMin] < [[$best getBBox] xMin]} {
        set best $row
      }
    }
  }
  if {$best eq "NULL"} {
    error "row_at: no row at y [expr {$y / 1000.0}] um east of [expr {$x / 1000.0}] um"
  }
  return $best
}

# Registers on one SRAM's pins, directly or behind one repeater
proc sram_staging_cells {sram} {
  set cells [dict create]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 4} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      set name [[$cell getMaster] getName]
      if {[string match SDF* $name]} {
        dict set cells [$cell getName] $cell
      } elseif {[string match INV* $name] || [string match BUF* $name]} {
        dict set cells [$cell getName] $cell
        foreach source [[[$cell findITerm A] getNet] getITerms] {
          set flop [$source getInst]
          if {[string match SDF* [[$flop getMaster] getName]] && [$source isOutputSignal]} {
            dict set cells [$flop getName] $flop
          }
        }
      }
    }
  }
  return [dict values $cells]
}

# The SRAM of the inner column level with an outer one, if any
proc inner_sram {sram} {
  set box [$sram getBBox]
  foreach other [sram_instances] {
    set other_box [$other getBBox]
    if {[$other_box xMin] > [$box xMax] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      return $other
    }
  }
  return "NULL"
}

# Each SRAM's staging cells stand in a band beside its pins, sized for the
# staging density. Cells stay out of the spine edge's gcells, where the
# port wires turn onto M2 and M4.
set spine_edge_keepout 1.080

proc placement_guides {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach sram [sram_instances] {
    set box [$sram getBBox]
    set east [expr {[$box xMax] + int($::macro_halo_x * $dbu)}]
    set cells [sram_staging_cells $sram]
    set area 0.0
    foreach cell $cells {
      set master [$cell getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set width [expr {int($area / $::staging_density / ([$box yMax] - [$box yMin]))}]
    set name "staging_[regsub -all {[^0-9]} [$sram getName] {}]"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $east [$box yMin] [expr {$east + $width}] [$box yMax]
    set group [odb::dbGroup_create $region $name]
    foreach cell $cells {
      $group addInst $cell
    }
    puts "placement_guides: [llength $cells] staging cells of [$sram getName] in a band of [expr {double($width) / $dbu}] um"

    # The rest of the band between the columns is left to the escape wires
    # of the outer column. A hard blockage would cover the end caps there.
    set inner [inner_sram $sram]
    if {$inner ne "NULL"} {
      set limit [expr {[[$inner getBBox] xMin] - int($::macro_halo_x * $dbu)}]
      if {$limit > $east + $width} {
        create_blockage -region [list [expr {double($east + $width) / $dbu}] \
          [expr {double([$box yMin]) / $dbu}] [expr {double($limit) / $dbu}] \
          [expr {double([$box yMax]) / $dbu}]] -soft
      }
    }
  }
  place_sram_gates

  # West of the end caps, which stand fixed at the row ends
  set core [$block getCoreArea]
  set cap [expr {double([[[ord::get_db] findMaster $::tap_master] getWidth]) / $dbu}]
  set edge [expr {double([$core xMax]) / $dbu - $cap}]
  create_blockage -region [list [expr {$edge - $::spine_edge_keepout}] \
    [expr {double([$core yMin]) / $dbu}] $edge [expr {double([$core yMax]) / $dbu}]]
}

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

# At the grade's 8 ps the partition kept +3.5 ps of hold in its sign-off
# run (r38), and flat timing reads hold inside the row a few ps worse than
# the partition alone.
set hold_margin 11

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# Revision B placed the first cell of each SRAM's clock path beside the
# gate, so the tapped trunk drove the wire out to the SRAM and came up to
# 10 ps late for all of its registers. Here that cell stands at the tap
# net's driver, and the trunk carries one more input pin alone.
proc place_sram_tap {buffer delay tap through home} {
  lassign [[[net_driver $tap] getInst] getLocation] tap_x tap_y
  [$buffer findITerm A] disconnect
  [$delay findITerm A] disconnect
  if {$through ne ""} {
    $buffer setLocation {*}$home
    $delay setLocation $tap_x $tap_y
    $delay swapMaster [[ord::get_db] findMaster $through]
    [$delay findITerm A] connect $tap
    [$buffer findITerm A] connect [[$delay findITerm Y] getNet]
  } else {
    $buffer setLocation $tap_x $tap_y
    [$buffer findITerm A] connect $tap
  }
}

proc choose_sram_tap {sram buffer delay taps target parasitics} {
  set home [$buffer getLocation]
  set best {}
  foreach tap $taps {
    foreach through [concat {{}} $::clock_buffers] {
      place_sram_tap $buffer $delay $tap $through $home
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
  place_sram_tap $buffer $delay $tap $through $home
  $buffer swapMaster [[ord::get_db] findMaster $master]
  return $best
}

source flow/spare_leaves.tcl
