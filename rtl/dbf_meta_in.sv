module dbf_meta_in (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             meta_in_valid,
  output logic             meta_in_ready,
  input  logic [127:0]     meta_in_data,

  output logic             picture_start,
  input  logic             picture_slot_free,
  input  logic             newest_slot,
  input  logic [1:0][12:0] slot_width,
  input  logic [1:0][12:0] slot_height,

  output logic             window_valid,
  output logic             window_slot,
  output logic [5:0]       window_col,
  output logic             window_first_col,
  output logic             window_last_col,
  output logic             window_first_row,
  output logic             window_last_row,
  output logic [3:0]       window_cols8,
  output logic [3:0]       window_rows8,
  input  logic             window_read,
  input  logic [7:0]       window_addr,
  output logic [99:0]      window_rdata,
  input  logic             window_release
);

  logic        accept;
  logic        at_picture_start;
  logic [7:0]  unit;
  logic [5:0]  col;
  logic [5:0]  row;
  logic        window_end;
  logic        last_col;
  logic        last_row;
  logic [3:0]  cols8;
  logic [3:0]  rows8;
  logic [5:0]  next_col;
  logic [5:0]  next_row;
  logic [12:0] width;
  logic [12:0] height;
  logic [9:0]  cols8_left;
  logic [9:0]  rows8_left;

  logic        write_bank;
  logic        read_bank;
  logic [1:0]  full;

  logic        pending;
  logic        pending_bank;
  logic        pending_last;
  logic [7:0]  pending_addr;
  logic [95:0] pending_data;

  logic [1:0]       desc_slot;
  logic [1:0][5:0]  desc_col;
  logic [1:0]       desc_first_col;
  logic [1:0]       desc_last_col;
  logic [1:0]       desc_first_row;
  logic [1:0]       desc_last_row;
  logic [1:0][3:0]  desc_cols8;
  logic [1:0][3:0]  desc_rows8;

  logic [1:0]        bank_ce;
  logic [1:0]        bank_we;
  logic [1:0][7:0]   bank_addr;
  logic [1:0][127:0] bank_rdata;
  logic              rdata_bank;
  logic [127:0]      read_word;

  logic [1:0][63:0]      whole_row;
  logic [1:0][63:0]      whole_column;
  logic [63:0]           read_rows;
  logic [63:0]           read_columns;
  logic [3:0]            pending_row;
  logic [3:0]            pending_column;
  logic [1:0]            whole_q;

  logic [1:0][3:0]       far_head;
  logic [3:0]            read_far;
  logic [3:0]            read_row;
  logic [3:0]            read_column;
  logic                  far_left;
  logic                  far_top;
  logic [1:0]            far_q;

  assign meta_in_ready = !full[write_bank] && (!at_picture_start || picture_slot_free);
  assign accept = meta_in_valid && meta_in_ready;
  assign picture_start = accept && at_picture_start;

  // window position, registered a window ahead of its use so that the late
  // meta_in_valid only enables flops
  assign width = slot_width[newest_slot];
  assign height = slot_height[newest_slot];
  assign cols8_left = width[12:3] - {1'b0, col, 3'b000};
  assign rows8_left = height[12:3] - {1'b0, row, 3'b000};

  always_ff @(posedge clk) begin
    last_col <= {7'({1'b0, col} + 7'd1), 6'd0} >= width;
    last_row <= {7'({1'b0, row} + 7'd1), 6'd0} >= height;
    cols8 <= cols8_left[3:0];
    rows8 <= rows8_left[3:0];
    next_col <= col + 6'd1;
    next_row <= row + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_picture_start <= 1'b1;
      unit <= '0;
      window_end <= 1'b0;
      col <= '0;
      row <= '0;
    end else if (accept) begin
      at_picture_start <= window_end && last_col && last_row;
      unit <= unit + 8'd1;
      window_end <= unit == 8'd254;
      if (window_end) begin
        col <= last_col ? 6'd0 : next_col;
        if (last_col) begin
          row <= last_row ? 6'd0 : next_row;
        end
      end
    end
  end

  // window descriptor, taken with the last beat
  always_ff @(posedge clk) begin
    if (accept && window_end) begin
      desc_slot[write_bank] <= newest_slot;
      desc_col[write_bank] <= col;
      desc_first_col[write_bank] <= col == 6'd0;
      desc_last_col[write_bank] <= last_col;
      desc_first_row[write_bank] <= row == 6'd0;
      desc_last_row[write_bank] <= last_row;
      desc_cols8[write_bank] <= last_col ? cols8 : 4'd8;
      desc_rows8[write_bank] <= last_row ? rows8 : 4'd8;
    end
  end

  // write stage, units stored column-major
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= accept;
    end
  end

  // These load every cycle and are read only while pending, one cycle after
  // an accept, so that meta_in_valid reaches no enable of the 96-bit word.
  always_ff @(posedge clk) begin
    pending_bank <= write_bank;
    pending_last <= window_end;
    pending_addr <= {unit[3:0], unit[7:4]};
    pending_data <= meta_in_data[95:0];
  end

  // bank state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      read_bank <= 1'b0;
      full <= '0;
    end else begin
      if (accept && window_end) begin
        write_bank <= !write_bank;
      end
      if (pending && pending_last) begin
        full[pending_bank] <= 1'b1;
      end
      if (window_release) begin
        full[read_bank] <= 1'b0;
        read_bank <= !read_bank;
      end
    end
  end

  // a bank is written only while it is not full and read only while it is
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_we[b] = pending && pending_bank == 1'(b);
      bank_ce[b] = bank_we[b] || (window_read && read_bank == 1'(b));
      bank_addr[b] = bank_we[b] ? pending_addr : window_addr;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    dbf_sram_256x128 u_sram (
      .clk  (clk),
      .ce   (bank_ce[b]),
      .we   (bank_we[b]),
      .addr (bank_addr[b]),
      .wdata({32'd0, pending_data}),
      .rdata(bank_rdata[b])
    );
  end

  // groups of four units with no CU boundary after the first
  assign pending_row = pending_addr[3:0];
  assign pending_column = pending_addr[7:4];

  for (genvar b = 0; b < 2; b++) begin : g_whole
    logic [63:0] row_bits;
    logic [63:0] column_bits;

    always_ff @(posedge clk) begin
      if (pending && pending_bank == 1'(b)) begin
        if (pending_column[1:0] == 2'd0) begin
          row_bits[{pending_row, pending_column[3:2]}] <= 1'b1;
        end else if (pending_data[0]) begin
          row_bits[{pending_row, pending_column[3:2]}] <= 1'b0;
        end
        if (pending_row[1:0] == 2'd0) begin
          column_bits[{pending_row[3:2], pending_column}] <= 1'b1;
        end else if (pending_data[1]) begin
          column_bits[{pending_row[3:2], pending_column}] <= 1'b0;
        end
      end
    end

    assign whole_row[b] = row_bits;
    assign whole_column[b] = column_bits;
  end

  // transform edges at unit columns 8 and 12 of each row and at unit rows 8
  // and 12 of each column, queued in the order in which the edge unit reads
  // columns 6 and 10 and rows 6 and 10: a subblock edge 24 samples into a
  // block of rounded-down size 32 needs the edge 8 samples on to tell a 48
  // block from a 32 one
  for (genvar b = 0; b < 2; b++) begin : g_far
    logic [3:0][15:0] queue;
    logic [3:0]       write_shift;
    logic [3:0]       read_shift;
    logic [3:0]       write_bit;

    assign write_shift = pending && pending_bank == 1'(b)
                         ? {pending_row == 4'd12, pending_row == 4'd8, pending_column == 4'd12, pending_column == 4'd8}
                         : 4'd0;
    assign write_bit = {pending_data[3], pending_data[3], pending_data[2], pending_data[2]};
    assign read_shift = window_read && read_bank == 1'(b)
                        ? {read_row == 4'd10, read_row == 4'd6, read_column == 4'd10, read_column == 4'd6}
                        : 4'd0;

    for (genvar k = 0; k < 4; k++) begin : g_queue
      always_ff @(posedge clk) begin
        if (write_shift[k] || read_shift[k]) begin
          queue[k] <= {write_shift[k] ? write_bit[k] : queue[k][0], queue[k][15:1]};
        end
      end
    end

    assign far_head[b] = {queue[3][0], queue[2][0], queue[1][0], queue[0][0]};
  end

  assign read_far = far_head[read_bank];
  assign read_row = window_addr[3:0];
  assign read_column = window_addr[7:4];

  // the window's right and bottom edges count as transform edges
  always_comb begin
    far_left = read_column == 4'd6 ? read_far[0] : read_column == 4'd10 ? read_far[1] : 1'b1;
    if ({1'b0, read_column} + 5'd2 >= {window_cols8, 1'b0}) begin
      far_left = 1'b1;
    end
    far_top = read_row == 4'd6 ? read_far[2] : read_row == 4'd10 ? read_far[3] : 1'b1;
    if ({1'b0, read_row} + 5'd2 >= {window_rows8, 1'b0}) begin
      far_top = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (window_read) begin
      far_q <= {far_top, far_left};
    end
  end

  assign read_rows = read_bank ? whole_row[1] : whole_row[0];
  assign read_columns = read_bank ? whole_column[1] : whole_column[0];

  always_ff @(posedge clk) begin
    if (window_read) begin
      whole_q <= {read_columns[{window_addr[3:2], window_addr[7:4]}],
                  read_rows[{window_addr[3:0], window_addr[7:6]}]};
    end
  end

  // the read bank may flip at a release, so the data takes the bank of its read
  always_ff @(posedge clk) begin
    if (window_read) begin
      rdata_bank <= read_bank;
    end
  end

  assign read_word = bank_rdata[rdata_bank];
  assign window_rdata = {far_q, whole_q, read_word[95:0]};

  // descriptor of the window being read
  assign window_valid = full[read_bank];
  assign window_slot = desc_slot[read_bank];
  assign window_col = desc_col[read_bank];
  assign window_first_col = desc_first_col[read_bank];
  assign window_last_col = desc_last_col[read_bank];
  assign window_first_row = desc_first_row[read_bank];
  assign window_last_row = desc_last_row[read_bank];
  assign window_cols8 = desc_cols8[read_bank];
  assign window_rows8 = desc_rows8[read_bank];

endmodule
