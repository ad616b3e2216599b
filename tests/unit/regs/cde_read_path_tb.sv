// Unit bench of the RESULT read path through the register block and the scoring unit, with stub lanes.
`timescale 1ns / 1ps

module cde_read_path_tb;

  localparam logic [13:0] ADDR_CTRL      = 14'h0001;
  localparam logic [13:0] ADDR_STATUS    = 14'h0002;
  localparam logic [13:0] ADDR_RADIUS    = 14'h0005;
  localparam logic [13:0] ADDR_BEST      = 14'h0006;
  localparam logic [13:0] ADDR_BEST_COST = 14'h0007;
  localparam logic [13:0] ADDR_RESULT    = 14'h2000;

  localparam logic [31:0] RADIUS_RESET = 32'h0000_3000;
  localparam int RESET_OFFSETS = 90;   // clk cycles swept from the request, past the acknowledge
  localparam int STORE_LATENCY = 3;    // cycles from a tap-store request to its word, as in the lane

  // CLOCKS AND RESETS
  // rst_n is driven as the top's synchronizer gives it, on clk.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n_sync = 1'b0;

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

  // DEVICE
  logic             reg_req = 1'b0;
  logic             reg_we = 1'b0;
  logic [13:0]      reg_addr = '0;
  logic [31:0]      reg_wdata = '0;
  logic             reg_ack;
  logic [31:0]      reg_rdata;
  logic [1:0]       cfg_offset;
  logic [2:0]       cfg_passes;
  logic [3:0]       cfg_shift;
  logic [3:0]       cfg_step;
  logic [15:0]      cfg_radius;
  logic             scan_start;
  logic             capture_arm;
  logic             scan_busy;
  logic             handoff_done;
  logic [4:0]       best_hypothesis;
  logic [31:0]      best_cost;
  logic             best_valid;
  logic             trial_req;
  logic             trial_we;
  logic [11:0]      trial_addr;
  logic [31:0]      trial_wdata;
  logic             result_req;
  logic [10:0]      result_addr;
  logic             result_ack;
  logic [31:0]      result_rdata;
  logic [3:0]       res_done = '0;
  logic [3:0][31:0] res_cost = '0;
  logic [3:0]       res_rd_req;
  logic [8:0]       res_rd_addr;
  logic [3:0]       res_rd_valid;
  logic [3:0][31:0] res_rd_data;
  logic             ho_valid;
  logic [39:0]      ho_data;

  cde_regs u_regs (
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
    .snapshot_valid  (1'b1),
    .capture_armed   (1'b0),
    .best_hypothesis (best_hypothesis),
    .best_cost       (best_cost),
    .best_valid      (best_valid),
    .trial_req       (trial_req),
    .trial_we        (trial_we),
    .trial_addr      (trial_addr),
    .trial_wdata     (trial_wdata),
    .trial_ack       (1'b0),
    .trial_rdata     (32'd0),
    .result_req      (result_req),
    .result_addr     (result_addr),
    .result_ack      (result_ack),
    .result_rdata    (result_rdata)
  );

  cde_score u_score (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_start      (scan_start),
    .res_done        (res_done),
    .res_cost        (res_cost),
    .res_rd_req      (res_rd_req),
    .res_rd_addr     (res_rd_addr),
    .res_rd_valid    (res_rd_valid),
    .res_rd_data     (res_rd_data),
    .ho_valid        (ho_valid),
    .ho_ready        (1'b1),
    .ho_data         (ho_data),
    .best_hypothesis (best_hypothesis),
    .best_cost       (best_cost),
    .best_valid      (best_valid),
    .handoff_done    (handoff_done),
    .result_req      (result_req),
    .result_addr     (result_addr),
    .result_ack      (result_ack),
    .result_rdata    (result_rdata)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $error("%.3f ns: %s", $realtime, message);
    end
  endtask

  // STUB SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_busy <= 1'b0;
    end else if (scan_start) begin
      scan_busy <= 1'b1;
    end else if (handoff_done) begin
      scan_busy <= 1'b0;
    end
  end

  // STUB TAP STORES
  // Each lane answers a read three cycles after its request with a word made
  // from its lane and row address. A clk reset drops the reads in flight, as
  // the lanes do.
  function automatic logic [31:0] store_word(input int lane, input logic [8:0] address);
    return {8'hA0 + 8'(lane), 15'd0, address};
  endfunction

  logic [STORE_LATENCY-2:0][3:0] request_pipe;
  logic [STORE_LATENCY-2:0][8:0] address_pipe;
  int                            store_reads = 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pipe <= '0;
      res_rd_valid <= '0;
    end else begin
      request_pipe <= {request_pipe[STORE_LATENCY-3:0], res_rd_req};
      address_pipe <= {address_pipe[STORE_LATENCY-3:0], res_rd_addr};
      res_rd_valid <= request_pipe[STORE_LATENCY-2];
      for (int l = 0; l < 4; l++) begin
        if (request_pipe[STORE_LATENCY-2][l]) begin
          res_rd_data[l] <= store_word(l, address_pipe[STORE_LATENCY-2]);
          store_reads++;
        end
      end
    end
  end

  // Word 64h + 8r + w of RESULT is word w of row {h / 4, r} in lane h % 4,
  // and rows 5 to 7 read as 0.
  function automatic logic [31:0] expected_result(input logic [10:0] address);
    logic [4:0] hypothesis;
    hypothesis = address[10:6];
    if (address[5:3] > 3'd4) begin
      return 32'd0;
    end
    return store_word(int'(hypothesis[1:0]), {hypothesis[4:2], address[5:3], address[2:0]});
  endfunction

  // ACKNOWLEDGES AND FORWARDED READS
  int acknowledges = 0;
  int result_reads = 0;
  int forwarded_reads = 0;

  always @(posedge clk) begin
    if (result_req === 1'b1) begin
      forwarded_reads++;
    end
  end
  logic reg_ack_before = 1'b0;

  always @(posedge reg_clk) begin
    if (reg_ack === 1'b1 && reg_ack_before !== 1'b1) begin
      acknowledges++;
    end
    reg_ack_before <= reg_ack;
  end

  // REQUESTER
  // Four-phase protocol on reg_clk, sampled at the edges. Every task starts
  // just after a reg_clk edge.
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
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req <= 1'b0;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
      if (cycles > 400) begin
        $fatal(1, "acknowledge stuck for address %h", address);
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic write(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic expect_read(input logic [13:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    access(1'b0, address, 32'd0, data);
    if (data !== expected) begin
      fail($sformatf("%s: address %h read %h, expected %h", what, address, data, expected));
    end
  endtask

  task automatic expect_result(input logic [10:0] address, input string what);
    result_reads++;
    expect_read(ADDR_RESULT + 14'(address), expected_result(address), $sformatf("%s, RESULT %0d", what, address));
  endtask

  // TESTS

  // Reads with no reset, rows 5 to 7 among them.
  task automatic test_plain_reads();
    for (int n = 0; n < 16; n++) begin
      expect_result(11'($urandom_range(0, 2047)), "plain read");
    end
    expect_result(11'(64 * 31 + 8 * 4 + 7), "plain read");
    expect_result(11'(64 * 5 + 8 * 7), "plain read");
  endtask

  // A clk reset of four edges starts 0 to 89 clk cycles after the request
  // rises, which sweeps it from before the access starts to after its
  // acknowledge. The read must return its word, be acknowledged once, and
  // the access after it must be served.
  task automatic test_reset_sweep();
    for (int offset = 0; offset < RESET_OFFSETS; offset++) begin
      int          earlier;
      logic [10:0] address;
      logic [31:0] data;
      earlier = acknowledges;
      address = 11'($urandom_range(0, 2047));
      fork
        begin
          repeat (offset) @(posedge clk);
          rst_n <= 1'b0;
          repeat (4) @(posedge clk);
          rst_n <= 1'b1;
        end
      join_none
      access(1'b0, ADDR_RESULT + 14'(address), 32'd0, data);
      result_reads++;
      wait fork;
      repeat (3) @(posedge reg_clk);
      if (data !== expected_result(address)) begin
        fail($sformatf("reset at clk cycle %0d: RESULT %0d read %h, expected %h", offset, address, data,
                       expected_result(address)));
      end
      if (acknowledges - earlier != 1) begin
        fail($sformatf("reset at clk cycle %0d: %0d acknowledges", offset, acknowledges - earlier));
      end
      expect_read(ADDR_RADIUS, RADIUS_RESET, $sformatf("first access after a reset at clk cycle %0d", offset));
    end
  endtask

  // One cost a hypothesis from the stub lanes, in hypothesis order.
  task automatic finish_hypotheses(input int base, input int step);
    for (int h = 0; h < 32; h++) begin
      repeat (20) @(posedge clk);
      res_cost[h % 4] <= 32'(base - (h * step) % 1000);
      res_done[h % 4] <= 1'b1;
      @(posedge clk);
      res_done <= '0;
    end
  endtask

  task automatic wait_done(input string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      access(1'b0, ADDR_STATUS, 32'd0, status);
      polls++;
      if (polls > 200) begin
        $fatal(1, "%s: DONE never set", what);
      end
    end while (status[1] !== 1'b1);
    if (status[0] !== 1'b0) begin
      fail($sformatf("%s: DONE with BUSY", what));
    end
  endtask

  // Two scans. The costs of the first fall to a single minimum at hypothesis
  // 27 (37 * 27 = 999). The second starts while BEST.VALID is set, reads
  // RESULT while busy, and ties every cost, so hypothesis 0 wins.
  task automatic test_scans();
    write(ADDR_CTRL, 32'd1);
    finish_hypotheses(1000, 37);
    wait_done("first scan");
    expect_read(ADDR_BEST, 32'h8000_001B, "first scan");
    expect_read(ADDR_BEST_COST, 32'd1, "first scan");

    write(ADDR_CTRL, 32'd1);
    expect_read(ADDR_BEST, 32'h0000_0000, "first read after the second start");
    expect_read(ADDR_RESULT + 14'd9, 32'd0, "RESULT during a scan");
    finish_hypotheses(5, 0);
    wait_done("second scan");
    expect_read(ADDR_BEST, 32'h8000_0000, "second scan");
    expect_read(ADDR_BEST_COST, 32'd5, "second scan");
    expect_result(11'd9, "after the second scan");
  endtask

  // SEQUENCE

  initial begin
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge reg_clk);
    reg_rst_n_sync <= 1'b1;
    repeat (4) @(posedge reg_clk);

    test_plain_reads();
    test_reset_sweep();
    test_scans();

    repeat (4) @(posedge reg_clk);
    $display("read path bench: %0d accesses acknowledged, %0d RESULT reads outside a scan, %0d of them forwarded again after a reset",
             acknowledges, result_reads, forwarded_reads - result_reads);
    $display("%0d tap-store reads, %0d errors", store_reads, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL read path");
      $fatal(1, "read path bench failed");
    end
  end

  initial begin
    #2ms;
    $display("BENCH FAIL read path: timed out");
    $fatal(1, "read path bench timed out");
  end

endmodule
