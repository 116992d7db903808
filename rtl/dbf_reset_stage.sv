// kept as a module through the top's flat synthesis, so that the four
// engines' stages stay four flops
(* keep_hierarchy *)
module dbf_reset_stage (
  input  logic clk,
  input  logic rst_n,
  output logic stage_rst_n
);

  always_ff @(posedge clk) begin
    stage_rst_n <= rst_n;
  end

endmodule
