// bound into weta_dbf_tb by scripts/activity.sh; the steady part of a run lies
// between the first output beat and the last input beat, when every stage is busy
module activity_window;

  real start_ns = -1.0;
  real stop_ns = -1.0;
  string dump_file = "";
  realtime first_out = -1.0;
  realtime last_in = -1.0;
  longint beats_in = 0;
  longint beats_out = 0;

  always @(posedge weta_dbf_tb.clk) begin
    if (weta_dbf_tb.pix_in_valid && weta_dbf_tb.pix_in_ready) begin
      last_in = $realtime;
      beats_in++;
    end
    if (weta_dbf_tb.pix_out_valid && weta_dbf_tb.pix_out_ready) begin
      if (first_out < 0) first_out = $realtime;
      beats_out++;
    end
  end

  // the run stops at the end of the window, because this Verilator ignores $dumpoff
  initial begin
    void'($value$plusargs("dump_file=%s", dump_file));
    void'($value$plusargs("dump_start_ns=%f", start_ns));
    void'($value$plusargs("dump_stop_ns=%f", stop_ns));
    if (dump_file != "") begin
      if (start_ns < 0 || stop_ns <= start_ns) $fatal(1, "ACTIVITY bad window %0.3f to %0.3f ns", start_ns, stop_ns);
      #(start_ns);
      $dumpfile(dump_file);
      $dumpvars(0, weta_dbf_tb.dut);
      #(stop_ns - start_ns);
      $display("ACTIVITY dumped %s from %0.3f to %0.3f ns", dump_file, start_ns, stop_ns);
      $finish;
    end
  end

  final begin
    $display("ACTIVITY window %0.3f %0.3f ns, %0d input and %0d output beats", first_out, last_in, beats_in, beats_out);
  end

endmodule

bind weta_dbf_tb activity_window u_activity_window();
