`timescale 1ns / 1ps

module weta_dbf_xcheck_tb;

  localparam int RESET_CYCLES = 24;
  localparam int IDLE_CYCLES = 400;
  localparam int SETTLE_CYCLES = 8;

  logic clk = 1'b0;
  logic rst_n;
  logic reg_clk = 1'b0;
  logic reg_rst_n;
  logic pix_in_valid = 1'b0;
  logic pix_in_ready;
  logic [319:0] pix_in_data = '0;
  logic meta_in_valid = 1'b0;
  logic meta_in_ready;
  logic [127:0] meta_in_data = '0;
  logic pix_out_valid;
  logic pix_out_ready = 1'b1;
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
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .pix_in_valid (pix_in_valid),
    .pix_in_ready (pix_in_ready),
    .pix_in_data  (pix_in_data),
    .meta_in_valid(meta_in_valid),
    .meta_in_ready(meta_in_ready),
    .meta_in_data (meta_in_data),
    .pix_out_valid(pix_out_valid),
    .pix_out_ready(pix_out_ready),
    .pix_out_data (pix_out_data),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #0.4715 clk = ~clk;

  initial begin
    #1.37;
    forever #2.0 reg_clk = ~reg_clk;
  end

  // engine handshakes and idle, by hierarchy
  logic [4:0] engine_control [4];

  function automatic string engine_output(int index);
    case (index)
      0: return "edge_in_ready";
      1: return "win_in_ready";
      2: return "lb_in_ready";
      3: return "win_out_valid";
      default: return "ctl_idle";
    endcase
  endfunction

  assign engine_control[0] = {dut.u_engine0.edge_in_ready, dut.u_engine0.win_in_ready, dut.u_engine0.lb_in_ready,
                              dut.u_engine0.win_out_valid, dut.u_engine0.ctl_idle};
  assign engine_control[1] = {dut.u_engine1.edge_in_ready, dut.u_engine1.win_in_ready, dut.u_engine1.lb_in_ready,
                              dut.u_engine1.win_out_valid, dut.u_engine1.ctl_idle};
  assign engine_control[2] = {dut.u_engine2.edge_in_ready, dut.u_engine2.win_in_ready, dut.u_engine2.lb_in_ready,
                              dut.u_engine2.win_out_valid, dut.u_engine2.ctl_idle};
  assign engine_control[3] = {dut.u_engine3.edge_in_ready, dut.u_engine3.win_in_ready, dut.u_engine3.lb_in_ready,
                              dut.u_engine3.win_out_valid, dut.u_engine3.ctl_idle};

  // checks start once every flop has seen a few edges of its clock in reset
  logic checking = 1'b0;
  int x_control = 0;
  int x_pix_out_data = 0;
  int x_reg_rdata = 0;
  int shown = 0;
  int read_errors = 0;

  task automatic control_x(input string name, input logic [7:0] value, input int width);
    string bits;
    if (^value === 1'bx) begin
      x_control++;
      bits = $sformatf("%b", value);
      if (shown < 10) $display("ERROR %s is %s at %0.3f ns", name, bits.substr(8 - width, 7), $realtime);
      shown++;
    end
  endtask

  // ID register, read after the idle cycles
  task automatic read_id();
    int waited = 0;
    @(posedge reg_clk);
    #0.3;
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = 16'h0000;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 64);
    if (reg_ack !== 1'b1) begin
      read_errors++;
      $display("ERROR no reg_ack for the read of 0x0000 after %0d reg_clk cycles", waited);
    end else if (reg_rdata !== 32'h5744_4246) begin
      read_errors++;
      $display("ERROR read of 0x0000 gave %h, expected 57444246", reg_rdata);
    end else begin
      $display("xcheck: read of 0x0000 gave %h after %0d reg_clk cycles", reg_rdata, waited);
    end
    #0.3;
    reg_req = 1'b0;
  endtask

  always @(negedge clk) begin
    if (checking) begin
      control_x("pix_in_ready", {7'd0, pix_in_ready}, 1);
      control_x("meta_in_ready", {7'd0, meta_in_ready}, 1);
      control_x("pix_out_valid", {7'd0, pix_out_valid}, 1);
      control_x("scan_out", scan_out, 8);
      for (int engine = 0; engine < 4; engine++) begin
        for (int bit_index = 0; bit_index < 5; bit_index++) begin
          control_x($sformatf("u_engine%0d.%s", engine, engine_output(bit_index)),
                    {7'd0, engine_control[engine][4 - bit_index]}, 1);
        end
      end
      if (^pix_out_data === 1'bx) x_pix_out_data++;
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      control_x("reg_ack", {7'd0, reg_ack}, 1);
      if (^reg_rdata === 1'bx) x_reg_rdata++;
    end
  end

  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge clk);
    repeat (2) @(posedge reg_clk);
    #0.1;
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.31;
    rst_n = 1'b1;
    @(posedge reg_clk);
    #0.83;
    reg_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    read_id();

    if (x_pix_out_data != 0) $display("NOTE pix_out_data had X bits in %0d clk cycles", x_pix_out_data);
    if (x_reg_rdata != 0) $display("NOTE reg_rdata had X bits in %0d reg_clk cycles", x_reg_rdata);
    $display("xcheck: %0d X or Z samples on control outputs in %0d clk cycles of reset and %0d after it", x_control, RESET_CYCLES, IDLE_CYCLES);
    if (x_control == 0 && read_errors == 0) $display("xcheck: PASS");
    else $display("xcheck: FAIL");
    $finish;
  end

  initial begin
    #5000;
    $display("ERROR watchdog at %0.3f ns", $realtime);
    $display("xcheck: FAIL");
    $finish;
  end

endmodule
