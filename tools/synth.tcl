# ==========================================================================
# synth.tcl: gatesyn synthesis of one level
# ==========================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $default
}

set top        [setting SYNTH_TOP]
set netlist    [setting SYNTH_NETLIST]
set report_dir [setting SYNTH_REPORTS]
set sdc        [setting SYNTH_SDC]

set_thread_count [setting SYNTH_THREADS 4]

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# The first file sets the units (ps, fF), so the macros' views come last.
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
foreach lib [setting SYNTH_MACRO_LIBS none] {
  if {$lib ne "none"} {
    read_liberty $lib
  }
}
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}

# Cells without a scan twin, latches and the kit's congestion bars
set_dont_use [setting SYNTH_DONT_USE]

# --------------------------------------------------------------------------
# Design rules
# --------------------------------------------------------------------------

# Registers stay as written: the rtl check of sign-off pairs them by name,
# and a merged or inverted register would fail it.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

read_rtl -top $top -ignore_assertions [setting SYNTH_RTL]
link_design

# Kit cells instantiated in the RTL stay: the clock gates, also those held
# open, and the reset bypass, whose structure keeps the reset ports off the
# core registers under case analysis.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ *_ASAP7_75t_*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}
puts "synth.tcl: [llength $gates] instantiated kit cells kept"

set scan_free 1
read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] $sdc

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# The stages guide the equivalence checker.
synthesize -effort [setting SYNTH_EFFORT high] -stages [setting SYNTH_STAGES]

file mkdir $report_dir
report_results                  > $report_dir/synth_results.txt
report_estimate -path_count 4   > $report_dir/synth_estimate.txt
report_checks -path_count 20    > $report_dir/synth_checks.txt
report_cell_usage -flat         > $report_dir/synth_cells.txt
report_memories                 > $report_dir/synth_memories.txt
write_register_record -flat       $report_dir/synth_registers.tsv

write_netlist -flat $netlist
