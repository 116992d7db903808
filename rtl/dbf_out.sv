module dbf_out (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [3:0]         block_valid,
  output logic [3:0]         block_ready,
  input  logic [3:0][159:0]  block_data,
  input  logic [3:0]         block_last,
  input  logic [3:0]         picture_last,

  output logic               pix_out_valid,
  input  logic               pix_out_ready,
  output logic [319:0]       pix_out_data,

  output logic               window_done,
  output logic               picture_done,
  output logic               busy
);

  logic [1:0]   engine;
  logic [159:0] lower;
  logic         lower_valid;
  logic [319:0] beat;
  logic         beat_valid;
  logic         beat_last;
  logic         beat_picture_last;
  logic         room;
  logic         take;
  logic         send;

  // ready comes from flops only, so pix_out_ready reaches no engine
  assign room = !lower_valid | !beat_valid;
  assign take = block_valid[engine] & room;

  always_comb begin
    block_ready = 4'b0000;
    block_ready[engine] = room;
  end

  // pix_out_valid is cleared at once by the reset
  assign pix_out_valid = beat_valid & rst_n;
  assign pix_out_data = beat;
  assign send = pix_out_valid & pix_out_ready;

  // the data registers load whenever they may take a block, so that
  // block_valid does not reach their 480 enables
  always_ff @(posedge clk) begin
    if (!lower_valid) begin
      lower <= block_data[engine];
    end
    if (lower_valid && !beat_valid) begin
      beat <= {block_data[engine], lower};
      beat_last <= block_last[engine];
      beat_picture_last <= block_last[engine] & picture_last[engine];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine <= 2'd0;
      lower_valid <= 1'b0;
      beat_valid <= 1'b0;
      window_done <= 1'b0;
      picture_done <= 1'b0;
    end else begin
      if (take) begin
        lower_valid <= !lower_valid;
        if (block_last[engine]) begin
          engine <= engine + 2'd1;
        end
      end
      if (take && lower_valid) begin
        beat_valid <= 1'b1;
      end else if (send) begin
        beat_valid <= 1'b0;
      end
      window_done <= send & beat_last;
      picture_done <= send & beat_picture_last;
    end
  end

  assign busy = lower_valid | beat_valid;

endmodule
