module dbf_mv_close (
  input  logic [31:0] a_mv,
  input  logic [31:0] b_mv,
  output logic        close
);

  logic [16:0] diff_x;
  logic [16:0] diff_y;
  logic        close_x;
  logic        close_y;

  assign diff_x = {a_mv[15], a_mv[15:0]} - {b_mv[15], b_mv[15:0]};
  assign diff_y = {a_mv[31], a_mv[31:16]} - {b_mv[31], b_mv[31:16]};

  // within -7 to 7, so under half a sample
  assign close_x = (diff_x[16:3] == '0) || (diff_x[16:3] == '1 && diff_x[2:0] != 3'd0);
  assign close_y = (diff_y[16:3] == '0) || (diff_y[16:3] == '1 && diff_y[2:0] != 3'd0);
  assign close = close_x && close_y;

endmodule
