module scan_case (clk, rst_n, reg_clk, reg_rst_n, scan_en, scan_in, scan_out, data_in, data_out);
  input clk;
  input rst_n;
  input reg_clk;
  input reg_rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input [3:0] data_in;
  output [1:0] data_out;
  wire clk_root;
  wire clk_gated;
  wire enable;
  wire [4:0] qn;
  wire [3:0] d;
  wire block0_out;
  wire block1_out;
  wire hold;

  BUFx12_ASAP7_75t_L clkbuf_0_clk (.A(clk), .Y(clk_root));
  ICGx1_ASAP7_75t_L u_icg (.CLK(clk_root), .ENA(enable), .SE(scan_en), .GCLK(clk_gated));
  AND2x2_ASAP7_75t_L u_d0 (.A(rst_n), .B(data_in[0]), .Y(d[0]));
  AND2x2_ASAP7_75t_L u_d1 (.A(reg_rst_n), .B(data_in[1]), .Y(d[1]));
  XOR2x2_ASAP7_75t_SL u_d2 (.A(qn[2]), .B(data_in[2]), .Y(d[2]));
  NAND2x1_ASAP7_75t_L u_enable (.A(qn[4]), .B(data_in[3]), .Y(enable));
  INVx1_ASAP7_75t_L u_d3 (.A(qn[0]), .Y(d[3]));

  // chain 0: r0, block 0, r1 on reg_clk
  SDFHx1_ASAP7_75t_L r0 (.CLK(clk_root), .D(d[0]), .SE(scan_en), .SI(scan_in[0]), .QN(qn[0]));
  scan_block u_block0 (.clk(clk_root), .scan_en(scan_en), .scan_in(qn[0]), .scan_out(block0_out), .d(d[1:0]), .q(data_out[0]));
  SDFHx1_ASAP7_75t_L r1 (.CLK(reg_clk), .D(d[1]), .SE(scan_en), .SI(block0_out), .QN(qn[1]));
  BUFx2_ASAP7_75t_SL u_scan_out0 (.A(qn[1]), .Y(scan_out[0]));

  // chain 1: r3 takes SI from data_in[2], which breaks the chain
  SDFHx1_ASAP7_75t_L r2 (.CLK(clk_root), .D(d[2]), .SE(scan_en), .SI(scan_in[1]), .QN(qn[2]));
  SDFHx1_ASAP7_75t_L r3 (.CLK(clk_gated), .D(d[3]), .SE(scan_en), .SI(data_in[2]), .QN(qn[3]));
  HB1xp67_ASAP7_75t_L hold0 (.A(qn[3]), .Y(hold));
  scan_block u_block1 (.clk(clk_root), .scan_en(scan_en), .scan_in(hold), .scan_out(block1_out), .d(d[3:2]), .q(data_out[1]));
  SDFHx1_ASAP7_75t_L r4 (.CLK(clk_root), .D(d[0]), .SE(scan_en), .SI(block1_out), .QN(qn[4]));
  INVx1_ASAP7_75t_L u_scan_out1 (.A(qn[4]), .Y(scan_out[1]));

  TAPCELL_ASAP7_75t_L TAP_1 ();
  FILLER_ASAP7_75t_SL FILLER_1 ();
endmodule
