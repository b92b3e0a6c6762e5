// two short chains with the cells that the flow puts on them: a port
// buffer, a hold buffer, an inverter, a gated clock and flops of two flavours
module scan_case (clk, rst_n, scan_en, test_mode, d_in, q_out, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input d_in;
 output q_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire in0;
 wire q0;
 wire q1;
 wire q1_bar;
 wire q2;
 wire q3;
 wire q3_late;
 wire q4;
 wire d1;
 wire gclk;

 BUFx2_ASAP7_75t_L input0 (.A(scan_in[0]), .Y(in0));
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d_in), .SE(scan_en), .SI(in0), .QN(q0));
 AND2x2_ASAP7_75t_L g0 (.A(q0), .B(rst_n), .Y(d1));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(d1), .SE(scan_en), .SI(q0), .QN(q1));
 INVx1_ASAP7_75t_SL i0 (.A(q1), .Y(q1_bar));
 SDFHx2_ASAP7_75t_R f2 (.CLK(clk), .D(q1), .SE(scan_en), .SI(q1_bar), .QN(q2));
 BUFx2_ASAP7_75t_L output0 (.A(q2), .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L output1 (.A(q2), .Y(q_out));

 ICGx1_ASAP7_75t_R gate0 (.CLK(clk), .ENA(d_in), .SE(scan_en), .GCLK(gclk));
 SDFHx1_ASAP7_75t_R f3 (.CLK(gclk), .D(d_in), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
 HB1xp67_ASAP7_75t_L hold0 (.A(q3), .Y(q3_late));
 SDFHx1_ASAP7_75t_R f4 (.CLK(gclk), .D(d1), .SE(scan_en), .SI(q3_late), .QN(q4));
 BUFx2_ASAP7_75t_L output2 (.A(q4), .Y(scan_out[1]));
endmodule
