# ==========================================================================
# cts.tcl: clock tree, timing repair and legal placement
# ==========================================================================

source flow/common.tcl
load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

set sram_clocks [detach_sram_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  {*}$::env(FLOW_CTS_ARGS)
attach_sram_clocks $sram_clocks
set_propagated_clock [all_clocks]

# Port budgets now count from the registers' mean clock arrival.
estimate_parasitics -placement
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# Hold at both corners. The SRAM inputs come straight from registers, so
# their padding only spends setup slack.
pad_output_hold $padded_outputs placement
repair_hold
repair_timing -setup -setup_margin $setup_margin

# --------------------------------------------------------------------------
# Legal placement
# --------------------------------------------------------------------------

join_regions
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

save_stage cts
