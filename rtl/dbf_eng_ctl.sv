module dbf_eng_ctl (
  input  logic        clk,
  input  logic        rst_n,

  // window state
  input  logic        edge_taken,
  input  logic        edge_done,
  input  logic        own_done,
  input  logic        first_column,
  input  logic        last_column,
  input  logic        first_row,
  input  logic        last_row,
  input  logic        window_last,
  output logic        window_end,
  output logic        pass_parity,
  output logic        pass_enable,
  input  logic        pass_idle,
  input  logic        records_read,
  input  logic        right_mark,
  output logic        lb_open,
  output logic        right_open,
  input  logic        right_done,
  output logic        unload_open,

  // filtering-phase cycles
  input  logic        filter_start,
  input  logic        pass_write,
  output logic        ctl_idle,
  output logic [15:0] ctl_filter_last,
  output logic [15:0] ctl_filter_max,
  input  logic        ctl_filter_clear
);

  // phases of a window
  logic pass_active;
  logic pass_finished;
  logic pass_end;

  assign window_end = window_last;
  assign pass_end = pass_active && pass_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_finished <= 1'b0;
      pass_parity <= 1'b0;
      lb_open <= 1'b0;
      right_open <= 1'b0;
      unload_open <= 1'b0;
      ctl_idle <= 1'b1;
    end else begin
      if (edge_taken) begin
        ctl_idle <= 1'b0;
      end else if (window_last) begin
        ctl_idle <= 1'b1;
      end
      if (window_end) begin
        pass_finished <= 1'b0;
        lb_open <= 1'b0;
        right_open <= 1'b0;
        unload_open <= 1'b0;
      end else begin
        if (!pass_active && !pass_finished && edge_done && own_done) begin
          pass_active <= 1'b1;
          pass_parity <= !pass_parity;
        end
        if (pass_end) begin
          pass_active <= 1'b0;
          pass_finished <= 1'b1;
        end
        if (records_read) begin
          lb_open <= 1'b1;
        end
        if (right_mark && !last_column) begin
          right_open <= 1'b1;
        end
        if (pass_finished && (right_done || last_column)) begin
          unload_open <= 1'b1;
        end
      end
    end
  end

  // the pass logic and the filter run only during the passes, and every gate
  // is open during reset so that the reset reaches them
  assign pass_enable = pass_active;

  // filtering phase: first filter decision to the last write-back of the
  // horizontal pass, in cycles, reported when the window ends
  logic        counting;
  logic [15:0] cycles;
  logic [15:0] cycles_next;
  logic [15:0] last_write;
  logic        interior;

  assign interior = !first_column && !last_column && !first_row && !last_row;
  assign cycles_next = (cycles == 16'hFFFF) ? cycles : cycles + 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
      cycles <= '0;
      last_write <= '0;
      ctl_filter_last <= '0;
      ctl_filter_max <= '0;
    end else begin
      if (window_end) begin
        counting <= 1'b0;
        cycles <= '0;
        last_write <= '0;
      end else if (counting) begin
        cycles <= cycles_next;
        if (pass_write) begin
          last_write <= cycles_next;
        end
      end else if (filter_start && pass_active) begin
        counting <= 1'b1;
        cycles <= 16'd1;
      end
      if (window_end) begin
        ctl_filter_last <= last_write;
      end
      if (ctl_filter_clear) begin
        ctl_filter_max <= '0;
      end else if (window_end && interior && last_write > ctl_filter_max) begin
        ctl_filter_max <= last_write;
      end
    end
  end

endmodule
