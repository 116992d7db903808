module dbf_out_tb;

  localparam int WINDOWS = 40;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic [3:0]         block_valid = '0;
  logic [3:0]         block_ready;
  logic [3:0][159:0]  block_data = '0;
  logic [3:0]         block_last = '0;
  logic [3:0]         picture_last = '0;
  logic               pix_out_valid;
  logic               pix_out_ready = 1'b0;
  logic [319:0]       pix_out_data;
  logic               window_done;
  logic               picture_done;
  logic               busy;

  dbf_out dut (.*);

  always #5 clk = !clk;

  int errors = 0;

  // window w has 2 + 2 * (w % 5) blocks, and every third window ends a picture
  function automatic int blocks_of(int window);
    return 2 + 2 * (window % 5);
  endfunction

  function automatic logic ends_picture(int window);
    return window % 3 == 2;
  endfunction

  function automatic logic [159:0] block_of(int window, int index);
    return {10{window[7:0], index[7:0]}};
  endfunction

  // one engine: its windows in turn, valid held until ready
  task automatic engine_run(int engine, int gap);
    for (int w = engine; w < WINDOWS; w += 4) begin
      picture_last[engine] = ends_picture(w);
      for (int i = 0; i < blocks_of(w); i++) begin
        while ($urandom_range(99) < gap) begin
          @(negedge clk);
        end
        block_valid[engine] = 1'b1;
        block_data[engine] = block_of(w, i);
        block_last[engine] = i == blocks_of(w) - 1;
        while (!block_ready[engine]) begin
          @(negedge clk);
        end
        @(negedge clk);
        block_valid[engine] = 1'b0;
        block_data[engine] = 'x;
      end
    end
  endtask

  // output check
  int out_window = 0;
  int out_index = 0;
  int windows_done = 0;
  int pictures_done = 0;
  logic held_valid = 1'b0;
  logic [319:0] held_data;

  always @(posedge clk) begin
    if (held_valid && (!pix_out_valid || pix_out_data !== held_data)) begin
      errors++;
      $display("out: beat dropped or changed under back-pressure");
    end
    held_valid <= pix_out_valid && !pix_out_ready;
    held_data <= pix_out_data;
    if (pix_out_valid && pix_out_ready) begin
      if (pix_out_data !== {block_of(out_window, out_index + 1), block_of(out_window, out_index)}) begin
        errors++;
        $display("out: window %0d block %0d wrong", out_window, out_index);
      end
      out_index += 2;
      if (out_index == blocks_of(out_window)) begin
        out_index = 0;
        out_window++;
      end
    end
    if (window_done) begin
      windows_done++;
      if (windows_done != out_window) begin
        errors++;
        $display("out: window_done %0d at window %0d", windows_done, out_window);
      end
    end
    if (picture_done) begin
      pictures_done++;
      if (!ends_picture(out_window - 1)) begin
        errors++;
        $display("out: picture_done after window %0d", out_window - 1);
      end
    end
  end

  task automatic run(int gap, int stall);
    fork
      engine_run(0, gap);
      engine_run(1, gap);
      engine_run(2, gap);
      engine_run(3, gap);
      begin
        while (out_window < WINDOWS) begin
          pix_out_ready = $urandom_range(99) >= stall;
          @(negedge clk);
        end
      end
    join
  endtask

  int total_blocks = 0;
  int cycles = 0;

  always @(posedge clk) begin
    cycles++;
  end

  initial begin
    for (int w = 0; w < WINDOWS; w++) begin
      total_blocks += blocks_of(w);
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // one block a cycle with no gaps and no back-pressure
    cycles = 0;
    run(0, 0);
    $display("out: %0d blocks in %0d cycles", total_blocks, cycles);
    if (cycles > total_blocks + 4) begin
      errors++;
      $display("out: below one block a cycle");
    end
    repeat (3) @(negedge clk);
    if (busy) begin
      errors++;
      $display("out: busy after the last window");
    end

    // again with gaps and back-pressure, after a reset
    rst_n = 1'b0;
    out_window = 0;
    windows_done = 0;
    pictures_done = 0;
    @(negedge clk);
    rst_n = 1'b1;
    run(40, 40);
    repeat (3) @(negedge clk);

    $display("out: %0d windows, %0d pictures, %0d errors", windows_done, pictures_done, errors);
    if (errors != 0 || windows_done != WINDOWS || pictures_done != WINDOWS / 3) begin
      $fatal(1, "out: FAIL");
    end
    $display("out: PASS");
    $finish;
  end

endmodule
