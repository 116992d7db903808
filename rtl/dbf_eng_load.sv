module dbf_eng_load (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         window_end,
  input  logic         lb_open,

  // beats from the input buffers
  input  logic         edge_fire,
  output logic         edge_allow_next,
  input  logic         edge_valid,
  input  logic [31:0]  edge_data,
  output logic         edge_pop,
  input  logic         win_fire,
  input  logic         win_fire_tag,
  output logic         win_allow_next,
  input  logic         win_valid,
  input  logic         win_tag,
  input  logic [159:0] win_data,
  output logic         win_pop,
  input  logic         lb_fire,
  output logic         lb_allow_next,
  input  logic         lb_valid,
  input  logic [239:0] lb_data,
  output logic         lb_pop,

  // writes
  output logic         l_request,
  output logic [7:0]   l_address,
  output logic [159:0] l_data,
  input  logic         l_grant,
  output logic         c_request,
  output logic [7:0]   c_address,
  output logic [159:0] c_data,
  input  logic         c_grant,

  // window description
  output logic         first_column,
  output logic         last_column,
  output logic         first_row,
  output logic         last_row,
  output logic [3:0]   columns8,
  output logic [3:0]   rows8,
  output logic [2:0]   cfg_disable,
  output logic [23:0]  cfg_offsets,
  output logic [13:0]  cfg_cqp_offsets,
  output logic [383:0] cfg_cqp_table,
  output logic         edge_done,
  output logic         own_done,
  output logic         left_done,
  output logic         above_done
);

  import dbf_pkg::*;
  import dbf_eng_pkg::*;

  localparam int OWN_BLOCKS = 384;
  localparam int LEFT_BLOCKS = 48;

  // beats taken at the ports, for the ready flops
  logic [8:0] edge_taken;
  logic [8:0] own_taken;
  logic [5:0] left_taken;
  logic [4:0] lb_taken;
  logic [8:0] edge_taken_next;
  logic [8:0] own_taken_next;
  logic [5:0] left_taken_next;
  logic [4:0] lb_taken_next;
  logic [4:0] slices;
  logic       described;

  assign slices = (first_column ? 5'd0 : 5'd2) + (last_column ? {columns8, 1'b0} : 5'd14);
  assign edge_taken_next = edge_taken + {8'd0, edge_fire};
  assign own_taken_next = own_taken + {8'd0, win_fire && !win_fire_tag};
  assign left_taken_next = left_taken + {5'd0, win_fire && win_fire_tag};
  assign lb_taken_next = lb_taken + {4'd0, lb_fire};
  // The limits are compared for both outcomes of this cycle's beat, so the
  // port's valid only picks a result on its way to the ready flop.
  logic edge_room [2];
  logic own_room [2];
  logic left_room [2];
  logic lb_room [2];

  assign edge_room[0] = edge_taken < 9'(EDGE_BEATS);
  assign edge_room[1] = edge_taken + 9'd1 < 9'(EDGE_BEATS);
  assign own_room[0] = own_taken < 9'(OWN_BLOCKS);
  assign own_room[1] = own_taken + 9'd1 < 9'(OWN_BLOCKS);
  assign left_room[0] = left_taken < 6'(LEFT_BLOCKS) && !(described && first_column);
  assign left_room[1] = left_taken + 6'd1 < 6'(LEFT_BLOCKS) && !(described && first_column);
  assign lb_room[0] = lb_taken < slices;
  assign lb_room[1] = lb_taken + 5'd1 < slices;

  assign edge_allow_next = !window_end && edge_room[edge_fire];
  assign win_allow_next = !window_end && (own_room[win_fire && !win_fire_tag] || left_room[win_fire && win_fire_tag]);
  assign lb_allow_next = !window_end && lb_open && !first_row && lb_room[lb_fire];

  always_ff @(posedge clk) begin
    if (!rst_n || window_end) begin
      edge_taken <= '0;
      own_taken <= '0;
      left_taken <= '0;
      lb_taken <= '0;
    end else begin
      edge_taken <= edge_taken_next;
      own_taken <= own_taken_next;
      left_taken <= left_taken_next;
      lb_taken <= lb_taken_next;
    end
  end

  // edge beats: descriptor, configuration, then records packed eight to a word
  logic [8:0]   edge_count;
  logic [111:0] left_word;
  logic [111:0] top_word;
  logic         left_pending;
  logic         top_pending;
  logic [7:0]   left_address;
  logic [7:0]   top_address;
  logic [8:0]   own_index;
  logic [8:0]   borrowed_index;
  logic         left_write;
  logic         top_write;

  assign edge_pop = edge_valid && edge_count < 9'(EDGE_BEATS) && !left_pending && !top_pending;
  assign own_index = edge_count - 9'(EDGE_BEAT_OWN);
  assign borrowed_index = edge_count - 9'(EDGE_BEAT_BORROWED);
  assign edge_done = edge_count == 9'(EDGE_BEATS) && !left_pending && !top_pending;

  always_ff @(posedge clk) begin
    if (edge_pop) begin
      if (edge_count == 9'(EDGE_BEAT_DESC)) begin
        first_column <= edge_data[0];
        last_column <= edge_data[1];
        first_row <= edge_data[2];
        last_row <= edge_data[3];
        columns8 <= edge_data[7:4];
        rows8 <= edge_data[11:8];
        cfg_disable <= edge_data[14:12];
      end
      if (edge_count == 9'(EDGE_BEAT_OFFSETS)) begin
        cfg_offsets <= edge_data[23:0];
      end
      if (edge_count == 9'(EDGE_BEAT_CQP_OFFSETS)) begin
        cfg_cqp_offsets <= edge_data[13:0];
      end
      if (edge_count >= 9'(EDGE_BEAT_BORROWED) && edge_count < 9'(EDGE_BEAT_OWN)) begin
        top_address <= TOP_RECORD_BASE + {3'd0, borrowed_index[7:3]};
      end
      if (edge_count >= 9'(EDGE_BEAT_OWN)) begin
        left_address <= LEFT_RECORD_BASE + {3'd0, own_index[3], own_index[7:4]};
        top_address <= TOP_RECORD_BASE + 8'd4 + {3'd0, own_index[7:3]};
      end
    end
  end

  // the chroma QP table and the record words fill by shifting, the first
  // entry ending at the low end
  logic cqp_beat;
  logic borrowed_beat;
  logic own_beat;

  assign cqp_beat = edge_pop && edge_count >= 9'(EDGE_BEAT_CQP_TABLE) && edge_count < 9'(EDGE_BEAT_BORROWED);
  assign borrowed_beat = edge_pop && edge_count >= 9'(EDGE_BEAT_BORROWED) && edge_count < 9'(EDGE_BEAT_OWN);
  assign own_beat = edge_pop && edge_count >= 9'(EDGE_BEAT_OWN);

  dbf_eng_reg #(.WIDTH(384)) u_cqp_table (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (cqp_beat),
    .d      ({edge_data[29:24], edge_data[21:16], edge_data[13:8], edge_data[5:0], cfg_cqp_table[383:24]}),
    .q      (cfg_cqp_table)
  );

  dbf_eng_reg #(.WIDTH(112)) u_left_word (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (own_beat),
    .d      ({edge_data[13:0], left_word[111:14]}),
    .q      (left_word)
  );

  dbf_eng_reg #(.WIDTH(112)) u_top_word (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (borrowed_beat || own_beat),
    .d      ({edge_data[29:16], top_word[111:14]}),
    .q      (top_word)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      described <= 1'b0;
    end else if (window_end) begin
      described <= 1'b0;
    end else if (edge_pop && edge_count == 9'(EDGE_BEAT_DESC)) begin
      described <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || window_end) begin
      edge_count <= '0;
      left_pending <= 1'b0;
      top_pending <= 1'b0;
    end else begin
      if (edge_pop) begin
        edge_count <= edge_count + 9'd1;
      end
      if (edge_pop && edge_count >= 9'(EDGE_BEAT_OWN) && own_index[2:0] == 3'd7) begin
        left_pending <= 1'b1;
      end else if (left_write) begin
        left_pending <= 1'b0;
      end
      if (edge_pop && edge_count >= 9'(EDGE_BEAT_BORROWED) && borrowed_index[2:0] == 3'd7) begin
        top_pending <= 1'b1;
      end else if (top_write) begin
        top_pending <= 1'b0;
      end
    end
  end

  // window blocks and left context
  logic [8:0] own_count;
  logic [5:0] left_count;
  logic       own_write;
  logic       left_block_write;

  assign own_write = win_valid && !win_tag && own_count < 9'(OWN_BLOCKS);
  assign left_block_write = win_valid && win_tag && left_count < 6'(LEFT_BLOCKS);
  assign own_done = own_count == 9'(OWN_BLOCKS);
  assign left_done = left_count == 6'(LEFT_BLOCKS);

  // above context: a luma word for each slice, a chroma word for each pair
  logic [4:0]  lb_count;
  logic        lb_chroma_step;
  logic [79:0] lb_chroma_even;
  logic [4:0]  lb_column;
  logic        lb_luma_write;
  logic        lb_chroma_write;
  logic [79:0] cb_half;
  logic [79:0] cr_half;

  assign lb_column = lb_count + (first_column ? 5'd2 : 5'd0);
  assign lb_luma_write = lb_valid && !lb_chroma_step;
  assign lb_chroma_write = lb_valid && lb_chroma_step;
  assign above_done = lb_count == slices;

  // rows 30 and 31 of four chroma columns, two from each slice of the pair
  always_comb begin
    for (int y = 0; y < 2; y++) begin
      for (int x = 0; x < 2; x++) begin
        cb_half[10*(4*y+x) +: 10] = lb_chroma_even[10*(2*y+x) +: 10];
        cr_half[10*(4*y+x) +: 10] = lb_chroma_even[40 + 10*(2*y+x) +: 10];
        cb_half[10*(4*y+x+2) +: 10] = lb_data[160 + 10*(2*y+x) +: 10];
        cr_half[10*(4*y+x+2) +: 10] = lb_data[200 + 10*(2*y+x) +: 10];
      end
    end
  end

  // requests, records first
  logic select_left;
  logic select_top;
  logic select_lb_luma;
  logic select_lb_chroma;
  logic select_own;
  logic select_left_block;

  assign select_left = left_pending;
  assign select_top = top_pending && !left_pending;
  assign select_lb_luma = lb_luma_write && !left_pending && !top_pending;
  assign select_lb_chroma = lb_chroma_write && !left_pending && !top_pending;
  assign select_own = own_write && own_count >= 9'd256 && !left_pending && !top_pending && !lb_valid;
  assign select_left_block = left_block_write && !left_pending && !top_pending && !lb_valid && !own_write;

  assign left_write = select_left && c_grant;
  assign top_write = select_top && c_grant;

  assign l_request = own_write && own_count < 9'd256;
  assign l_address = own_count[7:0];
  assign l_data = win_data;

  always_comb begin
    c_request = 1'b1;
    c_address = own_count[7:0];
    c_data = win_data;
    if (select_left) begin
      c_address = left_address;
      c_data = {48'd0, left_word};
    end else if (select_top) begin
      c_address = top_address;
      c_data = {48'd0, top_word};
    end else if (select_lb_luma) begin
      c_address = ABOVE_LUMA_BASE + {3'd0, lb_column};
      c_data = lb_data[159:0];
    end else if (select_lb_chroma) begin
      c_address = ABOVE_CHROMA_BASE + {4'd0, lb_column[4:1]};
      c_data = {cr_half, cb_half};
    end else if (select_left_block) begin
      c_address = LEFT_LUMA_BASE + {2'd0, left_count};
    end else if (!select_own) begin
      c_request = 1'b0;
    end
  end

  assign win_pop = (l_request && l_grant) || ((select_own || select_left_block) && c_grant);
  assign lb_pop = (select_lb_luma && !lb_column[0] || select_lb_chroma) && c_grant;

  always_ff @(posedge clk) begin
    if (select_lb_luma && c_grant && !lb_column[0]) begin
      lb_chroma_even <= lb_data[239:160];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || window_end) begin
      own_count <= '0;
      left_count <= '0;
      lb_count <= '0;
      lb_chroma_step <= 1'b0;
    end else begin
      if (win_pop && !win_tag) begin
        own_count <= own_count + 9'd1;
      end
      if (win_pop && win_tag) begin
        left_count <= left_count + 6'd1;
      end
      if (lb_pop) begin
        lb_count <= lb_count + 5'd1;
        lb_chroma_step <= 1'b0;
      end else if (select_lb_luma && c_grant) begin
        lb_chroma_step <= 1'b1;
      end
    end
  end

endmodule
