// kept as a module through the top's flat synthesis: the placement script
// gathers its cells by their instance path (flow/weta_dbf/port_place.tcl)
(* keep_hierarchy *)
module dbf_win_send #(
  parameter int WIDTH = 163,
  parameter int CREDITS = 2,
  parameter bit REMOTE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             arrive_valid,
  output logic [WIDTH-1:0] arrive_data,
  input  logic             returned
);

  localparam int COUNT_BITS = $clog2(CREDITS + 1);

  // credits
  logic [COUNT_BITS-1:0] credits;
  logic                  push;

  assign in_ready = credits != '0;
  assign push = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= COUNT_BITS'(CREDITS);
    end else begin
      credits <= credits - COUNT_BITS'(push) + COUNT_BITS'(returned);
    end
  end

  // launch
  // The launch register follows in_data while a credit is left and keeps its
  // last beat once none is, so that in_valid reaches no enable. It counts as
  // one of the queue's places: with no credit left the queue may be full, and
  // the credit that ends the hold comes back only after that beat has found
  // a place there.
  if (REMOTE) begin : g_remote
    always_ff @(posedge clk) begin
      if (in_ready) begin
        arrive_data <= in_data;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrive_valid <= 1'b0;
      end else begin
        arrive_valid <= push;
      end
    end
  end else begin : g_local
    assign arrive_valid = push;
    assign arrive_data = in_data;
  end

endmodule
