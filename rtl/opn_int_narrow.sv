// ==========================================================================
// opn_int_narrow.sv: integer narrowing shift, rounding and clip
// ==========================================================================

// The two stage registers are held by the lane, which shares them with the
// other conversions. With enable low the word passes unshifted.
module opn_int_narrow (
  // Shift, first cycle
  input  logic [63:0] wide,
  input  logic [31:0] amounts,
  input  logic [5:0]  shift,
  input  logic        shift_vec,
  input  logic        enable,
  input  logic [1:0]  sew,
  input  logic        arithmetic,
  output logic [71:0] stage1_d,

  // Rounding decision and saturation limits, second cycle
  input  logic [71:0] stage1_q,
  input  logic [1:0]  sew_q1,
  input  logic        arithmetic_q1,
  input  logic        clip_q1,
  input  logic [1:0]  vxrm_q1,
  output logic [43:0] stage2_d,

  // Increment and saturation, third cycle
  input  logic [43:0] stage2_q,
  input  logic [1:0]  sew_q2,
  input  logic        arithmetic_q2,
  output logic [31:0] narrow
);

  // ------------------------------------------------------------------------
  // Shift amount of each 16-bit chunk
  // ------------------------------------------------------------------------
  logic [3:0][5:0] amount;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      case (sew)
        2'd0:    amount[c] = {2'b0, shift_vec ? amounts[8*c +: 4] : shift[3:0]};
        2'd1:    amount[c] = {1'b0, shift_vec ? amounts[16*(c/2) +: 5] : shift[4:0]};
        default: amount[c] = shift_vec ? amounts[5:0] : shift;
      endcase

      if (!enable) begin
        amount[c] = '0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Segmented right shifter
  // ------------------------------------------------------------------------
  // Each chunk also carries the round bit (the last bit shifted out) and the
  // sticky bit (any bit below it) of an element that starts at the chunk.
  // After a total shift t the element's bit j is v[t+j], the round bit is
  // v[t-1] and the sticky bit is the OR of v[t-2:0].
  logic [63:0]      fill;
  logic [6:0][63:0] level;
  logic [6:0][3:0]  round_level;
  logic [6:0][3:0]  sticky_level;

  for (genvar i = 0; i < 64; i++) begin : g_fill
    assign fill[i] = arithmetic & ((sew == 2'd0) ? wide[(i/16)*16 + 15] :
                                   (sew == 2'd1) ? wide[(i/32)*32 + 31] : wide[63]);
  end

  assign level[0]        = wide;
  assign round_level[0]  = '0;
  assign sticky_level[0] = '0;

  for (genvar k = 0; k < 6; k++) begin : g_stage
    localparam int STEP = 1 << k;

    for (genvar i = 0; i < 64; i++) begin : g_bit
      logic from_above;

      if (i + STEP < 64) begin : g_source
        logic in_element;

        assign in_element = (sew == 2'd0) ? ((i % 16) + STEP < 16) :
                            (sew == 2'd1) ? ((i % 32) + STEP < 32) : 1'b1;
        assign from_above = in_element ? level[k][i + STEP] : fill[i];
      end else begin : g_top
        assign from_above = fill[i];
      end

      assign level[k+1][i] = amount[i/16][k] ? from_above : level[k][i];
    end

    // A shift by 32 only occurs in an element based at chunk 0
    for (genvar c = 0; c < 4; c++) begin : g_chunk
      if (STEP <= 16 || c == 0) begin : g_shifted
        logic dropped_top;
        logic dropped_rest;

        assign dropped_top = level[k][16*c + STEP - 1];

        if (STEP == 1) begin : g_single
          assign dropped_rest = 1'b0;
        end else begin : g_several
          assign dropped_rest = |level[k][16*c +: STEP - 1];
        end

        assign round_level[k+1][c]  = amount[c][k] ? dropped_top : round_level[k][c];
        assign sticky_level[k+1][c] = sticky_level[k][c] |
                                      (amount[c][k] & (round_level[k][c] | dropped_rest));
      end else begin : g_idle
        assign round_level[k+1][c]  = round_level[k][c];
        assign sticky_level[k+1][c] = sticky_level[k][c];
      end
    end
  end

  assign stage1_d = {sticky_level[6], round_level[6], level[6]};

  // ------------------------------------------------------------------------
  // Second cycle: element views
  // ------------------------------------------------------------------------
  // Element flags use the slot of the element's lowest byte of the result.
  logic [63:0] shifted;
  logic [3:0]  round_q;
  logic [3:0]  sticky_q;
  logic [31:0] low;
  logic [7:0]  group_zero;
  logic [7:0]  group_ones;
  logic [3:0]  byte_ones;
  logic [3:0]  byte_ones_below_top;

  assign shifted  = stage1_q[63:0];
  assign round_q  = stage1_q[67:64];
  assign sticky_q = stage1_q[71:68];

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      case (sew_q1)
        2'd0:    low[j] = shifted[16*(j/8) + j%8];
        2'd1:    low[j] = shifted[32*(j/16) + j%16];
        default: low[j] = shifted[j];
      endcase
    end
  end

  for (genvar g = 0; g < 8; g++) begin : g_group
    assign group_zero[g] = (shifted[8*g +: 8] == 8'h00);
    assign group_ones[g] = (shifted[8*g +: 8] == 8'hFF);
  end

  for (genvar b = 0; b < 4; b++) begin : g_byte_ones
    assign byte_ones[b]           = &low[8*b +: 8];
    assign byte_ones_below_top[b] = &low[8*b +: 7];
  end

  // ------------------------------------------------------------------------
  // Rounding increment and element limits
  // ------------------------------------------------------------------------
  // ones_full: the element's low SEW bits are all ones, ones_below_top: all
  // but its top bit are
  logic [3:0] increment;
  logic [3:0] upper_zero;
  logic [3:0] upper_ones;
  logic [3:0] negative;
  logic [3:0] top_bit;
  logic [3:0] ones_full;
  logic [3:0] ones_below_top;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic lsb;

      lsb = low[8*s];

      case (vxrm_q1)
        2'd0:    increment[s] = clip_q1 & round_q[s];
        2'd1:    increment[s] = clip_q1 & round_q[s] & (sticky_q[s] | lsb);
        2'd2:    increment[s] = 1'b0;
        default: increment[s] = clip_q1 & !lsb & (round_q[s] | sticky_q[s]);
      endcase
    end

    case (sew_q1)
      2'd0: begin
        for (int s = 0; s < 4; s++) begin
          upper_zero[s]     = group_zero[2*s+1];
          upper_ones[s]     = group_ones[2*s+1];
          negative[s]       = shifted[16*s + 15];
          top_bit[s]        = low[8*s + 7];
          ones_full[s]      = byte_ones[s];
          ones_below_top[s] = byte_ones_below_top[s];
        end
      end
      2'd1: begin
        for (int s = 0; s < 4; s++) begin
          upper_zero[s]     = &group_zero[2*(s & 2) + 2 +: 2];
          upper_ones[s]     = &group_ones[2*(s & 2) + 2 +: 2];
          negative[s]       = shifted[16*(s & 2) + 31];
          top_bit[s]        = low[8*(s & 2) + 15];
          ones_full[s]      = byte_ones[s & 2] & byte_ones[(s & 2) + 1];
          ones_below_top[s] = byte_ones[s & 2] & byte_ones_below_top[(s & 2) + 1];
        end
      end
      default: begin
        for (int s = 0; s < 4; s++) begin
          upper_zero[s]     = &group_zero[7:4];
          upper_ones[s]     = &group_ones[7:4];
          negative[s]       = shifted[63];
          top_bit[s]        = low[31];
          ones_full[s]      = &byte_ones;
          ones_below_top[s] = &byte_ones[2:0] & byte_ones_below_top[3];
        end
      end
    endcase
  end

  // ------------------------------------------------------------------------
  // Saturation flags of each byte
  // ------------------------------------------------------------------------
  // Unsigned results saturate high at an upper half that is not zero or a
  // carry out of the element. Signed results saturate high at a positive
  // value from 2**(SEW-1) - r up, and low below -2**(SEW-1).
  logic [3:0] saturate_high;
  logic [3:0] saturate_low;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] base;

      case (sew_q1)
        2'd0:    base = 2'(b);
        2'd1:    base = 2'(b & 2);
        default: base = 2'd0;
      endcase

      if (!arithmetic_q1) begin
        saturate_high[b] = clip_q1 & (!upper_zero[base] | (increment[base] & ones_full[base]));
        saturate_low[b]  = 1'b0;
      end else begin
        saturate_high[b] = clip_q1 & !negative[base] &
                           (!upper_zero[base] | top_bit[base] |
                            (increment[base] & ones_below_top[base]));
        saturate_low[b]  = clip_q1 & negative[base] & !(upper_ones[base] & top_bit[base]);
      end
    end
  end

  assign stage2_d = {saturate_low, saturate_high, increment, low};

  // ------------------------------------------------------------------------
  // Third cycle: segmented incrementer
  // ------------------------------------------------------------------------
  // carry_in[b] enters byte b, below[b][k] is the AND of the bits under
  // bit k of byte b.
  logic [31:0]     low_q;
  logic [3:0]      increment_q;
  logic [3:0]      saturate_high_q;
  logic [3:0]      saturate_low_q;
  logic [3:1]      element_base;
  logic [3:0]      element_top;
  logic [3:0]      carry_in;
  logic [3:0][7:0] below;
  logic [31:0]     sum;

  assign low_q           = stage2_q[31:0];
  assign increment_q     = stage2_q[35:32];
  assign saturate_high_q = stage2_q[39:36];
  assign saturate_low_q  = stage2_q[43:40];

  always_comb begin
    case (sew_q2)
      2'd0: begin
        element_base = 3'b111;
        element_top  = 4'b1111;
      end
      2'd1: begin
        element_base = 3'b010;
        element_top  = 4'b1010;
      end
      default: begin
        element_base = 3'b000;
        element_top  = 4'b1000;
      end
    endcase

    for (int b = 0; b < 4; b++) begin
      below[b][0] = 1'b1;
      for (int k = 1; k < 8; k++) begin
        below[b][k] = below[b][k-1] & low_q[8*b + k - 1];
      end
    end
  end

  assign carry_in[0] = increment_q[0];

  for (genvar b = 1; b < 4; b++) begin : g_carry
    assign carry_in[b] = element_base[b] ? increment_q[b] :
                         carry_in[b-1] & below[b-1][7] & low_q[8*b - 1];
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 8; k++) begin
        sum[8*b + k] = low_q[8*b + k] ^ (carry_in[b] & below[b][k]);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Saturation
  // ------------------------------------------------------------------------
  // Signed limits differ from all ones and all zeros in the element's top bit
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 8; k++) begin
        logic sign_position;

        sign_position = arithmetic_q2 & element_top[b] & (k == 7);

        if (saturate_high_q[b]) begin
          narrow[8*b + k] = !sign_position;
        end else if (saturate_low_q[b]) begin
          narrow[8*b + k] = sign_position;
        end else begin
          narrow[8*b + k] = sum[8*b + k];
        end
      end
    end
  end

endmodule
