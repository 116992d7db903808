module dbf_line_buf_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         bottom_valid = 1'b0;
  logic [159:0] bottom_data = '0;
  logic         bottom_last = 1'b0;
  logic [8:0]   bottom_pair = '0;
  logic         read_valid = 1'b0;
  logic         read_ready;
  logic [9:0]   read_slice = '0;
  logic [239:0] read_data;

  dbf_line_buf dut (.*);

  always #5 clk = !clk;

  logic [239:0] model [0:1023];
  logic [239:0] expected;
  logic         expect_valid = 1'b0;
  logic [9:0]   expect_slice;
  int           errors = 0;
  int           checked = 0;
  int           bottom_phase;
  int           bottom_slice;
  int           bottom_window;

  // luma and chroma contents of one slice of one window
  function automatic logic [159:0] luma_of(int window, int slice);
    return {8{window[7:0], slice[9:0], 2'b01}};
  endfunction

  function automatic logic [79:0] chroma_of(int window, int slice);
    return {4{window[7:0], slice[9:0], 2'b10}};
  endfunction

  // a pair is written one cycle after its chroma beat is offered, since the
  // beats enter through a register (dbf_line_buf); reads are checked one
  // cycle after the read, against the contents before any write made in the
  // read cycle
  logic       write_pending = 1'b0;
  int         write_slice;
  int         pending_window;

  always @(posedge clk) begin
    write_pending <= bottom_valid && bottom_phase == 2;
    write_slice <= bottom_slice;
    pending_window <= bottom_window;
    if (write_pending) begin
      model[write_slice] <= {chroma_of(pending_window, write_slice), luma_of(pending_window, write_slice)};
      model[write_slice + 1] <= {chroma_of(pending_window, write_slice + 1), luma_of(pending_window, write_slice + 1)};
    end
  end

  always @(posedge clk) begin
    if (expect_valid) begin
      checked++;
      if (read_data !== expected) begin
        errors++;
        $display("line_buf: slice %0d read %h, expected %h", expect_slice, read_data, expected);
      end
    end
    expect_valid <= read_valid && read_ready;
    expected <= model[read_slice];
    expect_slice <= read_slice;
  end

  task automatic write_window(int window, int base, int slices, int gap);
    bottom_window = window;
    bottom_pair = 9'(base / 2);
    for (int s = 0; s < slices; s += 2) begin
      for (int p = 0; p < 3; p++) begin
        while ($urandom_range(99) < gap) begin
          @(negedge clk);
        end
        bottom_phase = p;
        bottom_slice = base + s;
        bottom_valid = 1'b1;
        bottom_last = p == 2 && s == slices - 2;
        if (p == 2) begin
          bottom_data = {chroma_of(window, base + s + 1), chroma_of(window, base + s)};
        end else begin
          bottom_data = luma_of(window, base + s + p);
        end
        @(negedge clk);
        bottom_valid = 1'b0;
        bottom_last = 1'b0;
      end
    end
  endtask

  // a pair's chroma beat and a read of its first slice offered in the same
  // cycle: the read returns the pair's old contents if it is taken in that
  // cycle and the new ones if it waits, and the model's write cycle decides
  // which one it expects
  task automatic write_pair_and_read(int window, int base);
    bottom_window = window;
    bottom_pair = 9'(base / 2);
    for (int p = 0; p < 3; p++) begin
      bottom_phase = p;
      bottom_slice = base;
      bottom_valid = 1'b1;
      bottom_last = p == 2;
      if (p == 2) begin
        bottom_data = {chroma_of(window, base + 1), chroma_of(window, base)};
        read_valid = 1'b1;
        read_slice = 10'(base);
      end else begin
        bottom_data = luma_of(window, base + p);
      end
      @(negedge clk);
      bottom_valid = 1'b0;
      bottom_last = 1'b0;
    end
    while (!expect_valid) begin
      @(negedge clk);
    end
    read_valid = 1'b0;
    @(negedge clk);
  endtask

  task automatic read_slices(int base, int slices, int gap);
    for (int s = 0; s < slices; s++) begin
      while ($urandom_range(99) < gap) begin
        @(negedge clk);
      end
      read_valid = 1'b1;
      read_slice = 10'(base + s);
      while (!read_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
      read_valid = 1'b0;
    end
  endtask

  initial begin
    for (int s = 0; s < 1024; s++) begin
      model[s] = 'x;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // first row of a picture 4096 wide, then reads of every slice
    for (int w = 0; w < 64; w++) begin
      write_window(w, w == 0 ? 0 : 16 * w - 2, w == 0 ? 14 : (w == 63 ? 18 : 16), 0);
    end
    read_slices(0, 1024, 0);

    // a narrow row written while the previous contents are read back
    fork
      begin
        write_window(100, 0, 14, 30);
        write_window(101, 14, 16, 30);
        write_window(102, 30, 10, 30);
      end
      read_slices(40, 200, 20);
    join
    read_slices(0, 40, 50);

    // reads and writes on the same slices
    fork
      write_window(103, 0, 14, 60);
      read_slices(0, 14, 60);
    join

    // a read offered with the write of its own slice
    for (int w = 0; w < 8; w++) begin
      write_pair_and_read(110 + w, 2 * w);
    end

    repeat (3) @(negedge clk);
    $display("line_buf: %0d reads checked, %0d errors", checked, errors);
    if (errors != 0 || checked < 1200) begin
      $fatal(1, "line_buf: FAIL");
    end
    $display("line_buf: PASS");
    $finish;
  end

endmodule
