module dbf_eng_scan (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     pass_parity,
  output logic                     scan_done,
  output logic                     records_read,

  // window
  input  logic                     first_column,
  input  logic                     last_column,
  input  logic                     first_row,
  input  logic [2:0]               cfg_disable,
  input  logic                     left_done,
  input  logic                     above_done,

  // record words
  output logic                     c_request,
  output logic [7:0]               c_address,
  input  logic                     c_grant,
  input  logic [159:0]             c_rdata,

  // queues
  output logic                     luma_push,
  output dbf_eng_pkg::luma_op_t    luma_op,
  input  logic                     luma_full,
  output logic                     chroma_push,
  output dbf_eng_pkg::chroma_op_t  chroma_op,
  input  logic                     chroma_full,
  output logic                     carry_push,
  output dbf_eng_pkg::carry_op_t   carry_op,
  input  logic                     carry_full
);

  import dbf_eng_pkg::*;

  typedef enum logic [3:0] {
    S_IDLE,
    S_PROLOGUE,
    S_BAND,
    S_MARK,
    S_VTAIL_FETCH,
    S_VTAIL_WAIT,
    S_VTAIL,
    S_HTAIL_WAIT,
    S_HTAIL,
    S_NEXT,
    S_DONE
  } state_t;

  state_t     state;
  logic       done_parity;
  logic       horizontal;
  logic [1:0] band;
  logic [1:0] bands;
  logic [4:0] band_start;
  logic [3:0] band_width;
  logic [3:0] step;
  logic [3:0] first_step;
  logic [2:0] lane;
  logic [1:0] phase;
  logic       row0_in_band;
  logic [4:0] tail_column;
  logic [4:0] tail_end;
  logic [4:0] column_max;
  logic       tail_cr;
  logic [3:0] tail_row;
  logic       tail_rows_all;
  logic       tail_upper_fetched;
  logic       records_pending;
  logic [4:0] tail_start;
  logic       tail_between;
  logic       tail_return;
  logic [4:0] row0_from;
  logic       positioned;

  assign scan_done = done_parity == pass_parity;
  assign positioned = state == S_BAND || state == S_VTAIL || state == S_HTAIL;
  assign column_max = last_column ? 5'd17 : 5'd15;

  // horizontal bands, highest columns first; the last band holds the left
  // context columns and starts at the top edge when the above context is in
  function automatic logic [8:0] band_geometry(input logic [1:0] n, input logic first, input logic last);
    logic [4:0] start;
    logic [3:0] width;
    if (last && !first) begin
      width = 4'd6;
      start = (n == 2'd0) ? 5'd12 : (n == 2'd1) ? 5'd6 : 5'd0;
    end else if (last) begin
      width = 4'd8;
      start = (n == 2'd0) ? 5'd10 : 5'd2;
    end else if (first) begin
      width = (n == 2'd0) ? 4'd8 : 4'd6;
      start = (n == 2'd0) ? 5'd8 : 5'd2;
    end else begin
      width = 4'd8;
      start = (n == 2'd0) ? 5'd8 : 5'd0;
    end
    band_geometry = {start, width};
  endfunction

  assign bands = (last_column && !first_column) ? 2'd3 : 2'd2;

  always_comb begin
    {band_start, band_width} = band_geometry(band, first_column, last_column);
    if (!horizontal) begin
      band_width = 4'd8;
      band_start = {1'b0, band[0], 3'd0};
    end
  end

  // record buffers of four records each, named by the word and its half;
  // a vertical step uses a pair of them for the eight rows of a band
  logic [55:0]  quarter [8];
  logic [8:0]   quarter_tag [8];
  logic [7:0]   quarter_valid;
  logic         fetch_busy;
  logic [2:0]   fetch_buffer;
  logic [7:0]   fetch_address;
  logic         fetch_half;
  logic         fetch_pair;
  logic [7:0]   refill;
  logic [1:0]   refill_quarter [8];

  // the record the current position needs
  logic [2:0]  need_buffer;
  logic [8:0]  need_tag;
  logic [1:0]  need_slot;
  logic        need_word;
  logic        have_word;
  logic [13:0] record;
  logic [13:0] record_previous;
  logic [4:0]  column;
  logic [3:0]  row;

  function automatic logic busy_on(input logic busy, input logic [2:0] buffer, input logic pair,
                                   input logic [2:0] target);
    busy_on = busy && (buffer == target || (pair && buffer + 3'd1 == target));
  endfunction

  always_comb begin
    need_word = 1'b0;
    need_buffer = '0;
    need_tag = '0;
    need_slot = '0;
    column = '0;
    row = '0;
    case (state)
      S_BAND: begin
        need_word = 1'b1;
        if (horizontal) begin
          column = band_start + {2'd0, lane};
          row = step;
          need_buffer = lane;
          need_tag = {TOP_RECORD_BASE + {2'd0, column, 1'b0} + {7'd0, step[3]}, step[2]};
          need_slot = step[1:0];
        end else begin
          column = {1'b0, step} + 5'd2;
          row = {band[0], lane};
          need_buffer = {1'b0, step[0], lane[2]};
          need_tag = {LEFT_RECORD_BASE + {3'd0, band[0], step}, lane[2]};
          need_slot = lane[1:0];
        end
      end
      S_VTAIL: begin
        need_word = 1'b1;
        column = 5'd2;
        row = tail_row;
        need_buffer = {1'b1, tail_row[3:2]};
        need_tag = {LEFT_RECORD_BASE + {3'd0, tail_row[3], 4'd0}, tail_row[2]};
        need_slot = tail_row[1:0];
      end
      S_HTAIL: begin
        need_word = 1'b1;
        column = tail_column;
        need_buffer = {2'd0, tail_column[0]};
        need_tag = {TOP_RECORD_BASE + {2'd0, tail_column, 1'b0}, 1'b0};
      end
      default: begin
      end
    endcase
  end

  assign have_word = quarter_valid[need_buffer] && quarter_tag[need_buffer] == need_tag
                     && !busy_on(fetch_busy, fetch_buffer, fetch_pair, need_buffer);
  assign record = quarter[need_buffer][14*need_slot +: 14];

  // fetch: the current need first, then the next word of a buffer
  logic       fetch_want;
  logic [2:0] fetch_want_buffer;
  logic [7:0] fetch_want_address;
  logic       fetch_want_half;
  logic       fetch_want_pair;
  logic [2:0] refill_lane;
  logic       refill_any;
  logic [4:0] refill_column;
  logic [3:0] next_step;
  logic [7:0] next_address;
  logic [2:0] next_buffer;
  logic [7:0] tail_next_address;
  logic [2:0] tail_next_buffer;

  assign next_step = step + 4'd1;
  assign next_address = LEFT_RECORD_BASE + {3'd0, band[0], next_step};
  assign next_buffer = {1'b0, next_step[0], 1'b0};
  assign tail_next_address = TOP_RECORD_BASE + {2'd0, tail_column + 5'd1, 1'b0};
  assign tail_next_buffer = {2'd0, !tail_column[0]};

  always_comb begin
    refill_any = 1'b0;
    refill_lane = '0;
    for (int n = 7; n >= 0; n--) begin
      if (refill[n]) begin
        refill_any = 1'b1;
        refill_lane = 3'(n);
      end
    end
  end

  assign refill_column = band_start + {2'd0, refill_lane};

  always_comb begin
    fetch_want = 1'b0;
    fetch_want_buffer = need_buffer;
    fetch_want_address = need_tag[8:1];
    fetch_want_half = need_tag[0];
    fetch_want_pair = 1'b0;
    if (need_word && !have_word && !busy_on(fetch_busy, fetch_buffer, fetch_pair, need_buffer)) begin
      fetch_want = 1'b1;
      if (state != S_BAND || !horizontal) begin
        if (state != S_HTAIL) begin
          fetch_want_pair = 1'b1;
          fetch_want_buffer = {need_buffer[2:1], 1'b0};
          fetch_want_half = 1'b0;
        end
      end
    end else if (state == S_VTAIL_FETCH) begin
      fetch_want = !fetch_busy;
      fetch_want_pair = 1'b1;
      fetch_want_buffer = tail_upper_fetched ? 3'd6 : 3'd4;
      fetch_want_address = LEFT_RECORD_BASE + {3'd0, tail_upper_fetched, 4'd0};
      fetch_want_half = 1'b0;
    end else if (state == S_BAND && horizontal && refill_any
                 && !busy_on(fetch_busy, fetch_buffer, fetch_pair, refill_lane)) begin
      fetch_want = 1'b1;
      fetch_want_buffer = refill_lane;
      fetch_want_address = TOP_RECORD_BASE + {2'd0, refill_column, 1'b0} + {7'd0, refill_quarter[refill_lane][1]};
      fetch_want_half = refill_quarter[refill_lane][0];
    end else if (state == S_BAND && !horizontal && step != 4'd15
                 && !(quarter_valid[next_buffer] && quarter_tag[next_buffer] == {next_address, 1'b0})
                 && !busy_on(fetch_busy, fetch_buffer, fetch_pair, next_buffer)) begin
      fetch_want = 1'b1;
      fetch_want_pair = 1'b1;
      fetch_want_buffer = next_buffer;
      fetch_want_address = next_address;
      fetch_want_half = 1'b0;
    end else if (state == S_HTAIL && tail_column != tail_end) begin
      fetch_want = !(quarter_valid[tail_next_buffer] && quarter_tag[tail_next_buffer] == {tail_next_address, 1'b0})
                   && !busy_on(fetch_busy, fetch_buffer, fetch_pair, tail_next_buffer);
      fetch_want_buffer = tail_next_buffer;
      fetch_want_address = tail_next_address;
      fetch_want_half = 1'b0;
    end
  end

  assign c_request = fetch_want;
  assign c_address = fetch_want_address;

  for (genvar n = 0; n < 8; n++) begin : g_quarter
    logic load;
    logic upper;

    assign load = fetch_busy && (fetch_buffer == 3'(n) || (fetch_pair && fetch_buffer + 3'd1 == 3'(n)));
    assign upper = fetch_pair ? fetch_buffer != 3'(n) : fetch_half;

    dbf_eng_reg #(.WIDTH(65)) u_quarter (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (load),
      .d      ({fetch_address, upper, upper ? c_rdata[111:56] : c_rdata[55:0]}),
      .q      ({quarter_tag[n], quarter[n]})
    );
  end

  always_ff @(posedge clk) begin
    if (c_request && c_grant) begin
      fetch_buffer <= fetch_want_buffer;
      fetch_address <= fetch_want_address;
      fetch_half <= fetch_want_half;
      fetch_pair <= fetch_want_pair;
    end
  end

  // the current position's facts, taken into the item register below
  logic        luma_here;
  logic        long_here;
  logic        long_allowed;
  logic        chroma_place;
  logic        cb_here;
  logic        cr_here;
  logic        cr_deferred;
  logic [3:0]  chroma_row;
  logic [3:0]  chroma_column;

  assign luma_here = record[1:0] != 2'd0 && !cfg_disable[0] && !(state == S_HTAIL && tail_cr);

  // the long filter needs a block beyond each side, and none at the top edge
  always_comb begin
    long_allowed = 1'b0;
    if (state == S_VTAIL) begin
      long_allowed = 1'b1;
    end else if (state == S_BAND && horizontal) begin
      long_allowed = step != 4'd0 && step != 4'd15 && (step != 4'd1 || !first_row);
    end else if (state == S_BAND) begin
      long_allowed = step != 4'd15 && (step > 4'd1 || !first_column);
    end
  end

  assign long_here = long_allowed && record_long(record);

  // chroma segments sit on every fourth unit row or column, at odd lanes
  always_comb begin
    chroma_place = 1'b0;
    cr_deferred = 1'b0;
    chroma_row = '0;
    chroma_column = '0;
    if (state == S_BAND && lane[0]) begin
      if (horizontal) begin
        chroma_place = step[1:0] == 2'd0;
        cr_deferred = step == 4'd1 && first_step == 4'd0;
        chroma_row = {1'b0, step[3:1]};
        chroma_column = column[4:1];
      end else begin
        chroma_place = step[1:0] == 2'd0;
        chroma_row = {1'b0, band[0], lane[2:1]};
        chroma_column = step[3:1] + 4'd1;
      end
      if (cr_deferred) begin
        chroma_row = 4'd0;
      end
    end else if (state == S_VTAIL && tail_row[0]) begin
      chroma_place = 1'b1;
      chroma_row = {1'b0, tail_row[3:1]};
      chroma_column = 4'd1;
    end else if (state == S_HTAIL && tail_column[0]) begin
      chroma_place = 1'b1;
      chroma_column = tail_column[4:1];
    end
  end

  // the top edge's Cr segments wait a row behind their Cb segments, which
  // write the same above-context words
  logic [13:0] cr_record;
  logic [13:0] cr_record_previous;

  assign cr_record = cr_deferred ? quarter[lane][13:0] : record;
  assign cr_record_previous = cr_deferred ? quarter[lane - 3'd1][13:0] : record_previous;

  assign cb_here = chroma_place && (record[12] || record_previous[12]) && !cfg_disable[1]
                   && !(state == S_HTAIL && tail_cr);
  assign cr_here = (chroma_place && !(horizontal && state == S_BAND && step == 4'd0) || cr_deferred)
                   && (cr_record[13] || cr_record_previous[13]) && !cfg_disable[2]
                   && !(state == S_HTAIL && !tail_cr);

  // The walk hands one item a cycle to a register, and the item's pushes
  // are made from there, so the record select and its tag compare stay out
  // of the queue writes.
  typedef enum logic [1:0] {
    I_POSITION,
    I_PRELOAD,
    I_MARK
  } item_kind_t;

  logic       item_ready;
  logic       item_take;
  item_kind_t item_kind;
  luma_op_t   item_luma;
  chroma_op_t item_chroma;
  logic [27:0] item_cr_records;
  key_t       item_key;

  logic       held_item;
  logic       held_done;

  always_comb begin
    item_ready = 1'b0;
    item_kind = I_POSITION;
    case (state)
      S_PROLOGUE: begin
        item_ready = 1'b1;
        item_kind = I_PRELOAD;
      end
      S_MARK: begin
        item_ready = 1'b1;
        item_kind = I_MARK;
      end
      S_BAND, S_VTAIL, S_HTAIL: begin
        item_ready = have_word;
      end
      default: begin
      end
    endcase
  end

  assign item_take = item_ready && (!held_item || held_done);

  always_comb begin
    item_luma = '0;
    item_luma.mark = state == S_MARK;
    item_luma.horizontal = horizontal && state != S_VTAIL;
    item_luma.row = row;
    item_luma.column = column;
    item_luma.boundary = (state == S_HTAIL) || (horizontal && state == S_BAND && step == 4'd0);
    item_luma.long_filter = long_here;
    item_luma.lane = lane;
    item_luma.record = record;
    item_chroma.horizontal = horizontal && state != S_VTAIL;
    item_chroma.cr = 1'b0;
    item_chroma.row = chroma_row[2:0];
    item_chroma.column = chroma_column;
    item_chroma.boundary = item_chroma.horizontal && chroma_row == 4'd0;
    item_chroma.record0 = record_previous;
    item_chroma.record1 = record;
    item_cr_records = {cr_record_previous, cr_record};
    if (state == S_PROLOGUE) begin
      item_key = horizontal ? luma_key(6'sd0, band_start + {2'd0, lane}) : luma_key({2'b00, band[0], lane}, 5'd2);
    end else if (horizontal) begin
      item_key = luma_key({2'b00, step} - 6'sd1, column);
    end else begin
      item_key = luma_key({2'b00, row}, column - 5'd1);
    end
  end

  item_kind_t  held_kind;
  logic        held_band;
  logic [3:0]  held_position_step;
  logic        held_luma_here;
  logic        held_cb_here;
  logic        held_cr_here;
  luma_op_t    held_luma;
  chroma_op_t  held_chroma;
  logic [27:0] held_cr_records;
  key_t        held_key;

  dbf_eng_reg #(.WIDTH(2 + 1 + 4 + 3 + $bits(luma_op_t) + $bits(chroma_op_t) + 28 + $bits(key_t))) u_item (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (item_take),
    .d      ({item_kind, state == S_BAND, step, luma_here, cb_here, cr_here, item_luma, item_chroma,
              item_cr_records, item_key}),
    .q      ({held_kind, held_band, held_position_step, held_luma_here, held_cb_here, held_cr_here, held_luma,
              held_chroma, held_cr_records, held_key})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_item <= 1'b0;
    end else if (item_take) begin
      held_item <= 1'b1;
    end else if (held_done) begin
      held_item <= 1'b0;
    end
  end

  // what an item pushes, in four phases: a flush before, a preload, the
  // luma segment with its Cb segment and a flush after, and the Cr segment
  logic [7:0]  chain_valid;
  logic [3:0]  chain_step [8];
  logic [2:0]  held_lane;
  logic        chained;
  logic        context_start;
  logic        last_step;
  logic [3:0]  work;
  logic        flush_before;
  logic        preload;
  logic        flush_after;
  logic        keep_after;
  logic [1:0]  do_phase;
  logic        any_work;
  logic        more_work;
  logic        room;
  logic        pcar;
  logic        qcar;

  assign held_lane = held_luma.lane;
  assign chained = chain_valid[held_lane] && chain_step[held_lane] == held_position_step - 4'd1
                   && held_position_step != 4'd0;
  assign context_start = held_position_step == 4'd0;
  assign last_step = held_position_step == 4'd15;

  always_comb begin
    flush_before = 1'b0;
    preload = 1'b0;
    flush_after = 1'b0;
    pcar = 1'b0;
    qcar = 1'b0;
    keep_after = chain_valid[held_lane];
    if (held_band) begin
      if (held_luma_here && held_luma.long_filter) begin
        flush_before = chain_valid[held_lane];
        keep_after = 1'b0;
      end else if (held_luma_here) begin
        pcar = chained || !context_start;
        qcar = 1'b1;
        flush_before = chain_valid[held_lane] && !chained;
        preload = !chained && !context_start;
        keep_after = 1'b1;
      end else if (chained) begin
        flush_after = 1'b1;
        keep_after = 1'b0;
      end
      if (last_step && keep_after) begin
        flush_after = 1'b1;
      end
    end
  end

  assign work[0] = flush_before;
  assign work[1] = preload;
  assign work[2] = held_luma_here || held_cb_here || flush_after;
  assign work[3] = held_cr_here;

  always_comb begin
    do_phase = 2'd3;
    any_work = 1'b0;
    for (int p = 3; p >= 0; p--) begin
      if (work[p] && 2'(p) >= phase) begin
        do_phase = 2'(p);
        any_work = 1'b1;
      end
    end
    more_work = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (work[p] && 2'(p) > do_phase) begin
        more_work = 1'b1;
      end
    end
  end

  always_comb begin
    luma_op = held_luma;
    luma_op.p_carry = pcar;
    luma_op.q_carry = qcar;
    chroma_op = held_chroma;
    chroma_op.cr = do_phase == 2'd3;
    if (do_phase == 2'd3) begin
      {chroma_op.record0, chroma_op.record1} = held_cr_records;
    end
    carry_op.preload = held_kind == I_PRELOAD || do_phase == 2'd1;
    carry_op.lane = held_lane;
    carry_op.key = held_key;
  end

  always_comb begin
    luma_push = 1'b0;
    chroma_push = 1'b0;
    carry_push = 1'b0;
    room = 1'b1;
    held_done = 1'b0;
    if (held_item) begin
      case (held_kind)
        I_PRELOAD: begin
          carry_push = !carry_full;
          held_done = carry_push;
        end
        I_MARK: begin
          luma_push = !luma_full;
          held_done = luma_push;
        end
        default: begin
          if (!any_work) begin
            held_done = 1'b1;
          end else begin
            case (do_phase)
              2'd0, 2'd1: begin
                room = !carry_full;
                carry_push = room;
              end
              2'd2: begin
                room = !(held_luma_here && luma_full) && !(held_cb_here && chroma_full)
                       && !(flush_after && carry_full);
                luma_push = room && held_luma_here;
                chroma_push = room && held_cb_here;
                carry_push = room && flush_after;
              end
              default: begin
                room = !chroma_full;
                chroma_push = room;
              end
            endcase
            held_done = room && !more_work;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      chain_valid <= '0;
    end else begin
      if (held_item && held_kind == I_POSITION) begin
        if (held_done) begin
          phase <= 2'd0;
        end else if (room) begin
          phase <= do_phase + 2'd1;
        end
      end
      if (luma_push && held_band) begin
        chain_valid[held_lane] <= qcar;
        chain_step[held_lane] <= held_position_step;
      end
      if (carry_push && held_band && do_phase == 2'd2) begin
        chain_valid[held_lane] <= 1'b0;
      end
      if (carry_push && held_kind == I_PRELOAD) begin
        chain_valid[held_lane] <= 1'b1;
        chain_step[held_lane] <= 4'd0;
      end
      if (state == S_IDLE) begin
        chain_valid <= '0;
      end
    end
  end

  // sequencing
  logic       band_last;
  logic       position_last;
  logic [4:0] tail_first;
  logic [7:0] band_lanes;

  assign band_last = band == bands - 2'd1;
  assign position_last = last_step && lane == band_width[2:0] - 3'd1;
  assign tail_first = row0_in_band ? band_start + {1'b0, band_width} : band_start;
  assign band_lanes = (band_width == 4'd8) ? 8'hFF : 8'h3F;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      done_parity <= 1'b0;
      horizontal <= 1'b0;
      band <= '0;
      step <= '0;
      first_step <= '0;
      lane <= '0;
      row0_in_band <= 1'b0;
      tail_column <= '0;
      tail_end <= '0;
      tail_cr <= 1'b0;
      tail_row <= '0;
      tail_rows_all <= 1'b1;
      quarter_valid <= '0;
      fetch_busy <= 1'b0;
      refill <= '0;
      records_read <= 1'b0;
    end else begin
      records_read <= 1'b0;
      fetch_busy <= c_request && c_grant;
      if (fetch_busy) begin
        quarter_valid[fetch_buffer] <= 1'b1;
        if (fetch_pair) begin
          quarter_valid[fetch_buffer + 3'd1] <= 1'b1;
        end
      end

      if (state == S_BAND && horizontal && item_take && step[1:0] == 2'd3 && step != 4'd15) begin
        refill[lane] <= 1'b1;
        refill_quarter[lane] <= step[3:2] + 2'd1;
      end
      if (c_request && c_grant && state == S_BAND && horizontal) begin
        refill[fetch_want_buffer] <= 1'b0;
      end

      if (positioned && item_take) begin
        record_previous <= record;
      end

      // the above context may come once the left-edge record words under it
      // are read: those of the upper band and the first two of the lower
      if (state == S_BAND && !horizontal && band[0] && step == 4'd2 && lane == 3'd0 && records_pending) begin
        records_read <= 1'b1;
        records_pending <= 1'b0;
      end

      case (state)
        S_IDLE: begin
          if (!scan_done) begin
            state <= S_PROLOGUE;
            horizontal <= 1'b0;
            band <= 2'd0;
            lane <= '0;
            first_step <= 4'd1;
            step <= 4'd1;
            quarter_valid <= '0;
            refill <= '0;
            tail_between <= 1'b0;
            tail_rows_all <= !first_column;
            records_pending <= 1'b1;
          end
        end
        S_PROLOGUE: begin
          if (item_take) begin
            lane <= lane + 3'd1;
            if (lane == band_width[2:0] - 3'd1) begin
              lane <= '0;
              if (horizontal) begin
                refill <= band_lanes;
                for (int n = 0; n < 8; n++) begin
                  refill_quarter[n] <= '0;
                end
              end
              state <= S_BAND;
            end
          end
        end
        S_BAND: begin
          if (item_take) begin
            lane <= lane + 3'd1;
            if (lane == band_width[2:0] - 3'd1) begin
              lane <= '0;
              step <= step + 4'd1;
            end
            if (position_last) begin
              if (!horizontal) begin
                if (band == 2'd0) begin
                  band <= 2'd1;
                  if (!first_column && left_done) begin
                    // the left edge of the upper rows fills the change of band
                    tail_rows_all <= 1'b0;
                    tail_between <= 1'b1;
                    tail_row <= 4'd0;
                    state <= S_VTAIL;
                  end else begin
                    first_step <= 4'd1;
                    step <= 4'd1;
                    tail_upper_fetched <= 1'b0;
                    state <= first_column ? S_PROLOGUE : S_VTAIL_FETCH;
                  end
                end else begin
                  state <= S_MARK;
                end
              end else begin
                // the top edge of columns left without it, once the above
                // context is in
                tail_column <= tail_first;
                tail_start <= tail_first;
                tail_end <= row0_from - 5'd1;
                tail_cr <= 1'b0;
                tail_return <= !band_last;
                if (first_row || tail_first >= row0_from) begin
                  if (row0_in_band) begin
                    row0_from <= band_start;
                  end
                  state <= band_last ? S_DONE : S_NEXT;
                end else if (above_done) begin
                  row0_from <= band_start;
                  state <= S_HTAIL;
                end else begin
                  state <= band_last ? S_HTAIL_WAIT : S_NEXT;
                end
                band <= band_last ? band : band + 2'd1;
              end
            end
          end
        end
        S_VTAIL_FETCH: begin
          // the records of the window's left edge wait in buffers 4 to 7
          // while the above context overwrites their words
          if (fetch_busy) begin
            tail_upper_fetched <= 1'b1;
            if (tail_upper_fetched) begin
              state <= S_PROLOGUE;
            end
          end
        end
        S_NEXT: begin
          lane <= '0;
          refill <= band_lanes;
          for (int n = 0; n < 8; n++) begin
            refill_quarter[n] <= '0;
          end
          if (!first_row && above_done) begin
            first_step <= 4'd0;
            step <= 4'd0;
            row0_in_band <= 1'b1;
            state <= S_BAND;
          end else begin
            first_step <= 4'd1;
            step <= 4'd1;
            row0_in_band <= 1'b0;
            state <= S_PROLOGUE;
          end
        end
        S_MARK: begin
          if (item_take) begin
            horizontal <= 1'b1;
            band <= 2'd0;
            lane <= '0;
            row0_from <= column_max + 5'd1;
            state <= tail_rows_all ? S_VTAIL_WAIT : S_NEXT;
          end
        end
        S_VTAIL_WAIT: begin
          if (left_done) begin
            tail_row <= 4'd0;
            state <= S_VTAIL;
          end
        end
        S_VTAIL: begin
          if (item_take) begin
            tail_row <= tail_row + 4'd1;
            if (tail_row == (tail_rows_all ? 4'd15 : 4'd7)) begin
              tail_rows_all <= 1'b0;
              if (tail_between) begin
                tail_between <= 1'b0;
                first_step <= 4'd0;
                step <= 4'd0;
                state <= S_BAND;
              end else begin
                state <= S_NEXT;
              end
            end
          end
        end
        S_HTAIL_WAIT: begin
          if (above_done) begin
            state <= S_HTAIL;
          end
        end
        S_HTAIL: begin
          if (item_take) begin
            tail_column <= tail_column + 5'd1;
            if (tail_column == tail_end) begin
              if (tail_cr) begin
                state <= tail_return ? S_NEXT : S_DONE;
              end else begin
                tail_cr <= 1'b1;
                tail_column <= tail_start;
              end
            end
          end
        end
        S_DONE: begin
          if (!held_item) begin
            done_parity <= pass_parity;
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

endmodule
