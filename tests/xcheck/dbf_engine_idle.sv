// stands in for dbf_engine where Icarus cannot elaborate it: takes no beat,
// gives none, and reports idle, all from flops reset as the engine's are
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

  assign scan_out = 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_in_ready <= 1'b0;
      win_in_ready <= 1'b0;
      lb_in_ready <= 1'b0;
      win_out_valid <= 1'b0;
      win_out_data <= '0;
      win_out_tag <= 2'd0;
      win_out_last <= 1'b0;
      ctl_idle <= 1'b1;
      ctl_filter_last <= '0;
      ctl_filter_max <= '0;
    end
  end

endmodule
