// Unit bench of the register block and its crossing under resets of either domain.
`timescale 1ns / 1ps

module cde_regs_tb;

  localparam logic [13:0] ADDR_ID         = 14'h0000;
  localparam logic [13:0] ADDR_CTRL       = 14'h0001;
  localparam logic [13:0] ADDR_STATUS     = 14'h0002;
  localparam logic [13:0] ADDR_CAPTURE    = 14'h0003;
  localparam logic [13:0] ADDR_CONFIG     = 14'h0004;
  localparam logic [13:0] ADDR_RADIUS     = 14'h0005;
  localparam logic [13:0] ADDR_BEST       = 14'h0006;
  localparam logic [13:0] ADDR_BEST_COST  = 14'h0007;
  localparam logic [13:0] ADDR_PEAK_MAIN  = 14'h0008;
  localparam logic [13:0] ADDR_PEAK_OUTER = 14'h0009;
  localparam logic [13:0] ADDR_TRIAL      = 14'h1000;
  localparam logic [13:0] ADDR_RESULT     = 14'h2000;

  localparam logic [31:0] ID_BASE      = 32'h4344_4501;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_0770;
  localparam logic [31:0] RADIUS_RESET = 32'h0000_3000;

  localparam real SHORT_PULSE_NS = 4.0;  // 4 rising edges of clk
  localparam real LONG_PULSE_NS  = 45.0; // 4 rising edges of reg_clk

  // CLOCKS AND RESET PINS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n_pin = 1'b0;
  logic reg_rst_n_pin = 1'b0;
  logic rst_n;
  logic reg_rst_n_sync;

  initial begin
    forever begin
      #0.471 clk = 1'b1;
      #0.472 clk = 1'b0;
    end
  end

  // The register clock starts at an odd offset so that its edges sweep
  // across the phases of clk.
  initial begin
    #3.217;
    forever begin
      #5.0 reg_clk = ~reg_clk;
    end
  end

  cde_reset_sync u_clk_reset (
    .clk       (clk),
    .test_mode (1'b0),
    .rst_n_in  (rst_n_pin),
    .rst_n_out (rst_n)
  );

  cde_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .test_mode (1'b0),
    .rst_n_in  (reg_rst_n_pin),
    .rst_n_out (reg_rst_n_sync)
  );

  // DEVICE
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [13:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [1:0]  cfg_offset;
  logic [2:0]  cfg_passes;
  logic [3:0]  cfg_shift;
  logic [3:0]  cfg_step;
  logic [15:0] cfg_radius;
  logic        scan_start;
  logic        capture_arm;
  logic        scan_busy = 1'b0;
  logic        handoff_done = 1'b0;
  logic        snapshot_valid = 1'b0;
  logic        capture_armed = 1'b0;
  logic [4:0]  best_hypothesis = 5'd0;
  logic [31:0] best_cost = 32'd0;
  logic        best_valid = 1'b0;
  logic        trial_req;
  logic        trial_we;
  logic [11:0] trial_addr;
  logic [31:0] trial_wdata;
  logic        trial_ack = 1'b0;
  logic [31:0] trial_rdata = '0;
  logic        result_req;
  logic [10:0] result_addr;
  logic        result_ack = 1'b0;
  logic [31:0] result_rdata = '0;

  cde_regs dut (
    .reg_clk         (reg_clk),
    .reg_rst_n_sync  (reg_rst_n_sync),
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .cfg_offset      (cfg_offset),
    .cfg_passes      (cfg_passes),
    .cfg_shift       (cfg_shift),
    .cfg_step        (cfg_step),
    .cfg_radius      (cfg_radius),
    .scan_start      (scan_start),
    .capture_arm     (capture_arm),
    .scan_busy       (scan_busy),
    .handoff_done    (handoff_done),
    .snapshot_valid  (snapshot_valid),
    .capture_armed   (capture_armed),
    .best_hypothesis (best_hypothesis),
    .best_cost       (best_cost),
    .best_valid      (best_valid),
    .trial_req       (trial_req),
    .trial_we        (trial_we),
    .trial_addr      (trial_addr),
    .trial_wdata     (trial_wdata),
    .trial_ack       (trial_ack),
    .trial_rdata     (trial_rdata),
    .result_req      (result_req),
    .result_addr     (result_addr),
    .result_ack      (result_ack),
    .result_rdata    (result_rdata)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%.3f ns: %s", $realtime, message);
  endtask

  // TRIAL AND RESULT STORES

  // Both stores answer after 0 to 3 idle cycles and drop a request that a
  // clk reset meets, as the spectrum and scoring units do. Store contents
  // survive the reset.
  logic [31:0] trial_store [4096];
  int          trial_writes = 0;
  int          trial_reads = 0;
  int          result_reads = 0;
  int          store_turn = 0;
  logic        trial_pending = 1'b0;
  logic        trial_pending_we;
  logic [11:0] trial_pending_addr;
  logic [31:0] trial_pending_wdata;
  int          trial_wait;
  logic        result_pending = 1'b0;
  logic [10:0] result_pending_addr;
  int          result_wait;

  function automatic logic [31:0] trial_pattern(input int index);
    return 32'h5A00_0000 ^ (index * 32'h0001_0193);
  endfunction

  function automatic logic [31:0] result_pattern(input logic [10:0] address);
    return {8'hC3, 5'd0, address, 8'h96};
  endfunction

  initial begin
    for (int i = 0; i < 4096; i++) begin
      trial_store[i] = trial_pattern(i);
    end
  end

  always @(posedge clk) begin
    trial_ack <= 1'b0;
    if (!rst_n) begin
      trial_pending <= 1'b0;
    end else if (trial_req) begin
      if (trial_pending || result_pending) begin
        fail("trial request while a store access is pending");
      end
      trial_pending <= 1'b1;
      trial_pending_we <= trial_we;
      trial_pending_addr <= trial_addr;
      trial_pending_wdata <= trial_wdata;
      trial_wait <= store_turn % 4;
      store_turn++;
    end else if (trial_pending) begin
      if (trial_wait == 0) begin
        trial_pending <= 1'b0;
        trial_ack <= 1'b1;
        if (trial_pending_we) begin
          trial_store[trial_pending_addr] <= trial_pending_wdata;
          trial_writes++;
        end else begin
          trial_rdata <= trial_store[trial_pending_addr];
          trial_reads++;
        end
      end else begin
        trial_wait <= trial_wait - 1;
      end
    end
  end

  always @(posedge clk) begin
    result_ack <= 1'b0;
    if (!rst_n) begin
      result_pending <= 1'b0;
    end else if (result_req) begin
      if (trial_pending || result_pending) begin
        fail("result request while a store access is pending");
      end
      result_pending <= 1'b1;
      result_pending_addr <= result_addr;
      result_wait <= store_turn % 4;
      store_turn++;
    end else if (result_pending) begin
      if (result_wait == 0) begin
        result_pending <= 1'b0;
        result_ack <= 1'b1;
        result_rdata <= result_pattern(result_pending_addr);
        result_reads++;
      end else begin
        result_wait <= result_wait - 1;
      end
    end
  end

  // PULSE COUNTS
  int scan_starts = 0;
  int capture_arms = 0;

  always @(posedge clk) begin
    if (scan_start) begin
      scan_starts++;
    end
    if (capture_arm) begin
      capture_arms++;
    end
  end

  // PORT MONITORS

  // An acknowledge must answer a request, and must be low after any edge at
  // which the register domain was in reset.
  logic reg_ack_before = 1'b0;
  logic reg_reset_before = 1'b1;

  always @(posedge reg_clk) begin
    if (reg_ack && !reg_ack_before && !reg_req) begin
      fail("acknowledge without a request");
    end
    if (reg_ack && reg_reset_before) begin
      fail("acknowledge while the register domain is in reset");
    end
    reg_ack_before <= reg_ack;
    reg_reset_before <= !reg_rst_n_sync;
  end

  // REQUESTER

  // The requester is as fast as the protocol allows. It drops a request at
  // the edge where it sees reg_ack high and raises the next one at the edge
  // where it sees reg_ack low. Every task starts just after a reg_clk edge.
  int acknowledges = 0;

  task automatic access(input logic write, input logic [13:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int cycles;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
      if (cycles > 400) begin
        $fatal(1, "no acknowledge for address %h", address);
      end
    end while (!reg_ack);
    acknowledges++;
    read_data = reg_rdata;
    reg_req <= 1'b0;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
      if (cycles > 400) begin
        $fatal(1, "acknowledge stuck for address %h", address);
      end
    end while (reg_ack);
  endtask

  task automatic write(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read(input logic [13:0] address, output logic [31:0] data);
    access(1'b0, address, 32'h0, data);
  endtask

  task automatic expect_read(input logic [13:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: address %h read %h, expected %h", what, address, data, expected));
    end
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) begin
      @(posedge reg_clk);
    end
  endtask

  task automatic pulse_clk_reset(input real delay_ns, input real width_ns);
    #(delay_ns);
    rst_n_pin = 1'b0;
    #(width_ns);
    rst_n_pin = 1'b1;
  endtask

  task automatic pulse_reg_reset(input real delay_ns, input real width_ns);
    #(delay_ns);
    reg_rst_n_pin = 1'b0;
    #(width_ns);
    reg_rst_n_pin = 1'b1;
  endtask

  // REGISTER MAP

  task automatic test_register_map();
    logic [31:0] data;
    int earlier;

    expect_read(ADDR_ID, ID_BASE, "ID");
    expect_read(ADDR_CONFIG, CONFIG_RESET, "CONFIG reset");
    expect_read(ADDR_RADIUS, RADIUS_RESET, "RADIUS reset");
    expect_read(ADDR_STATUS, 32'h0, "STATUS reset");
    expect_read(ADDR_BEST, 32'h0, "BEST");

    write(ADDR_CONFIG, 32'hFFFF_FFFF);
    expect_read(ADDR_CONFIG, 32'h0000_FF73, "CONFIG fields");
    write(ADDR_CONFIG, 32'h0000_9352);
    expect_read(ADDR_CONFIG, 32'h0000_9352, "CONFIG write");
    if (cfg_offset !== 2'd2 || cfg_passes !== 3'd5 || cfg_shift !== 4'd3 || cfg_step !== 4'd9) begin
      fail("CONFIG outputs");
    end
    write(ADDR_RADIUS, 32'hFFFF_1234);
    expect_read(ADDR_RADIUS, 32'h0000_1234, "RADIUS write");
    if (cfg_radius !== 16'h1234) begin
      fail("RADIUS output");
    end

    write(ADDR_PEAK_MAIN, 32'h55);
    write(ADDR_PEAK_OUTER, 32'h66);
    expect_read(ADDR_PEAK_MAIN, 32'h0, "PEAK_MAIN in the base revision");
    expect_read(ADDR_PEAK_OUTER, 32'h0, "PEAK_OUTER in the base revision");
    expect_read(ADDR_CTRL, 32'h0, "CTRL");
    expect_read(ADDR_CAPTURE, 32'h0, "CAPTURE");
    write(14'h000A, 32'hFFFF_FFFF);
    expect_read(14'h000A, 32'h0, "address 0x000A");
    expect_read(14'h0FFF, 32'h0, "address 0x0FFF");
    expect_read(14'h2800, 32'h0, "address 0x2800");
    expect_read(14'h3FFF, 32'h0, "address 0x3FFF");

    best_hypothesis = 5'd19;
    best_cost = 32'h8765_4321;
    best_valid = 1'b1;
    snapshot_valid = 1'b1;
    capture_armed = 1'b1;
    expect_read(ADDR_BEST, 32'h8000_0013, "BEST");
    expect_read(ADDR_BEST_COST, 32'h8765_4321, "BEST_COST");
    expect_read(ADDR_STATUS, 32'h0000_000C, "STATUS snapshot and armed");

    // Scan start and capture arm
    snapshot_valid = 1'b0;
    earlier = scan_starts;
    write(ADDR_CTRL, 32'h1);
    if (scan_starts != earlier) begin
      fail("START taken without a snapshot");
    end
    snapshot_valid = 1'b1;
    write(ADDR_CTRL, 32'h2);
    if (scan_starts != earlier) begin
      fail("START taken from bit 1");
    end
    write(ADDR_CTRL, 32'h1);
    if (scan_starts != earlier + 1) begin
      fail("START not taken once");
    end
    earlier = capture_arms;
    write(ADDR_CAPTURE, 32'h1);
    if (capture_arms != earlier + 1) begin
      fail("ARM not taken once");
    end

    // Busy scan
    scan_busy = 1'b1;
    earlier = scan_starts;
    write(ADDR_CTRL, 32'h1);
    if (scan_starts != earlier) begin
      fail("START taken while busy");
    end
    earlier = capture_arms;
    write(ADDR_CAPTURE, 32'h1);
    if (capture_arms != earlier) begin
      fail("ARM taken while busy");
    end
    write(ADDR_CONFIG, 32'h0000_4770);
    write(ADDR_RADIUS, 32'h0000_0777);
    expect_read(ADDR_CONFIG, 32'h0000_9352, "CONFIG write while busy");
    expect_read(ADDR_RADIUS, 32'h0000_1234, "RADIUS write while busy");
    expect_read(ADDR_STATUS, 32'h0000_000D, "STATUS busy");
    expect_read(ADDR_ID, ID_BASE, "ID while busy");

    earlier = trial_reads + trial_writes + result_reads;
    write(ADDR_TRIAL + 14'd77, 32'hDEAD_BEEF);
    expect_read(ADDR_TRIAL + 14'd77, 32'h0, "TRIAL while busy");
    expect_read(ADDR_RESULT + 14'd300, 32'h0, "RESULT while busy");
    if (trial_reads + trial_writes + result_reads != earlier) begin
      fail("store access forwarded while busy");
    end
    if (trial_store[77] !== trial_pattern(77)) begin
      fail("TRIAL written while busy");
    end

    // Scan end
    @(posedge clk);
    handoff_done <= 1'b1;
    @(posedge clk);
    handoff_done <= 1'b0;
    scan_busy <= 1'b0;
    @(posedge reg_clk);
    expect_read(ADDR_STATUS, 32'h0000_000E, "STATUS done");
    write(ADDR_CTRL, 32'h1);
    expect_read(ADDR_STATUS, 32'h0000_000C, "STATUS after a new start");

    // Trial and result stores
    earlier = trial_writes;
    write(ADDR_TRIAL + 14'd4095, 32'h1357_9BDF);
    if (trial_writes != earlier + 1 || trial_store[4095] !== 32'h1357_9BDF) begin
      fail("TRIAL write");
    end
    expect_read(ADDR_TRIAL + 14'd4095, 32'h1357_9BDF, "TRIAL read back");
    expect_read(ADDR_TRIAL + 14'd129, trial_pattern(129), "TRIAL read");
    expect_read(ADDR_RESULT + 14'd2047, result_pattern(11'd2047), "RESULT read");
    expect_read(ADDR_RESULT + 14'd5, result_pattern(11'd5), "RESULT read");
    earlier = result_reads;
    write(ADDR_RESULT + 14'd5, 32'hFFFF_FFFF);
    if (result_reads != earlier) begin
      fail("RESULT write forwarded");
    end
    read(ADDR_ID, data);
  endtask

  // CLK RESET DURING AN ACCESS

  // A short clk reset at every offset across a trial write. The write is
  // performed exactly once and acknowledged exactly once.
  task automatic test_clk_reset_during_write();
    int earlier;
    int step;
    logic [31:0] value;
    step = 0;
    for (real offset = 0.0; offset < 110.0; offset += 0.61) begin
      value = 32'hA000_0000 + step;
      earlier = trial_writes;
      fork
        write(ADDR_TRIAL + 14'(step % 64), value);
        pulse_clk_reset(offset, SHORT_PULSE_NS);
      join
      settle(4);
      if (trial_writes != earlier + 1) begin
        fail($sformatf("clk reset at %.2f ns: %0d trial writes", offset, trial_writes - earlier));
      end
      expect_read(ADDR_TRIAL + 14'(step % 64), value, $sformatf("clk reset at %.2f ns", offset));
      step++;
    end
  endtask

  // A short clk reset across a register read returns either the value before
  // the reset or the reset value, and the next access gets its own data.
  task automatic test_clk_reset_during_read();
    logic [31:0] data;
    logic [31:0] value;
    int step;
    step = 0;
    for (real offset = 0.0; offset < 110.0; offset += 0.73) begin
      value = 32'h0000_0A00 + step;
      write(ADDR_RADIUS, value);
      fork
        read(ADDR_RADIUS, data);
        pulse_clk_reset(offset, SHORT_PULSE_NS);
      join
      if (data !== value && data !== RADIUS_RESET) begin
        fail($sformatf("clk reset at %.2f ns: RADIUS read %h", offset, data));
      end
      settle(4);
      expect_read(ADDR_ID, ID_BASE, $sformatf("access after clk reset at %.2f ns", offset));
      expect_read(ADDR_RADIUS, RADIUS_RESET, $sformatf("RADIUS after clk reset at %.2f ns", offset));
      step++;
    end
  endtask

  // Access A is acknowledged, a short clk reset follows at every offset, and
  // the requester drops A and raises B at once. B must get its own data.
  task automatic test_clk_reset_after_acknowledge();
    logic [31:0] first;
    logic [31:0] second;
    int step;
    step = 0;
    for (real offset = 20.0; offset < 140.0; offset += 0.53) begin
      fork
        begin
          read(ADDR_TRIAL + 14'(1000 + step % 32), first);
          read(ADDR_TRIAL + 14'(2000 + step % 32), second);
        end
        pulse_clk_reset(offset, SHORT_PULSE_NS);
      join
      if (first !== trial_store[1000 + step % 32]) begin
        fail($sformatf("clk reset at %.2f ns: first read %h", offset, first));
      end
      if (second !== trial_store[2000 + step % 32]) begin
        fail($sformatf("clk reset at %.2f ns: second read %h, expected %h", offset, second,
                       trial_store[2000 + step % 32]));
      end
      settle(4);
      step++;
    end
  endtask

  // A request raised while the clk domain is in reset waits, with reg_ack
  // low, and is performed once after the reset on the reset state.
  task automatic test_request_during_clk_reset();
    realtime released;
    realtime acknowledged;
    int earlier;
    write(ADDR_RADIUS, 32'h0000_0123);
    rst_n_pin = 1'b0;
    settle(3);
    earlier = trial_writes;
    fork
      begin
        write(ADDR_RADIUS, 32'h0000_0456);
      end
      begin
        #80.0;
        rst_n_pin = 1'b1;
        released = $realtime;
      end
      begin
        @(posedge reg_ack);
        acknowledged = $realtime;
      end
    join
    if (acknowledged < released) begin
      fail("acknowledge while the clk domain is in reset");
    end
    expect_read(ADDR_RADIUS, 32'h0000_0456, "write requested during clk reset");
    expect_read(ADDR_CONFIG, CONFIG_RESET, "CONFIG after clk reset");

    rst_n_pin = 1'b0;
    settle(3);
    fork
      write(ADDR_TRIAL + 14'd500, 32'h0BAD_CAFE);
      pulse_clk_reset(0.0, 120.0);
    join
    if (trial_writes != earlier + 1 || trial_store[500] !== 32'h0BAD_CAFE) begin
      fail("trial write requested during clk reset");
    end
  endtask

  // An access raised in the first reg_clk cycle after the clk reset ends, at
  // several phases of the release against reg_clk.
  task automatic test_access_after_clk_reset();
    for (int step = 0; step < 24; step++) begin
      @(posedge reg_clk);
      rst_n_pin = 1'b0;
      settle(2);
      #(9.9 - 0.41 * step);
      rst_n_pin = 1'b1;
      @(posedge reg_clk);
      write(ADDR_RADIUS, 32'h0000_0B00 + step);
      expect_read(ADDR_RADIUS, 32'h0000_0B00 + step, $sformatf("first access after clk reset, step %0d", step));
      expect_read(ADDR_CONFIG, CONFIG_RESET, "CONFIG after clk reset");
    end
  endtask

  // REGISTER RESET DURING AN ACCESS

  // The requester holds its request through the reset, so the access may be
  // performed once before and is performed once after, acknowledged once.
  task automatic test_reg_reset_held_request();
    int earlier;
    int step;
    logic [31:0] value;
    step = 0;
    for (real offset = 0.0; offset < 110.0; offset += 0.83) begin
      value = 32'hB000_0000 + step;
      earlier = trial_writes;
      fork
        write(ADDR_TRIAL + 14'(64 + step % 64), value);
        pulse_reg_reset(offset, LONG_PULSE_NS);
      join
      settle(4);
      if (trial_writes < earlier + 1 || trial_writes > earlier + 2) begin
        fail($sformatf("register reset at %.2f ns: %0d trial writes", offset, trial_writes - earlier));
      end
      expect_read(ADDR_TRIAL + 14'(64 + step % 64), value, $sformatf("register reset at %.2f ns", offset));
      step++;
    end
  endtask

  // The requester is reset with the port and drops its request. The access
  // is performed at most once and never acknowledged.
  task automatic test_reg_reset_dropped_request();
    int earlier;
    int step;
    step = 0;
    for (real offset = 0.0; offset < 90.0; offset += 0.97) begin
      earlier = trial_writes;
      reg_we <= 1'b1;
      reg_addr <= ADDR_TRIAL + 14'(128 + step % 64);
      reg_wdata <= 32'hC000_0000 + step;
      reg_req <= 1'b1;
      fork
        pulse_reg_reset(offset, LONG_PULSE_NS);
        begin
          #(offset);
          wait (!reg_rst_n_sync);
          @(posedge reg_clk);
          reg_req <= 1'b0;
        end
      join
      settle(8);
      if (trial_writes > earlier + 1) begin
        fail($sformatf("register reset at %.2f ns: %0d trial writes", offset, trial_writes - earlier));
      end
      expect_read(ADDR_ID, ID_BASE, $sformatf("access after register reset at %.2f ns", offset));
      step++;
    end
  endtask

  // An access raised in the first reg_clk cycle after the register reset
  // ends, at several phases of the release against reg_clk.
  task automatic test_access_after_reg_reset();
    int earlier;
    for (int step = 0; step < 24; step++) begin
      @(posedge reg_clk);
      reg_rst_n_pin = 1'b0;
      settle(5);
      #(9.9 - 0.41 * step);
      reg_rst_n_pin = 1'b1;
      @(posedge reg_clk);
      earlier = trial_writes;
      write(ADDR_TRIAL + 14'(256 + step), 32'hD000_0000 + step);
      if (trial_writes != earlier + 1) begin
        fail($sformatf("first access after register reset, step %0d: %0d trial writes", step,
                       trial_writes - earlier));
      end
      expect_read(ADDR_TRIAL + 14'(256 + step), 32'hD000_0000 + step,
                  $sformatf("first access after register reset, step %0d", step));
    end
  endtask

  // SEQUENCE

  initial begin
    #30.0;
    rst_n_pin = 1'b1;
    reg_rst_n_pin = 1'b1;
    settle(4);

    test_register_map();
    test_clk_reset_during_write();
    test_clk_reset_during_read();
    test_clk_reset_after_acknowledge();
    test_request_during_clk_reset();
    test_access_after_clk_reset();
    test_reg_reset_held_request();
    test_reg_reset_dropped_request();
    test_access_after_reg_reset();

    settle(4);
    $display("%0d accesses acknowledged, %0d trial writes, %0d errors", acknowledges, trial_writes, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "register bench failed");
    end
  end

  initial begin
    #2ms;
    $fatal(1, "bench timed out");
  end

endmodule
