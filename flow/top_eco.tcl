# ==========================================================================
# top_eco.tcl: src_valid branches and scan port buffers on the routed top
# ==========================================================================

source flow/common.tcl
lappend tree_stages eco
dict set stage_parasitics eco extracted
load_stage route
set_routing_layers -signal $signal_layers -clock $clock_layers

# The partitions take src_valid at most 505 ps after their registers' mean
# clock. The top's own view of these paths, through the partition's timing
# model, shows over 100 ps to spare, so its repair left three buffers
# between the port buffer and A and A', which then saw src_valid 528 and
# 517 ps after their mean clock in flat timing. Each outer pin gets one
# strong buffer on the port buffer's net instead, and the chain that fed it
# goes.
set outer_instances {u_pair_a u_pair_a_mirror}
set branch_master   BUFx12f_ASAP7_75t_R

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells that the level's settings put on another threshold flavour, whose
# footprint and pins stay as they are
if {[info exists spine_delay_flavours]} {
  foreach {name flavour} $spine_delay_flavours {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "top_eco: no cell $name"
    }
    set master [[$inst getMaster] getName]
    set swapped [regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_$flavour]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $swapped]
    $inst setDoNotTouch $held
    puts "top_eco: $name from $master to $swapped"
  }
}

remove_fillers
global_route -start_incremental

# --------------------------------------------------------------------------
# Port buffer
# --------------------------------------------------------------------------

set port_net [[$block findBTerm src_valid] getNet]
set port_loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]

# The repair can split the port's net over several buffers (derivative R).
# One strong buffer then goes in ahead of them, so that the branches below
# start from one trunk.
set port_added {}
set port_touched {}
if {[llength $port_loads] > 1} {
  lassign [[[lindex $port_loads 0] getInst] getLocation] first_x first_y
  set port_buffer [make_buffer src_valid_port $branch_master \
    [expr {double($first_x) / $dbu}] [expr {double($first_y) / $dbu}]]
  set loads_net [odb::dbNet_create $block src_valid_port_net]
  foreach iterm $port_loads {
    $iterm disconnect
    $iterm connect $loads_net
  }
  [$port_buffer findITerm A] connect $port_net
  [$port_buffer findITerm Y] connect $loads_net
  set port_loads [list [$port_buffer findITerm A]]
  lappend port_added $port_buffer
  lappend port_touched $port_net $loads_net
}
if {[llength $port_loads] != 1} {
  error "top_eco: src_valid meets [llength $port_loads] cells, not its port buffer alone"
}
set port_buffer [[lindex $port_loads 0] getInst]
if {![string match BUF* [[$port_buffer getMaster] getName]]} {
  error "top_eco: src_valid meets [[$port_buffer getMaster] getName], not a buffer"
}
set trunk [[$port_buffer findITerm Y] getNet]
lassign [$port_buffer getLocation] trunk_x trunk_y

# --------------------------------------------------------------------------
# Edits
# --------------------------------------------------------------------------

# Buffers left without a load are taken out, back towards the port buffer.
proc prune_branch {net} {
  set touched {}
  while {$net ne "NULL" && $net ne $::trunk} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] > 0 || [llength [$net getBTerms]] > 0} {
      lappend touched $net
      break
    }
    set driver [net_driver $net]
    odb::dbNet_destroy $net
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    set net [[$inst findITerm A] getNet]
    puts "top_eco: removed [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
  }
  return $touched
}

set touched [list $trunk {*}$port_touched]
set added $port_added
foreach instance $outer_instances {
  set pin [[$block findInst $instance] findITerm src_valid]
  set old_net [$pin getNet]
  set buffer [make_buffer src_valid_${instance} $branch_master \
    [expr {double($trunk_x) / $dbu}] [expr {double($trunk_y) / $dbu}]]
  [$buffer findITerm A] connect $trunk
  set net [odb::dbNet_create $block src_valid_${instance}_net]
  [$buffer findITerm Y] connect $net
  $pin disconnect
  $pin connect $net
  lappend touched $net {*}[prune_branch $old_net]
  lappend added $buffer
}

# --------------------------------------------------------------------------
# Scan port buffers
# --------------------------------------------------------------------------

# The scan ports stand at the spine's south end, away from the partition
# pins they were wired straight to. Each gets a buffer beside it, so that
# the top's own port check finds one, and the partition's scan outputs keep
# their hold share inside the budget: B's read 16.0 ps before its mean
# clock against the -15 ps minimum in flat timing.
set scan_buffer_master BUFx6f_ASAP7_75t_R
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match scan_in* $port] && ![string match scan_out* $port]} {
    continue
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [[[[lindex $iterms 0] getInst] getMaster] getName] ne $pair_master} {
    continue
  }
  set pin [lindex $iterms 0]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set name [regsub -all {[\[\]]} $port _]
  # Three microns into the core, so that the buffer joins the spine's region
  set y [expr {$y < $pair_height / 2 ? $y + 3.0 : $y - 3.0}]
  set buffer [make_buffer ${name}buffer $scan_buffer_master $x $y]
  set inner [odb::dbNet_create $block ${name}inner]
  set held_net [$net isDoNotTouch]
  $net setDoNotTouch 0
  $pin disconnect
  $pin connect $inner
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  $net setDoNotTouch $held_net
  $inner setDoNotTouch $held_net
  lappend touched $net $inner
  lappend added $buffer
}
puts "top_eco: [llength $added] buffers added"

# --------------------------------------------------------------------------
# Legal placement
# --------------------------------------------------------------------------

# Only the new buffers move.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
join_regions
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
set violations [route_violations $report_dir/eco_drc.rpt]
if {$violations > 0} {
  error "top_eco: $violations violations after detailed routing, listed in $report_dir/eco_drc.rpt"
}

filler_placement $fill_cells
global_connect
check_supply_pins
check_placement -verbose

time_stage eco
set stage_figures [list drc $violations {*}[pair_clock_figures]]
save_stage eco
