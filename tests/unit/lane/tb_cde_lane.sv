// Unit bench of the lane partition against expected tap-store contents.
`timescale 1ns / 1ps

module tb_cde_lane;

  parameter int TAPS = 5;

  localparam int MAXIMUM_CASES = 16;
  localparam int RESULT_WORDS = 41;      // five rows of eight words, then the cost
  localparam int LEAD = (TAPS - 1 - (TAPS - 1) / 2) / 2;     // slots by which the filter trails the read
  localparam int PASS_CYCLES = 4 * (256 + LEAD + 2) + 1;    // 1,037 at five taps
  localparam int START_CYCLES = 7;       // take the half, set up, write five rows
  localparam int FILL_CYCLES = 8;        // set the flag, take the half, set up, write five rows

  // DEVICE
  logic        clk = 1'b0;
  logic        rst_n;
  logic        fill_valid;
  logic        fill_half;
  logic [7:0]  fill_addr;
  logic [63:0] fill_data;
  logic        ctl_start;
  logic [2:0]  ctl_slot;
  logic [2:0]  ctl_passes;
  logic [3:0]  ctl_step;
  logic [15:0] ctl_radius;
  logic        res_busy;
  logic        res_done;
  logic [31:0] res_cost;
  logic        res_rd_req;
  logic [8:0]  res_rd_addr;
  logic        res_rd_valid;
  logic [31:0] res_rd_data;
  logic [5:0]  scan_out;

  real half_period = 0.5;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      half_period = period / 2.0;
    end
  end

  always #(half_period) clk = ~clk;

  cde_lane #(
    .TAPS (TAPS)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (6'b0),
    .scan_out     (scan_out),
    .fill_valid   (fill_valid),
    .fill_half    (fill_half),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .ctl_start    (ctl_start),
    .ctl_slot     (ctl_slot),
    .ctl_passes   (ctl_passes),
    .ctl_step     (ctl_step),
    .ctl_radius   (ctl_radius),
    .res_busy     (res_busy),
    .res_done     (res_done),
    .res_cost     (res_cost),
    .res_rd_req   (res_rd_req),
    .res_rd_addr  (res_rd_addr),
    .res_rd_valid (res_rd_valid),
    .res_rd_data  (res_rd_data)
  );

  // VECTORS
  logic [31:0] parameters [MAXIMUM_CASES];
  logic [63:0] symbols [MAXIMUM_CASES * 256];
  logic [31:0] expected [MAXIMUM_CASES * RESULT_WORDS];
  string       folder;
  int          cases;
  int          checks;
  int          errors;

  function automatic logic [2:0] slot_of(int index);
    return parameters[index][26:24];
  endfunction

  task automatic compare(string what, logic [31:0] seen, logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH %s: got %08h, expected %08h", what, seen, wanted);
      end
    end
  endtask

  // PORT TASKS
  realtime fill_end_time;
  realtime start_time;
  realtime done_time;
  realtime waited_fill_time;

  task automatic fill(int index);
    for (int j = 0; j < 256; j++) begin
      @(posedge clk);
      fill_valid <= 1'b1;
      fill_half <= slot_of(index)[0];
      fill_addr <= 8'(j);
      fill_data <= symbols[index * 256 + j];
    end
    @(posedge clk);
    fill_end_time = $realtime;
    fill_valid <= 1'b0;
  endtask

  task automatic start(int index);
    @(posedge clk);
    ctl_start <= 1'b1;
    ctl_slot <= slot_of(index);
    ctl_passes <= parameters[index][22:20];
    ctl_step <= parameters[index][19:16];
    ctl_radius <= parameters[index][15:0];
    @(posedge clk);
    start_time = $realtime;
    ctl_start <= 1'b0;
    @(negedge clk);
    if (!res_busy) begin
      errors++;
      $display("MISMATCH res_busy low after the start of case %0d", index);
    end
  endtask

  task automatic finish(int index);
    do begin
      @(negedge clk);
    end while (!res_done);
    done_time = $realtime - half_period;
    if (res_busy) begin
      errors++;
      $display("MISMATCH res_busy still high with res_done of case %0d", index);
    end
    compare($sformatf("case %0d cost", index), res_cost, expected[index * RESULT_WORDS + 40]);
  endtask

  task automatic read_word(logic [8:0] address, output logic [31:0] data, output int latency);
    @(posedge clk);
    res_rd_req <= 1'b1;
    res_rd_addr <= address;
    @(posedge clk);
    res_rd_req <= 1'b0;
    latency = 0;
    do begin
      @(negedge clk);
      latency++;
    end while (!res_rd_valid);
    data = res_rd_data;
  endtask

  task automatic check_rows(int index);
    logic [31:0] data;
    int          latency;
    for (int row = 0; row < 5; row++) begin
      for (int word = 0; word < 8; word++) begin
        read_word({slot_of(index), 3'(row), 3'(word)}, data, latency);
        compare($sformatf("case %0d row %0d word %0d", index, row, word), data,
                expected[index * RESULT_WORDS + 8 * row + word]);
      end
    end
  endtask

  // HYPOTHESIS LENGTH
  function automatic int passes_of(int index);
    return parameters[index][22:20] == 3'd0 ? 1 : int'(parameters[index][22:20]);
  endfunction

  function automatic int cycles_between(realtime from, realtime to);
    return int'((to - from) / (2.0 * half_period));
  endfunction

  task automatic check_length(int index, bit waited);
    int seen;
    int wanted;
    if (waited) begin
      seen = cycles_between(waited_fill_time, done_time);
      wanted = PASS_CYCLES * passes_of(index) + FILL_CYCLES;
      compare($sformatf("case %0d cycles from its last fill write to res_done", index), 32'(seen), 32'(wanted));
    end else begin
      seen = cycles_between(start_time, done_time);
      wanted = PASS_CYCLES * passes_of(index) + START_CYCLES;
      compare($sformatf("case %0d cycles from ctl_start to res_done", index), 32'(seen), 32'(wanted));
    end
  endtask

  // DATAPATH CLOCK
  // No port of the lane shows its datapath clock, so this check reads the
  // output of the gate. The gate opens during reset, so edges count only with
  // rst_n high at the falling edge before them.
  logic lane_idle;
  logic out_of_reset;
  int   datapath_edges;

  always @(negedge clk) begin
    lane_idle = !res_busy;
    out_of_reset = rst_n;
  end

  always @(posedge dut.u_clock_gate.gated_clk) begin
    if (out_of_reset) begin
      datapath_edges++;
      if (lane_idle) begin
        errors++;
        if (errors <= 20) begin
          $display("MISMATCH datapath clock runs while the lane is idle (%0t)", $realtime);
        end
      end
    end
  end

  // A start on a half that is not full must wait with its datapath clock
  // stopped and raise no res_done until the fill ends.
  task automatic wait_then_fill(int index, int cycles);
    int edges;
    int dones;
    start(index);
    edges = datapath_edges;
    dones = done_count;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    compare($sformatf("case %0d busy while waiting for its fill", index), 32'(res_busy), 32'd1);
    fill(index);
    waited_fill_time = fill_end_time;
    compare($sformatf("case %0d datapath clock edges while waiting", index), 32'(datapath_edges - edges), 32'd0);
    compare($sformatf("case %0d done pulses while waiting", index), 32'(done_count - dones), 32'd0);
  endtask

  // RESULT READS DURING A RUN
  // Reads of an earlier slot go on until the running case ends, so some of them meet its write-back
  // and take longer than the rest.
  logic reading;
  int   busy_reads;
  int   fastest_read;
  int   fastest_reads;

  task automatic read_while_busy(int index);
    logic [31:0] data;
    int          word;
    int          latency;
    word = 0;
    while (reading) begin
      read_word({slot_of(index), 3'(word / 8), 3'(word % 8)}, data, latency);
      compare($sformatf("busy read case %0d word %0d", index, word), data,
              expected[index * RESULT_WORDS + word]);
      if (busy_reads == 0 || latency < fastest_read) begin
        fastest_read = latency;
        fastest_reads = 0;
      end
      if (latency == fastest_read) begin
        fastest_reads++;
      end
      busy_reads++;
      word = (word + 1) % 40;
    end
  endtask

  // DONE PULSES
  int done_count;

  always @(posedge clk) begin
    if (rst_n && res_done) begin
      done_count++;
    end
  end

  task automatic check_known(string when);
    checks++;
    if ($isunknown({res_busy, res_done, res_cost, res_rd_valid, res_rd_data, scan_out})) begin
      errors++;
      $display("MISMATCH unknown output %s", when);
    end
  endtask

  // RESET DURING A RUN
  // The reset abandons the running case and clears the full flags, so a later start waits for a new fill.
  task automatic reset_while_running();
    int dones;
    fill(0);
    start(0);
    repeat (3000) @(posedge clk);
    fill(1);
    dones = done_count;
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    check_known("after a reset during a run");
    compare("busy after reset", 32'(res_busy), 32'd0);
    wait_then_fill(1, 1500);
    compare("done pulses across the reset", 32'(done_count - dones), 32'd0);
    finish(1);
    check_length(1, 1'b1);
    check_rows(1);
    fill(0);
    start(0);
    finish(0);
    check_length(0, 1'b0);
    check_rows(0);
  endtask

  // SEQUENCE
  initial begin
    rst_n = 1'b0;
    fill_valid = 1'b0;
    fill_half = 1'b0;
    fill_addr = '0;
    fill_data = '0;
    ctl_start = 1'b0;
    ctl_slot = '0;
    ctl_passes = '0;
    ctl_step = '0;
    ctl_radius = '0;
    res_rd_req = 1'b0;
    res_rd_addr = '0;
    checks = 0;
    errors = 0;
    done_count = 0;
    datapath_edges = 0;
    busy_reads = 0;
    fastest_read = 0;
    fastest_reads = 0;
    reading = 1'b0;

    for (int i = 0; i < MAXIMUM_CASES; i++) begin
      parameters[i] = 32'hffff_ffff;
    end
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    $readmemh({folder, "/parameters.hex"}, parameters);
    $readmemh({folder, "/symbols.hex"}, symbols);
    $readmemh({folder, "/expected.hex"}, expected);
    cases = 0;
    while (cases < MAXIMUM_CASES && parameters[cases] != 32'hffff_ffff) begin
      cases++;
    end
    if (cases < 2) begin
      $fatal(1, "no vectors");
    end

    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    check_known("after reset");

    // The first start comes before its half is full, so the lane waits for the flag.
    wait_then_fill(0, 20);

    for (int index = 0; index < cases; index++) begin
      fork
        begin
          if (index + 1 < cases) begin
            fill(index + 1);
          end
        end
        begin
          if (index == cases - 1) begin
            reading = 1'b1;
            fork
              read_while_busy(0);
            join_none
          end
          finish(index);
          check_length(index, index == 0);
          reading = 1'b0;
        end
      join
      wait (res_rd_req == 1'b0 && !reading);
      repeat (8) @(posedge clk);
      if (index + 1 < cases) begin
        start(index + 1);
      end
    end

    for (int index = 0; index < cases; index++) begin
      check_rows(index);
    end

    reset_while_running();

    compare("reads delayed by the write-back", 32'(busy_reads - fastest_reads > 0), 32'd1);

    $display("lane bench: %0d cases, %0d taps, %0d reads during the last run, %0d of them delayed",
             cases, TAPS, busy_reads, busy_reads - fastest_reads);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $display("BENCH FAIL lane: %0d mismatches", errors);
      $fatal(1, "lane bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #1000000;
    $display("BENCH FAIL lane: timed out");
    $fatal(1, "lane bench timed out");
  end

endmodule
