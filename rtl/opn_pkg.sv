// ==========================================================================
// opn_pkg.sv: shared parameters and codes
// ==========================================================================

package opn_pkg;

  // ------------------------------------------------------------------------
  // Sizes and timing
  // ------------------------------------------------------------------------
  localparam int SRC_OFFSET        = 4;
  localparam int PATH_CYCLES       = 12;
  localparam int FMA_CREDITS       = 27;
  localparam int FMA_WRITE_DELAY   = 6;
  localparam int SCHED_QUEUE_DEPTH = 24;
  localparam int PAIR_CHAINS       = 24;
  localparam int SPINE_CORE_CHAINS = 16;
  localparam int SPINE_RING_CHAINS = 2;
  localparam int SPINE_CHAINS      = SPINE_CORE_CHAINS + SPINE_RING_CHAINS;
  localparam int SCAN_CHAINS       = 4 * PAIR_CHAINS + SPINE_CHAINS;
  localparam int COMMAND_BITS      = 23;
  localparam logic [7:0] RESET_BANK_MAP = 8'hE4;

  // ------------------------------------------------------------------------
  // Conversion functions (op_data[3:0])
  // ------------------------------------------------------------------------
  localparam logic [3:0] FUNC_PASS         = 4'd0;
  localparam logic [3:0] FUNC_WIDEN_SEXT   = 4'd1;
  localparam logic [3:0] FUNC_WIDEN_ZEXT   = 4'd2;
  localparam logic [3:0] FUNC_WIDEN_FP16   = 4'd3;
  localparam logic [3:0] FUNC_WIDEN_BF16   = 4'd4;
  localparam logic [3:0] FUNC_WIDEN_FP32   = 4'd5;
  localparam logic [3:0] FUNC_NARROW_SRL   = 4'd6;
  localparam logic [3:0] FUNC_NARROW_SRA   = 4'd7;
  localparam logic [3:0] FUNC_NARROW_CLIPU = 4'd8;
  localparam logic [3:0] FUNC_NARROW_CLIP  = 4'd9;
  localparam logic [3:0] FUNC_NARROW_FP16  = 4'd10;
  localparam logic [3:0] FUNC_NARROW_BF16  = 4'd11;
  localparam logic [3:0] FUNC_NARROW_FP32  = 4'd12;

  // ------------------------------------------------------------------------
  // Beat kinds (seq_command[2:0])
  // ------------------------------------------------------------------------
  localparam logic [2:0] KIND_NONE        = 3'd0;
  localparam logic [2:0] KIND_WIDEN       = 3'd1;
  localparam logic [2:0] KIND_SAME        = 3'd2;
  localparam logic [2:0] KIND_NARROW      = 3'd3;
  localparam logic [2:0] KIND_PAIR_WIDE   = 3'd4;
  localparam logic [2:0] KIND_PAIR_NARROW = 3'd5;

  // ------------------------------------------------------------------------
  // Beat command fields
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic       shift_vec;
    logic [5:0] shift;
    logic [2:0] rm;
    logic [1:0] sew;
    logic [3:0] func;
    logic [2:0] beat;
    logic       group;
    logic [2:0] kind;
  } command_t;

  // ------------------------------------------------------------------------
  // Ring registers
  // ------------------------------------------------------------------------
  localparam logic [3:0] RING_BANK_MAP   = 4'h0;
  localparam logic [3:0] RING_ROUND_MODE = 4'h1;
  localparam logic [3:0] RING_STATUS     = 4'h2;
  localparam logic [3:0] RING_SNAPSHOT   = 4'h3;
  localparam logic [3:0] RING_CONFLICTS  = 4'h4;

endpackage
