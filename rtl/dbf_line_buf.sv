module dbf_line_buf (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          bottom_valid,
  input  logic [159:0]  bottom_data,
  input  logic          bottom_last,
  input  logic [8:0]    bottom_pair,

  input  logic          read_valid,
  output logic          read_ready,
  input  logic [9:0]    read_slice,
  output logic [239:0]  read_data
);

  // bottom context beats: luma of slice s, luma of slice s + 1, then the
  // chroma of both, with which the pair is written in one cycle
  logic [1:0]   phase;
  logic         window_first;
  logic [8:0]   pair;
  logic [159:0] luma_even;
  logic [159:0] luma_odd;
  logic         write;

  assign write = bottom_valid && phase == 2'd2;

  // each luma register follows bottom_data until its beat is taken
  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      luma_even <= bottom_data;
    end
    if (phase == 2'd1) begin
      luma_odd <= bottom_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
      window_first <= 1'b1;
      pair <= 9'd0;
    end else if (bottom_valid) begin
      window_first <= bottom_last;
      if (phase == 2'd2) begin
        phase <= 2'd0;
        pair <= pair + 9'd1;
      end else begin
        phase <= phase + 2'd1;
      end
      if (window_first) begin
        pair <= bottom_pair;
      end
    end
  end

  // slice s sits in bank s[1:0] at word s[9:2], so the two slices of a pair
  // fall in neighbouring banks at the same word
  logic [3:0]         bank_select;
  logic [3:0]         bank_write;
  logic [3:0][7:0]    bank_address;
  logic [3:0][255:0]  bank_wdata;
  logic [3:0][255:0]  bank_rdata;
  logic [1:0]         read_bank;
  logic [255:0]       read_word;

  // the write takes its cycle from any read, because bottom beats never wait
  assign read_ready = !write;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = write && pair[0] == b[1];
      bank_select[b] = bank_write[b] || (read_valid && !write && read_slice[1:0] == 2'(b));
      bank_address[b] = write ? pair[8:1] : read_slice[9:2];
      if (b[0]) begin
        bank_wdata[b] = {16'd0, bottom_data[159:80], luma_odd};
      end else begin
        bank_wdata[b] = {16'd0, bottom_data[79:0], luma_even};
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    dbf_sram_256x256 u_sram (
      .clk  (clk),
      .ce   (bank_select[b]),
      .we   (bank_write[b]),
      .addr (bank_address[b]),
      .wdata(bank_wdata[b]),
      .rdata(bank_rdata[b])
    );
  end

  always_ff @(posedge clk) begin
    if (read_valid && read_ready) begin
      read_bank <= read_slice[1:0];
    end
  end

  assign read_word = bank_rdata[read_bank];
  assign read_data = read_word[239:0];

endmodule
