module dbf_edge
  import dbf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   window_valid,
  input  logic                   window_slot,
  input  logic [5:0]             window_col,
  input  logic                   window_first_col,
  input  logic                   window_last_col,
  input  logic                   window_first_row,
  input  logic                   window_last_row,
  input  logic [3:0]             window_cols8,
  input  logic [3:0]             window_rows8,
  output logic                   window_read,
  output logic [7:0]             window_addr,
  input  logic [99:0]            window_rdata,
  output logic                   window_release,

  input  logic [1:0][2:0]        slot_disable,
  input  logic [1:0][23:0]       slot_offsets,
  input  logic [1:0][13:0]       slot_qp_offsets,
  input  logic [1:0][15:0][23:0] slot_cqp,

  output logic                   edge_valid,
  input  logic                   edge_ready,
  output logic [31:0]            edge_data
);

  // issue takes a credit for each entry of the output queue, so the read,
  // compare and record stages never stall and no metadata read is lost
  localparam int QUEUE_DEPTH = 5;
  localparam int ABOVE_READ_BEAT = 2;

  typedef struct packed {
    logic        intra;
    logic        cbf_y;
    logic        cbf_cb;
    logic        cbf_cr;
    logic        subblock;
    logic [5:0]  qp;
    logic [2:0]  size;
    logic [1:0]  pred;
    logic [3:0]  ref0;
    logic [3:0]  ref1;
    logic [63:0] mv;
    logic [3:0]  offset;
    logic        chroma_wide;
  } side_t;

  typedef struct packed {
    logic [2:0]  size;
    logic [3:0]  offset;
    logic        chroma_wide;
  } vertical_t;

  typedef struct packed {
    logic        valid;
    logic        header;
    logic [5:0]  header_beat;
    logic [3:0]  i;
    logic [3:0]  j;
    logic        from_above;
    logic [5:0]  col;
    logic        left_inside;
    logic        top_inside;
    logic        top_zero;
    logic        group_cols_inside;
    logic        group_rows_inside;
  } beat_t;

  logic [8:0] beat;
  logic [2:0] credit;
  logic       issue;
  logic       header;
  logic [7:0] unit;
  logic [4:0] cols4;
  logic [4:0] rows4;
  logic       unit_inside;
  beat_t      issue_beat;
  beat_t      read_beat;
  beat_t      compare_beat;
  beat_t      record_beat;

  logic             above_read;
  logic             above_write;
  logic [9:0]       above_read_addr;
  logic [9:0]       above_write_addr;
  logic [3:0]       above_ce;
  logic [3:0][7:0]  above_addr;
  logic [3:0][127:0] above_rdata;
  logic             above_read_q;
  logic [1:0]       above_bank_q;
  logic [127:0]     above_word;
  logic [100:0]     above_unit;

  logic [99:0]      unit_q;
  side_t [15:0]     previous;
  vertical_t        previous_vertical;

  side_t      left_p;
  side_t      left_q;
  side_t      top_p;
  side_t      top_q;
  logic       left_transform;
  logic       left_subblock;
  logic       left_luma;
  logic       left_chroma;
  logic       top_transform;
  logic       top_subblock;
  logic       top_luma;
  logic       top_chroma;
  logic [3:0] left_offset;
  logic [3:0] top_offset;
  logic       left_wide;
  logic       top_wide;
  logic [1:0] left_luma_class;
  logic [1:0] top_luma_class;
  logic       left_chroma_class;
  logic       top_chroma_class;
  logic [1:0] left_luma_class_q;
  logic [1:0] top_luma_class_q;
  logic       left_chroma_class_q;
  logic       top_chroma_class_q;

  logic [1:0] left_bs;
  logic [5:0] left_qp;
  logic       left_cb;
  logic       left_cr;
  logic [1:0] top_bs;
  logic [5:0] top_qp;
  logic       top_cb;
  logic       top_cr;

  edge_record_t        left_record;
  edge_record_t        top_record;
  logic [31:0][13:0]   borrowed;
  logic [31:0]         header_word;
  logic [31:0]         record_word;
  logic [3:0]          table_index;
  logic [15:0][23:0]   slot_table;
  logic [23:0]         table_entry;

  logic [QUEUE_DEPTH-1:0][29:0] queue;
  logic [2:0]          queue_write;
  logic [2:0]          queue_read;
  logic [2:0]          queue_count;
  logic                push;
  logic                pop;

  function automatic side_t side_of(logic [95:0] unit_fields, logic vertical);
    side_t side;
    side.intra = unit_fields[10];
    side.cbf_y = unit_fields[13];
    side.cbf_cb = unit_fields[14];
    side.cbf_cr = unit_fields[15];
    side.subblock = unit_fields[12];
    side.qp = unit_fields[21:16];
    side.size = vertical ? unit_fields[6:4] : unit_fields[9:7];
    side.pred = unit_fields[23:22];
    side.ref0 = unit_fields[27:24];
    side.ref1 = unit_fields[31:28];
    side.mv = unit_fields[95:32];
    side.offset = 4'd0;
    side.chroma_wide = 1'b0;
    return side;
  endfunction

  // Luma class of an edge. A subblock edge that is not a transform edge takes
  // its class from its distance to the edges of the Q transform block.
  function automatic logic [1:0] luma_class_of(side_t p, side_t q, logic transform, logic far_edge);
    logic [1:0] edge_class;
    logic [3:0] last;

    // the 12, 24 and 48 blocks of a subblock transform carry their size
    // rounded down: an offset past that size marks the wider block, and so
    // does a missing transform edge 8 samples on at 24 samples into a 32
    case (q.size)
      3'd3: last = q.offset >= 4'd2 ? 4'd2 : 4'd1;
      3'd4: last = q.offset >= 4'd4 ? 4'd5 : 4'd3;
      3'd5: last = q.offset >= 4'd8 || (q.offset == 4'd6 && !far_edge) ? 4'd11 : 4'd7;
      3'd6: last = 4'd15;
      default: last = 4'd0;
    endcase
    if (transform) begin
      if (p.size <= 3'd2 || q.size <= 3'd2) begin
        edge_class = 2'd0;
      end else if (p.size >= 3'd5 && q.size >= 3'd5 && !p.subblock && !q.subblock) begin
        edge_class = 2'd3;
      end else begin
        edge_class = 2'd2;
      end
    end else if (q.offset == 4'd1 || q.offset == last) begin
      edge_class = 2'd0;
    end else if (q.offset == 4'd2 || q.offset == last - 4'd1) begin
      edge_class = 2'd1;
    end else begin
      edge_class = 2'd2;
    end
    return edge_class;
  endfunction

  // issue
  assign header = beat < 9'(EDGE_BEAT_OWN);
  assign unit = 8'(beat - 9'(EDGE_BEAT_OWN));
  assign issue = window_valid && credit != 3'd0;
  assign cols4 = {window_cols8, 1'b0};
  assign rows4 = {window_rows8, 1'b0};
  assign unit_inside = {1'b0, unit[7:4]} < cols4 && {1'b0, unit[3:0]} < rows4;

  always_comb begin
    issue_beat.valid = issue;
    issue_beat.header = header;
    issue_beat.header_beat = beat[5:0];
    issue_beat.i = unit[3:0];
    issue_beat.j = unit[7:4];
    issue_beat.from_above = unit[3:0] == 4'd0;
    issue_beat.col = window_col;
    issue_beat.left_inside = unit_inside && (unit[7:4] != 4'd0 || !window_first_col);
    issue_beat.top_inside = unit_inside && (unit[3:0] != 4'd0 || !window_first_row);
    issue_beat.top_zero = unit[7:4] >= 4'd14 && !window_last_col;
    issue_beat.group_cols_inside = {1'b0, unit[7:6], 2'b11} < cols4;
    issue_beat.group_rows_inside = {1'b0, unit[3:2], 2'b11} < rows4;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (issue) begin
      beat <= beat + 9'd1;
      if (beat == 9'(EDGE_BEATS - 1)) begin
        beat <= '0;
      end
    end
  end

  assign window_read = issue && !header;
  assign window_addr = unit;
  assign window_release = issue && beat == 9'(EDGE_BEATS - 1);

  // above-line metadata: column 0 is read at header beat 2, clear of the
  // write-back of the window before, and column j + 1 half way down column j
  assign above_read = issue && !window_first_row
                      && (header ? beat == 9'(ABOVE_READ_BEAT) : unit[3:0] == 4'd8 && unit[7:4] != 4'd15);
  assign above_read_addr = {window_col, header ? 4'd0 : unit[7:4] + 4'd1};
  assign above_write = compare_beat.valid && !compare_beat.header && compare_beat.i == 4'd15;
  assign above_write_addr = {compare_beat.col, compare_beat.j};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      above_ce[b] = (above_read && above_read_addr[9:8] == 2'(b))
                    || (above_write && above_write_addr[9:8] == 2'(b));
      above_addr[b] = above_write ? above_write_addr[7:0] : above_read_addr[7:0];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_above
    dbf_sram_256x128 u_sram (
      .clk  (clk),
      .ce   (above_ce[b]),
      .we   (above_write),
      .addr (above_addr[b]),
      .wdata({27'd0, top_wide, top_offset, unit_q[95:0]}),
      .rdata(above_rdata[b])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_read_q <= 1'b0;
    end else begin
      above_read_q <= above_read;
    end
  end

  assign above_word = above_rdata[above_bank_q];

  always_ff @(posedge clk) begin
    if (above_read) begin
      above_bank_q <= above_read_addr[9:8];
    end
    if (above_read_q) begin
      above_unit <= above_word[100:0];
    end
  end

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_beat <= '0;
      compare_beat <= '0;
      record_beat <= '0;
    end else begin
      read_beat <= issue_beat;
      compare_beat <= read_beat;
      record_beat <= compare_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (read_beat.valid && !read_beat.header) begin
      unit_q <= window_rdata;
    end
  end

  // the units before the compared one in column-major order
  always_ff @(posedge clk) begin
    if (compare_beat.valid && !compare_beat.header) begin
      previous[0] <= left_q;
      previous_vertical <= {top_q.size, top_q.offset, top_q.chroma_wide};
      for (int k = 1; k < 16; k++) begin
        previous[k] <= previous[k-1];
      end
    end
  end

  // compare stage: left edge against the unit 16 back, top edge against
  // the unit before or the above line
  always_comb begin
    left_p = previous[15];
    if (compare_beat.from_above) begin
      top_p = side_of(above_unit[95:0], 1'b0);
      top_p.offset = above_unit[99:96];
      top_p.chroma_wide = above_unit[100];
    end else begin
      top_p = previous[0];
      top_p.size = previous_vertical.size;
      top_p.offset = previous_vertical.offset;
      top_p.chroma_wide = previous_vertical.chroma_wide;
    end

    // offset from the transform block's left or top edge, and a chroma
    // transform block of 8 or more, which is the whole CU with isp
    left_offset = unit_q[2] || !compare_beat.left_inside ? 4'd0 : left_p.offset + 4'd1;
    top_offset = unit_q[3] || !compare_beat.top_inside ? 4'd0 : top_p.offset + 4'd1;
    left_wide = unit_q[11] ? unit_q[96] && compare_beat.group_cols_inside : unit_q[6:4] >= 3'd4;
    top_wide = unit_q[11] ? unit_q[97] && compare_beat.group_rows_inside : unit_q[9:7] >= 3'd4;

    left_q = side_of(unit_q[95:0], 1'b1);
    left_q.offset = left_offset;
    left_q.chroma_wide = left_wide;
    top_q = side_of(unit_q[95:0], 1'b0);
    top_q.offset = top_offset;
    top_q.chroma_wide = top_wide;

    left_transform = unit_q[2];
    left_subblock = !compare_beat.j[0] && unit_q[12] && !unit_q[0];
    left_luma = compare_beat.left_inside && (left_transform || left_subblock);
    left_chroma = left_luma && left_transform && compare_beat.j[1:0] == 2'd0 && (unit_q[0] || !unit_q[11]);

    top_transform = unit_q[3];
    top_subblock = !compare_beat.i[0] && unit_q[12] && !unit_q[1];
    top_luma = compare_beat.top_inside && (top_transform || top_subblock);
    top_chroma = top_luma && top_transform && compare_beat.i[1:0] == 2'd0 && (unit_q[1] || !unit_q[11]);

    left_luma_class = luma_class_of(left_p, left_q, left_transform, unit_q[98]);
    top_luma_class = luma_class_of(top_p, top_q, top_transform, unit_q[99]);
    left_chroma_class = left_chroma && left_p.chroma_wide && left_q.chroma_wide;
    top_chroma_class = top_chroma && top_p.chroma_wide && top_q.chroma_wide;
  end

  always_ff @(posedge clk) begin
    left_luma_class_q <= left_luma_class;
    top_luma_class_q <= top_luma_class;
    left_chroma_class_q <= left_chroma_class;
    top_chroma_class_q <= top_chroma_class;
  end

  dbf_bs u_left_bs (
    .clk           (clk),
    .p_intra       (left_p.intra),
    .p_cbf_y       (left_p.cbf_y),
    .p_cbf_cb      (left_p.cbf_cb),
    .p_cbf_cr      (left_p.cbf_cr),
    .p_qp          (left_p.qp),
    .p_pred        (left_p.pred),
    .p_ref0        (left_p.ref0),
    .p_ref1        (left_p.ref1),
    .p_mv          (left_p.mv),
    .q_intra       (left_q.intra),
    .q_cbf_y       (left_q.cbf_y),
    .q_cbf_cb      (left_q.cbf_cb),
    .q_cbf_cr      (left_q.cbf_cr),
    .q_qp          (left_q.qp),
    .q_pred        (left_q.pred),
    .q_ref0        (left_q.ref0),
    .q_ref1        (left_q.ref1),
    .q_mv          (left_q.mv),
    .luma_edge     (left_luma),
    .transform_edge(left_transform),
    .prediction_edge(unit_q[0] || left_subblock),
    .chroma_edge   (left_chroma),
    .chroma_wide   (left_chroma_class),
    .bs            (left_bs),
    .qp            (left_qp),
    .cb            (left_cb),
    .cr            (left_cr)
  );

  dbf_bs u_top_bs (
    .clk           (clk),
    .p_intra       (top_p.intra),
    .p_cbf_y       (top_p.cbf_y),
    .p_cbf_cb      (top_p.cbf_cb),
    .p_cbf_cr      (top_p.cbf_cr),
    .p_qp          (top_p.qp),
    .p_pred        (top_p.pred),
    .p_ref0        (top_p.ref0),
    .p_ref1        (top_p.ref1),
    .p_mv          (top_p.mv),
    .q_intra       (top_q.intra),
    .q_cbf_y       (top_q.cbf_y),
    .q_cbf_cb      (top_q.cbf_cb),
    .q_cbf_cr      (top_q.cbf_cr),
    .q_qp          (top_q.qp),
    .q_pred        (top_q.pred),
    .q_ref0        (top_q.ref0),
    .q_ref1        (top_q.ref1),
    .q_mv          (top_q.mv),
    .luma_edge     (top_luma),
    .transform_edge(top_transform),
    .prediction_edge(unit_q[1] || top_subblock),
    .chroma_edge   (top_chroma),
    .chroma_wide   (top_chroma_class),
    .bs            (top_bs),
    .qp            (top_qp),
    .cb            (top_cb),
    .cr            (top_cr)
  );

  // record stage, zero where nothing is filtered
  always_comb begin
    left_record = '0;
    top_record = '0;
    if (left_bs != 2'd0 || left_cb || left_cr) begin
      left_record.bs = left_bs;
      left_record.qp = left_qp;
      left_record.luma_class = left_luma_class_q;
      left_record.chroma_class = left_chroma_class_q;
      left_record.cb = left_cb;
      left_record.cr = left_cr;
    end
    if (top_bs != 2'd0 || top_cb || top_cr) begin
      top_record.bs = top_bs;
      top_record.qp = top_qp;
      top_record.luma_class = top_luma_class_q;
      top_record.chroma_class = top_chroma_class_q;
      top_record.cb = top_cb;
      top_record.cr = top_cr;
    end
  end

  assign record_word = {2'b00, record_beat.top_zero ? 14'd0 : 14'(top_record), 2'b00, 14'(left_record)};

  // top-edge records of columns 14 and 15, sent with the next window
  always_ff @(posedge clk) begin
    if (record_beat.valid && (record_beat.header ? record_beat.header_beat >= 6'(EDGE_BEAT_BORROWED)
                                                 : record_beat.j >= 4'd14)) begin
      for (int k = 0; k < 31; k++) begin
        borrowed[k] <= borrowed[k+1];
      end
      borrowed[31] <= 14'(top_record);
    end
  end

  // descriptor, configuration and borrowed beats
  assign table_index = 4'(record_beat.header_beat - 6'(EDGE_BEAT_CQP_TABLE));
  assign slot_table = slot_cqp[window_slot];
  assign table_entry = slot_table[table_index];

  always_comb begin
    if (record_beat.header_beat == 6'(EDGE_BEAT_DESC)) begin
      header_word = {17'd0, slot_disable[window_slot], window_rows8, window_cols8,
                     window_last_row, window_first_row, window_last_col, window_first_col};
    end else if (record_beat.header_beat == 6'(EDGE_BEAT_OFFSETS)) begin
      header_word = {8'd0, slot_offsets[window_slot]};
    end else if (record_beat.header_beat == 6'(EDGE_BEAT_CQP_OFFSETS)) begin
      header_word = {18'd0, slot_qp_offsets[window_slot]};
    end else if (record_beat.header_beat < 6'(EDGE_BEAT_BORROWED)) begin
      header_word = {2'b00, table_entry[23:18], 2'b00, table_entry[17:12],
                     2'b00, table_entry[11:6], 2'b00, table_entry[5:0]};
    end else begin
      header_word = {2'b00, window_first_col ? 14'd0 : borrowed[0], 16'd0};
    end
  end

  // output queue
  assign push = record_beat.valid;
  assign pop = edge_valid && edge_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_write] <= record_beat.header ? header_word[29:0] : record_word[29:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      credit <= 3'(QUEUE_DEPTH);
    end else begin
      if (push) begin
        queue_write <= queue_write == 3'(QUEUE_DEPTH - 1) ? 3'd0 : queue_write + 3'd1;
      end
      if (pop) begin
        queue_read <= queue_read == 3'(QUEUE_DEPTH - 1) ? 3'd0 : queue_read + 3'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(pop);
      credit <= credit + 3'(pop) - 3'(issue);
    end
  end

  assign edge_valid = queue_count != 3'd0;
  assign edge_data = {2'b00, queue[queue_read]};

endmodule
