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

  // Every filter gives a correction of each sample. Stage 3 selects one
  // correction and one limit by filter, clips once and adds once. Side 0 is P
  // and side 1 is Q, so x[s][i] is sample i of side s.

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

  // stage 1: normal delta, the long filter references and their distance to mid

  // luma weights 9 and 3, chroma weights 8 and 2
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

  // mid - ref is (mid_sum - 16 * ref) >> 4, as 16 * ref is a multiple of 16
  logic [9:0]         ref_next [2];
  logic signed [10:0] spread_next [2];

  for (genvar s = 0; s < 2; s++) begin : g_side_1
    logic signed [15:0] spread_sum;

    assign ref_next[s] = 10'(({1'b0, x[s][6]} + {1'b0, x[s][7]} + 11'd1) >> 1);

    always_comb begin
      spread_sum = {5'd0, x[0][0], 1'b0} + {5'd0, x[1][0], 1'b0} + 16'sd8 - {2'b00, ref_next[s], 4'd0};
      for (int i = 1; i < 7; i++) begin
        spread_sum = spread_sum + {6'd0, x[0][i]} + {6'd0, x[1][i]};
      end
    end

    assign spread_next[s] = 11'(spread_sum >>> 4);
  end

  logic [9:0]         x_1 [2][8];
  logic               chroma_1;
  logic signed [10:0] delta_1;
  logic [9:0]         ref_1 [2];
  logic signed [10:0] spread_1 [2];

  always_ff @(posedge clk) begin
    x_1 <= x;
    chroma_1 <= chroma;
    delta_1 <= delta_next;
    ref_1 <= ref_next;
    spread_1 <= spread_next;
  end

  // stage 2: corrections of every filter, unclipped but for the normal delta

  logic signed [9:0]  delta_clipped;
  logic [9:0]         delta_size;
  logic [12:0]        delta_limit;
  logic               delta_small;
  logic signed [10:0] second_next [2];
  logic signed [10:0] strong_next [2][3];
  logic signed [10:0] long_next [2][7];

  assign delta_clipped = 10'(clip(delta_1, {1'b0, tc}));
  assign delta_size = delta_1[10] ? 10'(-delta_1) : delta_1[9:0];
  assign delta_limit = {1'b0, tc, 3'b000} + {3'b000, tc, 1'b0};
  assign delta_small = {3'b000, delta_size} < delta_limit;

  for (genvar s = 0; s < 2; s++) begin : g_side_2
    logic [9:0] own [8];
    logic [9:0] other [8];

    always_comb begin
      for (int i = 0; i < 8; i++) begin
        own[i] = x_1[s][i];
        other[i] = x_1[1-s][i];
      end
    end

    // normal filter second sample
    logic signed [12:0] half_sum;
    logic signed [12:0] second_sum;

    assign half_sum = {3'b000, own[2]} + {3'b000, own[0]} + 13'sd1 - {2'b00, own[1], 1'b0};
    assign second_sum = s == 0 ? (half_sum >>> 1) + 13'(delta_clipped) : (half_sum >>> 1) - 13'(delta_clipped);
    assign second_next[s] = 11'(second_sum >>> 1);

    // strong filter, eight times output minus input, luma or chroma weights
    logic [9:0]         pick [5];
    logic signed [14:0] strong_sum [3];

    always_comb begin
      if (chroma_1) begin
        pick = '{own[3], other[2], own[3], own[3], other[1]};
      end else begin
        pick = '{own[1], other[0], own[2], own[0], other[0]};
      end
    end

    assign strong_sum[0] = {5'd0, own[2]} + {5'd0, own[1]} + {5'd0, other[0]} + {5'd0, other[1]} + {5'd0, pick[0]}
                           + {5'd0, pick[1]} + 15'd4 - {3'b000, own[0], 2'b00} - {4'd0, own[0], 1'b0};
    assign strong_sum[1] = {5'd0, own[2]} + {5'd0, own[0]} + {5'd0, other[0]} + {5'd0, pick[2]} + {5'd0, pick[3]}
                           + {5'd0, pick[4]} + 15'd4 - {3'b000, own[1], 2'b00} - {4'd0, own[1], 1'b0};
    assign strong_sum[2] = {4'd0, own[3], 1'b0} + {5'd0, own[1]} + {5'd0, own[0]} + {5'd0, other[0]} + {5'd0, pick[2]}
                           + 15'd4 - {3'b000, own[2], 2'b00} - {4'd0, own[2], 1'b0};

    always_comb begin
      for (int i = 0; i < 3; i++) begin
        strong_next[s][i] = 11'(strong_sum[i] >>> 3);
      end
    end

    // long filter, (F * mid + (64 - F) * ref + 32) >> 6 is
    // ref + ((F * (mid - ref) + 32) >> 6), with F * (mid - ref) by shared terms
    logic signed [16:0] d;
    logic signed [16:0] times5;
    logic signed [16:0] times7;
    logic signed [16:0] times9;
    logic signed [16:0] weighted [7];
    logic signed [10:0] base [7];

    assign d = 17'(spread_1[s]);
    assign times5 = (d <<< 2) + d;
    assign times7 = (d <<< 3) - d;
    assign times9 = (d <<< 3) + d;
    assign weighted[0] = (d <<< 6) - times5;
    assign weighted[1] = (d <<< 6) - (times7 <<< 1);
    assign weighted[2] = (d <<< 5) + times9;
    assign weighted[3] = d <<< 5;
    assign weighted[4] = (d <<< 5) - times9;
    assign weighted[5] = times7 <<< 1;
    assign weighted[6] = times5;

    always_comb begin
      for (int i = 0; i < 7; i++) begin
        base[i] = {1'b0, ref_1[s]} - {1'b0, x_1[s][i]};
        long_next[s][i] = base[i] + 11'((weighted[i] + 17'sd32) >>> 6);
      end
    end
  end

  logic [9:0]         x_2 [2][8];
  logic               chroma_2;
  logic [8:0]         tc_2;
  logic               delta_small_2;
  logic signed [9:0]  delta_clipped_2;
  logic signed [10:0] second_2 [2];
  logic signed [10:0] strong_2 [2][3];
  logic signed [10:0] long_2 [2][7];

  always_ff @(posedge clk) begin
    x_2 <= x_1;
    chroma_2 <= chroma_1;
    tc_2 <= tc;
    delta_small_2 <= delta_small;
    delta_clipped_2 <= delta_clipped;
    second_2 <= second_next;
    strong_2 <= strong_next;
    long_2 <= long_next;
  end

  // stage 3: one clip, the filter choice and the sum

  logic [9:0] long_limit [7];
  logic [9:0] strong_limit;
  logic [9:0] limit [7];
  logic       normal_on;

  // 3 tc can exceed 1023, and no long filter change does
  assign long_limit[0] = luma_tc3[10] ? 10'd1023 : luma_tc3[9:0];
  assign long_limit[1] = luma_tc5[10:1];
  assign long_limit[2] = {luma_tc, 1'b0};
  assign long_limit[3] = luma_tc3[10:1];
  assign long_limit[4] = {1'b0, luma_tc};
  assign long_limit[5] = {2'b00, luma_tc[8:1]};
  assign long_limit[6] = {2'b00, luma_tc[8:1]};

  // the normal delta is clipped already, and tc never exceeds the strong limit
  assign strong_limit = chroma_2 ? {1'b0, tc_2} : {tc_2, 1'b0};

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      if (long_en) begin
        limit[i] = long_limit[i];
      end else if (i == 1 && !strong_en) begin
        limit[i] = {2'b00, luma_tc[8:1]};
      end else begin
        limit[i] = strong_limit;
      end
    end
  end

  assign normal_on = normal_en && (chroma_2 || delta_small_2);

  logic [9:0] x_next [2][8];

  for (genvar s = 0; s < 2; s++) begin : g_side_3
    logic signed [10:0] proposed [7];
    logic signed [10:0] change [7];
    logic signed [11:0] result [7];
    logic               second_en;

    assign second_en = s == 0 ? p1_en : q1_en;

    always_comb begin
      for (int i = 0; i < 7; i++) begin
        proposed[i] = 11'sd0;
        if (long_en) begin
          proposed[i] = long_2[s][i];
        end else if (strong_en && i < 3) begin
          proposed[i] = strong_2[s][i];
        end else if (normal_on && i == 0) begin
          proposed[i] = s == 0 ? 11'(delta_clipped_2) : -11'(delta_clipped_2);
        end else if (normal_on && second_en && i == 1) begin
          proposed[i] = second_2[s];
        end
        change[i] = clip(proposed[i], limit[i]);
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
