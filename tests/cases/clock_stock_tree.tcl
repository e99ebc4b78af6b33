# ==========================================================================
# clock_stock_tree.tcl: placed level with an unbalanced stock clock tree
# ==========================================================================

# The tree builder runs with its own settings on each level alone, so the
# top knows nothing of the partitions' insertion and leaves their clock
# pins apart.
source flow/common.tcl
load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers

set buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
estimate_parasitics -placement
clock_tree_synthesis -buf_list $buffers -root_buf BUFx24_ASAP7_75t_L
detailed_placement

file mkdir $::env(FAULT_TO)
write_db $::env(FAULT_TO)/cts.odb
