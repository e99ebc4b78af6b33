# ==========================================================================
# cell_shares_spares_fault.tcl: shares over the limits without the spares
# ==========================================================================

# Functional cells take their SLVT twins and hold buffer names until both
# shares lie between the limit on the functional cells and the limit with
# the spares counted, so that only a count without the spares fails them.
read_db $::env(FAULT_FROM)
set db    [ord::get_db]
set block [ord::get_db_block]

set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set area 0.0
set spare_area 0.0
set spares 0
set slvt 0
set cells {}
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
    continue
  }
  set area [expr {$area + $cell_area}]
  lappend cells $inst
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$spares == 0} {
  error "cell_shares_spares_fault: no spare cells in $::env(FAULT_FROM)"
}

# SLVT swaps
set functional [llength $cells]
set slvt_target [expr {int(ceil(0.35 * ($functional + $spares / 2.0)))}]
set swapped 0
foreach inst $cells {
  if {$slvt >= $slvt_target} {
    break
  }
  if {[string match hold* [$inst getName]]
      || ![regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] _ASAP7_75t_SL twin]} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master ne "NULL"} {
    $inst swapMaster $master
    incr slvt
    incr swapped
  }
}

# Hold buffer names
set hold_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  }
}
set hold_target [expr {0.10 * ($area + $spare_area / 2.0)}]
set upper [expr {0.10 * ($area + $spare_area)}]
set renamed 0
foreach inst $cells {
  if {$hold_area >= $hold_target} {
    break
  }
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[string match hold* [$inst getName]] || $hold_area + $cell_area >= $upper} {
    continue
  }
  $inst rename hold_fault_$renamed
  set hold_area [expr {$hold_area + $cell_area}]
  incr renamed
}

set slvt_share [expr {100.0 * $slvt / $functional}]
set slvt_all [expr {100.0 * $slvt / ($functional + $spares)}]
set hold_share [expr {100.0 * $hold_area / $area}]
set hold_all [expr {100.0 * $hold_area / ($area + $spare_area)}]
if {$slvt_share <= 35.0 || $slvt_all > 35.0 || $hold_share <= 10.0 || $hold_all > 10.0} {
  error [format "cell_shares_spares_fault: shares %.2f%% and %.2f%% SLVT, %.2f%% and %.2f%% hold, not between the limits" \
    $slvt_share $slvt_all $hold_share $hold_all]
}

write_db $::env(FAULT_TO)
puts [format "cell_shares_spares_fault: %d cells to SLVT, %d named as hold buffers;\
  SLVT %.2f%% of functional cells and %.2f%% with spares, hold %.2f%% and %.2f%%" \
  $swapped $renamed $slvt_share $slvt_all $hold_share $hold_all]
