# ==========================================================================
# snapshot_clear.tcl: SNAPSHOT_CLEAR rewired from spare cells
# ==========================================================================

# The netlist edits of the metal-only change on the routed 1.20 GHz top. No
# cell is added, removed, moved or resized: each gate of the change is the
# nearest free spare of its kind. The database keeps its routing except on
# the touched nets, which route_held.tcl routes with every other wire held.

source flow/common.tcl
read_db $::env(FLOW_START_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set eco_report $report_dir/eco_spares.txt

# --------------------------------------------------------------------------
# Lookups
# --------------------------------------------------------------------------

# Registers by their RTL name, without the suffix that synthesis adds
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set name [string map {\\ {}} [$inst getName]]
    dict set registers [regsub {\$_[A-Z0-9_]+$} $name {}] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "snapshot_clear: no register $name"
  }
  return [dict get $::registers $name]
}

proc cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "snapshot_clear: no cell $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "snapshot_clear: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [master_of $inst]]
}

proc is_inverter {inst} {
  return [regexp {^INV} [master_of $inst]]
}

# 1 where a net carries the root's value through buffers and inverter
# pairs, 0 where it carries the root inverted, -1 where it is another
proc polarity_from {net root} {
  set inverted 0
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq $root} {
      return [expr {!$inverted}]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return -1
    }
    set inst [$source getInst]
    if {[is_inverter $inst]} {
      set inverted [expr {!$inverted}]
    } elseif {![is_buffer $inst]} {
      return -1
    }
    set net [pin_net $inst A]
  }
  return -1
}

# 1 where a gate's output reaches the register's D input alone
proc feeds_only {inst register} {
  set net [pin_net $inst Y]
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return 0
    }
    set load [lindex $loads 0]
    if {[$load getInst] eq $register} {
      return [expr {[[$load getMTerm] getName] eq "D"}]
    }
    set net [pin_net [$load getInst] Y]
  }
  return 0
}

proc point_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# --------------------------------------------------------------------------
# Spares
# --------------------------------------------------------------------------

set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_(sdff|inv|buf|nand2|nor2|and2|aoi21|ao22)[0-9]+$} [$inst getName] -> kind]} {
    dict lappend free $kind $inst
  }
}
foreach kind [dict keys $free] {
  dict set free $kind [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $free $kind]]
}

set touched {}
set used {}

proc touch {args} {
  foreach net $args {
    lappend ::touched $net
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block eco_$name]
  if {$net eq "NULL"} {
    error "snapshot_clear: net eco_$name exists"
  }
  touch $net
  return $net
}

# The nearest free spare of a kind to the mean place of the pins it will
# drive and read. Returns the spare; its distance goes into the report.
proc take_spare {kind name pins {candidates ""}} {
  if {![dict exists $::free $kind] || [llength [dict get $::free $kind]] == 0} {
    error "snapshot_clear: no free spare $kind for $name"
  }
  if {$candidates eq ""} {
    set candidates [dict get $::free $kind]
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [point_of $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set target_x [expr {$sum_x / [llength $pins]}]
  set target_y [expr {$sum_y / [llength $pins]}]

  set best ""
  set best_distance 0
  foreach spare $candidates {
    lassign [$spare getLocation] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }

  # Farthest pin from the spare, the figure held to 30 um
  set farthest 0
  lassign [$best getLocation] x y
  foreach iterm $pins {
    lassign [point_of $iterm] pin_x pin_y
    set farthest [expr {max($farthest, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  lappend ::used [list $name $kind [$best getName] [expr {double($farthest) / $::dbu}] $pins]
  return $best
}

# A spare gate for the change: inputs leave the tie net for the given nets,
# and the output drives a new net.
proc gate {kind name inputs {loads {}}} {
  set pins {}
  foreach {pin net} $inputs {
    set source [driver $net]
    if {$source ne "NULL"} {
      lappend pins $source
    }
  }
  set pins [concat $pins $loads]
  set spare [take_spare $kind $name $pins]
  foreach {pin net} $inputs {
    set iterm [$spare findITerm $pin]
    set tie [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $tie $net
  }
  set output [new_net $name]
  [$spare findITerm Y] connect $output
  foreach load $loads {
    move_pin $load $output
  }
  return $output
}

proc move_pin {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $old $net
}

# Functional loads of a net move to another net. Scan inputs stay, those
# behind a buffer too, so that the chains keep each register's own output.
proc move_loads {from to keep} {
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] in $keep} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    if {[is_buffer $inst]} {
      foreach load [[pin_net $inst Y] getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "SI"} {
          error "snapshot_clear: [$inst getName] buffers [$from getName] to a scan input"
        }
      }
    }
    move_pin $iterm $to
  }
}

# The gate that drives a register's D input, and the new net in between
proc cut_d {register} {
  set d [$register findITerm D]
  set old [$d getNet]
  return [list $d $old]
}

# --------------------------------------------------------------------------
# Ring side: SNAPSHOT_CLEAR answered as SNAPSHOT
# --------------------------------------------------------------------------

# Every flip-flop gives QN alone, so the ring byte's bits come inverted.
foreach bit {0 1 2 3 5 7} {
  set byte_n($bit) [pin_net [register "u_ring.ring_in_q\[$bit\]"] QN]
}
set phase_n [pin_net [register u_ring.u_station0.data_phase] QN]

# A command byte for 0x8 that no station has answered
set start_and_3  [gate nor2  clear_start_bit3 [list A $byte_n(7) B $byte_n(3)]]
set low_n        [gate nand2 clear_phase_bit5 [list A $phase_n B $byte_n(5)]]
set address_n    [gate nand2 clear_bits_2_1   [list A $byte_n(2) B $byte_n(1)]]
set low          [gate nor2  clear_low_bits   [list A $low_n B $address_n]]
set low_0        [gate and2  clear_bit0       [list A $low B $byte_n(0)]]
set clear_command [gate and2 clear_command    [list A $start_and_3 B $low_0]]
set clear_command_n [gate inv clear_command_n [list A $clear_command]]

# Station 0 reads the address as 0x3: bits 1 and 0 set, bit 3 clear
set new_gates {}
foreach {bit name} {0 station_bit0_n 1 station_bit1_n} {
  set net [gate and2 $name [list A $byte_n($bit) B $clear_command_n]]
  lappend new_gates [[driver $net] getInst]
  set station_n($bit) $net
}
set byte_3 [gate inv station_bit3 [list A $byte_n(3)]]
set station_n(3) [gate nand2 station_bit3_n [list A $byte_3 B $clear_command_n]]
lappend new_gates [[driver $station_n(3)] getInst]

set decode_gates {}
foreach net [list $start_and_3 $low_n $address_n $low_0 $byte_3] {
  lappend decode_gates [[driver $net] getInst]
}
foreach bit {0 1 3} {
  move_loads $byte_n($bit) $station_n($bit) [concat $decode_gates $new_gates]
}

# The answered command leaves with its own address: bits 2 to 0 clear,
# bit 3 set, unless the ring is in reset. Bit 2 is clear already, but only
# while the stations follow the same frame, which the next-state logic
# cannot assume.
set ring_reset_n [pin_net [cell u_reset.u_ring_bypass.u_select] Y]
foreach bit {0 1 2} {
  lassign [cut_d [register "u_ring.ring_out\[$bit\]"]] d old
  gate and2 ring_out_bit$bit [list A $old B $clear_command_n] [list $d]
}
lassign [cut_d [register "u_ring.ring_out\[3\]"]] d old
gate ao22 ring_out_bit3 [list A1 $clear_command A2 $ring_reset_n B1 $old B2 $old] [list $d]

# The clear bit follows the command bytes while no snapshot is in flight.
# It takes a ring-clock spare flip-flop: D and Q are rewired, the clock and
# the scan chain stay.
set snapshot u_ring.u_snapshot
set idle_1 [gate and2 snapshot_idle_1 [list \
  A [pin_net [register $snapshot.pending] QN] B [pin_net [register $snapshot.ring_request] QN]]]
set idle [gate and2 snapshot_idle [list A $idle_1 B [pin_net [register $snapshot.returning] QN]]]
set busy [gate inv snapshot_busy [list A $idle]]

set ring_clock [[$block findBTerm ring_clk] getNet]
set ring_flops {}
foreach flop [dict get $free sdff] {
  if {[polarity_from [pin_net $flop CLK] $ring_clock] == 1} {
    lappend ring_flops $flop
  }
}
if {[llength $ring_flops] == 0} {
  error "snapshot_clear: no free spare flip-flop on ring_clk"
}
set ring_flop [take_spare sdff clear_request [list [driver $clear_command] [driver $busy]] $ring_flops]
set clear_request_n [pin_net $ring_flop QN]
set clear_request [gate inv clear_request [list A $clear_request_n]]
set clear_next [gate ao22 clear_request_next [list A1 $idle A2 $clear_command B1 $busy B2 $clear_request]]
set tie [pin_net $ring_flop D]
move_pin [$ring_flop findITerm D] $clear_next

# --------------------------------------------------------------------------
# Core side: the copy cycle of a clearing snapshot
# --------------------------------------------------------------------------

# The hold register's clock gate is enabled in the copy cycle.
set hold_gate ""
foreach inst [$block getInsts] {
  if {[string match ICG* [master_of $inst]] && [string match $snapshot.u_hold_gate* [$inst getName]]} {
    set hold_gate $inst
  }
}
if {$hold_gate eq ""} {
  error "snapshot_clear: no clock gate of the hold register"
}
set copy [pin_net $hold_gate ENA]
set core_reset_n [pin_net [cell u_reset.u_core_bypass.u_select] Y]

set copy_clear [gate and2 copy_clear [list A $copy B $clear_request]]
set copy_clear_running [gate and2 copy_clear_running [list A $copy_clear B $core_reset_n]]
set core_reset [gate inv core_reset [list A $core_reset_n]]
set count_reset_n [gate nor2 count_reset_n [list A $core_reset B $copy_clear_running]]

# Each counter bit's next-state gate takes the core reset at one or more
# inputs, true or inverted, behind buffers and inverters. Those inputs move
# to the counter reset of the same sense, which also holds in the copy
# cycle: through a buffer a counter for the true sense, and straight from
# one inverter for the few inverted ones.
proc reset_inputs {register root} {
  set d [pin_net $register D]
  set source [driver $d]
  while {$source ne "NULL" && ([is_buffer [$source getInst]] || [is_inverter [$source getInst]])} {
    set source [driver [pin_net [$source getInst] A]]
  }
  if {$source eq "NULL"} {
    error "snapshot_clear: [$register getName]/D has no driver"
  }
  set inputs {}
  foreach iterm [[$source getInst] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sense [polarity_from [$iterm getNet] $root]
    if {$sense >= 0} {
      lappend inputs [list $iterm $sense]
    }
  }
  if {[llength $inputs] == 0} {
    error "snapshot_clear: no core reset at the gate of [$register getName]/D"
  }
  if {![feeds_only [$source getInst] $register]} {
    error "snapshot_clear: the gate of [$register getName]/D has other loads"
  }
  return $inputs
}

set count_reset [gate inv count_reset [list A $count_reset_n]]
set reports_live_n [pin_net [register u_sequencer.u_balance.reports_live] QN]
for {set pair 0} {$pair < 4} {incr pair} {
  set counter "u_ring.u_counters.g_pair\[$pair\].count"
  set true_pins {}
  foreach bit {0 1 2 3 4 5 6 7} {
    foreach entry [reset_inputs [register "$counter\[$bit\]"] $core_reset_n] {
      lassign $entry iterm sense
      if {$sense} {
        lappend true_pins $iterm
      } else {
        move_pin $iterm $count_reset
      }
    }
  }
  gate buf count_reset_n_$pair [list A $count_reset_n] $true_pins

  # The copy cycle's own stall starts the new count.
  set held_n [pin_net [register "u_sequencer.u_balance.status_held\[$pair\]"] QN]
  set stall ""
  foreach iterm [$held_n getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^NOR2} [master_of $inst]] && [pin_net $inst A] in [list $held_n $reports_live_n]
        && [pin_net $inst B] in [list $held_n $reports_live_n] && [pin_net $inst A] ne [pin_net $inst B]} {
      set stall [pin_net $inst Y]
      break
    }
  }
  if {$stall eq ""} {
    set stall [gate nor2 stall_$pair [list A $held_n B $reports_live_n]]
  }
  lassign [cut_d [register "$counter\[0\]"]] d old
  gate ao22 count_start_$pair [list A1 $copy_clear_running A2 $stall B1 $old B2 $old] [list $d]
}

# Sticky flags: the flag's own state, where its next-state logic reads it,
# is taken as cleared in the copy cycle.
proc state_pins {register} {
  set state_n [pin_net $register QN]
  set state ""
  set pins {}
  set pending [list [pin_net $register D]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    set source [driver $net]
    if {$source eq "NULL"} {
      continue
    }
    set inst [$source getInst]
    if {[string match SDFH* [master_of $inst]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set input [$iterm getNet]
      if {$input eq $state_n} {
        lappend pins [list $iterm 0]
      } elseif {[polarity_from $input $state_n] == 0} {
        lappend pins [list $iterm 1]
        set state $input
      } else {
        lappend pending $input
      }
    }
  }
  return [list $pins $state]
}

foreach {flag name} {u_sequencer.u_balance.plan_mismatch plan_mismatch u_sequencer.u_credits.credit_error credit_error} {
  set register [register $flag]
  lassign [state_pins $register] pins state
  if {[llength $pins] == 0} {
    error "snapshot_clear: $flag reads its own state nowhere"
  }
  foreach entry $pins {
    lassign $entry iterm true
    if {![feeds_only [$iterm getInst] $register]} {
      error "snapshot_clear: [[$iterm getInst] getName] feeds more than $flag/D"
    }
  }
  if {$state eq ""} {
    set state [gate inv ${name}_state [list A [pin_net $register QN]]]
  }
  set kept ""
  set kept_n ""
  foreach entry $pins {
    lassign $entry iterm true
    if {$true} {
      if {$kept eq ""} {
        set kept [gate and2 ${name}_kept [list A $state B $count_reset_n]]
      }
      move_pin $iterm $kept
    } else {
      if {$kept_n eq ""} {
        set kept_n [gate nand2 ${name}_kept_n [list A $state B $count_reset_n]]
      }
      move_pin $iterm $kept_n
    }
  }
}

# --------------------------------------------------------------------------
# Spare plan
# --------------------------------------------------------------------------

# Each gate of the change lies within the reach of every pin it joins, and
# as many spares of each kind stay free within the reach of the change's
# pins of that kind, for a later change.
set reach [expr {$::env(ECO_SPARE_REACH) * $dbu}]
set faults {}
set by_kind [dict create]
set kind_pins [dict create]
foreach entry $used {
  lassign $entry name kind spare distance pins
  dict incr by_kind $kind
  dict lappend kind_pins $kind {*}$pins
  if {$distance * $dbu > $reach} {
    lappend faults "$name ($kind) on $spare reaches [format %.1f $distance] um"
  }
}

set file [open $eco_report w]
puts $file [format "%-24s %-6s %-20s %s" gate kind spare "farthest pin (um)"]
foreach entry $used {
  lassign $entry name kind spare distance
  puts $file [format "%-24s %-6s %-20s %.1f" $name $kind $spare $distance]
}
puts $file ""
puts $file [format "%-6s %5s %5s %s" kind used left "left within $::env(ECO_SPARE_REACH) um of the change's pins"]
foreach kind [lsort [dict keys $by_kind]] {
  set near 0
  foreach spare [dict get $free $kind] {
    lassign [$spare getLocation] x y
    foreach iterm [dict get $kind_pins $kind] {
      lassign [point_of $iterm] pin_x pin_y
      if {abs($pin_x - $x) + abs($pin_y - $y) <= $reach} {
        incr near
        break
      }
    }
  }
  puts $file [format "%-6s %5d %5d %d" $kind [dict get $by_kind $kind] [llength [dict get $free $kind]] $near]
  if {$near < [dict get $by_kind $kind]} {
    lappend faults "$kind: [dict get $by_kind $kind] used, $near left within reach"
  }
}
set touched [lsort -unique $touched]
puts $file "nets touched [llength $touched]"
foreach fault $faults {
  puts $file "FAIL $fault"
}
if {[llength $faults] == 0} {
  puts $file "PASS spare plan"
}
close $file
if {[llength $faults] > 0} {
  error "snapshot_clear: spare plan misses: [join $faults {; }]"
}
if {[info exists ::env(ECO_PLAN_ONLY)]} {
  puts "snapshot_clear: spare plan holds, see $eco_report"
  exit 0
}

set file [open $build_dir/eco_nets.txt w]
foreach net $touched {
  puts $file [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $file

# The DEF gives rows but no core area, so the import takes it from here.
set core [$block getCoreArea]
set file [open $build_dir/eco_core.txt w]
puts $file "[$core xMin] [$core yMin] [$core xMax] [$core yMax]"
close $file

puts "snapshot_clear: [llength $used] spares used, [llength $touched] nets to route"
write_db $build_dir/eco_edit.odb
write_def $build_dir/eco_edit.def
write_verilog $build_dir/eco_edit.v
