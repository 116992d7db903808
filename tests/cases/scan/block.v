module scan_block (clk, scan_en, scan_in, scan_out, d, q);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  input [1:0] d;
  output q;
  wire n0;
  wire n1;

  SDFHx1_ASAP7_75t_L r0 (.CLK(clk), .D(d[0]), .SE(scan_en), .SI(scan_in), .QN(n0));
  SDFHx1_ASAP7_75t_L r1 (.CLK(clk), .D(d[1]), .SE(scan_en), .SI(n0), .QN(n1));
  BUFx2_ASAP7_75t_SL u_scan_out (.A(n1), .Y(scan_out));
  AND2x2_ASAP7_75t_L u_q (.A(n0), .B(n1), .Y(q));
  TAPCELL_ASAP7_75t_L TAP_0 ();
  FILLERxp5_ASAP7_75t_L FILLER_0 ();
  DECAPx2_ASAP7_75t_L DECAP_0 ();
endmodule
