# ==========================================================================
# spares_fault.tcl: placed level with broken spare cells
# ==========================================================================

# One kind of spare is removed, one spare gate drives another off its tie
# net, one leaves dont_touch, and one spare flip-flop loses its clock and
# another its scan output. At the top the ring-clock spare flip-flops move
# to the first cluster, away from the stations. Writes the DEF and the list
# of dont_touch instances.
read_db $::env(FAULT_FROM)
set block [ord::get_db_block]

proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "spares_fault: no instance $name"
  }
  return $inst
}

# The tie nets are dont_touch, which forbids every edit on them.
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# Kind removed
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_*_aoi21* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed == 0} {
  error "spares_fault: no spare AOI21 cells in $::env(FAULT_FROM)"
}

# Gates
[spare spare_000_inv0] setDoNotTouch 0

# A NAND2 drives a BUF that leaves its tie net. dont_touch is lifted for
# the edit and set again.
set wire [odb::dbNet_create $block spare_fault_wire]
set driver [spare spare_002_nand20]
set load [spare spare_001_buf0]
$driver setDoNotTouch 0
$load setDoNotTouch 0
[$driver findITerm Y] connect $wire
[$load findITerm A] disconnect
[$load findITerm A] connect $wire
$driver setDoNotTouch 1
$load setDoNotTouch 1

# Flip-flops
[[spare spare_004_sdff0] findITerm CLK] disconnect
[[spare spare_005_sdff0] findITerm QN] disconnect

set ring_port [$block findBTerm ring_clk]
set moved 0
if {$ring_port ne "NULL"} {
  set ring_net [$ring_port getNet]
  lassign [[spare spare_000_tie] getLocation] x y
  foreach inst [$block getInsts] {
    if {[string match spare_*_sdff* [$inst getName]] && [[$inst findITerm CLK] getNet] eq $ring_net} {
      $inst setLocation $x $y
      incr moved
    }
  }
  if {$moved == 0} {
    error "spares_fault: no spare flip-flop on ring_clk"
  }
}

write_def $::env(FAULT_TO).def
set listing [open $::env(FAULT_TO)_dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $listing [$inst getName]
  }
}
close $listing
puts "spares_fault: $removed AOI21 spares removed, $moved ring-clock spare flip-flops moved"
