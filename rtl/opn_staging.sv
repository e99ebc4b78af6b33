// ==========================================================================
// opn_staging.sv: staging buffer banks with write and read registers
// ==========================================================================

module opn_staging
  import opn_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             command_valid,
  input  logic [2:0]       command_kind,
  input  logic             receive_group,
  input  logic [2:0]       receive_beat,
  input  logic [255:0]     receive_data,
  input  logic [7:0]       bank_map,
  input  logic [3:0]       read_enable,
  input  logic [3:0][5:0]  read_address,
  input  logic [3:0]       load_first,
  input  logic [3:0]       load_second,
  output logic [3:0][63:0] first_data,
  output logic [3:0][63:0] second_data
);

  localparam int BANKS = 4;
  localparam int SLOTS = 4;

  logic                        widen;
  logic [SLOTS-1:0][1:0]       slot_bank;
  logic [BANKS-1:0][SLOTS-1:0] bank_hit;
  logic [BANKS-1:0]            lower_hit;
  logic [BANKS-1:0][SLOTS-1:0] first_hit;
  logic [BANKS-1:0][SLOTS-1:0] second_hit;
  logic [BANKS-1:0][SLOTS-1:0] write_select;
  logic [BANKS-1:0][SLOTS-1:0] second_select;
  logic [BANKS-1:0]            write_next;
  logic [BANKS-1:0][1:0]       write_slot;
  logic [BANKS-1:0][63:0]      write_word;
  logic [BANKS-1:0]            write_clk;
  logic [BANKS-1:0]            write_enable;
  logic [BANKS-1:0][5:0]       write_address;
  logic [BANKS-1:0][63:0]      write_data;
  logic [BANKS-1:0][63:0]      read_data;
  logic [BANKS-1:0]            first_clk;
  logic [BANKS-1:0]            second_clk;

  // ------------------------------------------------------------------------
  // Slot placement
  // ------------------------------------------------------------------------
  // Placed from the command register, a cycle ahead of the beat's data, so
  // that the write registers see only registered slot selects.
  assign widen = command_kind == KIND_WIDEN;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      if (widen) begin
        slot_bank[s] = bank_map[2*s +: 2];
      end else begin
        slot_bank[s] = 2'(s);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        bank_hit[b][s] = slot_bank[s] == 2'(b);
      end
    end
  end

  // Lowest slot of each bank first, the other one cycle later
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lower_hit[b] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        first_hit[b][s]  = command_valid & bank_hit[b][s] & ~lower_hit[b];
        second_hit[b][s] = command_valid & bank_hit[b][s] & lower_hit[b];
        lower_hit[b]     = lower_hit[b] | bank_hit[b][s];
      end
    end
  end

  // The cycle after a widening beat carries no beat, so the receive register
  // still holds it when the second slots are selected.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select  <= '0;
      second_select <= '0;
    end else begin
      write_select  <= first_hit | second_select;
      second_select <= second_hit;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_next[b]    = |write_select[b];
      write_slot[b][1] = write_select[b][2] | write_select[b][3];
      write_slot[b][0] = write_select[b][1] | write_select[b][3];
      write_word[b]    = '0;
      for (int s = 0; s < SLOTS; s++) begin
        write_word[b] = write_word[b] | ({64{write_select[b][s]}} & receive_data[64*s +: 64]);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------------
  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    // Write registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_enable[b] <= 1'b0;
      end else begin
        write_enable[b] <= write_next[b];
      end
    end

    opn_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_next[b]),
      .test_enable (test_mode),
      .gated_clk   (write_clk[b])
    );

    logic [5:0]  address_register;
    logic [63:0] data_register;

    always_ff @(posedge write_clk[b]) begin
      address_register <= {receive_group, receive_beat, write_slot[b]};
      data_register    <= write_word[b];
    end

    assign write_address[b] = address_register;
    assign write_data[b]    = data_register;

    // SRAM
    opn_sram_bank u_bank (
      .clk           (clk),
      .write_enable  (write_enable[b]),
      .write_address (write_address[b]),
      .write_data    (write_data[b]),
      .read_enable   (read_enable[b]),
      .read_address  (read_address[b]),
      .read_data     (read_data[b])
    );

    // Read data registers
    opn_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (load_first[b]),
      .test_enable (test_mode),
      .gated_clk   (first_clk[b])
    );

    opn_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (load_second[b]),
      .test_enable (test_mode),
      .gated_clk   (second_clk[b])
    );

    logic [63:0] first_register;
    logic [63:0] second_register;

    always_ff @(posedge first_clk[b]) begin
      first_register <= read_data[b];
    end

    always_ff @(posedge second_clk[b]) begin
      second_register <= read_data[b];
    end

    assign first_data[b]  = first_register;
    assign second_data[b] = second_register;

  end

  // ------------------------------------------------------------------------
  // Staging checks
  // ------------------------------------------------------------------------
  // Checks are armed by the first reset, so that a power-up state is not
  // judged before the reset has reached this module.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && command_valid && widen) begin
      for (int b = 0; b < BANKS; b++) begin
        assert ($countones(bank_hit[b]) <= 2)
          else $error("widening beat with three or more slots in bank %0d, map 0x%02h", b, bank_map);
      end
    end
    if (checks_armed && rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (!(write_enable[b] && read_enable[b] && write_address[b] == read_address[b]))
          else $error("bank %0d word 0x%02h read at the edge of its write", b, read_address[b]);
      end
    end
  end

endmodule
