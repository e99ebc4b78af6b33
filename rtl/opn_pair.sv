// ==========================================================================
// opn_pair.sv: lane-pair partition
// ==========================================================================

module opn_pair
  import opn_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    src_valid,
  input  logic [127:0]            src_a_data,
  input  logic [127:0]            src_b_data,
  output logic                    fma_valid,
  output logic [127:0]            fma_a_data,
  output logic [127:0]            fma_b_data,
  output logic [255:0]            exchange_out_data,
  input  logic [255:0]            exchange_in_data,
  input  logic                    seq_valid,
  input  logic [COMMAND_BITS-1:0] seq_command,
  input  logic [7:0]              config_bank_map,
  output logic                    status_conflict,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [PAIR_CHAINS-1:0]  scan_in,
  output logic [PAIR_CHAINS-1:0]  scan_out
);

  logic             intake_valid;
  logic [127:0]     intake_a_data;
  logic [127:0]     intake_b_data;
  logic             command_valid;
  logic [2:0]       command_kind;
  logic             receive_valid;
  command_t         receive_command;
  logic [255:0]     receive_data;
  logic [7:0]       bank_map;
  logic [3:0]       read_enable;
  logic [3:0][5:0]  read_address;
  logic [3:0]       load_first;
  logic [3:0]       load_second;
  logic [3:0][63:0] first_data;
  logic [3:0][63:0] second_data;
  logic             dest_valid;
  logic [2:0]       dest_kind;
  logic             dest_odd;
  logic [3:0]       dest_func;
  logic [1:0]       dest_sew;
  logic [2:0]       dest_rm;
  logic [5:0]       dest_shift;
  logic             dest_shift_vec;
  logic             select_valid;
  logic [2:0]       select_kind;
  logic [3:0]       select_func;
  logic [1:0]       select_sew;
  logic [2:0]       select_rm;
  logic [5:0]       select_shift;
  logic             select_shift_vec;
  logic [63:0]      outer_a_word;
  logic [63:0]      outer_b_word;
  logic [63:0]      outer_shift_word;
  logic [63:0]      inner_a_word;
  logic [63:0]      inner_b_word;
  logic [63:0]      inner_shift_word;
  logic [63:0]      outer_a_out;
  logic [63:0]      outer_b_out;
  logic [63:0]      inner_a_out;
  logic [63:0]      inner_b_out;

  // ------------------------------------------------------------------------
  // North port and spine exchange
  // ------------------------------------------------------------------------
  opn_intake u_intake (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .src_valid     (src_valid),
    .src_a_data    (src_a_data),
    .src_b_data    (src_b_data),
    .intake_valid  (intake_valid),
    .intake_a_data (intake_a_data),
    .intake_b_data (intake_b_data)
  );

  opn_exchange u_exchange (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .intake_valid      (intake_valid),
    .intake_a_data     (intake_a_data),
    .intake_b_data     (intake_b_data),
    .exchange_out_data (exchange_out_data),
    .exchange_in_data  (exchange_in_data),
    .seq_valid         (seq_valid),
    .seq_command       (command_t'(seq_command)),
    .config_bank_map   (config_bank_map),
    .command_valid     (command_valid),
    .command_kind      (command_kind),
    .receive_valid     (receive_valid),
    .receive_command   (receive_command),
    .receive_data      (receive_data),
    .bank_map          (bank_map)
  );

  // ------------------------------------------------------------------------
  // Staging buffer and read scheduling
  // ------------------------------------------------------------------------
  opn_staging u_staging (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .command_valid   (command_valid),
    .command_kind    (command_kind),
    .receive_group   (receive_command.group),
    .receive_beat    (receive_command.beat),
    .receive_data    (receive_data),
    .bank_map        (bank_map),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .load_first      (load_first),
    .load_second     (load_second),
    .first_data      (first_data),
    .second_data     (second_data)
  );

  opn_bank_sched u_bank_sched (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .receive_valid   (receive_valid),
    .receive_command (receive_command),
    .bank_map        (bank_map),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .load_first      (load_first),
    .load_second     (load_second),
    .status_conflict (status_conflict),
    .dest_valid      (dest_valid),
    .dest_kind       (dest_kind),
    .dest_odd        (dest_odd),
    .dest_func       (dest_func),
    .dest_sew        (dest_sew),
    .dest_rm         (dest_rm),
    .dest_shift      (dest_shift),
    .dest_shift_vec  (dest_shift_vec)
  );

  opn_read_select u_read_select (
    .clk              (clk),
    .rst_n            (rst_n),
    .bank_map         (bank_map),
    .dest_valid       (dest_valid),
    .dest_kind        (dest_kind),
    .dest_odd         (dest_odd),
    .dest_func        (dest_func),
    .dest_sew         (dest_sew),
    .dest_rm          (dest_rm),
    .dest_shift       (dest_shift),
    .dest_shift_vec   (dest_shift_vec),
    .first_data       (first_data),
    .second_data      (second_data),
    .select_valid     (select_valid),
    .select_kind      (select_kind),
    .select_func      (select_func),
    .select_sew       (select_sew),
    .select_rm        (select_rm),
    .select_shift     (select_shift),
    .select_shift_vec (select_shift_vec),
    .outer_a_word     (outer_a_word),
    .outer_b_word     (outer_b_word),
    .outer_shift_word (outer_shift_word),
    .inner_a_word     (inner_a_word),
    .inner_b_word     (inner_b_word),
    .inner_shift_word (inner_shift_word)
  );

  // ------------------------------------------------------------------------
  // Conversion lanes
  // ------------------------------------------------------------------------
  opn_lane_convert u_convert_outer (
    .clk        (clk),
    .kind       (select_kind),
    .func       (select_func),
    .sew        (select_sew),
    .rm         (select_rm),
    .shift      (select_shift),
    .shift_vec  (select_shift_vec),
    .a_word     (outer_a_word),
    .b_word     (outer_b_word),
    .shift_word (outer_shift_word),
    .a_out      (outer_a_out),
    .b_out      (outer_b_out)
  );

  opn_lane_convert u_convert_inner (
    .clk        (clk),
    .kind       (select_kind),
    .func       (select_func),
    .sew        (select_sew),
    .rm         (select_rm),
    .shift      (select_shift),
    .shift_vec  (select_shift_vec),
    .a_word     (inner_a_word),
    .b_word     (inner_b_word),
    .shift_word (inner_shift_word),
    .a_out      (inner_a_out),
    .b_out      (inner_b_out)
  );

  // ------------------------------------------------------------------------
  // South port
  // ------------------------------------------------------------------------
  opn_output u_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .select_valid (select_valid),
    .outer_a_out  (outer_a_out),
    .outer_b_out  (outer_b_out),
    .inner_a_out  (inner_a_out),
    .inner_b_out  (inner_b_out),
    .fma_valid    (fma_valid),
    .fma_a_data   (fma_a_data),
    .fma_b_data   (fma_b_data)
  );

  // ------------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------------
  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
