// ==========================================================================
// opn_read_select.sv: read data select into the conversion lanes
// ==========================================================================

module opn_read_select
  import opn_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       bank_map,
  input  logic             dest_valid,
  input  logic [2:0]       dest_kind,
  input  logic             dest_odd,
  input  logic [3:0]       dest_func,
  input  logic [1:0]       dest_sew,
  input  logic [2:0]       dest_rm,
  input  logic [5:0]       dest_shift,
  input  logic             dest_shift_vec,
  input  logic [3:0][63:0] first_data,
  input  logic [3:0][63:0] second_data,
  output logic             select_valid,
  output logic [2:0]       select_kind,
  output logic [3:0]       select_func,
  output logic [1:0]       select_sew,
  output logic [2:0]       select_rm,
  output logic [5:0]       select_shift,
  output logic             select_shift_vec,
  output logic [63:0]      outer_a_word,
  output logic [63:0]      outer_b_word,
  output logic [63:0]      outer_shift_word,
  output logic [63:0]      inner_a_word,
  output logic [63:0]      inner_b_word,
  output logic [63:0]      inner_shift_word
);

  localparam int BANKS = 4;

  logic             dest_widen;
  logic [1:0]       low_bank;
  logic [1:0]       high_bank;
  logic [3:0]       low_hit;
  logic [3:0]       high_hit;
  logic [7:0]       high_source;
  logic [3:0]       a_outer_next;
  logic [4:0]       a_inner_next;
  logic [7:0]       b_outer_next;
  logic [8:0]       b_inner_next;

  // Low-half sources: [3:0] first register of bank b, [7:4] second register,
  // and for the inner lane [4] or [8] the unswapped word of a same-width beat
  logic [3:0]       a_outer_select;
  logic [4:0]       a_inner_select;
  logic [7:0]       b_outer_select;
  logic [8:0]       b_inner_select;
  logic             select_full;

  // ------------------------------------------------------------------------
  // Source selects
  // ------------------------------------------------------------------------
  // The even destination of a widening beat takes slots 0 and 1, the odd one
  // slots 2 and 3. A higher slot that shares its bank was read second.
  assign dest_widen = dest_kind == KIND_WIDEN;
  assign low_bank   = dest_odd ? bank_map[5:4] : bank_map[1:0];
  assign high_bank  = dest_odd ? bank_map[7:6] : bank_map[3:2];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      low_hit[b]  = low_bank == 2'(b);
      high_hit[b] = high_bank == 2'(b);
    end
  end

  assign high_source = (low_bank == high_bank) ? {high_hit, 4'b0000} : {4'b0000, high_hit};

  always_comb begin
    if (dest_widen) begin
      a_outer_next = low_hit;
      a_inner_next = {1'b0, low_hit};
      b_outer_next = high_source;
      b_inner_next = {1'b0, high_source};
    end else begin
      a_outer_next = 4'b0001;
      a_inner_next = 5'b1_0000;
      b_outer_next = 8'b0000_0010;
      b_inner_next = 9'b1_0000_0000;
    end
  end

  // ------------------------------------------------------------------------
  // Select register
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= dest_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_kind      <= dest_kind;
    select_func      <= dest_func;
    select_sew       <= dest_sew;
    select_rm        <= dest_rm;
    select_shift     <= dest_shift;
    select_shift_vec <= dest_shift_vec;
    select_full      <= !dest_widen;
    a_outer_select   <= a_outer_next;
    a_inner_select   <= a_inner_next;
    b_outer_select   <= b_outer_next;
    b_inner_select   <= b_inner_next;
  end

  // ------------------------------------------------------------------------
  // Word select
  // ------------------------------------------------------------------------
  // A widening beat gives each lane its own 32-bit half, the inner lane's
  // moved down, with the upper half zero.
  always_comb begin
    outer_a_word[31:0] = '0;
    inner_a_word[31:0] = {32{a_inner_select[4]}} & first_data[2][31:0];
    outer_b_word[31:0] = '0;
    inner_b_word[31:0] = {32{b_inner_select[8]}} & first_data[3][31:0];
    for (int b = 0; b < BANKS; b++) begin
      outer_a_word[31:0] = outer_a_word[31:0] | ({32{a_outer_select[b]}} & first_data[b][31:0]);
      inner_a_word[31:0] = inner_a_word[31:0] | ({32{a_inner_select[b]}} & first_data[b][63:32]);
      outer_b_word[31:0] = outer_b_word[31:0] | ({32{b_outer_select[b]}} & first_data[b][31:0]);
      outer_b_word[31:0] = outer_b_word[31:0] | ({32{b_outer_select[4+b]}} & second_data[b][31:0]);
      inner_b_word[31:0] = inner_b_word[31:0] | ({32{b_inner_select[b]}} & first_data[b][63:32]);
      inner_b_word[31:0] = inner_b_word[31:0] | ({32{b_inner_select[4+b]}} & second_data[b][63:32]);
    end
    outer_a_word[63:32] = {32{select_full}} & first_data[0][63:32];
    outer_b_word[63:32] = {32{select_full}} & first_data[1][63:32];
    inner_a_word[63:32] = {32{select_full}} & first_data[2][63:32];
    inner_b_word[63:32] = {32{select_full}} & first_data[3][63:32];
  end

  // Narrow beat of a narrowing pair, read into the second registers
  assign outer_shift_word = second_data[0];
  assign inner_shift_word = second_data[2];

endmodule
