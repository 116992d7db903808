module dbf_eng_path (
  input  logic         clk,

  // read data of the pairs
  input  logic [159:0] l_rdata,
  input  logic [159:0] c_rdata,

  // captures
  input  logic         capture_l,
  input  logic [1:0]   capture_l_slot,
  input  logic         capture_l_carry,
  input  logic         capture_c,
  input  logic [1:0]   capture_c_slot,
  input  logic         capture_c_carry,
  input  logic         capture_c_above,
  input  logic         capture_cr,
  input  logic [2:0]   capture_lane,
  input  logic         capture_from_carry,
  input  logic [2:0]   capture_carry_lane,
  input  logic         capture_out,

  // filter
  input  logic         in_horizontal,
  output logic [319:0] in_p,
  output logic [319:0] in_q,
  input  logic         out_valid,
  input  logic [319:0] out_p,
  input  logic [319:0] out_q,
  input  logic         out_horizontal,
  input  logic         out_carry,
  input  logic [2:0]   out_lane,
  input  logic         out_cr,

  // write data
  input  logic [2:0]   l_source,
  input  logic [2:0]   c_source,
  input  logic [2:0]   flush_lane,
  input  logic [1:0]   stage_slot_l,
  input  logic [1:0]   stage_slot_c,
  output logic [159:0] l_wdata,
  output logic [159:0] c_wdata
);

  // blocks to lines: line k is block row k of a vertical edge and block
  // column k of a horizontal one, distance i counts away from the edge
  function automatic logic [319:0] side_lines(input logic [159:0] near, input logic [159:0] far,
                                              input logic horizontal, input logic p_side);
    int y;
    int x;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 8; i++) begin
        if (horizontal) begin
          y = p_side ? 3 - (i % 4) : i % 4;
          x = k;
        end else begin
          y = k;
          x = p_side ? 3 - (i % 4) : i % 4;
        end
        side_lines[10*(8*k+i) +: 10] = (i < 4) ? near[10*(4*y+x) +: 10] : far[10*(4*y+x) +: 10];
      end
    end
  endfunction

  function automatic logic [319:0] side_blocks(input logic [319:0] lines, input logic horizontal, input logic p_side);
    int y;
    int x;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 8; i++) begin
        if (horizontal) begin
          y = p_side ? 3 - (i % 4) : i % 4;
          x = k;
        end else begin
          y = k;
          x = p_side ? 3 - (i % 4) : i % 4;
        end
        side_blocks[160*(i/4) + 10*(4*y+x) +: 10] = lines[10*(8*k+i) +: 10];
      end
    end
  endfunction

  // staging of the filter inputs: far P, near P, near Q, far Q
  logic [159:0] stage [4];
  logic [159:0] carry [8];
  logic [159:0] hold;
  logic [159:0] above_near;
  logic [319:0] out_p_blocks;
  logic [319:0] out_q_blocks;

  // above context of a chroma top edge: the component's rows 30 and 31 as
  // rows 2 and 3 of near P; far P keeps the whole word, which the filter
  // passes through unchanged
  assign above_near = {capture_cr ? c_rdata[159:80] : c_rdata[79:0], 80'd0};

  assign out_p_blocks = side_blocks(out_p, out_horizontal, 1'b1);
  assign out_q_blocks = side_blocks(out_q, out_horizontal, 1'b0);

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (capture_out) begin
        stage[s] <= (s < 2) ? out_p_blocks[160*(1-s) +: 160] : out_q_blocks[160*(s-2) +: 160];
      end else if (capture_l && !capture_l_carry && capture_l_slot == 2'(s)) begin
        stage[s] <= l_rdata;
      end else if (capture_c && !capture_c_carry && capture_c_slot == 2'(s)) begin
        stage[s] <= capture_c_above ? above_near : c_rdata;
      end else if (capture_c_above && s == 0) begin
        stage[s] <= c_rdata;
      end else if (capture_from_carry && s == 1) begin
        stage[s] <= carry[capture_carry_lane];
      end
    end
  end

  assign in_p = side_lines(stage[1], stage[0], in_horizontal, 1'b1);
  assign in_q = side_lines(stage[2], stage[3], in_horizontal, 1'b0);

  // carries and the hold of the second write
  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      if (out_carry && out_lane == 3'(n)) begin
        carry[n] <= out_q_blocks[159:0];
      end else if (capture_l && capture_l_carry && capture_lane == 3'(n)) begin
        carry[n] <= l_rdata;
      end else if (capture_c && capture_c_carry && capture_lane == 3'(n)) begin
        carry[n] <= c_rdata;
      end
    end
    if (out_valid) begin
      hold <= out_q_blocks[159:0];
    end
  end

  // write data
  function automatic logic [159:0] write_data(input logic [2:0] source,
                                              input logic [319:0] p_blocks, input logic [159:0] q_near,
                                              input logic cr, input logic [159:0] held,
                                              input logic [159:0] flushed, input logic [159:0] staged);
    case (source)
      3'd0: write_data = p_blocks[159:0];
      3'd1: write_data = q_near;
      3'd2: write_data = cr ? {p_blocks[159:80], p_blocks[239:160]} : {p_blocks[319:240], p_blocks[159:80]};
      3'd3: write_data = held;
      3'd4: write_data = flushed;
      default: write_data = staged;
    endcase
  endfunction

  assign l_wdata = write_data(l_source, out_p_blocks, out_q_blocks[159:0], out_cr, hold,
                              carry[flush_lane], stage[stage_slot_l]);
  assign c_wdata = write_data(c_source, out_p_blocks, out_q_blocks[159:0], out_cr, hold,
                              carry[flush_lane], stage[stage_slot_c]);

endmodule
