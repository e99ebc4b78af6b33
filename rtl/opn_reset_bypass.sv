// ==========================================================================
// opn_reset_bypass.sv: test-mode bypass of a reset synchronizer
// ==========================================================================

// Built from kit cells so that synthesis adds no consensus term: with
// test_mode held at 0 the reset port then has no path to the core registers.
module opn_reset_bypass (
  input  logic synchronized_n,
  input  logic port_n,
  input  logic test_mode,
  output logic reset_n
);

  logic functional;

  INVx1_ASAP7_75t_L u_functional (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_L u_select (
    .A1 (functional),
    .A2 (synchronized_n),
    .B1 (test_mode),
    .B2 (port_n),
    .Y  (reset_n)
  );

endmodule
