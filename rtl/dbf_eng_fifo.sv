module dbf_eng_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic                     head_valid,
  output logic [WIDTH-1:0]         head_data,
  output logic                     full,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;

  assign head_valid = count != '0;
  assign head_data = entry[read_ptr];
  assign full = count == DEPTH[PTR_W:0];

  for (genvar n = 0; n < DEPTH; n++) begin : g_entry
    dbf_eng_reg #(.WIDTH(WIDTH)) u_entry (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (push && write_ptr == PTR_W'(n)),
      .d      (push_data),
      .q      (entry[n])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + {{PTR_W{1'b0}}, push} - {{PTR_W{1'b0}}, pop};
    end
  end

endmodule
