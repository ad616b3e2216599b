// Unit bench of the scoring unit: running minimum, hand-off beats and result reads.
`timescale 1ns / 1ps

module cde_score_tb;

  localparam int TAPS = 5;
  localparam int BEATS = 1 + 4 * TAPS;

  // DEVICE
  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             scan_start = 1'b0;
  logic [3:0]       res_done = 4'd0;
  logic [3:0][31:0] res_cost = '0;
  logic [3:0]       res_rd_req;
  logic [8:0]       res_rd_addr;
  logic [3:0]       res_rd_valid = 4'd0;
  logic [3:0][31:0] res_rd_data = '0;
  logic             ho_valid;
  logic             ho_ready = 1'b0;
  logic [39:0]      ho_data;
  logic [4:0]       best_hypothesis;
  logic [31:0]      best_cost;
  logic             best_valid;
  logic             handoff_done;
  logic             result_req = 1'b0;
  logic [10:0]      result_addr = '0;
  logic             result_ack;
  logic [31:0]      result_rdata;

  cde_score #(
    .TAPS (TAPS)
  ) dut (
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
    .ho_ready        (ho_ready),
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

  initial begin
    forever begin
      #0.471 clk = 1'b1;
      #0.472 clk = 1'b0;
    end
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%.3f ns: %s", $realtime, message);
  endtask

  // TAP STORES

  // Each lane answers one read after 1 to 6 cycles, with a word made from
  // its lane and address.
  function automatic logic [31:0] store_word(input int lane, input logic [8:0] address);
    return {6'(lane), 1'b1, address, 16'h5AC3} ^ {16'h0, 7'h0, address};
  endfunction

  int read_wait [4];
  logic [8:0] read_address [4];
  logic [3:0] read_open = 4'd0;
  int turn = 0;

  always @(posedge clk) begin
    res_rd_valid <= 4'd0;
    for (int l = 0; l < 4; l++) begin
      if (res_rd_req[l]) begin
        if (read_open != 4'd0) begin
          fail("second tap-store read while one is open");
        end
        read_open[l] <= 1'b1;
        read_address[l] <= res_rd_addr;
        read_wait[l] <= turn % 6;
        turn++;
      end else if (read_open[l]) begin
        if (read_wait[l] == 0) begin
          read_open[l] <= 1'b0;
          res_rd_valid[l] <= 1'b1;
          res_rd_data[l] <= store_word(l, read_address[l]);
        end else begin
          read_wait[l] <= read_wait[l] - 1;
        end
      end
    end
  end

  // HAND-OFF PORT

  // ho_ready follows a pattern set by each test. A beat that waits must
  // keep ho_valid and ho_data until it transfers.
  int ready_mode = 0;
  int ready_count = 0;
  logic [39:0] beats [$];
  logic waiting = 1'b0;
  logic [39:0] waiting_data;

  always @(posedge clk) begin
    ready_count++;
    case (ready_mode)
      0: ho_ready <= 1'b1;
      1: ho_ready <= (ready_count % 4) != 0;
      default: ho_ready <= (ready_count % 23) > 15;
    endcase
  end

  always @(posedge clk) begin
    if (waiting && (!ho_valid || ho_data !== waiting_data)) begin
      fail("hand-off beat changed before it transferred");
    end
    waiting <= ho_valid & ~ho_ready;
    waiting_data <= ho_data;
    if (ho_valid && ho_ready) begin
      beats.push_back(ho_data);
    end
    if (!rst_n && ho_valid) begin
      fail("ho_valid high in reset");
    end
  end

  // SCAN

  logic [31:0] costs [32];

  task automatic finish_lanes(input logic [3:0] lanes, input int slot);
    for (int l = 0; l < 4; l++) begin
      res_cost[l] <= costs[4 * slot + l];
    end
    res_done <= lanes;
    @(posedge clk);
    res_done <= 4'd0;
  endtask

  // Lanes finish all at once in order 0, in reverse lane order in order 1
  // and one at a time in lane order in order 2. A lane takes over a thousand
  // cycles for a hypothesis, so its next result comes well after the unit
  // has taken the last one.
  task automatic start_and_finish(input int order, input string name);
    @(posedge clk);
    scan_start <= 1'b1;
    @(posedge clk);
    scan_start <= 1'b0;
    // The unit registers scan_start on arrival, so BEST clears an edge later
    repeat (2) @(posedge clk);
    if (best_valid) begin
      fail($sformatf("%s: BEST.VALID still set after the start", name));
    end
    beats.delete();

    for (int slot = 0; slot < 8; slot++) begin
      case (order)
        0: begin
          finish_lanes(4'b1111, slot);
        end
        1: begin
          for (int l = 3; l >= 0; l--) begin
            finish_lanes(4'(1 << l), slot);
          end
        end
        default: begin
          for (int l = 0; l < 4; l++) begin
            finish_lanes(4'(1 << l), slot);
            repeat (3) @(posedge clk);
          end
        end
      endcase
      repeat (5) @(posedge clk);
    end
  endtask

  task automatic run_scan(input int order, input string name);
    int winner;
    int cycles;
    logic [39:0] beat;
    logic [8:0] address;

    winner = 0;
    for (int h = 1; h < 32; h++) begin
      if (costs[h] < costs[winner]) begin
        winner = h;
      end
    end

    start_and_finish(order, name);

    cycles = 0;
    while (!handoff_done) begin
      @(posedge clk);
      cycles++;
      if (cycles > 2000) begin
        $fatal(1, "%s: no handoff_done after %0d beats", name, beats.size());
      end
    end
    @(posedge clk);

    if (beats.size() != BEATS) begin
      fail($sformatf("%s: %0d beats", name, beats.size()));
    end
    for (int b = 0; b < beats.size() && b < BEATS; b++) begin
      beat = beats[b];
      if (b == 0) begin
        if (beat !== {3'b100, 5'(winner), costs[winner]}) begin
          fail($sformatf("%s: header %h, expected hypothesis %0d cost %h", name, beat, winner, costs[winner]));
        end
      end else begin
        address = {3'(winner / 4), 1'b0, 2'((b - 1) / TAPS), 3'((b - 1) % TAPS)};
        if (beat !== {2'b01, 2'((b - 1) / TAPS), 1'b0, 3'((b - 1) % TAPS), store_word(winner % 4, address)}) begin
          fail($sformatf("%s: beat %0d is %h", name, b, beat));
        end
      end
    end
    if (!best_valid || best_hypothesis !== 5'(winner) || best_cost !== costs[winner]) begin
      fail($sformatf("%s: BEST %0d %h valid %b", name, best_hypothesis, best_cost, best_valid));
    end
    repeat (20) @(posedge clk);
    if (ho_valid || beats.size() != BEATS) begin
      fail($sformatf("%s: beats after the last", name));
    end
  endtask

  // RESULT READS

  // Rows 5 to 7 read as 0 without a tap-store read.
  task automatic test_results();
    logic [10:0] address;
    logic [31:0] expected;
    int cycles;
    for (int i = 0; i < 64; i++) begin
      address = 11'((i * 613 + 97) % 2048);
      if (address[5:3] > 3'd4) begin
        expected = 32'd0;
      end else begin
        expected = store_word(int'(address[7:6]), {address[10:8], address[5:3], address[2:0]});
      end
      @(posedge clk);
      result_req <= 1'b1;
      result_addr <= address;
      @(posedge clk);
      result_req <= 1'b0;
      result_addr <= 11'h7FF;
      cycles = 0;
      while (!result_ack) begin
        @(posedge clk);
        cycles++;
        if (cycles > 50) begin
          $fatal(1, "no result_ack for %h", address);
        end
      end
      if (result_rdata !== expected) begin
        fail($sformatf("RESULT %h read %h, expected %h", address, result_rdata, expected));
      end
      @(posedge clk);
      if (result_ack) begin
        fail($sformatf("RESULT %h acknowledged twice", address));
      end
    end
  endtask

  // RESET IN THE HAND-OFF

  task automatic test_reset_in_handoff();
    int cycles;
    start_and_finish(0, "reset");
    cycles = 0;
    while (beats.size() < 5) begin
      @(posedge clk);
      cycles++;
      if (cycles > 2000) begin
        $fatal(1, "hand-off did not start");
      end
    end
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    if (best_valid || best_hypothesis !== 5'd0 || best_cost !== 32'd0) begin
      fail("BEST after a reset in the hand-off");
    end
    repeat (40) @(posedge clk);
    if (ho_valid || handoff_done) begin
      fail("hand-off goes on after a reset");
    end
  endtask

  // SEQUENCE

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (int h = 0; h < 32; h++) begin
      costs[h] = 32'd1000 + ((h * 37) % 29);
    end
    ready_mode = 0;
    run_scan(0, "together");

    // Equal costs: the lowest hypothesis wins whatever the finishing order
    for (int h = 0; h < 32; h++) begin
      costs[h] = 32'd7;
    end
    ready_mode = 1;
    run_scan(1, "ties in reverse");

    for (int h = 0; h < 32; h++) begin
      costs[h] = (h % 3 == 0) ? 32'd50 : 32'd60;
    end
    costs[29] = 32'd20;
    costs[30] = 32'd20;
    ready_mode = 2;
    run_scan(1, "ties late");

    // A saturated cost never beats a smaller one
    for (int h = 0; h < 32; h++) begin
      costs[h] = 32'hFFFF_FFFF;
    end
    costs[31] = 32'hFFFF_FFFE;
    run_scan(2, "saturated");

    test_results();

    // A reset during the hand-off drops ho_valid, and the next scan is whole
    for (int h = 0; h < 32; h++) begin
      costs[h] = 32'd900 - h;
    end
    ready_mode = 2;
    test_reset_in_handoff();
    run_scan(0, "after reset");

    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "scoring bench failed");
    end
  end

  initial begin
    #1ms;
    $fatal(1, "bench timed out");
  end

endmodule
