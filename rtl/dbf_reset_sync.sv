module dbf_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic first_n;

  // non-scan cells with asynchronous set and reset, kept out of the chains;
  // QN outputs, so the first stage resets and the second sets
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK   (clk),
    .D     (1'b1),
    .RESETN(async_rst_n),
    .SETN  (1'b1),
    .QN    (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK   (clk),
    .D     (first_n),
    .RESETN(1'b1),
    .SETN  (async_rst_n),
    .QN    (sync_rst_n)
  );

endmodule
