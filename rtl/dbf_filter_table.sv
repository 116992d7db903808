module dbf_filter_table (
  input  logic         clk,
  input  logic         chroma,
  input  logic         cr,
  input  logic [5:0]   qp,
  input  logic [1:0]   bs,
  input  logic [7:0]   offsets,
  input  logic [13:0]  cqp_offsets,
  input  logic [383:0] cqp_table,
  output logic [6:0]   beta,
  output logic [8:0]   tc
);

  // chroma qp mapping
  logic [5:0]        qp_offset;
  logic signed [7:0] qp_base;
  logic signed [7:0] qp_shift;
  logic signed [7:0] qp_sum;
  logic [5:0]        qp_index;
  logic [5:0]        qp_mapped;

  assign qp_offset = cr ? cqp_offsets[13:8] : cqp_offsets[5:0];
  assign qp_base = {2'b00, qp};
  assign qp_shift = {{2{qp_offset[5]}}, qp_offset};
  assign qp_sum = qp_base + qp_shift;

  always_comb begin
    if (qp_sum < 0) begin
      qp_index = 6'd0;
    end else if (qp_sum > 63) begin
      qp_index = 6'd63;
    end else begin
      qp_index = qp_sum[5:0];
    end
  end

  assign qp_mapped = cqp_table[6*qp_index +: 6];

  // bS - 1 of the component
  logic [1:0] strength;

  always_comb begin
    if (chroma) begin
      strength = {1'b0, bs == 2'd2};
    end else if (bs == 2'd0) begin
      strength = 2'd0;
    end else begin
      strength = bs - 2'd1;
    end
  end

  logic [5:0]        table_qp;
  logic [1:0]        table_strength;
  logic signed [3:0] beta_offset;
  logic signed [3:0] tc_offset;

  always_ff @(posedge clk) begin
    table_qp <= chroma ? qp_mapped : qp;
    table_strength <= strength;
    beta_offset <= offsets[3:0];
    tc_offset <= offsets[7:4];
  end

  // table indices
  logic signed [7:0] beta_sum;
  logic signed [7:0] tc_sum;
  logic [5:0]        beta_index;
  logic [6:0]        tc_index;

  assign beta_sum = {2'b00, table_qp} + {{3{beta_offset[3]}}, beta_offset, 1'b0};
  assign tc_sum = {2'b00, table_qp} + {5'b00000, table_strength, 1'b0} + {{3{tc_offset[3]}}, tc_offset, 1'b0};

  always_comb begin
    if (beta_sum < 0) begin
      beta_index = 6'd0;
    end else if (beta_sum > 63) begin
      beta_index = 6'd63;
    end else begin
      beta_index = beta_sum[5:0];
    end
  end

  always_comb begin
    if (tc_sum < 0) begin
      tc_index = 7'd0;
    end else if (tc_sum > 65) begin
      tc_index = 7'd65;
    end else begin
      tc_index = tc_sum[6:0];
    end
  end

  // beta' and tc'
  logic [6:0] beta_value;
  logic [8:0] tc_value;

  always_comb begin
    if (beta_index < 6'd16) begin
      beta_value = 7'd0;
    end else if (beta_index < 6'd29) begin
      beta_value = {1'b0, beta_index} - 7'd10;
    end else begin
      beta_value = {beta_index, 1'b0} - 7'd38;
    end
  end

  always_comb begin
    case (tc_index)
      7'd18: tc_value = 9'd3;
      7'd19: tc_value = 9'd4;
      7'd20: tc_value = 9'd4;
      7'd21: tc_value = 9'd4;
      7'd22: tc_value = 9'd4;
      7'd23: tc_value = 9'd5;
      7'd24: tc_value = 9'd5;
      7'd25: tc_value = 9'd5;
      7'd26: tc_value = 9'd5;
      7'd27: tc_value = 9'd7;
      7'd28: tc_value = 9'd7;
      7'd29: tc_value = 9'd8;
      7'd30: tc_value = 9'd9;
      7'd31: tc_value = 9'd10;
      7'd32: tc_value = 9'd10;
      7'd33: tc_value = 9'd11;
      7'd34: tc_value = 9'd13;
      7'd35: tc_value = 9'd14;
      7'd36: tc_value = 9'd15;
      7'd37: tc_value = 9'd17;
      7'd38: tc_value = 9'd19;
      7'd39: tc_value = 9'd21;
      7'd40: tc_value = 9'd24;
      7'd41: tc_value = 9'd25;
      7'd42: tc_value = 9'd29;
      7'd43: tc_value = 9'd33;
      7'd44: tc_value = 9'd36;
      7'd45: tc_value = 9'd41;
      7'd46: tc_value = 9'd45;
      7'd47: tc_value = 9'd51;
      7'd48: tc_value = 9'd57;
      7'd49: tc_value = 9'd64;
      7'd50: tc_value = 9'd71;
      7'd51: tc_value = 9'd80;
      7'd52: tc_value = 9'd89;
      7'd53: tc_value = 9'd100;
      7'd54: tc_value = 9'd112;
      7'd55: tc_value = 9'd125;
      7'd56: tc_value = 9'd141;
      7'd57: tc_value = 9'd157;
      7'd58: tc_value = 9'd177;
      7'd59: tc_value = 9'd198;
      7'd60: tc_value = 9'd222;
      7'd61: tc_value = 9'd250;
      7'd62: tc_value = 9'd280;
      7'd63: tc_value = 9'd314;
      7'd64: tc_value = 9'd352;
      7'd65: tc_value = 9'd395;
      default: tc_value = 9'd0;
    endcase
  end

  assign beta = beta_value;
  assign tc = tc_value;

endmodule
