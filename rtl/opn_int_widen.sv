// ==========================================================================
// opn_int_widen.sv: integer sign and zero extension
// ==========================================================================

module opn_int_widen (
  input  logic [31:0] half,
  input  logic [1:0]  sew,
  input  logic        sign_extend,
  output logic [63:0] wide
);

  always_comb begin
    case (sew)
      2'd0: begin
        for (int e = 0; e < 4; e++) begin
          wide[16*e +: 16] = {{8{sign_extend & half[8*e+7]}}, half[8*e +: 8]};
        end
      end
      2'd1: begin
        for (int e = 0; e < 2; e++) begin
          wide[32*e +: 32] = {{16{sign_extend & half[16*e+15]}}, half[16*e +: 16]};
        end
      end
      default: begin
        wide = {{32{sign_extend & half[31]}}, half};
      end
    endcase
  end

endmodule
