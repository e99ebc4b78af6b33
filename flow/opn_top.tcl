# ==========================================================================
# opn_top.tcl: top outline, partition row, pins, spine and grid
# ==========================================================================

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# The partitions span the core height. The die keeps the 2.3 to 1 aspect of
# the neighbouring rows, and the channels take what the partitions and the
# spine leave of its width.
set pair_master    opn_pair
set tech_dbu       [[ord::get_db_tech] getDbUnitsPerMicron]
set pair_width     [expr {double([[[ord::get_db] findMaster $pair_master] getWidth]) / $tech_dbu}]
set pair_height    [expr {double([[[ord::get_db] findMaster $pair_master] getHeight]) / $tech_dbu}]
set core_margin_x  0.432
set core_margin_y  2.160
set die_aspect     2.3
set spine_width    38.016
set die_height     [expr {$pair_height + 2 * $core_margin_y}]
set die_width      [expr {0.432 * ceil($die_aspect * $die_height / 0.432)}]

# Channels on the 0.048 um grid of the M5 tracks
set free_width     [expr {$die_width - 2 * $core_margin_x - 4 * $pair_width - $spine_width}]
set channel_width  [expr {0.048 * floor($free_width / 4 / 0.048)}]

set signal_layers  M2-M7
set clock_layers   M4-M7
set edge_layer     M5

set place_density  0.60
set macro_halo_x   1.08
set macro_halo_y   1.08

# --------------------------------------------------------------------------
# Partition row
# --------------------------------------------------------------------------

# Lane served by a partition pin, from the top port that it joins
proc pin_lane {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  foreach bterm [$net getBTerms] {
    if {[regexp {\[([0-9]+)\]} [$bterm getName] -> bit]} {
      return [expr {$bit / 64}]
    }
  }
  error "pin_lane: [$inst getName]/$pin reaches no source port"
}

# West to east by outer lane. A partition whose outer lane lies east of
# its inner lane is mirrored. Mirrored copies sit half an M5 pitch off the
# others, so that their pins stay on the top's tracks.
proc place_macros {} {
  set block [ord::get_db_block]
  set pairs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::pair_master} {
      lappend pairs [list [pin_lane $inst {src_a_data[0]}] [pin_lane $inst {src_a_data[64]}] $inst]
    }
  }
  if {[llength $pairs] != 4} {
    error "place_macros: [llength $pairs] instances of $::pair_master, 4 expected"
  }

  set x $::core_margin_x
  set slot 0
  foreach entry [lsort -integer -index 0 $pairs] {
    lassign $entry outer inner inst
    if {$slot == 2} {
      set x [expr {$x + $::spine_width + $::channel_width}]
    }
    if {$outer > $inner} {
      set orientation MY
      set x [expr {0.048 * floor($x / 0.048) + 0.024}]
    } else {
      set orientation R0
      set x [expr {0.048 * ceil($x / 0.048)}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $::core_margin_y] \
      -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + $::pair_width + $::channel_width}]
    incr slot
  }
}

# Span between the inner partitions, in which the spine lies
proc spine_span {} {
  set block [ord::get_db_block]
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::pair_master} {
      set box [$inst getBBox]
      lappend edges [expr {double([$box xMin]) / $::tech_dbu}] [expr {double([$box xMax]) / $::tech_dbu}]
    }
  }
  set edges [lsort -real $edges]
  return [list [lindex $edges 3] [lindex $edges 4]]
}

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

# Rails and M5 straps as in the partition, in the spine and the channels.
# The M8 and M9 mesh reaches them and the partitions' M5 straps by via
# stacks at the coarse M8 pitch, which leaves M6 and M7 to the signals.
set rail_width     0.018
set strap_width    0.120
set strap_spacing  0.456
set strap_pitch    4.320
set strap_offset   1.224
set mesh_width     1.600
set mesh_spacing   2.000
set mesh_pitch     21.600
set mesh_offset    5.000

proc strap_spans {} {
  set spans {}
  set reach [expr {$::strap_width / 2 + 0.048}]
  set start [expr {$::core_margin_x + $::strap_offset}]
  set end [expr {$::die_width - $::core_margin_x}]
  for {set x $start} {$x < $end} {set x [expr {$x + $::strap_pitch}]} {
    set second [expr {$x + $::strap_width + $::strap_spacing}]
    foreach centre [list $x $second] {
      lappend spans [list [expr {$centre - $reach}] [expr {$centre + $reach}]]
    }
  }
  return $spans
}

proc build_grid {} {
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width $::rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $::rail_width -followpins
  add_pdn_stripe -grid core -layer M5 -width $::strap_width \
    -spacing $::strap_spacing -pitch $::strap_pitch -offset $::strap_offset
  add_pdn_stripe -grid core -layer M8 -width $::mesh_width \
    -spacing $::mesh_spacing -pitch $::mesh_pitch -offset $::mesh_offset
  add_pdn_stripe -grid core -layer M9 -width $::mesh_width \
    -spacing $::mesh_spacing -pitch $::mesh_pitch -offset $::mesh_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Via stacks from the mesh onto the partitions' M5 straps
  define_pdn_grid -name partition -macro -cells $::pair_master -voltage_domains CORE
  add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch 0.078
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# A port that joins a partition pin on the north or south edge is placed
# straight above or below it, on the same M5 track.
proc place_lane_port {port edge} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::pair_master} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::tech_dbu}]
      set length 0.192
      if {$edge eq "north"} {
        set y [expr {$::die_height - $length / 2}]
      } else {
        set y [expr {$length / 2}]
      }
      place_pin -pin_name $port -layer $::edge_layer -location [list $x $y] \
        -pin_size [list 0.024 $length]
      return
    }
  }
  error "place_lane_port: $port joins no partition pin"
}

proc place_ports {} {
  foreach port [get_ports {src_a_data[*] src_b_data[*]}] {
    place_lane_port [get_name $port] north
  }
  foreach port [get_ports {fma_valid[*] fma_a_data[*] fma_b_data[*]}] {
    place_lane_port [get_name $port] south
  }

  # Spine ends: operations, ring, clock and reset at the north end;
  # credits and test at the south end
  lassign [spine_span] west east
  set west [expr {$west + 0.5}]
  set east [expr {$east - 0.5}]
  set keepouts [strap_spans]

  set north [concat src_valid op_valid op_ready [interleaved_bits op_data 0 95] \
    clk rst_n ring_clk ring_rst_n [interleaved_bits {ring_in ring_out} 0 7]]
  place_pin_row $north $::edge_layer north $west $east $keepouts

  set south [concat fma_credit scan_en test_mode \
    [interleaved_bits {scan_in scan_out} 0 113]]
  place_pin_row $south $::edge_layer south $west $east $keepouts
}

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

# Chains 0 to 95 lie inside the partitions; the spine's core and ring
# domains get their own.
set scan_domains      {clk 96 16 ring_clk 112 2}
set scan_chain_limit  250
set sync_first_stage  {*stage1*}

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# Nothing is placed over a partition. The spine's cells stay between the
# inner partitions; buffers added later may use the outer channels. A buffer
# that a repair leaves over the spine half of B or B' joins the spine.
set region_reach   [expr {$pair_width / 2}]

# A port wired straight to a partition pin keeps its bare wire: the
# partition buffers its own pins, and a buffer here could only stand in a
# channel, tens of microns off the straight path.
proc placement_guides {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] == 1 && [llength $iterms] == 1
        && [[[[lindex $iterms 0] getInst] getMaster] getName] eq $::pair_master} {
      $net setDoNotTouch 1
    }
  }

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::pair_master} {
      set box [$inst getBBox]
      create_blockage -inst [$inst getName] -region [list \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }

  lassign [spine_span] west east
  set region [odb::dbRegion_create $block spine]
  $region setRegionType INCLUSIVE
  set core [$block getCoreArea]
  odb::dbBox_create $region [expr {int($west * $dbu)}] [$core yMin] \
    [expr {int($east * $dbu)}] [$core yMax]
  set group [odb::dbGroup_create $region spine]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$inst isFixed]} {
      $group addInst $inst
    }
  }
}
