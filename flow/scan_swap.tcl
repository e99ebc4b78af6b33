# ==========================================================================
# scan_swap.tcl: plain flip-flops to the kit's scan flip-flops
# ==========================================================================

source flow/common.tcl
load_stage pdn

set db    [ord::get_db]
set block [ord::get_db_block]

# The scan flip-flop has the plain one's pins plus SI and SE, and only QN,
# so the chains invert. SE joins scan_en now, SI is joined by the stitch.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no net scan_en"
}

# The database swaps masters only between cells with the same pins, so each
# flip-flop is made anew under its own name with its nets.
proc replace_flop {inst scan_master scan_enable} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
}

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[regsub $scan_flop_from $name $scan_flop_to scan_name]} {
    replace_flop $inst [$db findMaster $scan_name] $scan_enable
    incr swapped
  } elseif {![string match SDF* $name] && ![string match ICG* $name]} {
    lappend plain "[$inst getName] ($name)"
  }
}

# A flip-flop without a scan twin would leave a hole in the chains.
if {[llength $plain] > 0} {
  error "scan_swap: no scan twin for [llength $plain] flip-flops: [lrange $plain 0 9]"
}
puts "scan_swap: $swapped flip-flops swapped"

save_stage scan_swap
