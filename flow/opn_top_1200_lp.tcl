# ==========================================================================
# opn_top_1200_lp.tcl: top settings of revision B, 1.20 GHz grade
# ==========================================================================

source flow/opn_top_1200.tcl
source flow/spare_clocks.tcl

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# The spare flip-flops leave the clock nets with the partitions' clock pins
# and join the tree's leaves before the partitions' branch is balanced.
if {[info procs grade_detach_pair_clocks] eq ""} {
  rename detach_pair_clocks grade_detach_pair_clocks
  rename attach_pair_clocks grade_attach_pair_clocks
}

proc detach_pair_clocks {} {
  set ::spare_clocks [detach_spare_clocks]
  return [grade_detach_pair_clocks]
}

proc attach_pair_clocks {detached} {
  attach_spare_clocks $::spare_clocks
  grade_attach_pair_clocks $detached
}
