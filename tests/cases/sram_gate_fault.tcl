# ==========================================================================
# sram_gate_fault.tcl: placed partition with broken SRAM port gates
# ==========================================================================

# Bank 0's write gate moves 12 um east, bank 1's read gate takes its enable
# from the write port's net, and bank 2's write gate has its test pin tied
# low. Writes the DEF.
read_db $::env(FAULT_FROM)
set block [ord::get_db_block]

proc gate {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "sram_gate_fault: no instance $name"
  }
  return $inst
}

set moved [gate {u_staging.g_bank[0].u_bank.u_write_clock_gate.u_icg}]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 12000}] $y

set read_gate [gate {u_staging.g_bank[1].u_bank.u_read_clock_gate.u_icg}]
set write_gate [gate {u_staging.g_bank[1].u_bank.u_write_clock_gate.u_icg}]
set write_enable [[$write_gate findITerm ENA] getNet]
[$read_gate findITerm ENA] disconnect
[$read_gate findITerm ENA] connect $write_enable

set tied [gate {u_staging.g_bank[2].u_bank.u_write_clock_gate.u_icg}]
set low [odb::dbNet_create $block sram_gate_fault_low]
[$tied findITerm SE] disconnect
[$tied findITerm SE] connect $low

write_def $::env(FAULT_TO).def
puts "sram_gate_fault: three gates broken"
