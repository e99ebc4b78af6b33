// ==========================================================================
// opn_conv_lzc.sv: leading zero count
// ==========================================================================

module opn_conv_lzc #(
  parameter int WIDTH = 23
) (
  input  logic [WIDTH-1:0]         value,
  output logic [$clog2(WIDTH)-1:0] count
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int PADDED = 1 << LEVELS;

  // ------------------------------------------------------------------------
  // Count tree
  // ------------------------------------------------------------------------
  // Node n of level l counts the leading zeros of padded bits
  // [(n+1)*2**l-1 : n*2**l], with one more bit for an all-zero node. The
  // padding below the value is ones, so the root never reads as all zero.
  logic [PADDED-1:0] padded;

  assign padded = {value, {(PADDED-WIDTH){1'b1}}};

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int NODES = PADDED >> level;

    logic [NODES-1:0][level:0] node;

    if (level == 0) begin : g_leaf
      for (genvar n = 0; n < NODES; n++) begin : g_node
        assign node[n] = !padded[n];
      end
    end else begin : g_join
      for (genvar n = 0; n < NODES; n++) begin : g_node
        logic [level-1:0] upper;
        logic [level-1:0] lower;
        logic             upper_zero;
        logic             lower_zero;

        assign upper      = g_level[level-1].node[2*n+1];
        assign lower      = g_level[level-1].node[2*n];
        assign upper_zero = upper[level-1];
        assign lower_zero = lower[level-1];

        if (level == 1) begin : g_pair
          assign node[n] = {upper_zero & lower_zero, upper_zero & !lower_zero};
        end else begin : g_wide
          assign node[n] = {upper_zero & lower_zero,
                            upper_zero & !lower_zero,
                            upper_zero ? lower[level-2:0] : upper[level-2:0]};
        end
      end
    end
  end

  assign count = g_level[LEVELS].node[0][LEVELS-1:0];

endmodule
