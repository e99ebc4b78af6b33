# ==========================================================================
# netlist.tcl: placed netlist for eqcheck, written by laypnr
# ==========================================================================

foreach lef $::env(EQ_LEFS) {
  read_lef $lef
}
read_def $::env(EQ_DEF)

# Taps and other cells without function have no Liberty view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(EQ_NETLIST)
