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

  // checks start once every flop has seen a few edges of its clock in reset
  logic checking = 1'b0;
  int x_control = 0;
  int x_pix_out_data = 0;
  int x_reg_rdata = 0;
  int shown = 0;

  task automatic control_x(input string name, input logic [7:0] value, input int width);
    string bits;
    if (^value === 1'bx) begin
      x_control++;
      bits = $sformatf("%b", value);
      if (shown < 10) $display("ERROR %s is %s at %0.3f ns", name, bits.substr(8 - width, 7), $realtime);
      shown++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      control_x("pix_in_ready", {7'd0, pix_in_ready}, 1);
      control_x("meta_in_ready", {7'd0, meta_in_ready}, 1);
      control_x("pix_out_valid", {7'd0, pix_out_valid}, 1);
      control_x("scan_out", scan_out, 8);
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

    if (x_pix_out_data != 0) $display("NOTE pix_out_data had X bits in %0d clk cycles", x_pix_out_data);
    if (x_reg_rdata != 0) $display("NOTE reg_rdata had X bits in %0d reg_clk cycles", x_reg_rdata);
    $display("xcheck: %0d X or Z samples on control outputs in %0d clk cycles of reset and %0d after it", x_control, RESET_CYCLES, IDLE_CYCLES);
    if (x_control == 0) $display("xcheck: PASS");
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
