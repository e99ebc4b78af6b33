# ==========================================================================
# opn_top_wide.tcl: top settings of derivative W
# ==========================================================================

source flow/opn_top_1200_lp.tcl
source flow/spare_leaves.tcl

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# The 324 by 108 um die of the neighbouring rows. The spine keeps its area
# at the lower height, and no narrower than 40.1 um, or a channel would
# pass 12 um.
set die_aspect     3.0
set spine_width    43.632
set die_width      [expr {0.432 * ceil($die_aspect * $die_height / 0.432)}]
set free_width     [expr {$die_width - 2 * $core_margin_x - 4 * $pair_width - $spine_width}]
set channel_width  [expr {0.048 * floor($free_width / 4 / 0.048)}]

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

# Sixteen M9 pairs at the same 21 um pitch, with equal margins
set mesh_offset    2.268

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

# In revision B six spine spare flip-flops stood 34 to 73 um from any
# register on the ungated clk tree and hung on a far leaf, since the
# spine's south half holds only the shuffle station's gated registers. Here
# such a cluster's flip-flop stands beside the nearest register on the
# ungated clk net that no other spare takes, and its gates stay on the
# grid.
set spare_grid_snap {clk 15}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# The partitions' scan pins stand on their north and south edges at the
# spine corner. Each scan port of a partition chain is placed straight
# above or below its pin, as the lane ports are: routed to the spine's
# south end, those wires crossed the channels for up to 100 um and missed
# setup by 48 ps.
proc pair_pin_edge {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::pair_master} {
      set pin [$iterm getBBox]
      set box [$inst getBBox]
      if {[$pin yMax] >= [$box yMax]} {
        return north
      } elseif {[$pin yMin] <= [$box yMin]} {
        return south
      }
      return side
    }
  }
  return ""
}

proc place_ports {} {
  foreach port [get_ports {src_a_data[*] src_b_data[*]}] {
    place_lane_port [get_name $port] north
  }
  foreach port [get_ports {fma_valid[*] fma_a_data[*] fma_b_data[*]}] {
    place_lane_port [get_name $port] south
  }

  set spine_scan {}
  foreach index [lsort -integer [lmap port [get_ports {scan_in[*]}] {
      regexp {\[(\d+)\]} [get_name $port] -> bit; set bit}]] {
    foreach bus {scan_in scan_out} {
      set port "$bus\[$index\]"
      set edge [pair_pin_edge $port]
      if {$edge in {north south}} {
        place_lane_port $port $edge
      } else {
        lappend spine_scan $port
      }
    }
  }

  lassign [spine_span] west east
  set west [expr {$west + 0.5}]
  set east [expr {$east - 0.5}]
  set keepouts [strap_spans]

  set north [concat src_valid op_valid op_ready [interleaved_bits op_data 0 95] \
    clk rst_n ring_clk ring_rst_n [interleaved_bits {ring_in ring_out} 0 7]]
  place_pin_row $north $::edge_layer north $west $east $keepouts
  place_pin_row [concat fma_credit scan_en test_mode $spine_scan] $::edge_layer south $west $east $keepouts
}
