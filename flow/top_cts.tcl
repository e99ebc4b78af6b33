# ==========================================================================
# top_cts.tcl: top clock trees, timing repair and legal placement
# ==========================================================================

source flow/common.tcl
load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------

set pair_clocks [detach_pair_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  {*}$::env(FLOW_CTS_ARGS)
set_propagated_clock [all_clocks]

# Port budgets now count from the registers' mean clock arrival, which the
# partitions' branch is balanced against.
estimate_parasitics -placement
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
attach_pair_clocks $pair_clocks
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Repairs legalize as they go, and would carry every new clock buffer out
# of the spine's region unless it joins the region's group first.
join_regions

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
join_regions
repair_timing -setup -setup_margin $setup_margin
join_regions

repair_hold
keep_pair_clocks
join_regions
repair_timing -setup -setup_margin $setup_margin

# --------------------------------------------------------------------------
# Legal placement
# --------------------------------------------------------------------------

join_regions
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

lappend stage_figures {*}[pair_clock_figures]
save_stage cts
