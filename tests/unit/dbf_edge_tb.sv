`timescale 1ps/1ps

module dbf_edge_tb;

  localparam int CLK_PS = 943;
  localparam int REG_CLK_PS = 4000;
  localparam int MAX_META = 1 << 16;
  localparam int MAX_WRITES = 1024;
  localparam int MAX_WINDOWS = 1024;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_pin_n = 1'b1;
  logic reg_rst_pin_n = 1'b1;
  logic started = 1'b0;
  logic rst_n;
  logic bridge_rst_n;
  logic reg_bridge_rst_n;

  always #(CLK_PS / 2) clk = !clk;
  always #(REG_CLK_PS / 2) reg_clk = !reg_clk;

  dbf_reset_sync u_rst_sync (
    .clk        (clk),
    .async_rst_n(rst_pin_n),
    .sync_rst_n (rst_n)
  );

  dbf_reset_sync u_bridge_rst_sync (
    .clk        (clk),
    .async_rst_n(rst_pin_n && reg_rst_pin_n),
    .sync_rst_n (bridge_rst_n)
  );

  dbf_reset_sync u_reg_bridge_rst_sync (
    .clk        (reg_clk),
    .async_rst_n(rst_pin_n && reg_rst_pin_n),
    .sync_rst_n (reg_bridge_rst_n)
  );

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        window_done = 1'b0;
  logic        picture_done = 1'b0;
  logic [3:0]  filter_clear;

  logic        picture_start;
  logic        picture_slot_free;
  logic        newest_slot;
  logic [1:0][12:0] slot_width;
  logic [1:0][12:0] slot_height;
  logic [1:0][2:0]  slot_disable;
  logic [1:0][23:0] slot_offsets;
  logic [1:0][13:0] slot_qp_offsets;
  logic [1:0][15:0][23:0] slot_cqp;

  logic         meta_in_valid = 1'b0;
  logic         meta_in_ready;
  logic [127:0] meta_in_data = '0;

  logic        window_valid;
  logic        window_slot;
  logic [5:0]  window_col;
  logic        window_first_col;
  logic        window_last_col;
  logic        window_first_row;
  logic        window_last_row;
  logic [3:0]  window_cols8;
  logic [3:0]  window_rows8;
  logic        window_read;
  logic [7:0]  window_addr;
  logic [99:0] window_rdata;
  logic        window_release;

  logic        edge_valid;
  logic        edge_ready = 1'b0;
  logic [31:0] edge_data;

  dbf_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .bridge_rst_n     (bridge_rst_n),
    .reg_clk          (reg_clk),
    .reg_bridge_rst_n (reg_bridge_rst_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .window_done      (window_done),
    .picture_done     (picture_done),
    .busy             (1'b0),
    .filter_last      (64'd0),
    .filter_max       (64'd0),
    .filter_clear     (filter_clear),
    .picture_start    (picture_start),
    .picture_slot_free(picture_slot_free),
    .newest_slot      (newest_slot),
    .slot_width       (slot_width),
    .slot_height      (slot_height),
    .slot_disable     (slot_disable),
    .slot_offsets     (slot_offsets),
    .slot_qp_offsets  (slot_qp_offsets),
    .slot_cqp         (slot_cqp)
  );

  dbf_meta_in u_meta_in (
    .clk              (clk),
    .rst_n            (rst_n),
    .meta_in_valid    (meta_in_valid),
    .meta_in_ready    (meta_in_ready),
    .meta_in_data     (meta_in_data),
    .picture_start    (picture_start),
    .picture_slot_free(picture_slot_free),
    .newest_slot      (newest_slot),
    .slot_width       (slot_width),
    .slot_height      (slot_height),
    .window_valid     (window_valid),
    .window_slot      (window_slot),
    .window_col       (window_col),
    .window_first_col (window_first_col),
    .window_last_col  (window_last_col),
    .window_first_row (window_first_row),
    .window_last_row  (window_last_row),
    .window_cols8     (window_cols8),
    .window_rows8     (window_rows8),
    .window_read      (window_read),
    .window_addr      (window_addr),
    .window_rdata     (window_rdata),
    .window_release   (window_release)
  );

  dbf_edge u_edge (
    .clk             (clk),
    .rst_n           (rst_n),
    .window_valid    (window_valid),
    .window_slot     (window_slot),
    .window_col      (window_col),
    .window_first_col(window_first_col),
    .window_last_col (window_last_col),
    .window_first_row(window_first_row),
    .window_last_row (window_last_row),
    .window_cols8    (window_cols8),
    .window_rows8    (window_rows8),
    .window_read     (window_read),
    .window_addr     (window_addr),
    .window_rdata    (window_rdata),
    .window_release  (window_release),
    .slot_disable    (slot_disable),
    .slot_offsets    (slot_offsets),
    .slot_qp_offsets (slot_qp_offsets),
    .slot_cqp        (slot_cqp),
    .edge_valid      (edge_valid),
    .edge_ready      (edge_ready),
    .edge_data       (edge_data)
  );

  // case data
  string       case_dir;
  string       vector_dir;
  string       case_name;
  int          seed;
  int          random_state;
  int          valid_percent;
  int          ready_percent;
  logic [127:0] meta_words [MAX_META];
  logic [79:0] write_lines [MAX_WRITES];
  logic [31:0] window_table [MAX_WINDOWS + 1];
  logic [31:0] expected [307];
  logic [31:0] lengths [MAX_WINDOWS + 6];
  int          meta_count;
  int          write_count;
  int          window_count;
  int          picture_count;
  int          picture_first_window [MAX_WINDOWS];
  int          picture_last_window [MAX_WINDOWS];

  int failures = 0;
  int checks = 0;

  task automatic fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL %s: %s at %0t", case_name, message, $time);
    end
  endtask

  // register master
  int writes_done = 0;
  int meta_accepted = 0;
  logic [31:0] read_value;

  task automatic reg_access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int cycles;
    reg_req <= 1'b1;
    reg_we <= we;
    reg_addr <= addr;
    reg_wdata <= wdata;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (!reg_ack && cycles < 100);
    if (!reg_ack) begin
      fail($sformatf("no acknowledge for address %h", addr));
    end
    rdata = reg_rdata;
    reg_req <= 1'b0;
    @(posedge reg_clk);
  endtask

  // the write of line k applies to pictures that start at or after its beat
  initial begin
    logic [31:0] unused;
    wait (started);
    for (int k = 0; k < write_count; k++) begin
      while (meta_accepted < int'(write_lines[k][79:48])) begin
        @(posedge reg_clk);
      end
      @(posedge reg_clk);
      reg_access(1'b1, write_lines[k][47:32], write_lines[k][31:0], unused);
      writes_done = k + 1;
    end
  end

  // metadata driver
  int meta_next = 0;

  function automatic int writes_before(int beat);
    int count = 0;
    for (int k = 0; k < write_count; k++) begin
      if (int'(write_lines[k][79:48]) <= beat) begin
        count = k + 1;
      end
    end
    return count;
  endfunction

  always @(posedge clk) begin
    if (meta_in_valid && meta_in_ready) begin
      meta_accepted <= meta_accepted + 1;
      meta_next = meta_next + 1;
    end
    if (started && meta_next < meta_count && writes_done >= writes_before(meta_next)
        && $urandom_range(99) < valid_percent) begin
      meta_in_valid <= 1'b1;
      meta_in_data <= meta_words[meta_next];
    end else if (!(meta_in_valid && !meta_in_ready)) begin
      meta_in_valid <= 1'b0;
    end
  end

  // open pictures seen from outside
  int open_pictures = 0;
  int third_picture_stalls = 0;
  int done_delay;
  int first_beat_cycle = 0;
  int last_beat_cycle = 0;
  int picture_started = 0;

  always @(posedge clk) begin
    if (picture_start) begin
      if (meta_accepted != 256 * picture_first_window[picture_started]) begin
        fail($sformatf("picture start at beat %0d", meta_accepted));
      end
      if (open_pictures >= 2) begin
        fail("third picture opened");
      end
      picture_started++;
    end
    open_pictures <= open_pictures + int'(picture_start) - int'(picture_done);
    if (meta_in_valid && !meta_in_ready && open_pictures == 2 && u_meta_in.at_picture_start) begin
      third_picture_stalls++;
    end
  end

  // single-ported macros: a read and a write never meet on one macro
  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (u_meta_in.bank_we[b] && u_meta_in.window_read && u_meta_in.read_bank == 1'(b)) begin
        fail($sformatf("metadata bank %0d read and written in one cycle", b));
      end
    end
    if (u_edge.above_read && u_edge.above_write) begin
      fail("above-line metadata read and written in one cycle");
    end
  end

  // edge stream checker
  int window_index = 0;
  int beat_index = 0;
  int done_due [$];
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    edge_ready <= $urandom_range(99) < ready_percent;
    window_done <= 1'b0;
    picture_done <= 1'b0;
    if (done_due.size() > 0 && done_due[0] <= cycle) begin
      void'(done_due.pop_front());
      picture_done <= 1'b1;
    end
    if (edge_valid && edge_ready) begin
      if (window_index >= window_count) begin
        fail("edge beat after the last window");
      end else begin
        if (beat_index == 0) begin
          $readmemh($sformatf("%s/w%03d_edge.hex", vector_dir, window_index), expected);
        end
        checks++;
        if (checks == 1) begin
          first_beat_cycle = cycle;
        end
        last_beat_cycle = cycle;
        if (edge_data !== expected[beat_index]) begin
          fail($sformatf("window %0d beat %0d: %h, expected %h", window_index, beat_index,
                         edge_data, expected[beat_index]));
        end
        beat_index++;
        if (beat_index == 307) begin
          window_done <= 1'b1;
          for (int p = 0; p < picture_count; p++) begin
            if (picture_last_window[p] == window_index) begin
              done_due.push_back(cycle + $urandom_range(done_delay));
            end
          end
          beat_index = 0;
          window_index++;
        end
      end
    end
  end

  initial begin
    int file;
    int timeout;
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("FAIL: no +case");
      $finish;
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "vectors";
    end
    vector_dir = {vector_dir, "/", case_name};
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("valid=%d", valid_percent)) begin
      valid_percent = 90;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 90;
    end
    if (!$value$plusargs("done_delay=%d", done_delay)) begin
      done_delay = 1500;
    end
    random_state = seed;
    void'($urandom(random_state));

    $readmemh({case_dir, "/", case_name, ".len"}, lengths);
    $readmemh({case_dir, "/", case_name, ".meta"}, meta_words, 0, int'(lengths[2]) - 1);
    $readmemh({case_dir, "/", case_name, ".reg"}, write_lines, 0, int'(lengths[0]));
    $readmemh({vector_dir, "/windows.hex"}, window_table);
    meta_count = int'(lengths[2]);
    write_count = int'(lengths[0]);
    if (write_lines[write_count][79:48] != 32'hffff_ffff) begin
      $display("FAIL %s: register file without its end line", case_name);
      $finish;
    end
    window_count = int'(window_table[0]);
    picture_count = 0;
    for (int w = 0; w < window_count; w++) begin
      int picture;
      picture = int'(window_table[w + 1][31:24]);
      if (picture == picture_count) begin
        picture_first_window[picture] = w;
        picture_count++;
      end
      picture_last_window[picture] = w;
    end
    if (meta_count != 256 * window_count || window_count == 0) begin
      $display("FAIL %s: %0d metadata beats for %0d windows", case_name, meta_count, window_count);
      $finish;
    end

    rst_pin_n = 1'b0;
    reg_rst_pin_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    rst_pin_n = 1'b1;
    reg_rst_pin_n = 1'b1;
    wait (rst_n && reg_bridge_rst_n);
    started = 1'b1;

    timeout = 0;
    while ((window_index < window_count || done_due.size() > 0 || picture_done) && timeout < 400 * meta_count) begin
      @(posedge clk);
      timeout++;
    end
    if (window_index < window_count) begin
      fail($sformatf("stopped at window %0d beat %0d", window_index, beat_index));
    end
    repeat (10) @(posedge reg_clk);

    reg_access(1'b0, 16'h0104, 32'd0, read_value);
    if (read_value != 32'(picture_count)) begin
      fail($sformatf("PICTURES %0d", read_value));
    end
    reg_access(1'b0, 16'h0108, 32'd0, read_value);
    if (read_value != 32'(window_count)) begin
      fail($sformatf("WINDOWS %0d", read_value));
    end
    reg_access(1'b0, 16'h0100, 32'd0, read_value);
    if (read_value != 32'd0) begin
      fail($sformatf("STATUS %h", read_value));
    end

    $display("%s: %0d windows, %0d pictures, %0d beats checked, %0d failures",
             case_name, window_count, picture_count, checks, failures);
    $display("%s: %0d cycles from the first to the last edge beat, %0d cycles stalled at a third picture",
             case_name, last_beat_cycle - first_beat_cycle, third_picture_stalls);
    if (failures == 0) begin
      $display("PASS %s", case_name);
    end else begin
      $display("FAIL %s", case_name);
    end
    $finish;
  end

endmodule
