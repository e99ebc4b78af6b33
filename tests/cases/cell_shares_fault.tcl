# ==========================================================================
# cell_shares_fault.tcl: database copy with too much SLVT and hold
# ==========================================================================

# Every second cell takes its SLVT twin, and cells take the name that the
# flow gives hold buffers until they hold 12% of the cell area. Spare cells
# are dont_touch and stay as they are.
read_db $::env(FAULT_FROM)
set db    [ord::get_db]
set block [ord::get_db_block]

set area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || ![string match *_ASAP7_75t_* [$master getName]]
      || [string match TAPCELL* [$master getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  lappend cells $inst
}

set swapped 0
set index 0
foreach inst $cells {
  incr index
  set name [[$inst getMaster] getName]
  if {$index % 2 || ![regsub {_ASAP7_75t_(L|R)$} $name _ASAP7_75t_SL twin]} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master ne "NULL"} {
    $inst swapMaster $master
    incr swapped
  }
}

set hold_area 0.0
set renamed 0
foreach inst $cells {
  if {$hold_area >= 0.12 * $area} {
    break
  }
  set master [$inst getMaster]
  $inst rename hold_fault_$renamed
  set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  incr renamed
}

write_db $::env(FAULT_TO)
puts "cell_shares_fault: $swapped cells to SLVT, $renamed cells named as hold buffers"
