module weta_dbf_tb;

  localparam int PIX_DEPTH = 1 << 16;
  localparam int META_DEPTH = 1 << 17;
  localparam int OUT_DEPTH = 1 << 16;
  localparam int WINDOW_DEPTH = 1 << 12;
  localparam int PICTURE_DEPTH = 1 << 8;
  localparam int WRITE_DEPTH = 1 << 12;
  localparam int CASE_DEPTH = 16;
  localparam int LEN_DEPTH = WINDOW_DEPTH + 8;

  localparam logic [31:0] ID_VALUE = 32'h5744_4246;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_PIC_SIZE = 16'h0004;
  localparam logic [15:0] ADDR_DISABLE = 16'h0008;
  localparam logic [15:0] ADDR_LUMA_OFFSET = 16'h000C;
  localparam logic [15:0] ADDR_CB_OFFSET = 16'h0010;
  localparam logic [15:0] ADDR_CR_OFFSET = 16'h0014;
  localparam logic [15:0] ADDR_CQP_TABLE = 16'h0040;
  localparam logic [15:0] ADDR_STATUS = 16'h0100;
  localparam logic [15:0] ADDR_PICTURES = 16'h0104;
  localparam logic [15:0] ADDR_WINDOWS = 16'h0108;
  localparam logic [15:0] ADDR_FILTER_LAST = 16'h0110;
  localparam logic [15:0] ADDR_FILTER_MAX = 16'h0120;

  localparam int STALL_CYCLES = 50_000;
  localparam int WINDOW_CYCLES_MAX = 600;
  localparam int ACCESS_CYCLES_MAX = 12;
  localparam int SHOWN_MISMATCHES = 8;
  localparam int SHOWN_PROTOCOL_ERRORS = 8;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic pix_in_valid = 1'b0;
  logic pix_in_ready;
  logic [319:0] pix_in_data = '0;
  logic meta_in_valid = 1'b0;
  logic meta_in_ready;
  logic [127:0] meta_in_data = '0;
  logic pix_out_valid;
  logic pix_out_ready = 1'b0;
  logic [319:0] pix_out_data;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  weta_dbf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .pix_in_valid  (pix_in_valid),
    .pix_in_ready  (pix_in_ready),
    .pix_in_data   (pix_in_data),
    .meta_in_valid (meta_in_valid),
    .meta_in_ready (meta_in_ready),
    .meta_in_data  (meta_in_data),
    .pix_out_valid (pix_out_valid),
    .pix_out_ready (pix_out_ready),
    .pix_out_data  (pix_out_data),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  real period_ns = 0.943;
  real clk_high_ns = 0.471;
  real clk_low_ns = 0.472;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // reg_clk starts on its own phase, and the two periods keep the edges drifting
  initial begin
    #(1.37);
    forever begin
      #(2.0) reg_clk = ~reg_clk;
    end
  end

  // case storage
  logic [319:0] pix_mem [PIX_DEPTH];
  logic [127:0] meta_mem [META_DEPTH];
  logic [319:0] out_mem [OUT_DEPTH];
  logic [79:0] reg_line [WRITE_DEPTH];
  logic [31:0] len_word [LEN_DEPTH];

  string case_dir = "tests/cases";
  string case_name [CASE_DEPTH];
  int case_count = 0;
  int pix_total = 0;
  int meta_total = 0;
  int out_total = 0;
  int window_total = 0;
  int picture_total = 0;
  int write_total = 0;
  int load_errors = 0;

  int write_beat [WRITE_DEPTH];
  logic [15:0] write_addr [WRITE_DEPTH];
  logic [31:0] write_data [WRITE_DEPTH];

  int picture_width [PICTURE_DEPTH];
  int picture_height [PICTURE_DEPTH];
  int picture_first_meta [PICTURE_DEPTH];
  int picture_case [PICTURE_DEPTH];

  int window_end [WINDOW_DEPTH];
  int window_picture [WINDOW_DEPTH];
  int window_row [WINDOW_DEPTH];
  int window_col [WINDOW_DEPTH];
  int window_luma_x [WINDOW_DEPTH];
  int window_luma_y [WINDOW_DEPTH];
  int window_luma_cols [WINDOW_DEPTH];
  int window_luma_rows [WINDOW_DEPTH];
  int window_chroma_x [WINDOW_DEPTH];
  int window_chroma_y [WINDOW_DEPTH];
  int window_chroma_cols [WINDOW_DEPTH];
  int window_chroma_rows [WINDOW_DEPTH];
  bit window_interior [WINDOW_DEPTH];
  bit window_closes_picture [WINDOW_DEPTH];
  longint window_end_cycle [WINDOW_DEPTH];
  longint window_in_cycle [WINDOW_DEPTH];

  // register values as the bench has written them, indexed by address[7:2]
  logic [31:0] live_config [64];
  logic [31:0] plan_config [64];

  // stream control, written by the test program
  logic stream_hold = 1'b1;
  logic hold_offer = 1'b0;
  logic traffic_random = 1'b0;
  logic out_stall = 1'b0;
  int out_every = 0;
  logic values_free = 1'b0;
  logic meta_pause = 1'b0;
  logic meta_one_ahead = 1'b0;
  logic [31:0] seed = 32'd1;
  logic sequence_running = 1'b0;
  logic sequence_abort = 1'b0;
  int write_done = 0;

  // counters kept by the stream processes
  longint cycle = 0;
  int rst_edges = 0;
  int reg_rst_edges = 0;
  logic armed = 1'b0;
  int pix_accepted = 0;
  int meta_accepted = 0;
  int out_accepted = 0;
  int out_window = 0;
  int windows_since_reset = 0;
  longint phase_bound = 0;
  longint interior_phase_bound = 0;
  int interior_ended [4] = '{0, 0, 0, 0};
  bit interior_since_reset = 1'b0;
  int pictures_since_reset = 0;
  longint beats_checked = 0;
  longint windows_checked = 0;
  int mismatches = 0;
  int case_mismatches [string];
  int protocol_errors = 0;
  int register_errors = 0;
  int test_errors = 0;
  longint cycle_limit = 64'd4_000_000;
  int quiet_cycles = 0;
  int accesses = 0;
  int access_cycles_min = 1000;
  int access_cycles_max = 0;
  string test_name = "workload";

  // helpers

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int input_rate(input logic [2:0] pick);
    case (pick)
      3'd0: return 256;
      3'd1: return 240;
      3'd2: return 160;
      3'd3: return 96;
      3'd4: return 256;
      3'd5: return 32;
      3'd6: return 200;
      default: return 0;
    endcase
  endfunction

  function automatic int output_rate(input logic [2:0] pick);
    case (pick)
      3'd0: return 256;
      3'd1: return 192;
      3'd2: return 128;
      3'd3: return 48;
      3'd4: return 256;
      3'd5: return 8;
      3'd6: return 224;
      default: return 160;
    endcase
  endfunction

  function automatic bit is_config(input logic [15:0] address);
    return address == ADDR_PIC_SIZE || address == ADDR_DISABLE || address == ADDR_LUMA_OFFSET
        || address == ADDR_CB_OFFSET || address == ADDR_CR_OFFSET
        || (address >= ADDR_CQP_TABLE && address <= 16'h007C && address[1:0] == 2'd0);
  endfunction

  function automatic logic [31:0] config_mask(input logic [15:0] address);
    if (address == ADDR_PIC_SIZE) return 32'h1FFF_1FFF;
    if (address == ADDR_DISABLE) return 32'h0000_0007;
    if (address == ADDR_LUMA_OFFSET) return 32'h0000_00FF;
    if (address == ADDR_CB_OFFSET || address == ADDR_CR_OFFSET) return 32'h003F_00FF;
    if (is_config(address)) return 32'h3F3F_3F3F;
    return 32'h0;
  endfunction

  function automatic logic [31:0] config_reset(input logic [15:0] address);
    logic [7:0] entry;
    if (address == ADDR_PIC_SIZE) return 32'h0040_0040;
    if (address >= ADDR_CQP_TABLE && address <= 16'h007C) begin
      entry = 8'((address - ADDR_CQP_TABLE) >> 2) * 8'd4;
      return {entry + 8'd3, entry + 8'd2, entry + 8'd1, entry};
    end
    return 32'h0;
  endfunction

  function automatic logic [15:0] config_address(input int index);
    if (index < 5) return 16'(4 * (index + 1));
    return 16'(ADDR_CQP_TABLE + 4 * (index - 5));
  endfunction

  function automatic int window_of_beat(input int beat);
    int low;
    int high;
    int middle;
    low = 0;
    high = window_total;
    while (low < high) begin
      middle = (low + high) / 2;
      if (window_end[middle] > beat) high = middle;
      else low = middle + 1;
    end
    return low;
  endfunction

  function automatic bit meta_allowed(input int beat);
    return write_done >= write_total || write_beat[write_done] > beat;
  endfunction

  function automatic int pictures_started(input int beats);
    int count;
    count = 0;
    for (int picture = 0; picture < picture_total; picture++) begin
      if (picture_first_meta[picture] < beats) count++;
    end
    return count;
  endfunction

  function automatic int pictures_done(input int windows);
    int count;
    count = 0;
    for (int window = 0; window < windows && window < window_total; window++) begin
      if (window_closes_picture[window]) count++;
    end
    return count;
  endfunction

  function automatic string picture_label(input int picture);
    return $sformatf("picture %0d (%0dx%0d) of case %s", picture, picture_width[picture], picture_height[picture],
                     case_name[picture_case[picture]]);
  endfunction

  function automatic string block_place(input int window, input int block);
    int luma;
    int chroma;
    int index;
    string plane;
    luma = window_luma_cols[window] * window_luma_rows[window];
    chroma = window_chroma_cols[window] * window_chroma_rows[window];
    if (block < luma) begin
      return $sformatf("Y block at x %0d y %0d", window_luma_x[window] + 4 * (block % window_luma_cols[window]),
                       window_luma_y[window] + 4 * (block / window_luma_cols[window]));
    end
    index = block - luma;
    plane = "Cb";
    if (index >= chroma) begin
      index = index - chroma;
      plane = "Cr";
    end
    return $sformatf("%s block at x %0d y %0d", plane, window_chroma_x[window] + 4 * (index % window_chroma_cols[window]),
                     window_chroma_y[window] + 4 * (index / window_chroma_cols[window]));
  endfunction

  task automatic show_mismatch(input int beat, input logic [319:0] got, input logic [319:0] expected);
    int window;
    int first;
    logic [159:0] got_block;
    logic [159:0] expected_block;
    window = window_of_beat(beat);
    first = beat - (window == 0 ? 0 : window_end[window - 1]);
    $display("ERROR output beat %0d: window %0d (row %0d, column %0d) of %s, beat %0d of the window", beat, window,
             window_row[window], window_col[window], picture_label(window_picture[window]), first);
    for (int half = 0; half < 2; half++) begin
      got_block = got[160 * half +: 160];
      expected_block = expected[160 * half +: 160];
      if (got_block != expected_block) begin
        for (int sample = 0; sample < 16; sample++) begin
          if (got_block[10 * sample +: 10] != expected_block[10 * sample +: 10]) begin
            $display("ERROR   %s, sample x %0d y %0d: got %0d, expected %0d (block %0d of the window)",
                     block_place(window, 2 * first + half), sample % 4, sample / 4, got_block[10 * sample +: 10],
                     expected_block[10 * sample +: 10], 2 * first + half);
            break;
          end
        end
      end
    end
  endtask

  task automatic finish_run();
    int errors;
    errors = load_errors + mismatches + protocol_errors + register_errors + test_errors;
    $display("SUMMARY %s: %0d beats checked, %0d windows, %0d mismatching beats, %0d cycles, %0d register accesses (%0d to %0d reg_clk cycles)",
             test_name, beats_checked, windows_checked, mismatches, cycle, accesses, access_cycles_min, access_cycles_max);
    if (errors != 0) begin
      foreach (case_mismatches[name]) $display("SUMMARY case %s: %0d mismatching beats", name, case_mismatches[name]);
      $display("SUMMARY errors: %0d case, %0d output, %0d protocol, %0d register, %0d test", load_errors, mismatches,
               protocol_errors, register_errors, test_errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic test_error(input string message);
    test_errors++;
    $display("ERROR %s", message);
  endtask

  // case loading

  task automatic clear_sequence();
    case_count = 0;
    pix_total = 0;
    meta_total = 0;
    out_total = 0;
    window_total = 0;
    picture_total = 0;
    write_total = 0;
    for (int index = 0; index < 64; index++) plan_config[index] = live_config[index];
  endtask

  task automatic load_error(input string message);
    load_errors++;
    $display("ERROR %s", message);
  endtask

  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  string name_suffix [5] = '{".len", ".reg", ".pix", ".meta", ".out"};

  task automatic add_write(input int beat, input logic [15:0] address, input logic [31:0] data);
    if (write_total >= WRITE_DEPTH) begin
      load_error("too many register writes in the sequence");
      return;
    end
    write_beat[write_total] = beat;
    write_addr[write_total] = address;
    write_data[write_total] = data;
    write_total++;
  endtask

  task automatic add_case(input string name);
    string path;
    int lines;
    int pictures;
    int windows;
    int case_pix;
    int case_meta;
    int case_out;
    int first_write;
    int next_write;
    int window;
    int beat;
    int width;
    int height;
    int columns;
    int rows;
    int luma_x1;
    int luma_y1;
    int chroma_x1;
    int chroma_y1;
    int blocks;
    int last_beat;

    path = {case_dir, "/", name};
    foreach (len_word[index]) len_word[index] = 32'h0;
    foreach (reg_line[index]) reg_line[index] = {32'hFFFF_FFFF, 48'h0};
    if (case_count >= CASE_DEPTH) begin
      load_error("too many cases in the sequence");
      return;
    end
    foreach (name_suffix[index]) begin
      if (!file_present({path, name_suffix[index]})) begin
        load_error({"case file ", path, name_suffix[index], " is missing"});
        return;
      end
    end

    $readmemh({path, ".len"}, len_word);
    lines = len_word[0];
    case_pix = len_word[1];
    case_meta = len_word[2];
    case_out = len_word[3];
    pictures = len_word[4];
    windows = len_word[5];
    if (windows <= 0 || windows > LEN_DEPTH - 6 || case_pix != 192 * windows || case_meta != 256 * windows
        || pictures <= 0) begin
      load_error($sformatf("case %s: %0d pictures, %0d windows, %0d sample beats and %0d metadata beats do not agree",
                           name, pictures, windows, case_pix, case_meta));
      return;
    end
    if (pix_total + case_pix > PIX_DEPTH || meta_total + case_meta > META_DEPTH || out_total + case_out > OUT_DEPTH
        || window_total + windows > WINDOW_DEPTH || picture_total + pictures > PICTURE_DEPTH || lines >= WRITE_DEPTH) begin
      load_error($sformatf("case %s does not fit the bench's storage", name));
      return;
    end
    $readmemh({path, ".pix"}, pix_mem, pix_total);
    $readmemh({path, ".meta"}, meta_mem, meta_total);
    $readmemh({path, ".out"}, out_mem, out_total);
    $readmemh({path, ".reg"}, reg_line);
    if (reg_line[lines][79:48] != 32'hFFFF_FFFF) begin
      load_error($sformatf("case %s: register line %0d is not the end marker", name, lines));
    end
    case_name[case_count] = name;

    // every case starts from the reset values of the registers
    for (int index = 0; index < 21; index++) begin
      if (plan_config[config_address(index) >> 2] != config_reset(config_address(index))) begin
        add_write(meta_total, config_address(index), config_reset(config_address(index)));
        plan_config[config_address(index) >> 2] = config_reset(config_address(index));
      end
    end
    first_write = write_total;
    for (int line = 0; line < lines; line++) begin
      if (line > 0 && reg_line[line][79:48] < reg_line[line - 1][79:48]) begin
        load_error($sformatf("case %s: register line %0d is out of order", name, line));
      end
      add_write(meta_total + int'(reg_line[line][79:48]), reg_line[line][47:32], reg_line[line][31:0]);
    end

    // pictures and windows, with the size that each picture samples at its first metadata beat
    next_write = first_write;
    window = window_total;
    last_beat = out_total;
    for (int picture = picture_total; picture < picture_total + pictures; picture++) begin
      beat = meta_total + 256 * (window - window_total);
      while (next_write < write_total && write_beat[next_write] <= beat) begin
        if (is_config(write_addr[next_write])) begin
          plan_config[write_addr[next_write] >> 2] = write_data[next_write] & config_mask(write_addr[next_write]);
        end
        next_write++;
      end
      width = plan_config[ADDR_PIC_SIZE >> 2][12:0];
      height = plan_config[ADDR_PIC_SIZE >> 2][28:16];
      picture_width[picture] = width;
      picture_height[picture] = height;
      picture_first_meta[picture] = beat;
      picture_case[picture] = case_count;
      if (width == 0 || height == 0 || width % 8 != 0 || height % 8 != 0) begin
        load_error($sformatf("case %s: picture %0d has the size %0dx%0d", name, picture, width, height));
        return;
      end
      columns = (width + 63) / 64;
      rows = (height + 63) / 64;
      if (window + columns * rows > window_total + windows) begin
        load_error($sformatf("case %s: picture %0d of %0dx%0d needs more windows than the case has", name, picture,
                             width, height));
        return;
      end
      for (int index = 0; index < columns * rows; index++) begin
        window_picture[window] = picture;
        window_row[window] = index / columns;
        window_col[window] = index % columns;
        window_luma_x[window] = window_col[window] == 0 ? 0 : 64 * window_col[window] - 8;
        window_luma_y[window] = window_row[window] == 0 ? 0 : 64 * window_row[window] - 4;
        luma_x1 = window_col[window] == columns - 1 ? width : 64 * window_col[window] + 56;
        luma_y1 = window_row[window] == rows - 1 ? height : 64 * window_row[window] + 60;
        window_luma_cols[window] = (luma_x1 - window_luma_x[window]) / 4;
        window_luma_rows[window] = (luma_y1 - window_luma_y[window]) / 4;
        window_chroma_x[window] = window_col[window] == 0 ? 0 : 32 * window_col[window] - 4;
        window_chroma_y[window] = 32 * window_row[window] - 2;
        chroma_x1 = window_col[window] == columns - 1 ? width / 2 : 32 * window_col[window] + 28;
        chroma_y1 = window_row[window] == rows - 1 ? height / 2 : 32 * window_row[window] + 30;
        window_chroma_cols[window] = (chroma_x1 - window_chroma_x[window]) / 4;
        window_chroma_rows[window] = (chroma_y1 - window_chroma_y[window] + 3) / 4;
        window_interior[window] = window_row[window] > 0 && window_row[window] < rows - 1 && window_col[window] > 0
                                  && window_col[window] < columns - 1;
        window_closes_picture[window] = index == columns * rows - 1;
        blocks = window_luma_cols[window] * window_luma_rows[window]
                 + 2 * window_chroma_cols[window] * window_chroma_rows[window];
        if (blocks % 2 != 0) begin
          load_error($sformatf("case %s: window %0d has an odd number of blocks", name, window));
        end
        last_beat += blocks / 2;
        window_end[window] = out_total + int'(len_word[6 + window - window_total]);
        if (window_end[window] != last_beat) begin
          load_error($sformatf("case %s: window %0d (row %0d, column %0d, %0dx%0d) ends at beat %0d, the model says %0d",
                               name, window - window_total, window_row[window], window_col[window], width, height,
                               last_beat - out_total, len_word[6 + window - window_total]));
          last_beat = window_end[window];
        end
        window++;
      end
    end
    if (window != window_total + windows) begin
      load_error($sformatf("case %s: its pictures hold %0d windows, the case %0d", name, window - window_total, windows));
    end
    if (last_beat != out_total + case_out) begin
      load_error($sformatf("case %s: its windows hold %0d output beats, the case %0d", name, last_beat - out_total, case_out));
    end
    while (next_write < write_total) begin
      if (is_config(write_addr[next_write])) begin
        plan_config[write_addr[next_write] >> 2] = write_data[next_write] & config_mask(write_addr[next_write]);
      end
      next_write++;
    end

    pix_total += case_pix;
    meta_total += case_meta;
    out_total += case_out;
    window_total += windows;
    picture_total += pictures;
    case_count++;
  endtask


  task automatic load_cases(input string names [$]);
    clear_sequence();
    foreach (names[index]) add_case(names[index]);
    if (load_errors != 0) finish_run();
    cycle_limit = cycle + 64'd400_000 + 64'd8_000 * window_total;
  endtask

  // sample input
  logic [31:0] pix_random = 32'h1;
  int pix_rate = 256;
  int pix_phase = 0;
  int pix_next;
  logic [31:0] pix_draw;

  always @(posedge clk) begin
    if (stream_hold) begin
      pix_accepted <= 0;
      pix_random <= seed ^ 32'h9E37_79B9;
      pix_rate <= 256;
      pix_phase <= 0;
      pix_in_valid <= hold_offer && pix_total > 0;
      pix_in_data <= pix_mem[0];
    end else begin
      pix_next = pix_accepted + ((pix_in_valid && pix_in_ready) ? 1 : 0);
      pix_draw = xorshift(pix_random);
      pix_random <= pix_draw;
      pix_phase <= pix_phase == 600 ? 0 : pix_phase + 1;
      if (traffic_random && pix_phase == 0) pix_rate <= input_rate(pix_draw[30:28]);
      pix_accepted <= pix_next;
      if (pix_in_valid && pix_in_ready && pix_accepted % 192 == 191 && pix_accepted / 192 < WINDOW_DEPTH) begin
        window_in_cycle[pix_accepted / 192] <= cycle;
      end
      if (!pix_in_valid || pix_in_ready) begin
        pix_in_valid <= pix_next < pix_total && int'(pix_draw[7:0]) < pix_rate;
        pix_in_data <= pix_mem[pix_next < PIX_DEPTH ? pix_next : 0];
      end
    end
  end

  // metadata input, held back at each beat until the register writes placed before it are acknowledged
  logic [31:0] meta_random = 32'h1;
  int meta_rate = 256;
  int meta_phase = 0;
  logic meta_probe = 1'b0;
  int meta_next;
  logic [31:0] meta_draw;

  always @(posedge clk) begin
    if (stream_hold) begin
      meta_accepted <= 0;
      meta_random <= seed ^ 32'h7F4A_7C15;
      meta_rate <= 256;
      meta_phase <= 0;
      meta_probe <= 1'b1;
      meta_in_valid <= hold_offer && meta_total > 0;
      meta_in_data <= meta_mem[0];
    end else begin
      meta_next = meta_accepted + ((meta_in_valid && meta_in_ready) ? 1 : 0);
      meta_draw = xorshift(meta_random);
      meta_random <= meta_draw;
      meta_phase <= meta_phase == 500 ? 0 : meta_phase + 1;
      if (traffic_random && meta_phase == 0) meta_rate <= input_rate(meta_draw[30:28]);
      meta_accepted <= meta_next;
      meta_probe <= 1'b0;
      // a beat offered during reset is withdrawn at release if its register writes are still to come
      if (!meta_in_valid || meta_in_ready || (meta_probe && !meta_allowed(meta_next))) begin
        meta_in_valid <= meta_next < meta_total && meta_allowed(meta_next) && !meta_pause && int'(meta_draw[7:0]) < meta_rate
                         && (!meta_one_ahead || meta_next / 256 <= pix_accepted / 192 + 1);
        meta_in_data <= meta_mem[meta_next < META_DEPTH ? meta_next : 0];
      end
    end
  end

  // output check
  logic [31:0] out_random = 32'h1;
  int out_rate = 256;
  int out_phase = 0;
  logic [31:0] out_draw;

  always @(posedge clk) begin
    out_draw = xorshift(out_random);
    out_random <= stream_hold ? seed ^ 32'h2545_F491 : out_draw;
    out_phase <= out_phase == 800 ? 0 : out_phase + 1;
    if (stream_hold) out_rate <= 256;
    else if (traffic_random && out_phase == 0) out_rate <= output_rate(out_draw[30:28]);
    pix_out_ready <= stream_hold ? hold_offer
                   : !out_stall && (out_every > 0 ? cycle % longint'(out_every) == 0 : int'(out_draw[7:0]) < out_rate);

    if (stream_hold) begin
      out_accepted <= 0;
      out_window <= 0;
    end else if (pix_out_valid && pix_out_ready) begin
      if (out_accepted >= out_total) begin
        mismatches++;
        if (mismatches <= SHOWN_MISMATCHES) $display("ERROR output beat %0d is beyond the %0d beats of the sequence", out_accepted, out_total);
      end else begin
        beats_checked++;
        if (!values_free && pix_out_data != out_mem[out_accepted]) begin
          mismatches++;
          case_mismatches[case_name[picture_case[window_picture[out_window]]]]++;
          if (mismatches <= SHOWN_MISMATCHES) show_mismatch(out_accepted, pix_out_data, out_mem[out_accepted]);
        end
        if (out_accepted + 1 == window_end[out_window]) begin
          window_end_cycle[out_window] <= cycle;
          windows_checked++;
          out_window <= out_window + 1;
        end
      end
      out_accepted <= out_accepted + 1;
    end

    // a window's filtering phase lies between its last sample beat and its last output beat
    if (!rst_n) begin
      windows_since_reset <= 0;
      pictures_since_reset <= 0;
      phase_bound <= 0;
      interior_phase_bound <= 0;
      interior_since_reset <= 1'b0;
      interior_ended <= '{0, 0, 0, 0};
    end else if (!stream_hold && pix_out_valid && pix_out_ready && out_accepted < out_total
                 && out_accepted + 1 == window_end[out_window]) begin
      windows_since_reset <= windows_since_reset + 1;
      if (window_closes_picture[out_window]) pictures_since_reset <= pictures_since_reset + 1;
      if (cycle - window_in_cycle[out_window] > phase_bound) phase_bound <= cycle - window_in_cycle[out_window];
      if (window_interior[out_window]) begin
        interior_since_reset <= 1'b1;
        interior_ended[windows_since_reset % 4] <= interior_ended[windows_since_reset % 4] + 1;
        if (cycle - window_in_cycle[out_window] > interior_phase_bound) begin
          interior_phase_bound <= cycle - window_in_cycle[out_window];
        end
      end
    end
  end

  // protocol checks
  logic out_valid_q = 1'b0;
  logic out_ready_q = 1'b0;
  logic [319:0] out_data_q = '0;
  logic out_live_q = 1'b0;
  logic ack_q = 1'b0;
  int opening;
  int closed;

  task automatic protocol_error(input string message);
    protocol_errors++;
    if (protocol_errors <= SHOWN_PROTOCOL_ERRORS) $display("ERROR %s (cycle %0d, %0.3f ns)", message, cycle, $realtime);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) rst_edges <= 0;
    else if (rst_edges < 3) rst_edges <= rst_edges + 1;
    out_valid_q <= pix_out_valid;
    out_ready_q <= pix_out_ready;
    out_data_q <= pix_out_data;
    out_live_q <= rst_n && rst_edges >= 2;

    if (armed) begin
      if (!rst_n || rst_edges < 2) begin
        if (pix_in_valid && pix_in_ready) protocol_error("a pix_in beat was taken while rst_n is in reset");
        else if (pix_in_ready) protocol_error("pix_in_ready is high while rst_n is in reset");
        if (meta_in_valid && meta_in_ready) protocol_error("a meta_in beat was taken while rst_n is in reset");
        else if (meta_in_ready) protocol_error("meta_in_ready is high while rst_n is in reset");
        if (pix_out_valid && pix_out_ready) protocol_error("a pix_out beat was given while rst_n is in reset");
        else if (pix_out_valid) protocol_error("pix_out_valid is high while rst_n is in reset");
      end
      if (out_live_q && rst_n && out_valid_q && !out_ready_q) begin
        if (!pix_out_valid) protocol_error("pix_out_valid fell before the beat was taken");
        else if (pix_out_data != out_data_q) protocol_error("pix_out_data changed before the beat was taken");
      end
      if (scan_out != 8'h0) protocol_error("scan_out is not low in functional operation");
      if (!stream_hold && meta_in_valid && meta_in_ready) begin
        opening = pictures_started(meta_accepted);
        closed = pictures_done(out_window);
        if (pix_out_valid && pix_out_ready && out_accepted < out_total && out_accepted + 1 == window_end[out_window]
            && window_closes_picture[out_window]) begin
          closed++;
        end
        if (opening < picture_total && picture_first_meta[opening] == meta_accepted && opening >= 2 && closed < opening - 1) begin
          protocol_error($sformatf("meta_in took the first beat of picture %0d while pictures %0d and %0d were open", opening,
                                   opening - 2, opening - 1));
        end
      end
    end
  end

  always @(posedge reg_clk) begin
    ack_q <= reg_ack;
    if (!reg_rst_n) reg_rst_edges <= 0;
    else if (reg_rst_edges < 3) reg_rst_edges <= reg_rst_edges + 1;
    if (armed) begin
      if (reg_ack && (!rst_n || !reg_rst_n || reg_rst_edges < 2)) protocol_error("reg_ack is high while a reset is asserted");
      if (reg_ack && !reg_req) protocol_error("reg_ack is high without a request");
      if (reg_ack && ack_q) protocol_error("reg_ack is high for more than one cycle");
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (!sequence_running || out_stall || stream_hold || (pix_in_valid && pix_in_ready) || (meta_in_valid && meta_in_ready)
        || (pix_out_valid && pix_out_ready)) begin
      quiet_cycles <= 0;
    end else begin
      quiet_cycles <= quiet_cycles + 1;
    end
    if (quiet_cycles > STALL_CYCLES || cycle > cycle_limit) begin
      $display("ERROR watchdog: %0d cycles without a transfer, %0d cycles in all; sample beats %0d of %0d, metadata beats %0d of %0d, output beats %0d of %0d, register writes %0d of %0d",
               quiet_cycles, cycle,
               pix_accepted, pix_total, meta_accepted, meta_total, out_accepted, out_total, write_done, write_total);
      test_errors++;
      finish_run();
    end
  end

  // register port

  // rising reg_clk edges fall at 3.37 ns and every 4 ns after. The master drives its signals 0.25 ns after an
  // edge, because Verilator lets a task's nonblocking assignment at an edge reach the logic clocked by that edge.
  localparam real DRIVE_NS = 0.25;

  function automatic bit at_reg_phase(input real offset);
    real phase;
    phase = $realtime - 3.37 - offset;
    phase = phase - 4.0 * $floor(phase / 4.0 + 0.5);
    return phase < 0.0005 && phase > -0.0005;
  endfunction

  // an access that meets a reset is dropped, as software would
  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic acked);
    int waited;
    logic clean;
    if (at_reg_phase(0.0) && reg_clk) begin
      #(DRIVE_NS);
    end else if (!at_reg_phase(DRIVE_NS)) begin
      @(posedge reg_clk);
      #(DRIVE_NS);
    end
    clean = rst_n && reg_rst_n && rst_edges >= 2 && reg_rst_edges >= 2;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : xorshift(data ^ 32'h5A5A_0001);
    acked = 1'b0;
    read_data = 32'h0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      waited++;
      if (!rst_n || !reg_rst_n) begin
        #(DRIVE_NS);
        reg_req = 1'b0;
        return;
      end
      if (reg_ack) begin
        acked = 1'b1;
        read_data = reg_rdata;
        accesses++;
        if (clean) begin
          if (waited < access_cycles_min) access_cycles_min = waited;
          if (waited > access_cycles_max) access_cycles_max = waited;
          if (waited > ACCESS_CYCLES_MAX) begin
            register_errors++;
            $display("ERROR access to 0x%04h (write %0d) took %0d reg_clk cycles", address, write, waited);
          end
        end
        #(DRIVE_NS);
        reg_req = 1'b0;
        return;
      end
      if (waited > 400) begin
        register_errors++;
        $display("ERROR access to 0x%04h (write %0d): no reg_ack after %0d reg_clk cycles", address, write, waited);
        finish_run();
      end
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic acked;
    reg_access(1'b1, address, data, ignored, acked);
    if (!acked && !sequence_abort) begin
      register_errors++;
      $display("ERROR write of 0x%04h was cut by a reset", address);
    end else if (is_config(address)) begin
      live_config[address >> 2] = data & config_mask(address);
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic acked;
    reg_access(1'b0, address, 32'h0, data, acked);
    if (!acked && !sequence_abort) begin
      register_errors++;
      $display("ERROR read of 0x%04h was cut by a reset", address);
    end
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic acked;
    reg_access(1'b0, address, 32'h0, data, acked);
    if (!acked && !sequence_abort) begin
      register_errors++;
      $display("ERROR read of 0x%04h was cut by a reset", address);
    end
    if (acked && data != expected) begin
      register_errors++;
      $display("ERROR %s: read 0x%08h from 0x%04h, expected 0x%08h", what, data, address, expected);
    end
  endtask

  // a counter must lie between the bench's own counts at the request and at the acknowledgement
  task automatic reg_expect_counter(input logic [15:0] address);
    logic [31:0] data;
    logic [15:0] low;
    logic [15:0] high;
    low = 16'(address == ADDR_WINDOWS ? windows_since_reset : pictures_since_reset);
    reg_read(address, data);
    high = 16'(address == ADDR_WINDOWS ? windows_since_reset : pictures_since_reset);
    if (sequence_abort) return;
    if (data[31:16] != 16'h0 || 16'(data[15:0] - low) > 16'(high - low)) begin
      register_errors++;
      $display("ERROR counter at 0x%04h read 0x%08h, while the output completed %0d to %0d", address, data, low, high);
    end
  endtask

  // each STATUS bit is checked only where the stream settles it for the whole access
  task automatic reg_expect_status();
    logic [31:0] data;
    int started_before;
    int started_after;
    int done_before;
    int done_after;
    int full_before;
    int touched_before;
    int touched_after;
    int out_before;
    int out_after;
    started_before = pictures_started(meta_accepted);
    done_before = pictures_done(out_window);
    out_before = out_window;
    full_before = (meta_accepted / 256 < pix_accepted / 192) ? meta_accepted / 256 : pix_accepted / 192;
    touched_before = ((meta_accepted + 255) / 256 > (pix_accepted + 191) / 192) ? (meta_accepted + 255) / 256 : (pix_accepted + 191) / 192;
    reg_read(ADDR_STATUS, data);
    started_after = pictures_started(meta_accepted);
    done_after = pictures_done(out_window);
    out_after = out_window;
    touched_after = ((meta_accepted + 255) / 256 > (pix_accepted + 191) / 192) ? (meta_accepted + 255) / 256 : (pix_accepted + 191) / 192;
    if (sequence_abort) return;
    if (data[31:2] != 30'h0) begin
      register_errors++;
      $display("ERROR STATUS read 0x%08h, unlisted bits set", data);
    end
    if (started_before == started_after && done_before == done_after && data[1] != (started_before > done_before)) begin
      register_errors++;
      $display("ERROR STATUS read 0x%08h, while %0d pictures were open", data, started_before - done_before);
    end
    if (done_after < started_before && !data[1]) begin
      register_errors++;
      $display("ERROR STATUS read 0x%08h, while picture %0d was open", data, done_after);
    end
    if (full_before > out_after && !data[0]) begin
      register_errors++;
      $display("ERROR STATUS read 0x%08h, while window %0d was in the block", data, out_after);
    end
    if (touched_before == out_before && touched_after == out_after && out_before == out_after && data[0]) begin
      register_errors++;
      $display("ERROR STATUS read 0x%08h, while no window was in the block", data);
    end
  endtask

  logic [15:0] side_unlisted [8] = '{16'h0018, 16'h003C, 16'h0080, 16'h010C, 16'h0130, 16'h8004, 16'hFFFC, 16'h1000};

  task automatic side_access(input logic [31:0] draw);
    logic [31:0] data;
    logic [15:0] address;
    case (draw[3:0])
      4'd0, 4'd1, 4'd2: reg_expect_status();
      4'd3, 4'd4: reg_expect_counter(ADDR_WINDOWS);
      4'd5: reg_expect_counter(ADDR_PICTURES);
      4'd6: reg_expect(ADDR_ID, ID_VALUE, "ID");
      4'd7, 4'd8: begin
        address = draw[4] ? ADDR_FILTER_MAX + 16'(4 * draw[6:5]) : ADDR_FILTER_LAST + 16'(4 * draw[6:5]);
        reg_read(address, data);
        if (data[31:16] != 16'h0) begin
          register_errors++;
          $display("ERROR read 0x%08h from 0x%04h, unlisted bits set", data, address);
        end
      end
      4'd9: reg_expect(side_unlisted[draw[6:4]], 32'h0, "unlisted address");
      default: begin
        // rewrite a setting with the value it already has, then read it back
        address = config_address(int'(draw[12:8]) % 21);
        reg_write(address, live_config[address >> 2] | ~config_mask(address) & draw);
        if (sequence_abort) return;
        reg_expect(address, live_config[address >> 2], "setting read back");
      end
    endcase
  endtask

  // ENG_FILTER_LAST is read after each interior window, so that ENG_FILTER_MAX
  // can be checked exactly. The read ends long before the engine's next window
  // ends its filtering phase, because that window must first load its blocks.
  int interior_read [4] = '{0, 0, 0, 0};
  int interior_largest [4] = '{0, 0, 0, 0};
  logic [3:0] interior_missed = 4'b0000;

  function automatic int phase_due();
    for (int engine = 0; engine < 4; engine++) begin
      if (interior_ended[engine] > interior_read[engine]) return engine;
    end
    return -1;
  endfunction

  task automatic clear_phase_tracking();
    interior_read = interior_ended;
    interior_largest = '{0, 0, 0, 0};
    interior_missed = 4'b0000;
  endtask

  task automatic read_interior_phase(input int engine);
    logic [31:0] data;
    if (interior_ended[engine] > interior_read[engine] + 1) interior_missed[engine] = 1'b1;
    interior_read[engine] = interior_ended[engine];
    reg_read(ADDR_FILTER_LAST + 16'(4 * engine), data);
    if (int'(data[15:0]) > interior_largest[engine]) interior_largest[engine] = int'(data[15:0]);
  endtask

  task automatic expect_filter_max(input int engine, input logic [31:0] data);
    if (interior_missed[engine] || interior_read[engine] != interior_ended[engine]) return;
    if (data != 32'(interior_largest[engine])) begin
      register_errors++;
      $display("ERROR ENG_FILTER_MAX[%0d] read %0d, while ENG_FILTER_LAST read after its interior windows reached %0d",
               engine, data, interior_largest[engine]);
    end
  endtask

  // writes go out in order, each once the metadata stream has reached its beat
  task automatic drive_registers(input bit side_traffic);
    logic [31:0] draw;
    draw = seed ^ 32'h3C6E_F372;
    while (!sequence_abort && (write_done < write_total || out_accepted < out_total || phase_due() >= 0)) begin
      draw = xorshift(draw);
      if (write_done < write_total && meta_accepted >= write_beat[write_done]) begin
        reg_write(write_addr[write_done], write_data[write_done]);
        if (sequence_abort) break;
        write_done++;
      end else if (phase_due() >= 0) begin
        read_interior_phase(phase_due());
      end else if (side_traffic && draw[15:13] == 3'd0) begin
        side_access(xorshift(draw));
      end else begin
        @(posedge reg_clk);
      end
    end
  endtask

  task automatic start_streams();
    @(posedge clk);
    #(0.2);
    write_done = 0;
    sequence_abort = 1'b0;
    hold_offer = 1'b0;
    stream_hold = 1'b1;
    repeat (2) @(posedge clk);
    #(0.2);
    stream_hold = 1'b0;
  endtask

  task automatic wait_output();
    wait (sequence_abort || (out_accepted >= out_total && pix_accepted >= pix_total && meta_accepted >= meta_total));
  endtask

  // no engine may report a phase longer than a window stayed in the block, and
  // the maximum stays zero until an interior window has passed
  task automatic expect_filter_phases();
    logic [31:0] data;
    for (int engine = 0; engine < 4; engine++) begin
      reg_read(ADDR_FILTER_LAST + 16'(4 * engine), data);
      if (sequence_abort) return;
      if (data[31:16] != 16'h0 || longint'(data) > phase_bound) begin
        register_errors++;
        $display("ERROR ENG_FILTER_LAST[%0d] read 0x%08h, while no window since the reset stayed more than %0d cycles",
                 engine, data, phase_bound);
      end
      reg_read(ADDR_FILTER_MAX + 16'(4 * engine), data);
      if (sequence_abort) return;
      if (data[31:16] != 16'h0 || longint'(data) > interior_phase_bound) begin
        register_errors++;
        $display("ERROR ENG_FILTER_MAX[%0d] read 0x%08h, while %s", engine, data,
                 interior_since_reset ? $sformatf("no interior window stayed more than %0d cycles", interior_phase_bound)
                                      : "no interior window has passed since the reset");
      end
      expect_filter_max(engine, data);
    end
  endtask

  task automatic sequence_checks();
    repeat (64) @(posedge reg_clk);
    if (pix_accepted != pix_total || meta_accepted != meta_total || out_accepted != out_total) begin
      test_error($sformatf("sequence ended with sample beats %0d of %0d, metadata beats %0d of %0d, output beats %0d of %0d",
                           pix_accepted, pix_total, meta_accepted, meta_total, out_accepted, out_total));
    end
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after the sequence");
    reg_expect(ADDR_PICTURES, 32'(16'(pictures_since_reset)), "PICTURES after the sequence");
    reg_expect(ADDR_WINDOWS, 32'(16'(windows_since_reset)), "WINDOWS after the sequence");
    expect_filter_phases();
  endtask

  task automatic drive_sequence(input bit side_traffic);
    sequence_running = 1'b1;
    fork
      drive_registers(side_traffic);
      wait_output();
    join
    sequence_running = 1'b0;
  endtask

  task automatic run_sequence(input bit side_traffic);
    longint started;
    int windows_before;
    started = cycle;
    windows_before = int'(windows_checked);
    start_streams();
    drive_sequence(side_traffic);
    if (!sequence_abort) begin
      sequence_checks();
      $display("sequence of %0d cases from %s: %0d output beats, %0d windows, %0d pictures in %0d cycles", case_count,
               case_name[0], out_total, window_total, picture_total, cycle - started);
    end
  endtask

  function automatic longint window_cycles();
    int low;
    int high;
    if (window_total < 3) return 0;
    low = window_total / 4;
    high = (3 * window_total) / 4;
    if (high <= low) high = low + 1;
    return (window_end_cycle[high] - window_end_cycle[low]) / (high - low);
  endfunction

  // resets

  task automatic release_resets();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    armed = 1'b1;
    repeat (16) @(posedge clk);
    #(0.31);
    rst_n = 1'b1;
    @(posedge reg_clk);
    #(0.83);
    reg_rst_n = 1'b1;
    first_access_after_release();
  endtask

  // wait for both releases, then start a read in the first reg_clk cycle
  task automatic first_access_after_release();
    wait (rst_edges >= 2 && reg_rst_edges >= 2);
    reg_expect(ADDR_ID, ID_VALUE, "ID in the first access after a reset");
  endtask

  task automatic expect_reset_values();
    for (int index = 0; index < 21; index++) begin
      reg_expect(config_address(index), config_reset(config_address(index)), "reset value");
    end
    reg_expect_status();
    reg_expect(ADDR_PICTURES, 32'h0, "PICTURES after reset");
    reg_expect(ADDR_WINDOWS, 32'h0, "WINDOWS after reset");
    for (int engine = 0; engine < 4; engine++) begin
      reg_expect(ADDR_FILTER_LAST + 16'(4 * engine), 32'h0, "ENG_FILTER_LAST after reset");
      reg_expect(ADDR_FILTER_MAX + 16'(4 * engine), 32'h0, "ENG_FILTER_MAX after reset");
    end
  endtask

  task automatic expect_live_config(input string what);
    for (int index = 0; index < 21; index++) begin
      reg_expect(config_address(index), live_config[config_address(index) >> 2], what);
    end
  endtask

  // rst_n falls off the clock edges, and beats are offered and output taken for the whole reset
  task automatic pulse_rst_n(input string names [$], input int low_cycles);
    #(0.29);
    rst_n = 1'b0;
    stream_hold = 1'b1;
    hold_offer = 1'b1;
    out_stall = 1'b0;
    sequence_abort = 1'b1;
    wait (!sequence_running);
    for (int index = 0; index < 64; index++) live_config[index] = config_reset(16'(4 * index));
    load_cases(names);
    write_done = 0;
    repeat (low_cycles) @(posedge clk);
    #(0.17);
    sequence_abort = 1'b0;
    rst_n = 1'b1;
    stream_hold = 1'b0;
    hold_offer = 1'b0;
  endtask

  task automatic rerun_after_rst_n(input bit side_traffic);
    longint started;
    started = cycle;
    first_access_after_release();
    expect_reset_values();
    drive_sequence(side_traffic);
    sequence_checks();
    $display("rerun after rst_n: %0d output beats, %0d windows in %0d cycles", out_total, window_total, cycle - started);
  endtask

  // reg_rst_n falls a few cycles into an access, or between accesses with no access given
  task automatic pulse_reg_rst_n(input int into_access, input logic write, input logic [15:0] address,
                                 input logic [31:0] data, output logic acked);
    logic [31:0] ignored;
    acked = 1'b0;
    if (into_access < 0) begin
      #(0.61);
      reg_rst_n = 1'b0;
    end else begin
      fork
        reg_access(write, address, data, ignored, acked);
        begin
          repeat (into_access) @(posedge reg_clk);
          #(0.61);
          reg_rst_n = 1'b0;
        end
      join
    end
    repeat (3) @(posedge reg_clk);
    #(1.1);
    reg_rst_n = 1'b1;
    first_access_after_release();
    if (acked) test_error($sformatf("the access to 0x%04h ended before reg_rst_n fell, so it was not cut", address));
  endtask

  // tests

  // one picture since the reset, so window w went to engine w % 4
  task automatic test_workload();
    logic [31:0] data;
    int largest;
    int last;
    longint stay;
    longint interior_stay;
    load_cases('{"dense"});
    clear_phase_tracking();
    run_sequence(1'b0);
    largest = 0;
    for (int engine = 0; engine < 4; engine++) begin
      last = -1;
      interior_stay = 0;
      for (int window = engine; window < window_total; window += 4) begin
        last = window;
        stay = window_end_cycle[window] - window_in_cycle[window];
        if (window_interior[window] && stay > interior_stay) interior_stay = stay;
      end
      stay = last < 0 ? 0 : window_end_cycle[last] - window_in_cycle[last];
      reg_read(ADDR_FILTER_LAST + 16'(4 * engine), data);
      if (last >= 0 && (data == 0 || longint'(data) > stay)) begin
        register_errors++;
        $display("ERROR ENG_FILTER_LAST[%0d] read %0d, while its last window %0d stayed %0d cycles", engine, data, last, stay);
      end
      reg_read(ADDR_FILTER_MAX + 16'(4 * engine), data);
      $display("engine %0d: ENG_FILTER_MAX %0d", engine, data);
      expect_filter_max(engine, data);
      if ((interior_stay == 0 && data != 0) || (interior_stay != 0 && (data == 0 || longint'(data) > interior_stay))) begin
        register_errors++;
        $display("ERROR ENG_FILTER_MAX[%0d] read %0d, while its longest interior window stayed %0d cycles", engine, data,
                 interior_stay);
      end
      if (int'(data) > largest) largest = int'(data);
    end
    $display("FIGURE window_cycles %0d", window_cycles());
    if (window_cycles() > WINDOW_CYCLES_MAX) begin
      test_error($sformatf("window_cycles %0d, above the %0d cycles a window of the specification", window_cycles(),
                           WINDOW_CYCLES_MAX));
    end
    $display("FIGURE filter_cycles %0d", largest);
  endtask

  task automatic test_random();
    traffic_random = 1'b1;
    meta_one_ahead = seed[0] == 1'b0;
    load_cases('{"random_200x72", "random_136x200", "random_248x128"});
    run_sequence(1'b1);
    expect_live_config("setting after the sequence");
  endtask

  // the output starts stalled, so that a third picture meets two open ones
  task automatic test_config_change();
    load_cases('{"config_change"});
    out_stall = 1'b1;
    fork
      run_sequence(1'b1);
      begin
        repeat (4000) @(posedge clk);
        #(0.2);
        out_stall = 1'b0;
      end
    join
  endtask

  task automatic test_rst_busy();
    string names [$];
    names = '{"sparse"};
    traffic_random = 1'b1;
    load_cases(names);
    fork
      run_sequence(1'b1);
    join_none
    wait (out_accepted >= out_total / 3);
    wait (reg_req);
    pulse_rst_n(names, 24);
    rerun_after_rst_n(1'b1);
  endtask

  task automatic test_rst_idle();
    string names [$];
    int seen;
    names = '{"chroma_sections"};
    load_cases(names);
    run_sequence(1'b0);
    repeat (300) @(posedge clk);
    pulse_rst_n(names, 12);
    rerun_after_rst_n(1'b0);

    // output stalled, all input taken
    load_cases(names);
    out_stall = 1'b1;
    fork
      run_sequence(1'b0);
    join_none
    seen = 0;
    while (seen < 3000) begin
      @(posedge clk);
      seen = (pix_out_valid && !((pix_in_valid && pix_in_ready) || (meta_in_valid && meta_in_ready))) ? seen + 1 : 0;
      if (cycle > cycle_limit - 64'd100_000) break;
    end
    if (!pix_out_valid) test_error("pix_out_valid stayed low while the output was stalled");
    $display("output stalled with %0d of %0d sample beats and %0d of %0d metadata beats taken", pix_accepted,
             pix_total, meta_accepted, meta_total);
    pulse_rst_n(names, 16);
    rerun_after_rst_n(1'b0);
  endtask

  task automatic test_reg_rst();
    logic [15:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic acked;
    int step;
    traffic_random = 1'b1;
    load_cases('{"sparse"});
    start_streams();
    sequence_running = 1'b1;
    fork
      wait_output();
      begin
        step = 0;
        while (write_done < write_total || step < 4) begin
          if (write_done < write_total && meta_accepted >= write_beat[write_done]) begin
            reg_write(write_addr[write_done], write_data[write_done]);
            write_done++;
          end else if (step < 4 && out_accepted >= (step + 1) * out_total / 8) begin
            if (out_accepted >= out_total) test_error($sformatf("reg_rst_n pulse %0d came after the output had ended", step));
            case (step)
              0: begin
                pulse_reg_rst_n(-1, 1'b0, 16'h0, 32'h0, acked);
                reg_expect(ADDR_PIC_SIZE, live_config[ADDR_PIC_SIZE >> 2], "setting kept through reg_rst_n");
              end
              1: begin
                pulse_reg_rst_n(3, 1'b0, ADDR_WINDOWS, 32'h0, acked);
                reg_expect_counter(ADDR_WINDOWS);
              end
              2: begin
                address = ADDR_LUMA_OFFSET;
                pulse_reg_rst_n(2, 1'b1, address, live_config[address >> 2], acked);
                reg_expect(address, live_config[address >> 2], "setting kept through reg_rst_n");
              end
              default: begin
                // no picture may start while the cut write may have changed DISABLE, so metadata pauses
                meta_pause = 1'b1;
                wait (!meta_in_valid);
                address = ADDR_DISABLE;
                old_value = live_config[address >> 2];
                new_value = old_value ^ 32'h5;
                pulse_reg_rst_n(4, 1'b1, address, new_value, acked);
                reg_read(address, data);
                if (data != old_value && data != new_value) begin
                  register_errors++;
                  $display("ERROR DISABLE read 0x%08h after a cut write, expected 0x%08h or 0x%08h", data, old_value, new_value);
                end
                $display("the cut write of DISABLE took effect: %0d", data == new_value);
                if (data != old_value) reg_write(address, old_value);
                meta_pause = 1'b0;
              end
            endcase
            step++;
          end else begin
            @(posedge reg_clk);
          end
        end
      end
    join
    sequence_running = 1'b0;
    sequence_checks();
    expect_live_config("setting after the sequence");
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] pattern;
    logic [15:0] address;
    int interior;
    int largest;
    string names [$];
    logic [15:0] unlisted [16] = '{16'h0018, 16'h001C, 16'h0020, 16'h003C, 16'h0080, 16'h00FC, 16'h010C, 16'h0130,
                                   16'h0140, 16'h0200, 16'h1000, 16'h4004, 16'h8000, 16'h8004, 16'h8108, 16'hFFFC};
    logic [31:0] patterns [4];
    logic [15:0] read_only [8] = '{ADDR_ID, ADDR_STATUS, ADDR_PICTURES, ADDR_WINDOWS, 16'h0110, 16'h0114, 16'h0118, 16'h011C};

    expect_reset_values();
    reg_expect(ADDR_ID, ID_VALUE, "ID");

    // each setting with values in its range
    for (int index = 0; index < 21; index++) begin
      address = config_address(index);
      case (address)
        ADDR_PIC_SIZE: patterns = '{32'h1000_1000, 32'h0FF8_0008, 32'h0438_0780, 32'h0040_00B0};
        ADDR_DISABLE: patterns = '{32'h7, 32'h5, 32'h2, 32'h0};
        ADDR_LUMA_OFFSET: patterns = '{32'hA5, 32'h5A, 32'hFF, 32'h0};
        ADDR_CB_OFFSET, ADDR_CR_OFFSET: patterns = '{32'h003F_00A5, 32'h000C_005A, 32'h0034_00FF, 32'h0};
        default: patterns = '{32'h3F3F_3F3F, 32'h2A15_2A15, 32'h1529_152A, 32'h0};
      endcase
      foreach (patterns[step]) begin
        reg_write(address, patterns[step]);
        reg_expect(address, patterns[step], "setting read back");
      end
      // unlisted bits are ignored
      reg_write(address, ~config_mask(address) | patterns[1]);
      reg_expect(address, patterns[1], "setting with unlisted bits written");
    end

    // table entries apart from each other
    for (int entry = 0; entry < 16; entry++) begin
      reg_write(ADDR_CQP_TABLE + 16'(4 * entry), {8'(63 - 4 * entry), 8'(4 * entry + 2), 8'(61 - 4 * entry), 8'(entry)});
    end
    for (int entry = 0; entry < 16; entry++) begin
      reg_expect(ADDR_CQP_TABLE + 16'(4 * entry), {8'(63 - 4 * entry), 8'(4 * entry + 2), 8'(61 - 4 * entry), 8'(entry)},
                 "CQP_TABLE entry");
    end

    // read-only registers and unlisted addresses
    foreach (read_only[index]) begin
      reg_read(read_only[index], data);
      reg_write(read_only[index], ~data);
      reg_expect(read_only[index], data, "read-only register after a write");
    end
    foreach (unlisted[index]) begin
      reg_write(unlisted[index], 32'hFFFF_FFFF);
      reg_expect(unlisted[index], 32'h0, "unlisted address");
    end
    expect_live_config("setting after writes elsewhere");

    for (int index = 0; index < 21; index++) begin
      reg_write(config_address(index), config_reset(config_address(index)));
    end
    expect_reset_values();

    // counters and filter maxima over two runs of one case
    names = '{"random_136x200"};
    for (int round = 0; round < 2; round++) begin
      load_cases(names);
      clear_phase_tracking();
      run_sequence(1'b1);
      interior = 0;
      for (int window = 0; window < window_total; window++) interior += window_interior[window];
      largest = 0;
      for (int engine = 0; engine < 4; engine++) begin
        reg_read(ADDR_FILTER_MAX + 16'(4 * engine), data);
        if (data[31:16] != 16'h0) test_error($sformatf("ENG_FILTER_MAX[%0d] read 0x%08h", engine, data));
        expect_filter_max(engine, data);
        if (int'(data[15:0]) > largest) largest = int'(data[15:0]);
        reg_write(ADDR_FILTER_MAX + 16'(4 * engine), 32'hFFFF_FFFF);
        reg_expect(ADDR_FILTER_MAX + 16'(4 * engine), 32'h0, "ENG_FILTER_MAX after its clear");
      end
      $display("round %0d: %0d interior windows, largest ENG_FILTER_MAX %0d", round, interior, largest);
      if (interior > 0 && largest == 0) test_error("ENG_FILTER_MAX is zero on every engine after interior windows");
      if (interior == 0) test_error("the case has no interior window, so ENG_FILTER_MAX was not exercised");
      for (int engine = 0; engine < 4; engine++) begin
        reg_read(ADDR_FILTER_LAST + 16'(4 * engine), data);
        if (data[31:16] != 16'h0) test_error($sformatf("ENG_FILTER_LAST[%0d] read 0x%08h", engine, data));
      end
    end
  endtask

  task automatic test_widths();
    traffic_random = 1'b1;
    meta_one_ahead = 1'b1;
    load_cases('{"widths"});
    run_sequence(1'b1);
  endtask

  task automatic test_long();
    meta_one_ahead = 1'b1;
    load_cases('{"long", "decisions", "long_margin"});
    run_sequence(1'b1);
  endtask

  task automatic test_review();
    traffic_random = 1'b1;
    load_cases('{"borrowed", "rowend", "chroma_sections", "motion", "h266_subblock", "h266_long_decision",
                 "h266_long_spread", "h266_narrow", "h266_chroma_bs1", "h266_chroma_off", "h266_isp",
                 "h266_sbt_lengths", "h266_sbt_motion"});
    run_sequence(1'b1);
  endtask

  // inputs in every cycle and the output taken in one cycle of five, so that every picture opens while the one
  // before it is still going out
  task automatic test_open_pictures();
    load_cases('{"open_pictures"});
    out_every = 5;
    run_sequence(1'b0);
    out_every = 0;
  endtask

  // the output samples are free, so the beats, the counters read on the side and the time are checked
  task automatic test_invalid_meta();
    longint started;
    longint deadline;
    logic ended;
    load_cases('{"invalid/partition"});
    values_free = 1'b1;
    ended = 1'b0;
    started = cycle;
    deadline = started + 64'd20_000 + 64'd2_000 * window_total;
    fork
      begin
        run_sequence(1'b1);
        ended = 1'b1;
      end
      begin
        wait (ended || cycle > deadline);
        if (!ended) begin
          test_error($sformatf("invalid metadata: output stopped at beat %0d of %0d (window %0d of %0d) after %0d cycles, with %0d of %0d metadata and %0d of %0d sample beats taken",
                               out_accepted, out_total, out_window, window_total, cycle - started, meta_accepted,
                               meta_total, pix_accepted, pix_total));
          finish_run();
        end
      end
    join
    values_free = 1'b0;
  endtask

  task automatic test_streams();
    test_open_pictures();
    test_invalid_meta();
  endtask

  initial begin
    int number;
    number = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", number)) seed = 32'(number);
    void'($value$plusargs("cases=%s", case_dir));
    for (int index = 0; index < 64; index++) live_config[index] = config_reset(16'(4 * index));
    for (int index = 0; index < 64; index++) plan_config[index] = live_config[index];
    release_resets();

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "widths": test_widths();
      "long": test_long();
      "review": test_review();
      "open_pictures": test_open_pictures();
      "invalid_meta": test_invalid_meta();
      "streams": test_streams();
      "config_change": test_config_change();
      "rst_busy": test_rst_busy();
      "rst_idle": test_rst_idle();
      "reg_rst": test_reg_rst();
      "regs": test_regs();
      default: test_error({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
