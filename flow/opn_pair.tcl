# ==========================================================================
# opn_pair.tcl: partition outline, SRAM column, pins and grid
# ==========================================================================

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# Width a multiple of 0.432 um and height of 2.16 um, so that the mirrored
# copies keep sites, rows and pin tracks in step.
set die_width      51.408
set die_height     118.800
set core_margin_x  0.432
set core_margin_y  1.080

set signal_layers  M2-M5
set clock_layers   M4-M5
set edge_layer     M5
set spine_layer    M4

set place_density  0.60

# --------------------------------------------------------------------------
# SRAM column
# --------------------------------------------------------------------------

# The macro's pins are all on its west edge in R0, so MY turns them to the
# spine. Its M4 pins sit on tracks only where y is a multiple of 0.048 um.
# The column is centred so that four rows stay free at each end: their
# rails join the straps over the SRAMs to the rest of the grid.
set sram_master      fakeregfile_64x64
set sram_orientation MY
set sram_x           0.432
set sram_y           3.264
set sram_pitch       28.08
set macro_halo_x     1.296
set macro_halo_y     1.08

proc place_macros {} {
  set block [ord::get_db_block]
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend srams [$inst getName]
    }
  }
  if {[llength $srams] != 4} {
    error "place_macros: [llength $srams] instances of $::sram_master, 4 expected"
  }

  # Bank 0 at the north end, so the column follows the bank order
  set y [expr {$::sram_y + 3 * $::sram_pitch}]
  foreach name [lsort -dictionary $srams] {
    place_macro -macro_name $name -location [list $::sram_x $y] \
      -orientation $::sram_orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    set y [expr {$y - $::sram_pitch}]
  }
}

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

set rail_width     0.018
set strap_width    0.120
set strap_spacing  0.456
set strap_pitch    4.320
set strap_offset   1.224

# One more pair of straps crosses the middle of the SRAM column. An SRAM
# draws about 8 mW through the V4 cuts where the straps meet its M4
# stripes, and with two crossings of each net on a stripe the drop at the
# SRAMs was 0.76%, over the partition's 0.5%.
set sram_strap_offset 3.384

# M5 spans taken by the straps, with a track of margin on each side. The
# offsets place the strap centres.
proc strap_spans {} {
  set spans {}
  set reach [expr {$::strap_width / 2 + 0.048}]
  set start [expr {$::core_margin_x + $::strap_offset}]
  set end [expr {$::die_width - $::core_margin_x}]
  set firsts [list [expr {$::core_margin_x + $::sram_strap_offset}]]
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
  add_pdn_stripe -grid core -layer M5 -width $::strap_width \
    -spacing $::strap_spacing -pitch $::strap_pitch -offset $::sram_strap_offset \
    -number_of_straps 1
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}

  # The M5 straps cross the SRAMs' M4 stripes.
  define_pdn_grid -name sram -macro -cells $::sram_master -voltage_domains CORE \
    -halo [list $::macro_halo_x $::macro_halo_y $::macro_halo_x $::macro_halo_y]
  add_pdn_connect -grid sram -layers {M4 M5}
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Bits [63:0] belong to the outer lane (west half), bits [127:64] to the
# inner lane (east half). Valid bits sit at the spine end of their edge.
proc place_ports {} {
  set west   $::core_margin_x
  set east   [expr {$::die_width - $::core_margin_x}]
  set middle [expr {$::die_width / 2}]
  set keepouts [strap_spans]

  # North edge
  place_pin_row [interleaved_bits {src_a_data src_b_data} 0 63] \
    $::edge_layer north $west $middle $keepouts
  place_pin_row [concat [interleaved_bits {src_a_data src_b_data} 64 127] src_valid] \
    $::edge_layer north $middle $east $keepouts

  # South edge
  place_pin_row [interleaved_bits {fma_a_data fma_b_data} 0 63] \
    $::edge_layer south $west $middle $keepouts
  place_pin_row [concat [interleaved_bits {fma_a_data fma_b_data} 64 127] fma_valid] \
    $::edge_layer south $middle $east $keepouts

  # Spine edge, south to north: test, exchange with the clock in the middle,
  # beat commands and configuration
  set test [concat scan_en test_mode [interleaved_bits {scan_in scan_out} 0 23]]
  set exchange_low  [interleaved_bits {exchange_out_data exchange_in_data} 0 127]
  set exchange_high [interleaved_bits {exchange_out_data exchange_in_data} 128 255]
  set control {}
  foreach bus {seq_command config_bank_map} {
    foreach port [get_ports $bus*] {
      lappend control [get_name $port]
    }
  }
  set control [concat seq_valid [lsort -dictionary $control] status_conflict]

  set spine [concat $test $exchange_low clk rst_n $exchange_high $control]
  place_pin_row $spine $::spine_layer east $::core_margin_y \
    [expr {$::die_height - $::core_margin_y}]
}

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

# Clock port, first chain and number of chains of each domain
set scan_domains      {clk 0 24}
set scan_chain_limit  250
set sync_first_stage  {*stage1*}

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# The registers on the SRAM pins, and the inverters between them, stand in
# a band along the pins, sized for 60% density. Alone, the placer pulls the
# read registers towards the conversion logic, away from their bank.
set staging_density  0.60

proc staging_cells {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 4} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        set name [[$cell getMaster] getName]
        if {[string match SDF* $name]} {
          dict set cells [$cell getName] $cell
        } elseif {[string match INV* $name] || [string match BUF* $name]} {
          dict set cells [$cell getName] $cell
          set input [[$cell findITerm A] getNet]
          foreach source [$input getITerms] {
            set flop [$source getInst]
            if {[string match SDF* [[$flop getMaster] getName]] && [$source isOutputSignal]} {
              dict set cells [$flop getName] $flop
            }
          }
        }
      }
    }
  }
  return [dict values $cells]
}

proc placement_guides {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Extent of the SRAM column, in database units
  set east 0
  set south [[$block getDieArea] yMax]
  set north 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      set box [$inst getBBox]
      set east [expr {max($east, [$box xMax])}]
      set south [expr {min($south, [$box yMin])}]
      set north [expr {max($north, [$box yMax])}]
    }
  }
  set east [expr {$east + int($::macro_halo_x * $dbu)}]

  set cells [staging_cells]
  set area 0.0
  foreach cell $cells {
    set master [$cell getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set width [expr {int($area / $::staging_density / ($north - $south))}]

  set region [odb::dbRegion_create $block staging]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $east $south [expr {$east + $width}] $north
  set group [odb::dbGroup_create $region staging]
  foreach cell $cells {
    $group addInst $cell
  }
  puts "placement_guides: [llength $cells] staging cells in a band of [expr {double($width) / $dbu}] um"
}

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# Clock wires are estimated on M5, where the tree's trunks run, rather than
# by the platform's mean over all layers.
set clock_wire_layer  M5
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set sram_clock_pins   {rclk wclk}

# The SRAMs' inputs come straight from registers and need 50 ps of hold, so
# their clocks lead the registers' mean arrival by this much, in ps at the
# slow corner, within the partition's 50 ps of skew.
set sram_clock_lead   20

# The tree builder clocks the SRAMs 30 to 60 ps ahead of the registers
# beside them, beyond the skew limit. Their clock pins leave the clock net
# while the tree is built. Each SRAM then gets a buffer of its own, driven
# from the net one to three levels above the nearest leaf buffer of the
# ungated tree, whichever level and size come nearest the planned lead.
proc detach_sram_clocks {} {
  set block [ord::get_db_block]
  set detached {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} {
      continue
    }
    foreach pin $::sram_clock_pins {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "detach_sram_clocks: [$inst getName]/$pin is on no net"
      }
      lappend detached [list $inst $pin [$net getName]]
      $iterm disconnect
    }
  }
  return $detached
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# True where a net reaches the clock port through buffers alone
proc ungated_clock_net {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Mean clock arrival at the flip-flops, at the slow corner
proc flop_clock_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[string match SDF* [get_property [get_property $pin instance] ref_name]]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / max(1, $count)}]
}

proc attach_sram_clocks {detached} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [lindex [lsort -unique [lmap entry $detached {lindex $entry 2}]] 0]

  # Leaf buffers of the ungated tree: buffers that drive flip-flop clocks
  set leaves {}
  foreach inst [$block getInsts] {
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
    error "attach_sram_clocks: no leaf buffer of the ungated tree on $port"
  }

  # Arrivals without the derates, which the constraints set again later
  foreach side {-early -late} {
    set_timing_derate $side 1.0
  }
  estimate_parasitics -placement
  set target [expr {[flop_clock_mean] - $::sram_clock_lead}]

  foreach sram [lsort -unique [lmap entry $detached {lindex $entry 0}]] {
    set pin_box [[$sram findITerm [lindex $::sram_clock_pins 0]] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set nearest "NULL"
    set distance 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      set span [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "NULL" || $span < $distance} {
        set nearest $leaf
        set distance $span
      }
    }

    set name "[$sram getName]_clock"
    set buffer [odb::dbInst_create $block [$nearest getMaster] ${name}_buffer]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin $::sram_clock_pins {
      [$sram findITerm $pin] connect $net
    }
    set x [expr {[[$sram getBBox] xMax] + int($::macro_halo_x * $dbu)}]
    $buffer setLocation $x [expr {$pin_y - [[$buffer getMaster] getHeight] / 2}]
    $buffer setPlacementStatus PLACED

    # Nets one to three levels above the leaf buffer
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

    set clock_pin [get_pins "[$sram getName]/[lindex $::sram_clock_pins 0]"]
    set best {}
    foreach tap $taps {
      foreach master $::clock_buffers {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $tap
        $buffer swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set error [expr {abs([get_property $clock_pin arrival_max_rise] - $target)}]
        if {[llength $best] == 0 || $error < [lindex $best 0]} {
          set best [list $error $tap $master]
        }
      }
    }
    lassign $best error tap master
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap
    $buffer swapMaster [[ord::get_db] findMaster $master]
    puts "attach_sram_clocks: [$sram getName] on [$tap getName] by $master, [format %.1f $error] ps from the planned lead"
  }
  estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

# Margins over the estimates, in ps, for the routed wires and for flat
# timing of the four instances
set setup_margin 20
set hold_margin  8

# The kit's delay cells fall under the bar on weak cells, which guards the
# rows against congestion. Hold repair alone may use them: one stands for
# two or three small buffers, which halved the hold cells' area.
set hold_delay_cells {HB*xp67_ASAP7_75t_*}

# The spine outputs must hold 60 ps past the mean clock at the fast corner
# and leave within 251 ps at the slow one.
set padded_outputs   {exchange_out_data[*] status_conflict}
set hold_buffer      BUFx2_ASAP7_75t_R

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

set route_adjustment   0.10

# Fillers in every flavour, since a gap takes the implant of its neighbours
set fill_cells         {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Worst slack, in ps, with which detailed routing may start
set route_setup_floor  -10
set route_hold_floor   -5
