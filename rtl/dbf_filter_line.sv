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

  // Every filter gives a correction of each sample, which stage 3 selects and
  // adds once. Side 0 is P and side 1 is Q, so x[s][i] is sample i of side s.

  function automatic logic signed [10:0] clip(input logic signed [10:0] x, input logic [9:0] limit);
    logic [9:0] size;
    size = x[10] ? ~x[9:0] : x[9:0];
    if ({1'b0, size, x[10]} > {1'b0, limit, 1'b0}) begin
      clip = x[10] ? -11'(limit) : 11'(limit);
    end else begin
      clip = x;
    end
  endfunction

  logic [9:0] x [2][8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      x[0][i] = p_in[10*i +: 10];
      x[1][i] = q_in[10*i +: 10];
    end
  end

  // stage 1: sums of samples, each a single tree of sample terms

  // normal filter delta, the luma weights 9 and 3 or the chroma weights 8 and 2
  logic [9:0]         luma [2][2];
  logic signed [14:0] delta_sum;
  logic signed [10:0] delta_next;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < 2; i++) begin
        luma[s][i] = chroma ? 10'd0 : x[s][i];
      end
    end
  end

  assign delta_sum = {2'b00, x[1][0], 3'b000} - {2'b00, x[0][0], 3'b000} + {4'd0, x[0][1], 1'b0} - {4'd0, x[1][1], 1'b0}
                     + {5'd0, luma[1][0]} - {5'd0, luma[0][0]} + {5'd0, luma[0][1]} - {5'd0, luma[1][1]} + 15'd8;
  assign delta_next = 11'(delta_sum >>> 4);

  // long filter mid
  logic [13:0] mid_sum;
  logic [9:0]  mid_next;

  always_comb begin
    mid_sum = {3'b000, x[0][0], 1'b0} + {3'b000, x[1][0], 1'b0} + 14'd8;
    for (int i = 1; i < 7; i++) begin
      mid_sum = mid_sum + x[0][i] + x[1][i];
    end
  end

  assign mid_next = mid_sum[13:4];

  logic signed [10:0] half_next [2];
  logic signed [10:0] strong_next [2][3];
  logic [9:0]         ref_next [2];

  for (genvar s = 0; s < 2; s++) begin : g_side_1
    logic [9:0]         own [8];
    logic [9:0]         other [8];
    logic signed [12:0] half_sum;
    logic signed [14:0] strong_sum [3];

    always_comb begin
      for (int i = 0; i < 8; i++) begin
        own[i] = x[s][i];
        other[i] = x[1-s][i];
      end
    end

    // second sample of the normal filter, ((x2 + x0 + 1) >> 1) - x1
    assign half_sum = {3'b000, own[2]} + {3'b000, own[0]} + 13'sd1 - {2'b00, own[1], 1'b0};
    assign half_next[s] = 11'(half_sum >>> 1);

    // strong filter output minus input, luma or chroma weights
    assign strong_sum[0] = {5'd0, own[2]} + {5'd0, own[1]} - {2'b00, own[0], 3'b000} + {4'd0, own[0], 1'b0}
                           + {5'd0, other[0]} + {5'd0, other[1]}
                           + (chroma ? {5'd0, own[3]} : {5'd0, own[1]})
                           + (chroma ? {5'd0, other[2]} : {5'd0, other[0]}) + 15'd4;
    assign strong_sum[1] = {4'd0, own[1], 1'b0} - {2'b00, own[1], 3'b000} + {5'd0, own[2]} + {5'd0, own[0]} + {5'd0, other[0]}
                           + (chroma ? {4'd0, own[3], 1'b0} : {5'd0, own[2]})
                           + (chroma ? {5'd0, other[1]} : {5'd0, own[0]})
                           + (chroma ? 15'd0 : {5'd0, other[0]}) + 15'd4;
    assign strong_sum[2] = {4'd0, own[2], 1'b0} - {2'b00, own[2], 3'b000} + {4'd0, own[3], 1'b0}
                           + {5'd0, own[1]} + {5'd0, own[0]} + {5'd0, other[0]}
                           + (chroma ? {5'd0, own[3]} : {5'd0, own[2]}) + 15'd4;

    always_comb begin
      for (int i = 0; i < 3; i++) begin
        strong_next[s][i] = 11'(strong_sum[i] >>> 3);
      end
    end

    // long filter reference
    assign ref_next[s] = 10'(({1'b0, own[6]} + {1'b0, own[7]} + 11'd1) >> 1);
  end

  logic [9:0]         x_1 [2][8];
  logic               chroma_1;
  logic signed [10:0] delta_1;
  logic signed [10:0] half_1 [2];
  logic signed [10:0] strong_1 [2][3];
  logic [9:0]         mid_1;
  logic [9:0]         ref_1 [2];

  always_ff @(posedge clk) begin
    x_1 <= x;
    chroma_1 <= chroma;
    delta_1 <= delta_next;
    half_1 <= half_next;
    strong_1 <= strong_next;
    mid_1 <= mid_next;
    ref_1 <= ref_next;
  end

  // stage 2: clips to the section's tc

  logic signed [9:0]  delta_clipped;
  logic [9:0]         strong_limit;
  logic signed [10:0] second_next [2];
  logic signed [10:0] strong_next2 [2][3];
  logic signed [10:0] long_next [2][7];

  assign delta_clipped = 10'(clip(delta_1, {1'b0, tc}));
  assign strong_limit = chroma_1 ? {1'b0, tc} : {tc, 1'b0};

  for (genvar s = 0; s < 2; s++) begin : g_side_2
    logic signed [11:0] second_sum;
    logic signed [17:0] long_sum [7];

    assign second_sum = s == 0 ? 12'(half_1[s]) + 12'(delta_clipped) : 12'(half_1[s]) - 12'(delta_clipped);
    assign second_next[s] = 11'(second_sum >>> 1);

    always_comb begin
      for (int i = 0; i < 3; i++) begin
        strong_next2[s][i] = clip(strong_1[s][i], strong_limit);
      end
    end

    // 64 * (v - x) = F * mid + (64 - F) * ref + 32 - 64 * x, weights as shifts
    logic [17:0] mid_wide;
    logic [17:0] ref_wide;

    assign mid_wide = {8'd0, mid_1};
    assign ref_wide = {8'd0, ref_1[s]};

    always_comb begin
      for (int i = 0; i < 7; i++) begin
        long_sum[i] = 18'sd32 - {2'b00, x_1[s][i], 6'd0};
        case (i)
          0: long_sum[i] = long_sum[i] + (mid_wide << 6) - (mid_wide << 2) - mid_wide + (ref_wide << 2) + ref_wide;
          1: long_sum[i] = long_sum[i] + (mid_wide << 5) + (mid_wide << 4) + (mid_wide << 1) + (ref_wide << 4) - (ref_wide << 1);
          2: long_sum[i] = long_sum[i] + (mid_wide << 5) + (mid_wide << 3) + mid_wide + (ref_wide << 4) + (ref_wide << 3) - ref_wide;
          3: long_sum[i] = long_sum[i] + (mid_wide << 5) + (ref_wide << 5);
          4: long_sum[i] = long_sum[i] + (mid_wide << 4) + (mid_wide << 3) - mid_wide + (ref_wide << 5) + (ref_wide << 3) + ref_wide;
          5: long_sum[i] = long_sum[i] + (mid_wide << 4) - (mid_wide << 1) + (ref_wide << 5) + (ref_wide << 4) + (ref_wide << 1);
          default: long_sum[i] = long_sum[i] + (mid_wide << 2) + mid_wide + (ref_wide << 6) - (ref_wide << 2) - ref_wide;
        endcase
        long_next[s][i] = 11'(long_sum[i] >>> 6);
      end
    end
  end

  logic [9:0]         delta_size;

  assign delta_size = delta_1[10] ? 10'(-delta_1) : delta_1[9:0];

  logic [9:0]         x_2 [2][8];
  logic               chroma_2;
  logic [9:0]         delta_size_2;
  logic signed [9:0]  delta_clipped_2;
  logic signed [10:0] second_2 [2];
  logic signed [10:0] strong_2 [2][3];
  logic signed [10:0] long_2 [2][7];

  always_ff @(posedge clk) begin
    x_2 <= x_1;
    chroma_2 <= chroma_1;
    delta_size_2 <= delta_size;
    delta_clipped_2 <= delta_clipped;
    second_2 <= second_next;
    strong_2 <= strong_next2;
    long_2 <= long_next;
  end

  // stage 3: luma clips, the filter choice and the sum

  logic [9:0] long_limit [7];
  logic       normal_on;

  // 3 tc can exceed 1023, and no long filter change does
  assign long_limit[0] = luma_tc3[10] ? 10'd1023 : luma_tc3[9:0];
  assign long_limit[1] = luma_tc5[10:1];
  assign long_limit[2] = {luma_tc, 1'b0};
  assign long_limit[3] = luma_tc3[10:1];
  assign long_limit[4] = {1'b0, luma_tc};
  assign long_limit[5] = {2'b00, luma_tc[8:1]};
  assign long_limit[6] = {2'b00, luma_tc[8:1]};

  assign normal_on = normal_en && (chroma_2 || {3'b000, delta_size_2} < {luma_tc5, 1'b0});

  logic [9:0] x_next [2][8];

  for (genvar s = 0; s < 2; s++) begin : g_side_3
    logic signed [10:0] change [7];
    logic signed [11:0] result [7];
    logic               second_en;

    assign second_en = s == 0 ? p1_en : q1_en;

    always_comb begin
      for (int i = 0; i < 7; i++) begin
        change[i] = 11'sd0;
        if (long_en) begin
          change[i] = clip(long_2[s][i], long_limit[i]);
        end else if (strong_en && i < 3) begin
          change[i] = strong_2[s][i];
        end else if (normal_on && i == 0) begin
          change[i] = s == 0 ? 11'(delta_clipped_2) : -11'(delta_clipped_2);
        end else if (normal_on && second_en && i == 1) begin
          change[i] = clip(second_2[s], {2'b00, luma_tc[8:1]});
        end
        result[i] = {2'b00, x_2[s][i]} + 12'(change[i]);
      end
    end

    // only the normal filter can leave the sample range
    always_comb begin
      for (int i = 0; i < 7; i++) begin
        if (i < 2 && result[i] < 0) begin
          x_next[s][i] = 10'd0;
        end else if (i < 2 && result[i] > 1023) begin
          x_next[s][i] = 10'd1023;
        end else begin
          x_next[s][i] = result[i][9:0];
        end
      end
      x_next[s][7] = x_2[s][7];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      p_out[10*i +: 10] <= x_next[0][i];
      q_out[10*i +: 10] <= x_next[1][i];
    end
  end

endmodule
