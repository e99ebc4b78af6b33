// ==========================================================================
// good_top.v: small top with ports straight to partitions
// ==========================================================================

module opn_top (clk,
    spare,
    status,
    a_in,
    a_out,
    b_in,
    b_out,
    flag_a);
 input clk;
 input spare;
 output status;
 input [1:0] a_in;
 output [1:0] a_out;
 input [1:0] b_in;
 output [1:0] b_out;
 output flag_a;

 wire clock_net;
 wire flag_b;
 wire mode;
 wire \u_ring.mode_qn ;

 // Clock and status through top cells
 BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk),
    .Y(clock_net));
 INVx1_ASAP7_75t_R status_inverter (.A(flag_b),
    .Y(status));
 DFFHQNx1_ASAP7_75t_R \u_ring.mode$_DFF_P_  (.CLK(clock_net),
    .D(\u_ring.mode_qn ),
    .QN(\u_ring.mode_qn ));
 BUFx2_ASAP7_75t_R mode_buffer (.A(\u_ring.mode_qn ),
    .Y(mode));

 opn_pair u_pair_a (.clk(clock_net),
    .mode(mode),
    .flag(flag_a),
    .data_in(a_in),
    .data_out({a_out[1],
    a_out[0]}));
 opn_pair u_pair_b (.clk(clock_net),
    .mode(mode),
    .flag(flag_b),
    .data_in({b_in[1],
    b_in[0]}),
    .data_out(b_out[1:0]));
endmodule
