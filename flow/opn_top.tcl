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
# stacks, which leaves M6 and M7 to the signals between the stacks.
set rail_width     0.018
set strap_width    0.120
set strap_spacing  0.456
set strap_pitch    4.320
set strap_offset   1.224
set mesh_width     1.600
set mesh_spacing   2.000

# The M9 straps are the top's supply pins. Fourteen pairs span the die with
# equal margins, so that the SRAM columns at both outer edges lie as close
# to a feed as those in the middle: at a 21.6 um pitch from 5 um, the last
# pair ended 14 um short of the east edge and A' read 0.6% more drop than A.
set mesh_pitch     21.000
set mesh_offset    2.600

# The partitions' M5 straps are fed only where an M8 strap crosses them, and
# each is 0.12 um wide (3.9 ohm/um). With M8 at a 10.8 um pitch the top's
# share of the drop at the partitions' pins read 3.1 to 5.3% (make
# top-grid-share), half of it along the strap over the SRAM column between
# two feeds and most of the rest in the via stacks. Narrower M8 straps at a
# third of that pitch feed every strap three times as often.
set feed_width     0.800
set feed_spacing   1.000
set feed_pitch     3.600
set feed_offset    1.000

# Via stacks from M8 to M5 keep to a few rows: one over the whole width of
# an M8 strap leaves M6 pads 1.5 um tall, over M6's largest width (0.64 um),
# and its last V7 cuts without their M7 enclosure.
set stack_rows     6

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
  add_pdn_stripe -grid core -layer M8 -width $::feed_width \
    -spacing $::feed_spacing -pitch $::feed_pitch -offset $::feed_offset
  add_pdn_stripe -grid core -layer M9 -width $::mesh_width \
    -spacing $::mesh_spacing -pitch $::mesh_pitch -offset $::mesh_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $::stack_rows
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Via stacks from the mesh onto the partitions' M5 straps
  define_pdn_grid -name partition -macro -cells $::pair_master -voltage_domains CORE
  add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch 0.078 -max_rows $::stack_rows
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

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

set clock_wire_layer  M5
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set sram_master       fakeregfile_64x64

# The four partition clock pins are driven by a branch of their own: a
# trunk buffer on the spine's axis level with the pins, one buffer for the
# inner and one for the outer pair of pins, and a leaf buffer beside each
# pin, in the spine or the channel. The tree builder alone left the pins
# 112 ps apart.
set pair_clock_pin    clk
set pair_clock_leaf   BUFx6f_ASAP7_75t_L
set pair_clock_slew   40.0
set pair_pin_spread   10.0
set pair_pin_latency  300.0
set spine_delay_limit 10

proc pair_instances {} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::pair_master} {
      lappend pairs $inst
    }
  }
  return $pairs
}

proc detach_pair_clocks {} {
  set detached {}
  foreach inst [pair_instances] {
    set iterm [$inst findITerm $::pair_clock_pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "detach_pair_clocks: [$inst getName]/$::pair_clock_pin is on no net"
    }
    lappend detached [list $inst [$net getName]]
    $iterm disconnect
  }
  return $detached
}

# Clock arrival (early and late midway) at each pin for one corner
proc clock_arrivals {pins corner} {
  set arrivals {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      error "clock_arrivals: no rising clk arrival at [get_full_name $pin] at $corner"
    }
    lappend arrivals [expr {($early + $late) / 2.0}]
  }
  return $arrivals
}

# Clock pins of the spine's own flip-flops on clk
proc spine_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    if {![get_property [get_property $pin instance] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc pair_clock_pins {} {
  return [lmap inst [pair_instances] {get_pins "[$inst getName]/$::pair_clock_pin"}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# True where a pin reaches the clock port's net through buffers alone
proc on_clock_tree {iterm port_net} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {$net eq $port_net} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc make_buffer {name master x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set dbu [$block getDbUnitsPerMicron]
  set cell [$buffer getMaster]
  $buffer setLocation [expr {int($x * $dbu - [$cell getWidth] / 2)}] \
    [expr {int($y * $dbu - [$cell getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc make_net {name driver} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  return $net
}

proc set_master {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
}

proc spine_clock_mean {} {
  return [mean [lmap pin [spine_clock_pins] {get_property $pin arrival_max_rise}]]
}

proc pair_clock_arrivals {} {
  return [lmap pin [pair_clock_pins] {get_property $pin arrival_max_rise}]
}

# Moves pins to another net
proc move_pins {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# A chain of count buffers of one size between the clock port's net and
# the given loads, each on the row below the last
proc delay_chain {name loads source count master x y} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match ${name}_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if {[string match ${name}_*_net [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  set step [expr {[[[ord::get_db] findMaster $master] getHeight] * 1.0 / [$block getDbUnitsPerMicron]}]
  set net $source
  set cells {}
  for {set index 0} {$index < $count} {incr index} {
    set buffer [make_buffer ${name}_$index $master $x [expr {$y - $index * $step}]]
    [$buffer findITerm A] connect $net
    set net [make_net ${name}_${index}_net $buffer]
    lappend cells $buffer
  }
  move_pins $loads $net
  return $cells
}

# Ports wired straight to a partition pin, inputs and outputs
proc feed_ports {} {
  set inputs {}
  set outputs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
      continue
    }
    if {[[[[lindex [$net getITerms] 0] getInst] getMaster] getName] ne $::pair_master} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend inputs [get_ports [$bterm getName]]
    } else {
      lappend outputs [get_ports [$bterm getName]]
    }
  }
  return [list $inputs $outputs]
}

# Worst setup or hold slack, over every corner, of the paths from the
# given inputs and to the given outputs
proc feed_slack {inputs outputs} {
  set worst {}
  foreach corner [expr {[llength $::corners] ? $::corners : {slow}}] {
    foreach delay {min max} {
      foreach ends [list [list -from $inputs] [list -to $outputs]] {
        with_output_to_variable text [list report_checks -path_delay $delay -corner $corner \
          {*}$ends -format slack_only]
        foreach {all slack} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)\s*$} $text] {
          lappend worst $slack
        }
      }
    }
  }
  if {[llength $worst] == 0} {
    error "feed_slack: no slack on the wires between the ports and the partitions"
  }
  return [tcl::mathfunc::min {*}$worst]
}

# Builds the branch and sizes its inner and outer buffers for the least
# spread between the pins. The two levels are then balanced on the wires
# between the top's ports and the partition pins, which carry no buffer, so
# no repair can pad them: a chain of buffers at the root of the spine's
# tree delays the spine, or a later tap off the spine's tree delays the
# partitions, whichever gives these wires the best worst slack over both
# corners and both checks.
proc attach_pair_clocks {detached} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [lindex [lsort -unique [lmap entry $detached {lindex $entry 1}]] 0]
  set port_net [$block findNet $port]
  set spine_loads [$port_net getITerms]

  # Pins west to east; A and B are on the west, B' and A' on the east.
  set pins {}
  foreach entry $detached {
    set inst [lindex $entry 0]
    set box [[$inst findITerm $::pair_clock_pin] getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $inst]
  }
  set pins [lsort -real -index 0 $pins]
  set axis [mean [lmap pin $pins {lindex $pin 0}]]
  set level [mean [lmap pin $pins {lindex $pin 1}]]
  set leaf_master [[ord::get_db] findMaster $::pair_clock_leaf]
  set step [expr {[$leaf_master getHeight] * 1.0 / $dbu}]
  set largest [lindex $::clock_buffers end]

  # Trunk, inner and outer buffers one row apart on the axis
  set trunk [make_buffer pair_clock_trunk $largest $axis $level]
  set outer [make_buffer pair_clock_outer $largest $axis [expr {$level + $step}]]
  set inner [make_buffer pair_clock_inner $largest $axis [expr {$level - $step}]]
  set trunk_net [make_net pair_clock_trunk_net $trunk]
  [$outer findITerm A] connect $trunk_net
  [$inner findITerm A] connect $trunk_net
  set outer_net [make_net pair_clock_outer_net $outer]
  set inner_net [make_net pair_clock_inner_net $inner]
  [$trunk findITerm A] connect $port_net
  set branch [list $trunk $outer $inner]
  set branch_nets [list $trunk_net $outer_net $inner_net]

  # A leaf beside each pin, on the free side of the partition's edge
  set offset [expr {$::macro_halo_x + [$leaf_master getWidth] / 2.0 / $dbu}]
  foreach pin $pins index {0 1 2 3} {
    lassign $pin x y inst
    set x [expr {$x < $axis ? $x + $offset : $x - $offset}]
    set leaf [make_buffer "[$inst getName]_clock_leaf" $::pair_clock_leaf $x $y]
    set net [make_net "[$inst getName]_clock_net" $leaf]
    [$inst findITerm $::pair_clock_pin] connect $net
    [$leaf findITerm A] connect [expr {$index in {0 3} ? $outer_net : $inner_net}]
    lappend branch $leaf
    lappend branch_nets $net
  }

  # The smallest leaf that keeps the pins' slew within the limit, or else
  # the largest: a view of the placed partition has no tree behind its pin.
  foreach master $::clock_buffers {
    foreach leaf [lrange $branch 3 end] {
      set_master $leaf $master
    }
    estimate_parasitics -placement
    set slew [tcl::mathfunc::max {*}[lmap pin [pair_clock_pins] {get_property $pin slew_max_rise}]]
    if {$slew <= $::pair_clock_slew} {
      break
    }
  }
  set leaf_size $master

  # Inner and outer sizes for the least spread
  set best {}
  foreach outer_master $::clock_buffers {
    foreach inner_master $::clock_buffers {
      set_master $outer $outer_master
      set_master $inner $inner_master
      estimate_parasitics -placement
      set gap [spread [pair_clock_arrivals]]
      if {[llength $best] == 0 || $gap < [lindex $best 0]} {
        set best [list $gap $outer_master $inner_master]
      }
    }
  }
  lassign $best gap outer_master inner_master
  set_master $outer $outer_master
  set_master $inner $inner_master

  lassign [feed_ports] inputs outputs
  lassign [[[lindex $spine_loads 0] getInst] getLocation] root_x root_y
  set root_x [expr {double($root_x) / $dbu}]
  set root_y [expr {double($root_y) / $dbu - $step}]
  set candidates {}

  # Chains at the root of the spine's tree, the trunk on the port's net
  set_master $trunk $largest
  for {set count 0} {$count <= $::spine_delay_limit} {incr count} {
    foreach master [expr {$count ? $::clock_buffers : [lindex $::clock_buffers 0]}] {
      delay_chain spine_clock_delay $spine_loads $port_net $count $master $root_x $root_y
      estimate_parasitics -placement
      if {[tcl::mathfunc::max {*}[pair_clock_arrivals]] <= $::pair_pin_latency} {
        lappend candidates [list [feed_slack $inputs $outputs] $count $master $port_net $largest]
      }
    }
  }
  delay_chain spine_clock_delay $spine_loads $port_net 0 $largest $root_x $root_y

  # Taps on the nets from the port down to the buffer of the spine's tree
  # nearest the trunk
  lassign [$trunk getLocation] trunk_x trunk_y
  set nearest "NULL"
  set distance 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || $inst in $branch
        || ![on_clock_tree [$inst findITerm A] $port_net]} {
      continue
    }
    lassign [$inst getLocation] x y
    set span [expr {abs($x - $trunk_x) + abs($y - $trunk_y)}]
    if {$nearest eq "NULL" || $span < $distance} {
      set nearest $inst
      set distance $span
    }
  }
  set taps {}
  if {$nearest ne "NULL"} {
    set tap [[$nearest findITerm Y] getNet]
    while {$tap ne $port_net} {
      lappend taps $tap
      set tap [[[[net_driver $tap] getInst] findITerm A] getNet]
    }
  }
  foreach tap $taps {
    move_pins [list [$trunk findITerm A]] $tap
    foreach trunk_master $::clock_buffers {
      set_master $trunk $trunk_master
      estimate_parasitics -placement
      if {[tcl::mathfunc::max {*}[pair_clock_arrivals]] <= $::pair_pin_latency} {
        lappend candidates [list [feed_slack $inputs $outputs] 0 $largest $tap $trunk_master]
      }
    }
  }
  if {[llength $candidates] == 0} {
    error "attach_pair_clocks: no tap brings the partition pins within $::pair_pin_latency ps"
  }

  lassign [lindex [lsort -real -decreasing -index 0 $candidates] 0] slack count master tap trunk_master
  lappend branch {*}[delay_chain spine_clock_delay $spine_loads $port_net $count $master $root_x $root_y]
  move_pins [list [$trunk findITerm A]] $tap
  set_master $trunk $trunk_master
  estimate_parasitics -placement

  set arrivals [pair_clock_arrivals]
  puts [format "attach_pair_clocks: %d %s at the spine's root, trunk %s on %s, outer %s, inner %s, leaves %s; pins %.1f to %.1f ps, spine %.1f ps, port wires %.1f ps" \
    $count $master $trunk_master [$tap getName] $outer_master $inner_master $leaf_size \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [spine_clock_mean] $slack]
  if {[spread $arrivals] > $::pair_pin_spread} {
    error [format "attach_pair_clocks: partition pins %.1f ps apart, limit %.1f ps" \
      [spread $arrivals] $::pair_pin_spread]
  }

  # The branch and the chain stay as built through every later repair.
  foreach inst $branch {
    $inst setDoNotTouch 1
  }
  foreach net $branch_nets {
    $net setDoNotTouch 1
  }
}

# On global routes the inner and outer buffers are sized again: the
# estimates from the placement left the inner pins 8 ps behind the outer
# ones once routed.
proc trim_pair_clocks {} {
  set block [ord::get_db_block]
  set outer [$block findInst pair_clock_outer]
  set inner [$block findInst pair_clock_inner]
  $outer setDoNotTouch 0
  $inner setDoNotTouch 0
  set best {}
  foreach outer_master $::clock_buffers {
    foreach inner_master $::clock_buffers {
      set_master $outer $outer_master
      set_master $inner $inner_master
      estimate_parasitics -global_routing
      set gap [spread [pair_clock_arrivals]]
      if {[llength $best] == 0 || $gap < [lindex $best 0]} {
        set best [list $gap $outer_master $inner_master]
      }
    }
  }
  lassign $best gap outer_master inner_master
  set_master $outer $outer_master
  set_master $inner $inner_master
  $outer setDoNotTouch 1
  $inner setDoNotTouch 1
  estimate_parasitics -global_routing
  puts [format "trim_pair_clocks: outer %s, inner %s; pins %.1f ps apart" $outer_master $inner_master $gap]
}

# Repairs that lift a don't-touch mark, such as hold repair's on the port
# buffers, leave the clock branch open to sizing: mark it again.
proc keep_pair_clocks {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match pair_clock_* [$inst getName]] || [string match *_clock_leaf [$inst getName]]
        || [string match spine_clock_delay_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# Figures of the two-level tree at each corner, without the derates: the
# partition pins' latest arrival and their spread, the spread of the
# spine's flip-flops, and the window over both levels, which counts the
# partition's own tree as its views give it. The constraints are read
# again after it.
proc pair_clock_figures {} {
  foreach side {-early -late} {
    set_timing_derate $side 1.0
  }
  set spine_pins [spine_clock_pins]
  set pair_pins [pair_clock_pins]
  set figures {}
  foreach corner [expr {[llength $::corners] ? $::corners : {slow}}] {
    set pins [clock_arrivals $pair_pins $corner]
    set spine [clock_arrivals $spine_pins $corner]
    with_output_to_variable text [list report_clock_latency -include_internal_latency \
      -corner $corner -clock clk -digits 1]
    if {![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $text -> least greatest]} {
      error "pair_clock_figures: no latency in the clock report at $corner"
    }
    lappend figures \
      pair_pin_${corner}_ps    [format %.1f [tcl::mathfunc::max {*}$pins]] \
      pair_spread_${corner}_ps [format %.1f [spread $pins]] \
      spine_mean_${corner}_ps  [format %.1f [mean $spine]] \
      spine_skew_${corner}_ps  [format %.1f [spread $spine]] \
      levels_${corner}_ps      $greatest \
      levels_skew_${corner}_ps [format %.1f [expr {$greatest - $least}]]
  }
  read_sdc $::env(FLOW_SDC)
  return $figures
}

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

# Margins over the estimates, in ps, for the routed wires and for flat
# timing of the four instances
set setup_margin 20
set hold_margin  8

# The kit's delay cells fall under the bar on weak cells. Hold repair alone
# may use them.
set hold_delay_cells {HB*xp67_ASAP7_75t_*}

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

set route_adjustment   0.25

# The wires to A and A' cross B and B' on M6 and M7 alone, with vias at
# their ends only, so these two layers keep no global-route reserve. With
# a tenth kept, the repeated exchange wires to A' ran a track over it at
# the north end of B' and along the spine's east edge.
set crossing_layers     M6-M7
set crossing_adjustment 0.0

# A gap between two cells of one threshold flavour takes that flavour's
# filler.
set fill_cells {
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# Worst slack, in ps, with which detailed routing may start
set route_setup_floor  -10
set route_hold_floor   -5

# Every signal pin of every partition is reached by a wire on its own layer
# (M4 on the spine edge, M5 on the north and south edges), or by a via that
# lands on that layer over the pin.
proc check_pair_pins {} {
  set shape [odb::dbShape]
  set reached [dict create]
  set missed {}
  foreach inst [pair_instances] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
      set pin [$iterm getBBox]
      set found 0
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {!$found && [$shapes next $shape]} {
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            set on_layer [expr {$via ne "NULL" && $layer in [list [$via getBottomLayer] [$via getTopLayer]]}]
          } else {
            set on_layer [expr {[$shape getTechLayer] eq $layer}]
          }
          if {$on_layer && [$shape xMin] <= [$pin xMax] && [$pin xMin] <= [$shape xMax]
              && [$shape yMin] <= [$pin yMax] && [$pin yMin] <= [$shape yMax]} {
            set found 1
          }
        }
      }
      if {$found} {
        dict incr reached [$layer getName]
      } else {
        lappend missed "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $missed] > 0} {
    error "check_pair_pins: [llength $missed] partition pins without a wire on their layer, such as [lrange $missed 0 4]"
  }
  puts "check_pair_pins: reached on [join [lmap {layer count} $reached {string cat "$layer $count"}] {, }]"
  return $reached
}
