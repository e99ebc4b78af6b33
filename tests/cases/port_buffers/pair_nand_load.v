// ==========================================================================
// pair_nand_load.v: an input whose only load is a NAND
// ==========================================================================

module opn_pair (clk,
    mode,
    flag,
    data_in,
    data_out);
 input clk;
 input mode;
 output flag;
 input [1:0] data_in;
 output [1:0] data_out;

 wire in1;
 wire mode_buffered;
 wire in1_delayed;
 wire both;
 wire qn0;
 wire qn1;
 wire flag_qn;

 BUFx4_ASAP7_75t_R input2 (.A(data_in[1]),
    .Y(in1));
 BUFx2_ASAP7_75t_R input3 (.A(mode),
    .Y(mode_buffered));
 HB1xp67_ASAP7_75t_R hold1 (.A(in1),
    .Y(in1_delayed));
 NAND2xp33_ASAP7_75t_R _1_ (.A(data_in[0]),
    .B(mode_buffered),
    .Y(both));
 DFFHQNx1_ASAP7_75t_R \data_q[0]$_DFF_P_  (.CLK(clk),
    .D(both),
    .QN(qn0));
 DFFHQNx1_ASAP7_75t_R \data_q[1]$_DFF_P_  (.CLK(clk),
    .D(in1_delayed),
    .QN(qn1));
 DFFHQNx1_ASAP7_75t_R flag_q (.CLK(clk),
    .D(both),
    .QN(flag_qn));
 BUFx2_ASAP7_75t_R output1 (.A(qn0),
    .Y(data_out[0]));
 BUFx2_ASAP7_75t_R output2 (.A(qn1),
    .Y(data_out[1]));
 BUFx2_ASAP7_75t_R output3 (.A(flag_qn),
    .Y(flag));
endmodule
