# ==========================================================================
# cell_shares.tcl: SLVT and hold-buffer shares of one level
# ==========================================================================

source checks/results.tcl

set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
set database $::env(CHECK_DB)

set slvt_limit 35.0
set hold_limit 10.0

note "$level, stage $stage, $database"
if {![file exists $database]} {
  judge 0 "database" "missing" $database
  finish
  exit 1
}
read_db $database
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------

# Macros (SRAMs, partitions) and cells without function (taps, fillers,
# decaps) are no cells of the level. Every cell that hold repair adds is a
# hold buffer: the flow names each hold_ after the repair, whose own names
# start with hold too. A tie cell that the repair splits off counts as well.
# Spare cells and their tie cells (spare_*) are counted apart, because the
# limits hold on the functional cells alone.
set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set cells 0
set area 0.0
set slvt 0
set hold_cells 0
set hold_area 0.0
set hold_kinds [dict create]
set spares 0
set spare_area 0.0
set spare_slvt 0
set spare_ties 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in $physical
      || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[string match spare_* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + $cell_area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr spare_slvt
    }
    if {[string match *_tie [$inst getName]]} {
      incr spare_ties
    }
    continue
  }
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
    dict incr hold_kinds [regsub {x[0-9a-z]+_ASAP7_75t_.*$} [$master getName] ""]
  }
}

if {$cells == 0} {
  judge 0 "cells" 0 "no cell in $database"
  finish
  exit 1
}
note "$cells cells of [format %.1f $area] um2"
if {$hold_cells == 0} {
  note "no cell carries a hold repair name: hold repair comes with the clock tree"
} else {
  set kinds [lrange [lsort -integer -decreasing -stride 2 -index 1 $hold_kinds] 0 11]
  note "$hold_cells cells from hold repair of [format %.1f $hold_area] um2, most of them\
    [join [lmap {kind count} $kinds {list $kind $count}] {, }]"
}

# --------------------------------------------------------------------------
# Shares
# --------------------------------------------------------------------------

set slvt_share [expr {100.0 * $slvt / $cells}]
set hold_share [expr {100.0 * $hold_area / $area}]
if {$spares == 0} {
  set slvt_of "$slvt of $cells"
  set area_of "[format %.1f $hold_area] of [format %.1f $area] um2"
} else {
  set slvt_of "$slvt of $cells, spares left out"
  set area_of "[format %.1f $hold_area] of [format %.1f $area] um2, spares left out"
}
judge [expr {$slvt_share <= $slvt_limit}] "$level SLVT share of cells" [format %.1f%% $slvt_share] \
  "<= $slvt_limit% ($slvt_of)"
judge [expr {$hold_share <= $hold_limit}] "$level hold-buffer share of cell area" [format %.1f%% $hold_share] \
  "<= $hold_limit% ($area_of)"

# The spares are RVT gates and LVT flip-flops and never hold buffers, so
# counting them can only lower both shares. They are given as notes.
if {$spares > 0} {
  set all_cells [expr {$cells + $spares}]
  set all_area [expr {$area + $spare_area}]
  note "$spares spare cells of [format %.1f $spare_area] um2 ($spare_ties of them tie cells)"
  note [format "with spares, SLVT share of cells %.1f%% (%d of %d)" \
    [expr {100.0 * ($slvt + $spare_slvt) / $all_cells}] [expr {$slvt + $spare_slvt}] $all_cells]
  note [format "with spares, hold-buffer share of cell area %.1f%% (%.1f of %.1f um2)" \
    [expr {100.0 * $hold_area / $all_area}] $hold_area $all_area]
}

finish
