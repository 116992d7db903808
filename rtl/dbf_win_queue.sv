// kept as a module through the top's flat synthesis: the placement script
// gathers its cells by their instance path (flow/weta_dbf/port_place.tcl)
(* keep_hierarchy *)
module dbf_win_queue #(
  parameter int WIDTH = 163,
  parameter int PLACES = 2,
  parameter bit REMOTE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             arrive_valid,
  input  logic [WIDTH-1:0] arrive_data,
  output logic             returned,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  localparam int SPARES = PLACES - 1;
  localparam int INDEX_BITS = SPARES > 1 ? $clog2(SPARES) : 1;

  // credit return
  // A remote queue returns each credit from a register, so that the wire
  // back to the send stage runs from flop to flop. A beat that finds every
  // place full is held in the send stage's launch register until one frees.
  logic held;
  logic incoming;
  logic placed;

  if (REMOTE) begin : g_remote
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        returned <= 1'b0;
        held <= 1'b0;
      end else begin
        returned <= out_pop;
        held <= incoming && !placed;
      end
    end
  end else begin : g_local
    assign returned = out_pop;
    assign held = 1'b0;
  end

  assign incoming = arrive_valid || held;

  // head and spares
  // The head is a fixed register, so that nothing selects between places on
  // the way to the outputs. Each free place follows the arriving beat, so
  // that the data enables come from this queue's own flags.
  logic                         head_valid;
  logic [WIDTH-1:0]             head;
  logic                         head_free;
  logic                         head_push;
  logic [SPARES-1:0]            spare_filled;
  logic [SPARES-1:0][WIDTH-1:0] spare;
  logic [INDEX_BITS-1:0]        spare_write;
  logic [INDEX_BITS-1:0]        spare_read;
  logic                         spare_any;
  logic                         spare_push;
  logic                         spare_pop;

  assign head_free = !head_valid || out_pop;
  assign spare_any = |spare_filled;
  assign spare_pop = head_free && spare_any;
  assign head_push = incoming && head_free && !spare_any;
  assign spare_push = incoming && !head_push && !spare_filled[spare_write];
  assign placed = head_push || spare_push;

  always_ff @(posedge clk) begin
    if (head_free) begin
      head <= spare_any ? spare[spare_read] : arrive_data;
    end
  end

  for (genvar k = 0; k < SPARES; k++) begin : g_spare
    always_ff @(posedge clk) begin
      if (!spare_filled[k]) begin
        spare[k] <= arrive_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_filled <= '0;
      spare_write <= '0;
      spare_read <= '0;
    end else begin
      head_valid <= !head_free || spare_any || incoming;
      for (int k = 0; k < SPARES; k++) begin
        if (spare_push && spare_write == INDEX_BITS'(k)) begin
          spare_filled[k] <= 1'b1;
        end else if (spare_pop && spare_read == INDEX_BITS'(k)) begin
          spare_filled[k] <= 1'b0;
        end
      end
      if (spare_push) begin
        spare_write <= spare_write == INDEX_BITS'(SPARES - 1) ? '0 : spare_write + 1'b1;
      end
      if (spare_pop) begin
        spare_read <= spare_read == INDEX_BITS'(SPARES - 1) ? '0 : spare_read + 1'b1;
      end
    end
  end

  assign out_valid = head_valid;
  assign out_data = head;

endmodule
