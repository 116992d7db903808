module dbf_eng_unload (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                window_end,

  // window
  input  logic                first_column,
  input  logic                last_column,
  input  logic                first_row,
  input  logic                last_row,
  input  logic [3:0]          columns8,
  input  logic [3:0]          rows8,
  input  logic                right_open,
  input  logic                unload_open,
  output logic                right_done,
  output logic                window_last,

  // reads
  output logic                l_request,
  output logic                c_request,
  output logic [7:0]          address,
  input  logic                l_grant,
  input  logic                c_grant,
  input  logic [159:0]        l_rdata,
  input  logic [159:0]        c_rdata,
  output dbf_eng_pkg::key_t   probe_key,
  input  logic                probe_safe,

  // output
  output logic                win_out_valid,
  input  logic                win_out_ready,
  output logic [159:0]        win_out_data,
  output logic [1:0]          win_out_tag,
  output logic                win_out_last
);

  import dbf_pkg::*;
  import dbf_eng_pkg::*;

  typedef enum logic [2:0] {
    U_RIGHT,
    U_BOTTOM,
    U_LUMA,
    U_CHROMA,
    U_DONE
  } unload_state_t;

  typedef enum logic [1:0] {
    M_BLOCK,
    M_BOTTOM,
    M_CHROMA
  } mode_t;

  unload_state_t state;
  logic [5:0]    beat;
  logic signed [5:0] row;
  logic [4:0]    column;
  logic [1:0]    sub;
  logic          comp;
  logic          second;

  // output columns and rows
  logic [4:0]        luma_first;
  logic [4:0]        luma_last;
  logic [3:0]        chroma_first;
  logic [3:0]        chroma_last;
  logic signed [5:0] luma_top;
  logic signed [5:0] luma_bottom;
  logic [3:0]        chroma_rows;

  assign luma_first = first_column ? 5'd2 : 5'd0;
  assign luma_last = last_column ? {columns8, 1'b1} : 5'd15;
  assign chroma_first = first_column ? 4'd1 : 4'd0;
  assign chroma_last = last_column ? columns8 : 4'd7;
  assign luma_top = first_row ? 6'sd0 : -6'sd1;
  assign luma_bottom = last_row ? {1'b0, rows8, 1'b0} - 6'sd1 : 6'sd14;
  assign chroma_rows = last_row ? rows8 : 4'd8;

  // the current beat: up to two reads, a and b
  logic        has_a;
  logic        has_b;
  key_t        key_a;
  key_t        key_b;
  mode_t       mode;
  logic        above;
  logic [1:0]  tag;
  logic        last;
  logic        active;
  logic        needs_probe;

  always_comb begin
    has_a = 1'b1;
    has_b = 1'b0;
    key_a = '0;
    key_b = '0;
    mode = M_BLOCK;
    above = 1'b0;
    tag = WIN_OUT_BLOCK;
    last = 1'b0;
    needs_probe = 1'b0;
    active = 1'b0;
    case (state)
      U_RIGHT: begin
        active = right_open && !last_column;
        tag = WIN_OUT_RIGHT;
        last = beat == 6'd47;
        if (beat < 6'd32) begin
          key_a = luma_key({2'b00, beat[4:1]}, {4'b1000, beat[0]});
          needs_probe = 1'b1;
        end else begin
          key_a = chroma_key(beat[3], {1'b0, beat[2:0]}, 4'd8);
        end
      end
      U_BOTTOM: begin
        active = unload_open && !last_row;
        tag = WIN_OUT_BOTTOM;
        last = sub == 2'd2 && column == {1'b0, chroma_last};
        if (sub == 2'd2) begin
          mode = M_BOTTOM;
          has_b = 1'b1;
          key_a = chroma_key(1'b0, 4'sd7, column[3:0]);
          key_b = chroma_key(1'b1, 4'sd7, column[3:0]);
        end else begin
          key_a = luma_key(6'sd15, {column[3:0], sub[0]});
        end
      end
      U_LUMA: begin
        active = 1'b1;
        key_a = luma_key(row, column);
      end
      U_CHROMA: begin
        active = 1'b1;
        mode = M_CHROMA;
        above = row == 6'sd0;
        has_a = !(row == 6'sd0 && first_row);
        has_b = !(last_row && row[3:0] == chroma_rows);
        key_a = chroma_key(comp, row[3:0] - 4'd1, column[3:0]);
        key_b = chroma_key(comp, row[3:0], column[3:0]);
        last = comp && row[3:0] == chroma_rows - (last_row ? 4'd0 : 4'd1) && column[3:0] == chroma_last;
      end
      default: begin
      end
    endcase
  end

  // issue the reads, with room kept in the output buffer for every beat in
  // flight; the beat leaving this cycle counts as room, which keeps one read
  // a cycle going with two entries
  localparam int OUT_ENTRIES = 2;

  logic [1:0] out_count;
  logic       final_pending;
  logic       pop;
  logic       read_a_now;
  key_t       read_key;
  logic       read_final;
  logic       read_go;
  logic       read_granted;

  assign read_a_now = has_a && !second;
  assign read_key = read_a_now ? key_a : key_b;
  assign read_final = read_a_now ? !has_b : 1'b1;
  assign probe_key = key_a;
  assign read_go = active && state != U_DONE && (!needs_probe || probe_safe)
                   && ({1'b0, out_count} + {2'd0, final_pending} - {2'd0, pop} < 3'(OUT_ENTRIES));
  assign l_request = read_go && !read_key[8];
  assign c_request = read_go && read_key[8];
  assign address = read_key[7:0];
  assign read_granted = (l_request && l_grant) || (c_request && c_grant);

  // sequencing of the beats
  always_ff @(posedge clk) begin
    if (!rst_n || window_end) begin
      state <= U_RIGHT;
      beat <= '0;
      row <= '0;
      column <= '0;
      sub <= '0;
      comp <= 1'b0;
      second <= 1'b0;
    end else begin
      if (state == U_RIGHT && last_column && unload_open) begin
        state <= U_BOTTOM;
        column <= {1'b0, chroma_first};
      end else if (state == U_BOTTOM && last_row && unload_open) begin
        state <= U_LUMA;
        row <= luma_top;
        column <= luma_first;
      end else if (read_granted) begin
        if (!read_final) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          case (state)
            U_RIGHT: begin
              beat <= beat + 6'd1;
              if (last) begin
                state <= U_BOTTOM;
                column <= {1'b0, chroma_first};
              end
            end
            U_BOTTOM: begin
              sub <= sub + 2'd1;
              if (sub == 2'd2) begin
                sub <= 2'd0;
                column <= column + 5'd1;
                if (last) begin
                  state <= U_LUMA;
                  row <= luma_top;
                  column <= luma_first;
                end
              end
            end
            U_LUMA: begin
              column <= column + 5'd1;
              if (column == luma_last) begin
                column <= luma_first;
                row <= row + 6'sd1;
                if (row == luma_bottom) begin
                  state <= U_CHROMA;
                  row <= '0;
                  column <= {1'b0, chroma_first};
                  comp <= 1'b0;
                end
              end
            end
            U_CHROMA: begin
              column <= column + 5'd1;
              if (column[3:0] == chroma_last) begin
                column <= {1'b0, chroma_first};
                row <= row + 6'sd1;
                if (row[3:0] == chroma_rows - (last_row ? 4'd0 : 4'd1)) begin
                  row <= '0;
                  comp <= 1'b1;
                  if (comp) begin
                    state <= U_DONE;
                  end
                end
              end
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  assign right_done = state != U_RIGHT;

  // read data to beats
  logic        data_valid;
  logic        data_l;
  logic        data_final;
  mode_t       data_mode;
  logic        data_above;
  logic        data_comp;
  logic        data_first;
  logic        data_has_a;
  logic [1:0]  data_tag;
  logic        data_last;
  logic [79:0] part;
  logic [159:0] rdata;
  logic [79:0]  upper;
  logic [159:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n || window_end) begin
      data_valid <= 1'b0;
      final_pending <= 1'b0;
    end else begin
      data_valid <= read_granted;
      final_pending <= read_granted && read_final;
    end
    data_l <= !read_key[8];
    data_final <= read_final;
    data_mode <= mode;
    data_above <= above;
    data_comp <= comp;
    data_first <= read_a_now;
    data_has_a <= has_a;
    data_tag <= tag;
    data_last <= last;
  end

  assign rdata = data_l ? l_rdata : c_rdata;
  assign upper = (data_above && data_comp) ? rdata[159:80] : (data_above ? rdata[79:0] : rdata[159:80]);

  dbf_eng_reg #(.WIDTH(80)) u_part (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (data_valid && !data_final),
    .d      (upper),
    .q      (part)
  );

  always_comb begin
    beat_data = rdata;
    case (data_mode)
      M_BOTTOM: begin
        for (int n = 0; n < 2; n++) begin
          for (int r = 0; r < 2; r++) begin
            for (int k = 0; k < 2; k++) begin
              beat_data[80*n + 10*(2*r+k) +: 10] = part[10*(4*r+2*n+k) +: 10];
              beat_data[80*n + 40 + 10*(2*r+k) +: 10] = rdata[80 + 10*(4*r+2*n+k) +: 10];
            end
          end
        end
      end
      M_CHROMA: begin
        if (data_first) begin
          beat_data = {80'd0, upper};
        end else begin
          beat_data = {rdata[79:0], data_has_a ? part : 80'd0};
        end
      end
      default: begin
      end
    endcase
  end

  logic push;

  assign push = data_valid && data_final;

  // output buffer
  logic [162:0] entry [OUT_ENTRIES];
  logic         read_ptr;
  logic         write_ptr;

  assign pop = win_out_valid && win_out_ready;
  assign win_out_valid = out_count != 2'd0;
  assign {win_out_last, win_out_tag, win_out_data} = entry[read_ptr];
  assign window_last = pop && win_out_last && win_out_tag == WIN_OUT_BLOCK;

  for (genvar n = 0; n < OUT_ENTRIES; n++) begin : g_entry
    dbf_eng_reg #(.WIDTH(163)) u_entry (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (push && write_ptr == 1'(n)),
      .d      ({data_last, data_tag, beat_data}),
      .q      (entry[n])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= '0;
      read_ptr <= 1'b0;
      write_ptr <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= !write_ptr;
      end
      if (pop) begin
        read_ptr <= !read_ptr;
      end
      out_count <= out_count + {1'b0, push} - {1'b0, pop};
    end
  end

endmodule
