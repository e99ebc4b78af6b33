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
set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set cells 0
set area 0.0
set slvt 0
set hold_cells 0
set hold_area 0.0
set hold_kinds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in $physical
      || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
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
judge [expr {$slvt_share <= $slvt_limit}] "$level SLVT share of cells" [format %.1f%% $slvt_share] \
  "<= $slvt_limit% ($slvt of $cells)"
judge [expr {$hold_share <= $hold_limit}] "$level hold-buffer share of cell area" [format %.1f%% $hold_share] \
  "<= $hold_limit% ([format %.1f $hold_area] of [format %.1f $area] um2)"

finish
