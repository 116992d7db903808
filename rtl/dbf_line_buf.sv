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

  // Bottom context beats enter through a register: the dispatch that drives
  // them stands up to 200 um away, and its path into the SRAMs' write ports
  // missed setup by up to 786 ps (runs/top_route_4.rst). A beat is written a
  // cycle later than it is offered, which no read can overtake: window w - C
  // ends, and its above context is read, at least two cycles after its last
  // bottom beat (dbf_dispatch, above context).
  logic         beat_valid;
  logic [159:0] beat_data;
  logic         beat_last;
  logic [8:0]   beat_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= bottom_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (bottom_valid) begin
      beat_data <= bottom_data;
      beat_last <= bottom_last;
      beat_pair <= bottom_pair;
    end
  end

  // bottom context beats: luma of slice s, luma of slice s + 1, then the
  // chroma of both, with which the pair is written in one cycle
  logic [1:0]   phase;
  logic         window_first;
  logic [8:0]   pair;
  logic [159:0] luma_even;
  logic [159:0] luma_odd;
  logic         write;

  assign write = beat_valid && phase == 2'd2;

  // each luma register follows beat_data until its beat is taken
  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      luma_even <= beat_data;
    end
    if (phase == 2'd1) begin
      luma_odd <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
      window_first <= 1'b1;
      pair <= 9'd0;
    end else if (beat_valid) begin
      window_first <= beat_last;
      if (phase == 2'd2) begin
        phase <= 2'd0;
        pair <= pair + 9'd1;
      end else begin
        phase <= phase + 2'd1;
      end
      if (window_first) begin
        pair <= beat_pair;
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
        bank_wdata[b] = {16'd0, beat_data[159:80], luma_odd};
      end else begin
        bank_wdata[b] = {16'd0, beat_data[79:0], luma_even};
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
