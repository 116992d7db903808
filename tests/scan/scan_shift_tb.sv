`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int LIMIT = 1024;

  localparam int WINDOW = 64;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut dut (
    .clk     (clk),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  // stream history, and the last WINDOW inputs at each cycle (newest in bit 0)
  bit [WINDOW-1:0] in_word [CHAINS * LIMIT];
  logic out_bit [CHAINS * LIMIT];
  logic [WINDOW-1:0] out_word [CHAINS];
  bit [31:0] state [CHAINS];
  int found [CHAINS];

  // smallest length whose input window matches the output window in either polarity
  function automatic int window_match(int chain, int cycle);
    for (int length = 0; length <= cycle - (WINDOW - 1); length++) begin
      if (in_word[chain * LIMIT + cycle - length] == out_word[chain]
          || in_word[chain * LIMIT + cycle - length] == ~out_word[chain]) begin
        return length;
      end
    end
    return -1;
  endfunction

  initial begin
    string path;
    int fd;
    int cycles;
    int longest;
    bit all_found;

    if (!$value$plusargs("streams=%s", path)) path = "streams.txt";
    cycles = LIMIT;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      found[chain] = -1;
      out_word[chain] = 'x;
    end

    // scan_out is sampled at the falling edge before scan_in changes, so a
    // chain of L flops shows an input again L cycles later
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        out_bit[chain * LIMIT + cycle] = scan_out[chain];
        out_word[chain] = {out_word[chain][WINDOW-2:0], scan_out[chain]};
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        scan_in[chain] = state[chain][0];
        in_word[chain * LIMIT + cycle] = {cycle > 0 ? in_word[chain * LIMIT + cycle - 1][WINDOW-2:0] : '0,
                                          state[chain][0]};
      end

      // once every chain shows a length, run to twice the longest plus a window
      if (cycle % WINDOW == WINDOW - 1 && cycles == LIMIT) begin
        all_found = 1'b1;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (found[chain] < 0 && !$isunknown(out_word[chain])) found[chain] = window_match(chain, cycle);
          if (found[chain] < 0) all_found = 1'b0;
          else if (found[chain] > longest) longest = found[chain];
        end
        if (all_found) begin
          cycles = 2 * longest + WINDOW;
          if (cycles <= cycle) cycles = cycle + 1;
          if (cycles > LIMIT) cycles = LIMIT;
        end
      end
    end

    fd = $fopen(path, "w");
    $fdisplay(fd, "cycles %0d", cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fwrite(fd, "in %0d ", chain);
      for (int cycle = 0; cycle < cycles; cycle++) $fwrite(fd, "%b", in_word[chain * LIMIT + cycle][0]);
      $fwrite(fd, "\nout %0d ", chain);
      for (int cycle = 0; cycle < cycles; cycle++) $fwrite(fd, "%b", out_bit[chain * LIMIT + cycle]);
      $fwrite(fd, "\n");
    end
    $fclose(fd);
    $display("scan: %0d cycles", cycles);
    $finish;
  end

endmodule
