module dbf_filter_line (
  input  logic        clk,
  input  logic [79:0] p_in,
  input  logic [79:0] q_in,
  input  logic        chroma,
  input  logic [8:0]  tc,
  input  logic        long_en,
  input  logic        strong_en,
  input  logic        normal_en,
  input  logic        p1_en,
  input  logic        q1_en,
  input  logic [8:0]  luma_tc,
  input  logic [10:0] luma_tc3,
  input  logic [11:0] luma_tc5,
  output logic [79:0] p_out,
  output logic [79:0] q_out
);

  function automatic logic signed [12:0] wide(input logic [9:0] x);
    wide = {3'b000, x};
  endfunction

  function automatic logic [9:0] clip_sample(input logic signed [12:0] x);
    if (x < 0) begin
      clip_sample = 10'd0;
    end else if (x > 1023) begin
      clip_sample = 10'd1023;
    end else begin
      clip_sample = x[9:0];
    end
  endfunction

  function automatic logic signed [12:0] clip_range(input logic signed [12:0] x, input logic signed [12:0] low, input logic signed [12:0] high);
    if (x < low) begin
      clip_range = low;
    end else if (x > high) begin
      clip_range = high;
    end else begin
      clip_range = x;
    end
  endfunction

  // long filter weight of mid - ref at position i, times 64
  function automatic logic signed [19:0] weigh(input logic signed [10:0] d, input int i);
    logic signed [19:0] x;
    x = d;
    case (i)
      0: weigh = (x <<< 6) - (x <<< 2) - x;
      1: weigh = (x <<< 5) + (x <<< 4) + (x <<< 1);
      2: weigh = (x <<< 5) + (x <<< 3) + x;
      3: weigh = x <<< 5;
      4: weigh = (x <<< 4) + (x <<< 3) - x;
      5: weigh = (x <<< 4) - (x <<< 1);
      default: weigh = (x <<< 2) + x;
    endcase
  endfunction

  logic [9:0] p [8];
  logic [9:0] q [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      p[i] = p_in[10*i +: 10];
      q[i] = q_in[10*i +: 10];
    end
  end

  // stage 1: sums that need no threshold

  // normal filter delta, luma or chroma
  logic signed [15:0] luma_delta_sum;
  logic signed [15:0] chroma_delta_sum;
  logic signed [10:0] delta_next;

  assign luma_delta_sum = (wide(q[0]) <<< 3) + wide(q[0]) - (wide(p[0]) <<< 3) - wide(p[0])
                          + (wide(p[1]) <<< 1) + wide(p[1]) - (wide(q[1]) <<< 1) - wide(q[1]) + 16'sd8;
  assign chroma_delta_sum = (wide(q[0]) <<< 2) - (wide(p[0]) <<< 2) + wide(p[1]) - wide(q[1]) + 16'sd4;
  assign delta_next = chroma ? 11'(chroma_delta_sum >>> 3) : 11'(luma_delta_sum >>> 4);

  // second sample sums
  logic [11:0] p_side_next;
  logic [11:0] q_side_next;

  assign p_side_next = {2'b00, p[2]} + {2'b00, p[0]} + {1'b0, p[1], 1'b0} + 12'd1;
  assign q_side_next = {2'b00, q[2]} + {2'b00, q[0]} + {1'b0, q[1], 1'b0} + 12'd1;

  // strong sums, operands differ between luma and chroma
  logic [9:0] p_strong_next [3];
  logic [9:0] q_strong_next [3];

  function automatic logic [9:0] strong_sum(input logic [9:0] a [8], input logic [9:0] b [8], input logic is_chroma, input int i);
    logic [12:0] sum;
    case (i)
      0: sum = a[2] + a[1] + {a[0], 1'b0} + b[0] + b[1] + (is_chroma ? a[3] : a[1]) + (is_chroma ? b[2] : b[0]) + 13'd4;
      1: sum = a[2] + {a[1], 1'b0} + a[0] + b[0] + (is_chroma ? a[3] : a[2]) + (is_chroma ? a[3] : a[0]) + (is_chroma ? b[1] : b[0]) + 13'd4;
      default: sum = {a[3], 1'b0} + {a[2], 1'b0} + a[1] + a[0] + b[0] + (is_chroma ? a[3] : a[2]) + 13'd4;
    endcase
    strong_sum = sum[12:3];
  endfunction

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      p_strong_next[i] = strong_sum(p, q, chroma, i);
      q_strong_next[i] = strong_sum(q, p, chroma, i);
    end
  end

  // long filter: ref and mid - ref of each side
  logic [13:0]        long_sum;
  logic [9:0]         p_ref_next;
  logic [9:0]         q_ref_next;
  logic signed [15:0] p_mid_sum;
  logic signed [15:0] q_mid_sum;
  logic signed [10:0] p_mid_next;
  logic signed [10:0] q_mid_next;

  always_comb begin
    long_sum = {p[0], 1'b0} + {q[0], 1'b0} + 14'd8;
    for (int i = 1; i < 7; i++) begin
      long_sum = long_sum + p[i] + q[i];
    end
  end

  assign p_ref_next = 10'(({1'b0, p[6]} + {1'b0, p[7]} + 11'd1) >> 1);
  assign q_ref_next = 10'(({1'b0, q[6]} + {1'b0, q[7]} + 11'd1) >> 1);
  assign p_mid_sum = {2'b00, long_sum} - {2'b00, p_ref_next, 4'b0000};
  assign q_mid_sum = {2'b00, long_sum} - {2'b00, q_ref_next, 4'b0000};
  assign p_mid_next = 11'(p_mid_sum >>> 4);
  assign q_mid_next = 11'(q_mid_sum >>> 4);

  logic [79:0]        p_1;
  logic [79:0]        q_1;
  logic               chroma_1;
  logic signed [10:0] delta_1;
  logic [11:0]        p_side_1;
  logic [11:0]        q_side_1;
  logic [9:0]         p_strong_1 [3];
  logic [9:0]         q_strong_1 [3];
  logic [9:0]         p_ref_1;
  logic [9:0]         q_ref_1;
  logic signed [10:0] p_mid_1;
  logic signed [10:0] q_mid_1;

  always_ff @(posedge clk) begin
    p_1 <= p_in;
    q_1 <= q_in;
    chroma_1 <= chroma;
    delta_1 <= delta_next;
    p_side_1 <= p_side_next;
    q_side_1 <= q_side_next;
    p_strong_1 <= p_strong_next;
    q_strong_1 <= q_strong_next;
    p_ref_1 <= p_ref_next;
    q_ref_1 <= q_ref_next;
    p_mid_1 <= p_mid_next;
    q_mid_1 <= q_mid_next;
  end

  // stage 2: tc of the line's section

  logic [9:0] p1 [8];
  logic [9:0] q1 [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      p1[i] = p_1[10*i +: 10];
      q1[i] = q_1[10*i +: 10];
    end
  end

  // normal filter
  logic signed [12:0] tc_signed;
  logic signed [12:0] delta_clipped;
  logic signed [14:0] delta_limit;
  logic               delta_ok_next;
  logic signed [12:0] p0_normal_next;
  logic signed [12:0] q0_normal_next;
  logic signed [14:0] p1_normal_sum;
  logic signed [14:0] q1_normal_sum;
  logic signed [12:0] p1_normal_next;
  logic signed [12:0] q1_normal_next;

  assign tc_signed = {4'b0000, tc};
  assign delta_clipped = clip_range(13'(delta_1), -tc_signed, tc_signed);
  assign delta_limit = {2'b00, tc, 3'b000} + {4'b0000, tc, 1'b0};
  assign delta_ok_next = chroma_1 || (15'(delta_1) < delta_limit && 15'(delta_1) > -delta_limit);
  assign p0_normal_next = wide(p1[0]) + delta_clipped;
  assign q0_normal_next = wide(q1[0]) - delta_clipped;
  assign p1_normal_sum = {3'b000, p_side_1} + (15'(delta_clipped) <<< 1);
  assign q1_normal_sum = {3'b000, q_side_1} - (15'(delta_clipped) <<< 1);
  assign p1_normal_next = 13'(p1_normal_sum >>> 2);
  assign q1_normal_next = 13'(q1_normal_sum >>> 2);

  // strong filters, clipped to 2 tc for luma and tc for chroma
  logic signed [12:0] strong_bound;
  logic [9:0]         p_strong_next2 [3];
  logic [9:0]         q_strong_next2 [3];

  assign strong_bound = chroma_1 ? tc_signed : tc_signed <<< 1;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      p_strong_next2[i] = 10'(clip_range(wide(p_strong_1[i]), wide(p1[i]) - strong_bound, wide(p1[i]) + strong_bound));
      q_strong_next2[i] = 10'(clip_range(wide(q_strong_1[i]), wide(q1[i]) - strong_bound, wide(q1[i]) + strong_bound));
    end
  end

  // long filter: output minus input, before the clip
  logic signed [10:0] p_long_next [7];
  logic signed [10:0] q_long_next [7];

  logic signed [19:0] p_long_sum [7];
  logic signed [19:0] q_long_sum [7];

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      p_long_sum[i] = weigh(p_mid_1, i) + (wide(p_ref_1) <<< 6) - (wide(p1[i]) <<< 6) + 20'sd32;
      q_long_sum[i] = weigh(q_mid_1, i) + (wide(q_ref_1) <<< 6) - (wide(q1[i]) <<< 6) + 20'sd32;
      p_long_next[i] = 11'(p_long_sum[i] >>> 6);
      q_long_next[i] = 11'(q_long_sum[i] >>> 6);
    end
  end

  logic [79:0]        p_2;
  logic [79:0]        q_2;
  logic               delta_ok_2;
  logic signed [12:0] p0_normal_2;
  logic signed [12:0] q0_normal_2;
  logic signed [12:0] p1_normal_2;
  logic signed [12:0] q1_normal_2;
  logic [9:0]         p_strong_2 [3];
  logic [9:0]         q_strong_2 [3];
  logic signed [10:0] p_long_2 [7];
  logic signed [10:0] q_long_2 [7];

  always_ff @(posedge clk) begin
    p_2 <= p_1;
    q_2 <= q_1;
    delta_ok_2 <= delta_ok_next;
    p0_normal_2 <= p0_normal_next;
    q0_normal_2 <= q0_normal_next;
    p1_normal_2 <= p1_normal_next;
    q1_normal_2 <= q1_normal_next;
    p_strong_2 <= p_strong_next2;
    q_strong_2 <= q_strong_next2;
    p_long_2 <= p_long_next;
    q_long_2 <= q_long_next;
  end

  // stage 3: final clips and the filter choice

  logic [9:0] p2 [8];
  logic [9:0] q2 [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      p2[i] = p_2[10*i +: 10];
      q2[i] = q_2[10*i +: 10];
    end
  end

  // second samples of the normal filter
  logic signed [12:0] tc_half;
  logic [9:0]         p1_normal_out;
  logic [9:0]         q1_normal_out;

  assign tc_half = {5'b00000, luma_tc[8:1]};
  assign p1_normal_out = clip_sample(clip_range(p1_normal_2, wide(p2[1]) - tc_half, wide(p2[1]) + tc_half));
  assign q1_normal_out = clip_sample(clip_range(q1_normal_2, wide(q2[1]) - tc_half, wide(q2[1]) + tc_half));

  // long filter limits, (tc * T) >> 1
  logic signed [12:0] long_limit [7];

  assign long_limit[0] = {2'b00, luma_tc3};
  assign long_limit[1] = {2'b00, luma_tc5[11:1]};
  assign long_limit[2] = {3'b000, luma_tc, 1'b0};
  assign long_limit[3] = {3'b000, luma_tc3[10:1]};
  assign long_limit[4] = {4'b0000, luma_tc};
  assign long_limit[5] = {5'b00000, luma_tc[8:1]};
  assign long_limit[6] = {5'b00000, luma_tc[8:1]};

  logic [9:0] p_long_out [7];
  logic [9:0] q_long_out [7];

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      p_long_out[i] = 10'(wide(p2[i]) + clip_range(13'(p_long_2[i]), -long_limit[i], long_limit[i]));
      q_long_out[i] = 10'(wide(q2[i]) + clip_range(13'(q_long_2[i]), -long_limit[i], long_limit[i]));
    end
  end

  // filter choice
  logic [9:0] p_next [8];
  logic [9:0] q_next [8];
  logic       normal_on;

  assign normal_on = normal_en && delta_ok_2;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      p_next[i] = p2[i];
      q_next[i] = q2[i];
    end
    if (long_en) begin
      for (int i = 0; i < 7; i++) begin
        p_next[i] = p_long_out[i];
        q_next[i] = q_long_out[i];
      end
    end else if (strong_en) begin
      for (int i = 0; i < 3; i++) begin
        p_next[i] = p_strong_2[i];
        q_next[i] = q_strong_2[i];
      end
    end else if (normal_on) begin
      p_next[0] = clip_sample(p0_normal_2);
      q_next[0] = clip_sample(q0_normal_2);
      if (p1_en) begin
        p_next[1] = p1_normal_out;
      end
      if (q1_en) begin
        q_next[1] = q1_normal_out;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      p_out[10*i +: 10] <= p_next[i];
      q_out[10*i +: 10] <= q_next[i];
    end
  end

endmodule
