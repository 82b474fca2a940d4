// Scan fixture: chain 3 cut after its first flop

module tracker_part (clk_core, scan_en, scan_in, scan_out);
 input clk_core;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire low;
 wire q0_0, q0_1, n0;
 wire q1_0, q1_1, n1;
 wire q2_0, q2_1, n2;
 wire q3_0, q3_1, n3;
 wire q4_0, q4_1, n4;
 wire q5_0, q5_1, n5;
 wire q6_0, q6_1, n6;
 wire q7_0, q7_1, n7;

 TIELOx1_ASAP7_75t_R u_low (.L(low));
 SDFHx1_ASAP7_75t_R f0_0 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(q0_0));
 INVx1_ASAP7_75t_R i0 (.A(q0_0), .Y(n0));
 SDFHx1_ASAP7_75t_L f0_1 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(n0), .QN(q0_1));
 BUFx2_ASAP7_75t_R b0 (.A(q0_1), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R f1_0 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(q1_0));
 INVx1_ASAP7_75t_R i1 (.A(q1_0), .Y(n1));
 SDFHx1_ASAP7_75t_L f1_1 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(n1), .QN(q1_1));
 BUFx2_ASAP7_75t_R b1 (.A(q1_1), .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R f2_0 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(q2_0));
 INVx1_ASAP7_75t_R i2 (.A(q2_0), .Y(n2));
 SDFHx1_ASAP7_75t_L f2_1 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(n2), .QN(q2_1));
 BUFx2_ASAP7_75t_R b2 (.A(q2_1), .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_R f3_0 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(q3_0));
 INVx1_ASAP7_75t_R i3 (.A(q3_0), .Y(n3));
 SDFHx1_ASAP7_75t_L f3_1 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(low), .QN(q3_1));
 BUFx2_ASAP7_75t_R b3 (.A(q3_1), .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_R f4_0 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(scan_in[4]), .QN(q4_0));
 INVx1_ASAP7_75t_R i4 (.A(q4_0), .Y(n4));
 SDFHx1_ASAP7_75t_L f4_1 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(n4), .QN(q4_1));
 BUFx2_ASAP7_75t_R b4 (.A(q4_1), .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_R f5_0 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(scan_in[5]), .QN(q5_0));
 INVx1_ASAP7_75t_R i5 (.A(q5_0), .Y(n5));
 SDFHx1_ASAP7_75t_L f5_1 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(n5), .QN(q5_1));
 BUFx2_ASAP7_75t_R b5 (.A(q5_1), .Y(scan_out[5]));
 SDFHx1_ASAP7_75t_R f6_0 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(scan_in[6]), .QN(q6_0));
 INVx1_ASAP7_75t_R i6 (.A(q6_0), .Y(n6));
 SDFHx1_ASAP7_75t_L f6_1 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(n6), .QN(q6_1));
 BUFx2_ASAP7_75t_R b6 (.A(q6_1), .Y(scan_out[6]));
 SDFHx1_ASAP7_75t_R f7_0 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(scan_in[7]), .QN(q7_0));
 INVx1_ASAP7_75t_R i7 (.A(q7_0), .Y(n7));
 SDFHx1_ASAP7_75t_L f7_1 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(n7), .QN(q7_1));
 BUFx2_ASAP7_75t_R b7 (.A(q7_1), .Y(scan_out[7]));
endmodule
