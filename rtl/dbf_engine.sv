module dbf_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         edge_in_valid,
  output logic         edge_in_ready,
  input  logic [31:0]  edge_in_data,
  input  logic         win_in_valid,
  output logic         win_in_ready,
  input  logic [159:0] win_in_data,
  input  logic         win_in_tag,
  input  logic         lb_in_valid,
  output logic         lb_in_ready,
  input  logic [239:0] lb_in_data,
  output logic         win_out_valid,
  input  logic         win_out_ready,
  output logic [159:0] win_out_data,
  output logic [1:0]   win_out_tag,
  output logic         win_out_last,

  output logic         ctl_idle,
  output logic [15:0]  ctl_filter_last,
  output logic [15:0]  ctl_filter_max,
  input  logic         ctl_filter_clear
);

  import dbf_eng_pkg::*;

  // scan is inserted in the layout
  assign scan_out = 4'd0;

  // input buffers
  logic         edge_fire;
  logic         edge_allow_next;
  logic         edge_valid;
  logic [31:0]  edge_data;
  logic         edge_pop;
  logic         win_fire;
  logic         win_allow_next;
  logic         win_valid;
  logic [160:0] win_beat;
  logic         win_pop;
  logic         lb_fire;
  logic         lb_allow_next;
  logic         lb_valid;
  logic [239:0] lb_data;
  logic         lb_pop;

  dbf_eng_skid #(.WIDTH(32), .ENTRIES(2)) u_edge_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (edge_in_valid),
    .in_ready  (edge_in_ready),
    .in_data   (edge_in_data),
    .in_fire   (edge_fire),
    .allow_next(edge_allow_next),
    .out_valid (edge_valid),
    .out_ready (edge_pop),
    .out_data  (edge_data)
  );

  dbf_eng_skid #(.WIDTH(161), .ENTRIES(2)) u_win_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (win_in_valid),
    .in_ready  (win_in_ready),
    .in_data   ({win_in_tag, win_in_data}),
    .in_fire   (win_fire),
    .allow_next(win_allow_next),
    .out_valid (win_valid),
    .out_ready (win_pop),
    .out_data  (win_beat)
  );

  dbf_eng_skid #(.WIDTH(240), .ENTRIES(1)) u_lb_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (lb_in_valid),
    .in_ready  (lb_in_ready),
    .in_data   (lb_in_data),
    .in_fire   (lb_fire),
    .allow_next(lb_allow_next),
    .out_valid (lb_valid),
    .out_ready (lb_pop),
    .out_data  (lb_data)
  );

  // load
  logic         window_end;
  logic         lb_open;
  logic         load_l_request;
  logic [7:0]   load_l_address;
  logic [159:0] load_l_data;
  logic         load_l_grant;
  logic         load_c_request;
  logic [7:0]   load_c_address;
  logic [159:0] load_c_data;
  logic         load_c_grant;
  logic         first_column;
  logic         last_column;
  logic         first_row;
  logic         last_row;
  logic [3:0]   columns8;
  logic [3:0]   rows8;
  logic [2:0]   cfg_disable;
  logic [23:0]  cfg_offsets;
  logic [13:0]  cfg_cqp_offsets;
  logic [383:0] cfg_cqp_table;
  logic         edge_done;
  logic         own_done;
  logic         left_done;
  logic         above_done;

  dbf_eng_load u_load (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .window_end     (window_end),
    .lb_open        (lb_open),
    .edge_fire      (edge_fire),
    .edge_allow_next(edge_allow_next),
    .edge_valid     (edge_valid),
    .edge_data      (edge_data),
    .edge_pop       (edge_pop),
    .win_fire       (win_fire),
    .win_fire_tag   (win_in_tag),
    .win_allow_next (win_allow_next),
    .win_valid      (win_valid),
    .win_tag        (win_beat[160]),
    .win_data       (win_beat[159:0]),
    .win_pop        (win_pop),
    .lb_fire        (lb_fire),
    .lb_allow_next  (lb_allow_next),
    .lb_valid       (lb_valid),
    .lb_data        (lb_data),
    .lb_pop         (lb_pop),
    .l_request      (load_l_request),
    .l_address      (load_l_address),
    .l_data         (load_l_data),
    .l_grant        (load_l_grant),
    .c_request      (load_c_request),
    .c_address      (load_c_address),
    .c_data         (load_c_data),
    .c_grant        (load_c_grant),
    .first_column   (first_column),
    .last_column    (last_column),
    .first_row      (first_row),
    .last_row       (last_row),
    .columns8       (columns8),
    .rows8          (rows8),
    .cfg_disable    (cfg_disable),
    .cfg_offsets    (cfg_offsets),
    .cfg_cqp_offsets(cfg_cqp_offsets),
    .cfg_cqp_table  (cfg_cqp_table),
    .edge_done      (edge_done),
    .own_done       (own_done),
    .left_done      (left_done),
    .above_done     (above_done)
  );

  // phases and counters
  logic edge_taken;
  logic pass_parity;
  logic pass_enable;
  logic pass_idle;
  logic records_read;
  logic right_mark;
  logic right_open;
  logic right_done;
  logic unload_open;
  logic window_last;
  logic filter_start;
  logic pass_write;

  assign edge_taken = edge_in_valid && edge_in_ready;

  dbf_eng_ctl u_ctl (
    .clk             (clk),
    .rst_n           (rst_n),
    .edge_taken      (edge_taken),
    .edge_done       (edge_done),
    .own_done        (own_done),
    .first_column    (first_column),
    .last_column     (last_column),
    .first_row       (first_row),
    .last_row        (last_row),
    .window_last     (window_last),
    .window_end      (window_end),
    .pass_parity     (pass_parity),
    .pass_enable     (pass_enable),
    .pass_idle       (pass_idle),
    .records_read    (records_read),
    .right_mark      (right_mark),
    .lb_open         (lb_open),
    .right_open      (right_open),
    .right_done      (right_done),
    .unload_open     (unload_open),
    .filter_start    (filter_start),
    .pass_write      (pass_write),
    .ctl_idle        (ctl_idle),
    .ctl_filter_last (ctl_filter_last),
    .ctl_filter_max  (ctl_filter_max),
    .ctl_filter_clear(ctl_filter_clear)
  );

  // the pass logic and the filter run on a gated clock, open during the
  // passes and during reset
  logic pass_clk;

  dbf_clock_gate u_pass_gate (
    .clk        (clk),
    .enable     (pass_enable || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (pass_clk)
  );

  // record scanner and queues
  logic         scan_done;
  logic         scan_c_request;
  logic [7:0]   scan_c_address;
  logic         scan_c_grant;
  logic [159:0] c_rdata;
  logic [159:0] l_rdata;
  logic         luma_push;
  luma_op_t     luma_op;
  logic         luma_full;
  logic         chroma_push;
  chroma_op_t   chroma_op;
  logic         chroma_full;
  logic         carry_push;
  carry_op_t    carry_op;
  logic         carry_full;

  dbf_eng_scan u_scan (
    .clk         (pass_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .pass_parity (pass_parity),
    .scan_done   (scan_done),
    .records_read(records_read),
    .first_column(first_column),
    .last_column (last_column),
    .first_row   (first_row),
    .cfg_disable (cfg_disable),
    .left_done   (left_done),
    .above_done  (above_done),
    .c_request   (scan_c_request),
    .c_address   (scan_c_address),
    .c_grant     (scan_c_grant),
    .c_rdata     (c_rdata),
    .luma_push   (luma_push),
    .luma_op     (luma_op),
    .luma_full   (luma_full),
    .chroma_push (chroma_push),
    .chroma_op   (chroma_op),
    .chroma_full (chroma_full),
    .carry_push  (carry_push),
    .carry_op    (carry_op),
    .carry_full  (carry_full)
  );

  logic       luma_valid;
  luma_op_t   luma_head;
  logic       luma_pop;
  logic [3:0] luma_count;
  logic       chroma_valid;
  chroma_op_t chroma_head;
  logic       chroma_pop;

  dbf_eng_fifo #(.WIDTH($bits(luma_op_t)), .DEPTH(8)) u_luma_queue (
    .clk       (pass_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (luma_push),
    .push_data (luma_op),
    .pop       (luma_pop),
    .head_valid(luma_valid),
    .head_data (luma_head),
    .full      (luma_full),
    .count     (luma_count)
  );

  dbf_eng_fifo #(.WIDTH($bits(chroma_op_t)), .DEPTH(8)) u_chroma_queue (
    .clk       (pass_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (chroma_push),
    .push_data (chroma_op),
    .pop       (chroma_pop),
    .head_valid(chroma_valid),
    .head_data (chroma_head),
    .full      (chroma_full),
    .count     ()
  );

  // issue stage and datapath
  logic         pass_l_enable;
  logic         pass_l_write;
  logic [7:0]   pass_l_address;
  logic [2:0]   pass_l_source;
  logic         pass_c_enable;
  logic         pass_c_write;
  logic [7:0]   pass_c_address;
  logic [2:0]   pass_c_source;
  logic [2:0]   flush_lane;
  logic         capture_l;
  logic [1:0]   capture_l_slot;
  logic         capture_l_carry;
  logic         capture_c;
  logic [1:0]   capture_c_slot;
  logic         capture_c_carry;
  logic         capture_c_above;
  logic         capture_cr;
  logic [2:0]   capture_lane;
  logic         capture_from_carry;
  logic [2:0]   capture_carry_lane;
  logic         in_valid;
  logic [1:0]   in_comp;
  logic         in_boundary;
  logic [13:0]  in_record0;
  logic [13:0]  in_record1;
  logic         in_horizontal;
  logic [319:0] in_p;
  logic [319:0] in_q;
  logic         out_valid;
  logic [319:0] out_p;
  logic [319:0] out_q;
  logic         out_horizontal;
  logic         out_carry;
  logic [2:0]   out_lane;
  logic         out_cr;
  key_t         probe_key;
  logic         probe_safe;
  logic [159:0] pass_l_wdata;
  logic [159:0] pass_c_wdata;

  dbf_eng_issue u_issue (
    .clk               (pass_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_done         (scan_done),
    .pass_idle         (pass_idle),
    .luma_valid        (luma_valid),
    .luma_head         (luma_head),
    .luma_count        (luma_count),
    .luma_pop          (luma_pop),
    .chroma_valid      (chroma_valid),
    .chroma_head       (chroma_head),
    .chroma_pop        (chroma_pop),
    .carry_push        (carry_push),
    .carry_op          (carry_op),
    .carry_full        (carry_full),
    .luma_push         (luma_push),
    .l_enable          (pass_l_enable),
    .l_write           (pass_l_write),
    .l_address         (pass_l_address),
    .l_source          (pass_l_source),
    .c_enable          (pass_c_enable),
    .c_write           (pass_c_write),
    .c_address         (pass_c_address),
    .c_source          (pass_c_source),
    .flush_lane        (flush_lane),
    .capture_l         (capture_l),
    .capture_l_slot    (capture_l_slot),
    .capture_l_carry   (capture_l_carry),
    .capture_c         (capture_c),
    .capture_c_slot    (capture_c_slot),
    .capture_c_carry   (capture_c_carry),
    .capture_c_above   (capture_c_above),
    .capture_cr        (capture_cr),
    .capture_lane      (capture_lane),
    .capture_from_carry(capture_from_carry),
    .capture_carry_lane(capture_carry_lane),
    .in_valid          (in_valid),
    .in_comp           (in_comp),
    .in_boundary       (in_boundary),
    .in_record0        (in_record0),
    .in_record1        (in_record1),
    .in_horizontal     (in_horizontal),
    .out_valid         (out_valid),
    .out_horizontal    (out_horizontal),
    .out_carry         (out_carry),
    .out_lane          (out_lane),
    .out_cr            (out_cr),
    .probe_key         (probe_key),
    .probe_safe        (probe_safe),
    .right_mark        (right_mark),
    .filter_start      (filter_start),
    .pass_write        (pass_write)
  );

  dbf_eng_path u_path (
    .clk               (pass_clk),
    .scan_en           (scan_en),
    .l_rdata           (l_rdata),
    .c_rdata           (c_rdata),
    .capture_l         (capture_l),
    .capture_l_slot    (capture_l_slot),
    .capture_l_carry   (capture_l_carry),
    .capture_c         (capture_c),
    .capture_c_slot    (capture_c_slot),
    .capture_c_carry   (capture_c_carry),
    .capture_c_above   (capture_c_above),
    .capture_cr        (capture_cr),
    .capture_lane      (capture_lane),
    .capture_from_carry(capture_from_carry),
    .capture_carry_lane(capture_carry_lane),
    .in_horizontal     (in_horizontal),
    .in_p              (in_p),
    .in_q              (in_q),
    .out_valid         (out_valid),
    .out_p             (out_p),
    .out_q             (out_q),
    .out_horizontal    (out_horizontal),
    .out_carry         (out_carry),
    .out_lane          (out_lane),
    .out_cr            (out_cr),
    .l_source          (pass_l_source),
    .c_source          (pass_c_source),
    .flush_lane        (flush_lane),
    .l_wdata           (pass_l_wdata),
    .c_wdata           (pass_c_wdata)
  );

  // the write-back follows the filter's order, so the tag is not used
  dbf_filter #(.TAG_W(1)) u_filter (
    .clk            (pass_clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_comp        (in_comp),
    .in_boundary    (in_boundary),
    .in_record0     (in_record0),
    .in_record1     (in_record1),
    .in_p           (in_p),
    .in_q           (in_q),
    .in_tag         (1'b0),
    .cfg_disable    (cfg_disable),
    .cfg_offsets    (cfg_offsets),
    .cfg_cqp_offsets(cfg_cqp_offsets),
    .cfg_cqp_table  (cfg_cqp_table),
    .out_valid      (out_valid),
    .out_tag        (),
    .out_p          (out_p),
    .out_q          (out_q)
  );

  // unload
  logic         unload_l_request;
  logic         unload_c_request;
  logic [7:0]   unload_address;
  logic         unload_l_grant;
  logic         unload_c_grant;

  // The probe check sits in flops of the pass clock, which stop when the
  // pass ends; outside a pass no block is in flight or carried, so every
  // probe is safe there.
  dbf_eng_unload u_unload (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .window_end   (window_end),
    .first_column (first_column),
    .last_column  (last_column),
    .first_row    (first_row),
    .last_row     (last_row),
    .columns8     (columns8),
    .rows8        (rows8),
    .right_open   (right_open),
    .unload_open  (unload_open),
    .right_done   (right_done),
    .window_last  (window_last),
    .l_request    (unload_l_request),
    .c_request    (unload_c_request),
    .address      (unload_address),
    .l_grant      (unload_l_grant),
    .c_grant      (unload_c_grant),
    .l_rdata      (l_rdata),
    .c_rdata      (c_rdata),
    .probe_key    (probe_key),
    .probe_safe   (probe_safe || !pass_enable),
    .win_out_valid(win_out_valid),
    .win_out_ready(win_out_ready),
    .win_out_data (win_out_data),
    .win_out_tag  (win_out_tag),
    .win_out_last (win_out_last)
  );

  // pair ports: the passes first, then the load, the scanner and the unload
  logic         pass_l;
  logic         pass_c;
  logic         l_ce;
  logic         l_we;
  logic [7:0]   l_addr;
  logic [159:0] l_wdata;
  logic         c_ce;
  logic         c_we;
  logic [7:0]   c_addr;
  logic [159:0] c_wdata;

  assign pass_l = pass_enable && pass_l_enable;
  assign pass_c = pass_enable && pass_c_enable;
  // The load goes ahead of the scanner at pair c, to keep the scanner's
  // request off the load's stream registers.
  assign load_l_grant = !pass_l && load_l_request;
  assign load_c_grant = !pass_c && load_c_request;
  assign scan_c_grant = pass_enable && !pass_c_enable && !load_c_request && scan_c_request;
  assign unload_l_grant = !pass_l && !load_l_request && unload_l_request;
  assign unload_c_grant = !pass_c && !scan_c_grant && !load_c_request && unload_c_request;

  // The write data follows the write enables alone, which come from flops,
  // to keep the issue decision off the data select.
  assign l_wdata = (pass_enable && pass_l_write) ? pass_l_wdata : load_l_data;
  assign c_wdata = (pass_enable && pass_c_write) ? pass_c_wdata : load_c_data;

  always_comb begin
    l_ce = 1'b1;
    l_we = 1'b0;
    l_addr = unload_address;
    if (pass_l) begin
      l_we = pass_l_write;
      l_addr = pass_l_address;
    end else if (load_l_request) begin
      l_we = 1'b1;
      l_addr = load_l_address;
    end else if (!unload_l_request) begin
      l_ce = 1'b0;
    end
  end

  always_comb begin
    c_ce = 1'b1;
    c_we = 1'b0;
    c_addr = unload_address;
    if (pass_c) begin
      c_we = pass_c_write;
      c_addr = pass_c_address;
    end else if (load_c_request) begin
      c_we = 1'b1;
      c_addr = load_c_address;
    end else if (scan_c_grant) begin
      c_addr = scan_c_address;
    end else if (!unload_c_request) begin
      c_ce = 1'b0;
    end
  end

  // pair l: luma blocks; pair c: chroma, context and records
  dbf_sram_256x128 u_l_low (
    .clk  (clk),
    .ce   (l_ce),
    .we   (l_we),
    .addr (l_addr),
    .wdata(l_wdata[127:0]),
    .rdata(l_rdata[127:0])
  );

  dbf_sram_256x32 u_l_high (
    .clk  (clk),
    .ce   (l_ce),
    .we   (l_we),
    .addr (l_addr),
    .wdata(l_wdata[159:128]),
    .rdata(l_rdata[159:128])
  );

  dbf_sram_256x128 u_c_low (
    .clk  (clk),
    .ce   (c_ce),
    .we   (c_we),
    .addr (c_addr),
    .wdata(c_wdata[127:0]),
    .rdata(c_rdata[127:0])
  );

  dbf_sram_256x32 u_c_high (
    .clk  (clk),
    .ce   (c_ce),
    .we   (c_we),
    .addr (c_addr),
    .wdata(c_wdata[159:128]),
    .rdata(c_rdata[159:128])
  );

endmodule
