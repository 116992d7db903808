module dbf_filter_tb;

  localparam int LATENCY = dbf_pkg::FILTER_LATENCY;
  localparam int GAP = dbf_pkg::SEG_CYCLES;
  localparam int TAG_W = 16;
  localparam int IN_W = 1096;
  localparam int EXP_W = 640;

  logic             clk;
  logic             rst_n;
  logic             in_valid;
  logic [1:0]       in_comp;
  logic             in_boundary;
  logic [13:0]      in_record0;
  logic [13:0]      in_record1;
  logic [319:0]     in_p;
  logic [319:0]     in_q;
  logic [TAG_W-1:0] in_tag;
  logic [2:0]       cfg_disable;
  logic [23:0]      cfg_offsets;
  logic [13:0]      cfg_cqp_offsets;
  logic [383:0]     cfg_cqp_table;
  logic             out_valid;
  logic [TAG_W-1:0] out_tag;
  logic [319:0]     out_p;
  logic [319:0]     out_q;

  dbf_filter #(.TAG_W(TAG_W)) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_comp         (in_comp),
    .in_boundary     (in_boundary),
    .in_record0      (in_record0),
    .in_record1      (in_record1),
    .in_p            (in_p),
    .in_q            (in_q),
    .in_tag          (in_tag),
    .cfg_disable     (cfg_disable),
    .cfg_offsets     (cfg_offsets),
    .cfg_cqp_offsets (cfg_cqp_offsets),
    .cfg_cqp_table   (cfg_cqp_table),
    .out_valid       (out_valid),
    .out_tag         (out_tag),
    .out_p           (out_p),
    .out_q           (out_q)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  logic [IN_W-1:0]  vector_in [$];
  logic [EXP_W-1:0] vector_exp [$];
  int               issued_at [$];
  int               cycle;
  int               passed;
  int               failed;
  int               received;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic string record_text(input logic [13:0] r);
    return $sformatf("bs %0d qp %0d class_p %0d class_q %0d cb %0d cr %0d", r[1:0], r[7:2], r[9:8], r[11:10], r[12], r[13]);
  endfunction

  task automatic report(input int index, input logic [319:0] p, input logic [319:0] q);
    logic [IN_W-1:0]  v;
    logic [EXP_W-1:0] e;
    v = vector_in[index];
    e = vector_exp[index];
    $display("MISMATCH vector %0d: comp %0d boundary %0d disable %0h offsets %06h cqp_offsets %04h",
             index, v[1095:1094], v[1093], v[1064:1062], v[1061:1038], v[1037:1024]);
    $display("  record0: %s", record_text(v[1092:1079]));
    $display("  record1: %s", record_text(v[1078:1065]));
    for (int k = 0; k < 4; k++) begin
      if (p[80*k +: 80] != e[320 + 80*k +: 80] || q[80*k +: 80] != e[80*k +: 80]) begin
        $write("  line %0d in  p", k);
        for (int i = 7; i >= 0; i--) $write(" %4d", v[320 + 80*k + 10*i +: 10]);
        $write(" | q");
        for (int i = 0; i < 8; i++) $write(" %4d", v[80*k + 10*i +: 10]);
        $write("\n  line %0d out p", k);
        for (int i = 7; i >= 0; i--) $write(" %4d", p[80*k + 10*i +: 10]);
        $write(" | q");
        for (int i = 0; i < 8; i++) $write(" %4d", q[80*k + 10*i +: 10]);
        $write("\n  line %0d exp p", k);
        for (int i = 7; i >= 0; i--) $write(" %4d", e[320 + 80*k + 10*i +: 10]);
        $write(" | q");
        for (int i = 0; i < 8; i++) $write(" %4d", e[80*k + 10*i +: 10]);
        $write("\n");
      end
    end
  endtask

  // check every output against the next expected vector
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (received >= issued_at.size()) begin
        $display("ERROR: output without a segment at cycle %0d", cycle);
        failed <= failed + 1;
      end else begin
        if (out_tag != TAG_W'(received)) begin
          $display("ERROR: vector %0d came out with tag %0d", received, out_tag);
          failed <= failed + 1;
        end else if (cycle - issued_at[received] != LATENCY) begin
          $display("ERROR: vector %0d came out after %0d cycles", received, cycle - issued_at[received]);
          failed <= failed + 1;
        end else if (out_p != vector_exp[received][639:320] || out_q != vector_exp[received][319:0]) begin
          if (failed < 20) begin
            report(received, out_p, out_q);
          end
          failed <= failed + 1;
        end else begin
          passed <= passed + 1;
        end
        received <= received + 1;
      end
    end
  end

  initial begin
    string            in_name;
    string            exp_name;
    int               file_in;
    int               file_exp;
    int               seed;
    logic [IN_W-1:0]  v;
    logic [EXP_W-1:0] e;

    rst_n = 1'b0;
    in_valid = 1'b0;
    in_comp = '0;
    in_boundary = 1'b0;
    in_record0 = '0;
    in_record1 = '0;
    in_p = '0;
    in_q = '0;
    in_tag = '0;
    cfg_disable = '0;
    cfg_offsets = '0;
    cfg_cqp_offsets = '0;
    cfg_cqp_table = '0;
    cycle = 0;
    passed = 0;
    failed = 0;
    received = 0;

    if (!$value$plusargs("in=%s", in_name) || !$value$plusargs("exp=%s", exp_name)) begin
      $fatal(1, "usage: +in=FILE.in +exp=FILE.exp [+seed=N]");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    file_in = $fopen(in_name, "r");
    file_exp = $fopen(exp_name, "r");
    if (file_in == 0 || file_exp == 0) begin
      $fatal(1, "cannot open %s or %s", in_name, exp_name);
    end
    while ($fscanf(file_in, "%h", v) == 1) begin
      vector_in.push_back(v);
    end
    while ($fscanf(file_exp, "%h", e) == 1) begin
      vector_exp.push_back(e);
    end
    $fclose(file_in);
    $fclose(file_exp);
    if (vector_in.size() == 0 || vector_in.size() != vector_exp.size()) begin
      $fatal(1, "%0d input and %0d expected vectors", vector_in.size(), vector_exp.size());
    end
    $display("%0d vectors, LINES_PER_CYCLE %0d, one segment every %0d or more cycles",
             vector_in.size(), dbf_pkg::LINES_PER_CYCLE, GAP);

    void'($urandom(seed));
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // issue at the full rate, with a random idle cycle now and then
    for (int n = 0; n < vector_in.size(); n++) begin
      v = vector_in[n];
      @(posedge clk);
      #1;
      in_valid = 1'b1;
      {in_comp, in_boundary, in_record0, in_record1, cfg_disable, cfg_offsets, cfg_cqp_offsets, cfg_cqp_table, in_p, in_q} = v;
      in_tag = TAG_W'(n);
      issued_at.push_back(cycle);
      @(posedge clk);
      #1;
      in_valid = 1'b0;
      in_p = 'x;
      in_q = 'x;
      in_record0 = 'x;
      in_record1 = 'x;
      repeat (GAP - 1) @(posedge clk);
      if ($urandom_range(7) == 0) begin
        repeat ($urandom_range(3)) @(posedge clk);
      end
    end

    repeat (LATENCY + 2) @(posedge clk);
    if (received != vector_in.size()) begin
      $display("ERROR: %0d of %0d vectors came out", received, vector_in.size());
      failed = failed + vector_in.size() - received;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "filter bench failed");
    end
    $finish;
  end

endmodule
