module dbf_eng_path (
  input  logic         clk,
  input  logic         scan_en,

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
  output logic [159:0] l_wdata,
  output logic [159:0] c_wdata
);

  import dbf_eng_pkg::*;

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

  logic [319:0] out_p_blocks;
  logic [319:0] out_q_blocks;

  assign out_p_blocks = side_blocks(out_p, out_horizontal, 1'b1);
  assign out_q_blocks = side_blocks(out_q, out_horizontal, 1'b0);

  // carries: one write and one read a cycle; the issue stage keeps a flush
  // off the cycle of a capture and a preload off the cycle of an output
  logic [159:0] carry [8];
  logic [159:0] carry_in;
  logic [159:0] carry_out;
  logic         carry_write;
  logic [2:0]   carry_lane;

  assign carry_write = out_carry || (capture_l && capture_l_carry) || (capture_c && capture_c_carry);
  assign carry_lane = out_carry ? out_lane : capture_lane;

  always_comb begin
    if (out_carry) begin
      carry_in = out_q_blocks[159:0];
    end else if (capture_l && capture_l_carry) begin
      carry_in = l_rdata;
    end else begin
      carry_in = c_rdata;
    end
  end

  assign carry_out = carry[capture_from_carry ? capture_carry_lane : flush_lane];

  for (genvar n = 0; n < 8; n++) begin : g_carry
    dbf_eng_reg #(.WIDTH(160)) u_carry (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (carry_write && carry_lane == 3'(n)),
      .d      (carry_in),
      .q      (carry[n])
    );
  end

  // staging of the filter inputs: far P, near P, near Q, far Q
  logic [159:0] stage [4];
  logic [3:0]   stage_load;
  logic [159:0] stage_in [4];

  // above context of a chroma top edge: the component's rows 30 and 31 as
  // rows 2 and 3 of near P; far P keeps the whole word, which the filter
  // passes through unchanged
  logic [159:0] above_near;

  assign above_near = {capture_cr ? c_rdata[159:80] : c_rdata[79:0], 80'd0};

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      stage_load[s] = 1'b0;
      stage_in[s] = c_rdata;
      if (capture_l && !capture_l_carry && capture_l_slot == 2'(s)) begin
        stage_load[s] = 1'b1;
        stage_in[s] = l_rdata;
      end else if (capture_c && !capture_c_carry && capture_c_slot == 2'(s)) begin
        stage_load[s] = 1'b1;
        if (s == 1 && capture_c_above) begin
          stage_in[s] = above_near;
        end
      end else if (capture_c_above && s == 0) begin
        stage_load[s] = 1'b1;
        stage_in[s] = c_rdata;
      end else if (capture_from_carry && s == 1) begin
        stage_load[s] = 1'b1;
        stage_in[s] = carry_out;
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_stage
    dbf_eng_reg #(.WIDTH(160)) u_stage (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (stage_load[s]),
      .d      (stage_in[s]),
      .q      (stage[s])
    );
  end

  assign in_p = side_lines(stage[1], stage[0], in_horizontal, 1'b1);
  assign in_q = side_lines(stage[2], stage[3], in_horizontal, 1'b0);

  // near Q for the second write of a segment with both blocks on one pair
  logic [159:0] hold;

  dbf_eng_reg #(.WIDTH(160)) u_hold (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (out_valid),
    .d      (out_q_blocks[159:0]),
    .q      (hold)
  );

  // write data: in a cycle at most one write takes a P-side block (near,
  // far or above) and one a Q-side block, so each side is selected once
  logic [2:0]   p_source;
  logic         q_far;
  logic [159:0] p_data;
  logic [159:0] q_data;

  assign p_source = (c_source == SOURCE_PF || c_source == SOURCE_ABOVE) ? c_source : l_source;
  assign q_far = l_source == SOURCE_QF || c_source == SOURCE_QF;

  always_comb begin
    case (p_source)
      SOURCE_PF: p_data = out_p_blocks[319:160];
      SOURCE_ABOVE: p_data = out_cr ? {out_p_blocks[159:80], out_p_blocks[239:160]}
                                    : {out_p_blocks[319:240], out_p_blocks[159:80]};
      default: p_data = out_p_blocks[159:0];
    endcase
  end

  assign q_data = q_far ? out_q_blocks[319:160] : out_q_blocks[159:0];

  function automatic logic [159:0] write_data(input logic [2:0] source, input logic [159:0] p_side,
                                              input logic [159:0] q_side, input logic [159:0] held,
                                              input logic [159:0] flushed);
    case (source)
      SOURCE_Q, SOURCE_QF: write_data = q_side;
      SOURCE_HOLD: write_data = held;
      SOURCE_CARRY: write_data = flushed;
      default: write_data = p_side;
    endcase
  endfunction

  assign l_wdata = write_data(l_source, p_data, q_data, hold, carry_out);
  assign c_wdata = write_data(c_source, p_data, q_data, hold, carry_out);

endmodule
