`timescale 1ps/1ps

module dbf_reg_bridge_tb;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_DISABLE = 16'h0008;
  localparam logic [15:0] ADDR_LUMA_OFFSET = 16'h000c;
  localparam logic [15:0] ADDR_CQP_TABLE = 16'h0040;
  localparam logic [15:0] ADDR_FILTER_MAX = 16'h0120;

  int clk_ps;
  int reg_clk_ps;
  int seed;
  int random_state;
  int rounds;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_pin_n = 1'b1;
  logic reg_rst_pin_n = 1'b1;
  logic rst_n;
  logic bridge_rst_n;
  logic reg_bridge_rst_n;

  initial begin
    if (!$value$plusargs("clk_ps=%d", clk_ps)) begin
      clk_ps = 943;
    end
    if (!$value$plusargs("reg_clk_ps=%d", reg_clk_ps)) begin
      reg_clk_ps = 4000;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 200;
    end
    random_state = seed;
    void'($urandom(random_state));
  end

  initial begin
    #1;
    #($urandom_range(clk_ps));
    forever begin
      #(clk_ps / 2) clk = !clk;
      #(clk_ps - clk_ps / 2) clk = !clk;
    end
  end

  initial begin
    #1;
    #($urandom_range(reg_clk_ps));
    forever begin
      #(reg_clk_ps / 2) reg_clk = !reg_clk;
      #(reg_clk_ps - reg_clk_ps / 2) reg_clk = !reg_clk;
    end
  end

  dbf_reset_sync u_rst_sync (
    .clk        (clk),
    .async_rst_n(rst_pin_n),
    .sync_rst_n (rst_n)
  );

  dbf_reset_sync u_bridge_rst_sync (
    .clk        (clk),
    .async_rst_n(rst_pin_n && reg_rst_pin_n),
    .sync_rst_n (bridge_rst_n)
  );

  dbf_reset_sync u_reg_bridge_rst_sync (
    .clk        (reg_clk),
    .async_rst_n(rst_pin_n && reg_rst_pin_n),
    .sync_rst_n (reg_bridge_rst_n)
  );

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [3:0]  filter_clear;

  logic                   picture_slot_free;
  logic                   newest_slot;
  logic [1:0][12:0]       slot_width;
  logic [1:0][12:0]       slot_height;
  logic [1:0][2:0]        slot_disable;
  logic [1:0][23:0]       slot_offsets;
  logic [1:0][13:0]       slot_qp_offsets;
  logic [1:0][15:0][23:0] slot_cqp;

  dbf_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .bridge_rst_n     (bridge_rst_n),
    .reg_clk          (reg_clk),
    .reg_bridge_rst_n (reg_bridge_rst_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .window_done      (1'b0),
    .picture_done     (1'b0),
    .busy             (1'b0),
    .filter_last      (64'd0),
    .filter_max       (64'h0004_0003_0002_0001),
    .filter_clear     (filter_clear),
    .picture_start    (1'b0),
    .picture_slot_free(picture_slot_free),
    .newest_slot      (newest_slot),
    .slot_width       (slot_width),
    .slot_height      (slot_height),
    .slot_disable     (slot_disable),
    .slot_offsets     (slot_offsets),
    .slot_qp_offsets  (slot_qp_offsets),
    .slot_cqp         (slot_cqp)
  );

  int failures = 0;
  int checks = 0;
  int shortest = 1000;
  int longest = 0;
  int first_longest = 0;

  task automatic check(logic condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL clk %0d reg_clk %0d seed %0d: %s at %0t", clk_ps, reg_clk_ps, seed, message, $time);
      end
    end
  endtask

  // monitors
  int accesses = 0;
  int clears = 0;
  int acks = 0;
  int acks_in_reset = 0;

  always @(posedge clk) begin
    if (u_regs.u_bridge.access) begin
      accesses++;
    end
    if (filter_clear != 4'd0) begin
      clears++;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_ack) begin
      acks++;
    end
  end

  // an acknowledge while either half is in reset, at any time
  always @(reg_ack or reg_bridge_rst_n or bridge_rst_n) begin
    #0;
    if (reg_ack && !(reg_bridge_rst_n && bridge_rst_n)) begin
      acks_in_reset++;
    end
  end

  // expected register values
  logic [31:0] expect_disable;
  logic [31:0] expect_luma_offset;
  logic [31:0] expect_cqp0;

  function automatic logic [31:0] expected_value(logic [15:0] addr);
    case (addr)
      ADDR_ID: return 32'h5744_4246;
      ADDR_DISABLE: return expect_disable;
      ADDR_LUMA_OFFSET: return expect_luma_offset;
      ADDR_CQP_TABLE: return expect_cqp0;
      ADDR_FILTER_MAX: return 32'd1;
      default: return 32'd0;
    endcase
  endfunction

  task automatic reset_expected();
    expect_disable = 32'd0;
    expect_luma_offset = 32'd0;
    expect_cqp0 = 32'h0302_0100;
  endtask

  // one access; gives up when a reset pin falls or after 400 reg_clk cycles
  int reset_pulses = 0;

  task automatic access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic acked, output logic [31:0] rdata, output int cycles);
    int pulses_before;
    pulses_before = reset_pulses;
    reg_req <= 1'b1;
    reg_we <= we;
    reg_addr <= addr;
    reg_wdata <= wdata;
    cycles = 0;
    acked = 1'b0;
    while (!acked && cycles < 400 && reset_pulses == pulses_before) begin
      @(posedge reg_clk);
      cycles++;
      acked = reg_ack;
    end
    rdata = reg_rdata;
    reg_req <= 1'b0;
  endtask

  // a random access that must complete, checked against the expected values
  task automatic random_access(input logic [15:0] forced_addr, input logic forced_we);
    logic        we;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic        acked;
    int          cycles;
    int          start_count;
    case ($urandom_range(4))
      0: addr = ADDR_DISABLE;
      1: addr = ADDR_LUMA_OFFSET;
      2: addr = ADDR_CQP_TABLE;
      3: addr = ADDR_FILTER_MAX + 16'(4 * $urandom_range(3));
      default: addr = ADDR_ID;
    endcase
    we = 1'($urandom_range(1));
    if (forced_addr != 16'hffff) begin
      addr = forced_addr;
      we = forced_we;
    end
    wdata = $urandom();
    start_count = accesses;
    access(we, addr, wdata, acked, rdata, cycles);
    check(acked, $sformatf("access to %h not acknowledged", addr));
    shortest = cycles + 1 < shortest ? cycles + 1 : shortest;
    longest = cycles + 1 > longest ? cycles + 1 : longest;
    if (clk_ps == 943 && reg_clk_ps == 4000) begin
      check(cycles + 1 >= 6 && cycles + 1 <= 12, $sformatf("access took %0d cycles", cycles + 1));
    end
    @(posedge clk);
    @(posedge clk);
    check(accesses == start_count + 1, $sformatf("%0d accesses performed for one", accesses - start_count));
    if (we) begin
      case (addr)
        ADDR_DISABLE: expect_disable = {29'd0, wdata[2:0]};
        ADDR_LUMA_OFFSET: expect_luma_offset = {24'd0, wdata[7:0]};
        ADDR_CQP_TABLE: expect_cqp0 = wdata & 32'h3f3f_3f3f;
        default: ;
      endcase
    end else if (addr[15:4] == 12'h012) begin
      check(rdata == 32'(addr[3:2] + 2'd1), $sformatf("read %h gave %h", addr, rdata));
    end else begin
      check(rdata == expected_value(addr), $sformatf("read %h gave %h, expected %h", addr, rdata, expected_value(addr)));
    end
    repeat ($urandom_range(3)) @(posedge reg_clk);
  endtask

  task automatic read_back(input logic [15:0] addr);
    logic [31:0] rdata;
    logic        acked;
    int          cycles;
    access(1'b0, addr, 32'd0, acked, rdata, cycles);
    check(acked, $sformatf("read back of %h not acknowledged", addr));
    check(rdata == expected_value(addr), $sformatf("read back %h gave %h, expected %h", addr, rdata, expected_value(addr)));
  endtask

  // drop one or both pins for a random time at a random phase
  task automatic pulse_reset(input int kind, input int width);
    reset_pulses++;
    if (kind != 1) begin
      rst_pin_n = 1'b0;
    end
    if (kind != 0) begin
      reg_rst_pin_n = 1'b0;
    end
    #(width);
    rst_pin_n = 1'b1;
    reg_rst_pin_n = 1'b1;
  endtask

  // after a reset, the access starts in the first reg_clk cycle after release
  task automatic after_reset(input int kind, input int accesses_before, input int clears_before,
                             input string what);
    logic [31:0] rdata;
    logic        acked;
    int          cycles;
    if (kind != 1) begin
      reset_expected();
    end
    wait (reg_bridge_rst_n);
    check(accesses == accesses_before, $sformatf("%s: %0d accesses performed during reset", what, accesses - accesses_before));
    access(1'b0, ADDR_DISABLE, 32'd0, acked, rdata, cycles);
    check(acked, $sformatf("%s: first access not acknowledged", what));
    if (clk_ps == 943 && reg_clk_ps == 4000) begin
      check(cycles + 1 <= 12, $sformatf("%s: first access took %0d cycles", what, cycles + 1));
    end
    first_longest = cycles + 1 > first_longest ? cycles + 1 : first_longest;
    check(rdata == expect_disable, $sformatf("%s: DISABLE %h, expected %h", what, rdata, expect_disable));
    check(accesses == accesses_before + 1, $sformatf("%s: first access performed %0d times", what, accesses - accesses_before));
    check(clears == clears_before, $sformatf("%s: filter_clear pulsed after reset", what));
  endtask

  task automatic quiet_reset_round();
    int kind;
    int count;
    int accesses_before;
    int clears_before;
    int width;
    kind = $urandom_range(2);
    count = 2 * $urandom_range(2) + 1;
    for (int n = 0; n < count - 1; n++) begin
      random_access(16'hffff, 1'b0);
    end
    // the last access before the reset clears a maximum, so a replay shows on filter_clear
    random_access(ADDR_FILTER_MAX + 16'(4 * $urandom_range(3)), 1'b1);
    random_access(ADDR_DISABLE, 1'b1);
    random_access(ADDR_FILTER_MAX, 1'b1);
    repeat ($urandom_range(8)) @(posedge clk);
    #($urandom_range(reg_clk_ps));
    accesses_before = accesses;
    clears_before = clears;
    width = $urandom_range(4) == 0 ? $urandom_range(200, 20) : $urandom_range(6 * reg_clk_ps, 50);
    pulse_reset(kind, width);
    after_reset(kind, accesses_before, clears_before, $sformatf("reset %0d width %0d", kind, width));
  endtask

  // a reset that falls during an access
  task automatic cut_access_round();
    int          kind;
    int          accesses_before;
    int          clears_before;
    logic [31:0] old_disable;
    logic [31:0] new_disable;
    logic [31:0] rdata;
    logic        acked;
    int          cycles;
    int          width;
    kind = $urandom_range(2);
    old_disable = expect_disable;
    new_disable = {29'd0, 3'($urandom_range(7))};
    accesses_before = accesses;
    clears_before = clears;
    width = $urandom_range(6 * reg_clk_ps, 50);
    fork
      access(1'b1, ADDR_DISABLE, new_disable, acked, rdata, cycles);
      begin
        #($urandom_range(14 * reg_clk_ps));
        pulse_reset(kind, width);
      end
    join
    wait (reg_bridge_rst_n && bridge_rst_n && rst_n);
    @(posedge reg_clk);
    check(accesses <= accesses_before + 1, "access cut by a reset performed twice");
    check(clears == clears_before, "filter_clear pulsed by a cut access");
    if (kind != 1) begin
      reset_expected();
      check(!acked || accesses == accesses_before + 1, "acknowledged access not performed");
    end else begin
      if (accesses == accesses_before + 1) begin
        expect_disable = new_disable;
      end else begin
        check(!acked, "acknowledged access not performed");
      end
    end
    read_back(ADDR_DISABLE);
  endtask

  initial begin
    #2;
    rst_pin_n = 1'b0;
    reg_rst_pin_n = 1'b0;
    #(3 * reg_clk_ps + 3 * clk_ps);
    rst_pin_n = 1'b1;
    reg_rst_pin_n = 1'b1;
    reset_expected();
    wait (reg_bridge_rst_n && bridge_rst_n && rst_n);
    @(posedge reg_clk);

    // ordinary traffic
    for (int n = 0; n < 40; n++) begin
      random_access(16'hffff, 1'b0);
    end

    for (int round = 0; round < rounds; round++) begin
      if ($urandom_range(2) == 0) begin
        cut_access_round();
      end else begin
        quiet_reset_round();
      end
    end

    check(acks_in_reset == 0, $sformatf("%0d acknowledges while in reset", acks_in_reset));
    $display("clk %0d ps, reg_clk %0d ps, seed %0d: %0d checks, %0d failures, %0d accesses of %0d to %0d reg_clk cycles, %0d after a reset",
             clk_ps, reg_clk_ps, seed, checks, failures, accesses, shortest, longest, first_longest);
    if (failures == 0) begin
      $display("PASS bridge clk %0d reg_clk %0d seed %0d", clk_ps, reg_clk_ps, seed);
    end else begin
      $display("FAIL bridge clk %0d reg_clk %0d seed %0d", clk_ps, reg_clk_ps, seed);
    end
    $finish;
  end

endmodule
