module dbf_eng_skid #(
  parameter int WIDTH = 32,
  parameter int ENTRIES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_fire,
  input  logic             allow_next,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // in_ready is a flop, set for the next cycle when a place will be free and
  // the user allows another beat (allow_next already counts this cycle's beat)
  logic             head_valid;
  logic [WIDTH-1:0] head_data;
  logic             pop;
  logic             head_valid_next;
  logic             room_next;

  assign in_fire = in_valid & in_ready;
  assign pop = head_valid & out_ready;
  assign out_valid = head_valid;
  assign out_data = head_data;

  if (ENTRIES > 1) begin : g_two
    logic             spare_valid;
    logic [WIDTH-1:0] spare_data;
    logic             head_load;
    logic             spare_valid_next;

    assign head_load = in_fire && (!head_valid || pop) && !spare_valid;
    assign head_valid_next = (head_valid && !pop) || spare_valid || in_fire;
    assign spare_valid_next = spare_valid ? !pop || in_fire : in_fire && head_valid && !pop;
    assign room_next = !spare_valid_next;

    dbf_eng_reg #(.WIDTH(WIDTH)) u_head (
      .clk    (clk),
      .scan_en(scan_en),
      .load   ((pop && spare_valid) || head_load),
      .d      ((pop && spare_valid) ? spare_data : in_data),
      .q      (head_data)
    );

    dbf_eng_reg #(.WIDTH(WIDTH)) u_spare (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (in_fire && !head_load),
      .d      (in_data),
      .q      (spare_data)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        spare_valid <= 1'b0;
      end else begin
        spare_valid <= spare_valid_next;
      end
    end
  end else begin : g_one
    assign head_valid_next = (head_valid && !pop) || in_fire;
    assign room_next = !head_valid_next;

    dbf_eng_reg #(.WIDTH(WIDTH)) u_head (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (in_fire),
      .d      (in_data),
      .q      (head_data)
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      in_ready <= room_next && allow_next;
    end
  end

endmodule
