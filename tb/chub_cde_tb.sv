`timescale 1ns / 1ps

module chub_cde_tb;

  // REGISTER MAP
  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_CTRL = 14'h0001;
  localparam logic [13:0] ADDR_STATUS = 14'h0002;
  localparam logic [13:0] ADDR_CAPTURE = 14'h0003;
  localparam logic [13:0] ADDR_CONFIG = 14'h0004;
  localparam logic [13:0] ADDR_RADIUS = 14'h0005;
  localparam logic [13:0] ADDR_BEST = 14'h0006;
  localparam logic [13:0] ADDR_BEST_COST = 14'h0007;
  localparam logic [13:0] ADDR_PEAK_MAIN = 14'h0008;
  localparam logic [13:0] ADDR_PEAK_OUTER = 14'h0009;
  localparam logic [13:0] ADDR_TRIAL = 14'h1000;
  localparam logic [13:0] ADDR_RESULT = 14'h2000;
  localparam logic [13:0] ADDR_UNLISTED = 14'h0018;

  localparam logic [31:0] ID_BASE = 32'h4344_4501;
  localparam logic [31:0] ID_FINAL = 32'h4344_4502;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_0770;
  localparam logic [31:0] RADIUS_RESET = 32'h0000_3000;
  localparam logic [31:0] PEAK_MAIN_RESET = 32'h0000_0020;
  localparam logic [31:0] CONFIG_FIELDS = 32'h0000_FF73;
  localparam logic [31:0] RADIUS_FIELDS = 32'h0000_FFFF;
  localparam logic [31:0] PEAK_FIELDS = 32'h0000_00FF;

  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] DONE = 32'h2;
  localparam logic [31:0] SNAPSHOT = 32'h4;
  localparam logic [31:0] ARMED = 32'h8;
  localparam logic [31:0] VALID = 32'h8000_0000;

  // SIZES AND LIMITS
  localparam int BEATS = 256;
  localparam int TRIAL_WORDS = 4096;
  localparam int RESULT_WORDS = 2048;
  localparam int MAX_HANDOFF = 29;
  localparam int SCAN_LIMIT = 70000;
  localparam int RESET_EDGES = 4;
  localparam int CLK_EFFECT_EDGES = 4;
  localparam int REG_EFFECT_EDGES = 4;
  localparam int CLK_TEST_EDGE = 2;
  localparam int REG_TEST_EDGE = 2;
  localparam int CLK_COPY_EDGES = 3;
  localparam int ACK_LIMIT = 100;
  localparam int SCAN_WAIT_LIMIT = 400000;
  localparam int REPORT_LIMIT = 40;

  localparam real REG_PERIOD = 10.0;
  localparam real CLK_DRIVE = 0.05;
  localparam real REG_DRIVE = 1.0;
  localparam real WATCHDOG_NS = 3.0e6;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic cap_valid = 1'b0;
  logic cap_ready;
  logic [127:0] cap_data = '0;
  logic ho_valid;
  logic ho_ready = 1'b0;
  logic [39:0] ho_data;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [13:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  chub_cde dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .cap_valid(cap_valid),
    .cap_ready(cap_ready),
    .cap_data(cap_data),
    .ho_valid(ho_valid),
    .ho_ready(ho_ready),
    .ho_data(ho_data),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  string case_name = "";
  real clk_period = 0.943;
  int unsigned seed = 1;
  int unsigned random_state = 32'h2545_F491;
  int errors = 0;
  bit final_revision = 1'b0;

  // CASE DATA
  logic [127:0] capture_beats [BEATS];
  logic [31:0] trial_words [TRIAL_WORDS];
  logic [31:0] case_regs [4];
  logic [39:0] handoff_beats [MAX_HANDOFF];
  logic [31:0] result_words [RESULT_WORDS];
  logic [31:0] best_words [2];
  int handoff_count = 0;
  int taps = 0;
  int passes = 0;
  int case_reg_count = 0;

  // LOOP COUNTS
  // Kept as variables, not parameters, so that the simulator compiles each
  // loop once rather than unrolling the accesses inside it.
  int hypotheses = 32;
  int hypothesis_words = 64;
  int row_words = 4;
  int reset_edges = RESET_EDGES;
  int access_points = 30;
  int ack_points = 12;
  int quiet_points = 6;
  int busy_points = 24;
  int idle_points = 16;

  // EXPECTED REGISTER STATE
  logic [31:0] config_value = CONFIG_RESET;
  logic [31:0] radius_value = RADIUS_RESET;
  logic [31:0] peak_main_value = '0;
  logic [31:0] peak_outer_value = '0;

  // MONITOR STATE
  longint cycle = 0;
  bit monitors_on = 1'b0;
  int clk_reset_edges = 0;
  int reg_reset_edges = 0;
  int reg_edges_in_clk_reset = 0;
  bit capture_open = 1'b0;
  int capture_taken = 0;
  int capture_mode = 0;
  bit handoff_open = 1'b0;
  int handoff_index = 0;
  bit beat_held = 1'b0;
  logic [39:0] held_data = '0;
  longint last_beat_cycle = 0;
  realtime last_beat_time = 0;
  realtime start_time = 0;
  longint start_cycle = 0;
  int ho_mode = 0;
  bit compare_handoff = 1'b1;
  int stall_left = 0;
  bit ack_seen = 1'b0;
  bit ack_read = 1'b0;
  logic [31:0] ack_data = '0;
  int acks_in_request = 0;
  realtime request_time = 0;
  bit request_seen = 1'b0;
  longint request_cycle = 0;
  realtime request_registered = 0;
  realtime clk_reset_time = 0;
  bit pulse_running = 1'b0;

  // ERRORS
  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("MISMATCH %s cycle %0d (%0t): %s", test_name, cycle, $realtime, message);
  endtask

  task automatic abort(input string message);
    $display("BENCH FAIL %s cycle %0d (%0t): %s", test_name, cycle, $realtime, message);
    $fatal(1, "%s", message);
  endtask

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  // CLOCKS
  // The clk period is split into two whole picosecond halves so that it
  // stays exact. It shares no common factor with the 10 ns of reg_clk, so
  // the phase of one clock against the other walks through every picosecond
  // over a run.
  initial begin
    real high_time;
    real low_time;
    void'($value$plusargs("period_ns=%f", clk_period));
    high_time = $floor(clk_period * 500.0) / 1000.0;
    low_time = clk_period - high_time;
    forever begin
      #(low_time);
      clk = 1'b1;
      #(high_time);
      clk = 1'b0;
    end
  end

  initial begin
    int unsigned phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(0.137 * (phase_seed % 61));
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // Long waits name what they wait for and set a deadline, which this
  // process checks every microsecond.
  string waiting_for = "";
  realtime deadline = 0;

  initial begin
    forever begin
      #1000;
      if (waiting_for != "" && $realtime > deadline)
        abort($sformatf("%s: %0d of %0d captured, %0d of %0d handed off",
                        {"timed out waiting for ", waiting_for}, capture_taken, BEATS, handoff_index, handoff_count));
      if ($realtime > WATCHDOG_NS)
        abort("watchdog expired");
    end
  end

  // RESET EDGE COUNTS
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n)
      clk_reset_edges <= 0;
    else
      clk_reset_edges <= clk_reset_edges + 1;
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n)
      reg_reset_edges <= 0;
    else
      reg_reset_edges <= reg_reset_edges + 1;
    if (rst_n)
      reg_edges_in_clk_reset <= 0;
    else
      reg_edges_in_clk_reset <= reg_edges_in_clk_reset + 1;
  end

  always @(negedge rst_n) clk_reset_time = $realtime;

  // CAPTURE AND HAND-OFF PORTS
  // Inputs on clk change at the falling edge, and the outputs are sampled
  // there too, so a transfer is decided half a cycle before the rising edge
  // that takes it.
  always @(negedge clk) begin
    case (capture_mode)
      1: begin
        cap_valid = capture_taken < BEATS;
        cap_data = capture_beats[capture_taken % BEATS];
      end
      2: begin
        cap_valid = random_below(3) != 0 && capture_taken < BEATS;
        cap_data = capture_beats[capture_taken % BEATS];
      end
      3: begin
        cap_valid = 1'b1;
        cap_data = {random_next(), random_next(), random_next(), random_next()};
      end
      default: cap_valid = 1'b0;
    endcase

    case (ho_mode)
      0: ho_ready = 1'b1;
      1: begin
        if (stall_left > 0) begin
          stall_left--;
          ho_ready = 1'b0;
        end else if (random_below(8) == 0) begin
          stall_left = random_below(4) == 0 ? 50 + random_below(400) : random_below(6);
          ho_ready = 1'b0;
        end else begin
          ho_ready = random_below(2) == 0;
        end
      end
      default: ho_ready = 1'b0;
    endcase

    if (monitors_on) begin
      if (clk_reset_edges >= CLK_EFFECT_EDGES) begin
        if (cap_ready)
          fail("cap_ready high while rst_n is asserted");
        if (ho_valid)
          fail("ho_valid high while rst_n is asserted");
        capture_open = 1'b0;
        handoff_open = 1'b0;
        beat_held = 1'b0;
      end else begin
        if (cap_ready && !capture_open)
          fail("cap_ready high with no capture armed");
        else if (cap_ready && capture_taken >= BEATS)
          fail("cap_ready high after the 256th beat");
        if (cap_valid && cap_ready && capture_open && capture_taken < BEATS)
          capture_taken++;

        if (beat_held && !ho_valid)
          fail("ho_valid fell before its beat transferred");
        else if (beat_held && ho_data != held_data)
          fail($sformatf("ho_data changed from %010h to %010h before transfer", held_data, ho_data));
        if (ho_valid && !handoff_open)
          fail($sformatf("ho_valid high with no hand-off due, ho_data %010h", ho_data));
        if (ho_valid && ho_ready && handoff_open) begin
          if (compare_handoff && ho_data != handoff_beats[handoff_index])
            fail($sformatf("hand-off beat %0d is %010h, expected %010h",
                           handoff_index, ho_data, handoff_beats[handoff_index]));
          handoff_index++;
          last_beat_cycle = cycle + 1;
          last_beat_time = $realtime + clk_period / 2.0;
          if (handoff_index == handoff_count)
            handoff_open = 1'b0;
          beat_held = 1'b0;
        end else begin
          beat_held = ho_valid;
        end
      end
      held_data = ho_data;
    end
  end

  // With gaps on the capture port, cap_valid is flipped and restored between
  // the rising and the falling edge to show that cap_ready does not follow it.
  initial begin
    bit ready_before;
    forever begin
      while (capture_mode != 2)
        @(capture_mode);
      @(posedge clk);
      #(CLK_DRIVE);
      ready_before = cap_ready;
      cap_valid = ~cap_valid;
      #(CLK_DRIVE);
      if (cap_ready != ready_before)
        fail("cap_ready follows cap_valid within the cycle");
      cap_valid = ~cap_valid;
    end
  end

  // REGISTER PORT
  // reg_ack is held back by a reg_clk copy of the clk domain's reset, which
  // leaves the distribution register within one reg_clk period and crosses
  // two synchronizer stages. A late rise can come up to the third edge.
  always @(negedge reg_clk) begin
    if (monitors_on) begin
      if (reg_reset_edges >= REG_EFFECT_EDGES) begin
        if (reg_ack)
          fail("reg_ack high while reg_rst_n is asserted");
      end else if (reg_rst_n && reg_reset_edges == 0) begin
        if (reg_ack && !ack_seen) begin
          if (!reg_req)
            fail("reg_ack rose with no request");
          else if (acks_in_request != 0)
            fail($sformatf("second acknowledge of one access to %04h", reg_addr));
          else if (!rst_n && reg_edges_in_clk_reset > CLK_COPY_EDGES)
            fail("reg_ack rose while the clk domain is in reset");
          else if (!rst_n && request_time >= clk_reset_time + REG_PERIOD)
            fail("reg_ack rose for a request raised during rst_n");
          acks_in_request++;
          ack_read = !reg_we;
          ack_data = reg_rdata;
          if (!ack_read && reg_rdata !== '0)
            fail($sformatf("reg_rdata reads %08h on the acknowledge of a write to %04h", reg_rdata, reg_addr));
        end else if (reg_ack && ack_seen && ack_read && reg_rdata != ack_data) begin
          fail($sformatf("reg_rdata changes from %08h to %08h while reg_ack is high", ack_data, reg_rdata));
          ack_data = reg_rdata;
        end else if (reg_ack && ack_seen && !ack_read && reg_rdata !== ack_data) begin
          fail($sformatf("reg_rdata changes from %08h to %08h while the acknowledge of a write is high",
                         ack_data, reg_rdata));
          ack_data = reg_rdata;
        end
        if (!reg_ack && ack_seen && reg_req)
          fail($sformatf("reg_ack fell while the request to %04h is still high", reg_addr));
      end
    end
    ack_seen = reg_ack;
  end

  always @(posedge reg_rst_n) acks_in_request = 0;

  always @(posedge reg_clk) begin
    if (reg_req && !request_seen) begin
      request_cycle = cycle;
      request_registered = $realtime;
    end
    request_seen = reg_req;
  end

  // One process drives the port, and the tasks below hand it one step at a
  // time. This keeps the four-phase sequence in a single place in the
  // compiled bench instead of a copy at every call.
  localparam int STEP_RAISE = 1;
  localparam int STEP_ACK = 2;
  localparam int STEP_LOWER = 4;
  localparam int STEP_RELEASE = 8;
  localparam int STEP_ACCESS = 15;

  int step_mask = 0;
  logic step_write = 1'b0;
  logic [13:0] step_address = '0;
  logic [31:0] step_data = '0;
  logic [31:0] step_read = '0;
  bit step_acked = 1'b0;
  bit step_busy = 1'b0;
  bit step_check = 1'b0;
  logic [31:0] step_expected = '0;
  logic [31:0] step_field = '0;
  string step_what = "";

  initial begin
    int waited;
    forever begin
      if (!step_busy)
        @(posedge step_busy);
      if ((step_mask & STEP_RAISE) != 0) begin
        @(posedge reg_clk);
        #(REG_DRIVE);
        reg_we = step_write;
        reg_addr = step_address;
        reg_wdata = step_data;
        reg_req = 1'b1;
        acks_in_request = 0;
        request_time = $realtime;
      end
      if ((step_mask & STEP_ACK) != 0) begin
        waited = 0;
        step_acked = 1'b0;
        while (waited < ACK_LIMIT && !step_acked) begin
          @(negedge reg_clk);
          waited++;
          step_acked = reg_ack;
        end
        step_read = reg_rdata;
        if (step_mask == STEP_ACCESS && !step_acked)
          abort($sformatf("no acknowledge for the %s of %04h", reg_we ? "write" : "read", reg_addr));
        if (step_check && (step_read & step_field) != (step_expected & step_field))
          fail($sformatf("%s: read %04h gives %08h, expected %08h (mask %08h)",
                         step_what, reg_addr, step_read, step_expected, step_field));
      end
      // The protocol holds the access only until reg_ack is seen, so the
      // other request lines take random values as the request falls.
      if ((step_mask & STEP_LOWER) != 0) begin
        @(posedge reg_clk);
        #(REG_DRIVE);
        reg_req = 1'b0;
        reg_we = random_next() % 2 == 1;
        reg_addr = 14'(random_next());
        reg_wdata = random_next();
      end
      if ((step_mask & STEP_RELEASE) != 0) begin
        waited = 0;
        do begin
          @(negedge reg_clk);
          waited++;
          if (waited > ACK_LIMIT)
            abort($sformatf("reg_ack stays high after the request to %04h fell", step_address));
        end while (reg_ack);
      end
      step_busy = 1'b0;
    end
  end

  task automatic reg_step(input int mask, input logic write, input logic [13:0] address, input logic [31:0] data);
    step_mask = mask;
    step_write = write;
    step_address = address;
    step_data = data;
    step_check = 1'b0;
    step_busy = 1'b1;
    if (step_busy)
      @(negedge step_busy);
  endtask

  task automatic reg_raise(input logic write, input logic [13:0] address, input logic [31:0] data);
    reg_step(STEP_RAISE, write, address, data);
  endtask

  task automatic reg_wait_ack(output logic [31:0] data, output bit acked);
    reg_step(STEP_ACK, 1'b0, '0, '0);
    data = step_read;
    acked = step_acked;
  endtask

  task automatic reg_lower();
    reg_step(STEP_LOWER, 1'b0, '0, '0);
  endtask

  task automatic reg_wait_release();
    reg_step(STEP_RELEASE, 1'b0, '0, '0);
  endtask

  task automatic reg_write(input logic [13:0] address, input logic [31:0] data);
    reg_step(STEP_ACCESS, 1'b1, address, data);
  endtask

  task automatic reg_read(input logic [13:0] address, output logic [31:0] data);
    reg_step(STEP_ACCESS, 1'b0, address, '0);
    data = step_read;
  endtask

  task automatic reg_expect(input logic [13:0] address, input logic [31:0] expected, input logic [31:0] field,
                            input string what);
    step_mask = STEP_ACCESS;
    step_write = 1'b0;
    step_address = address;
    step_expected = expected;
    step_field = field;
    step_what = what;
    step_check = 1'b1;
    step_busy = 1'b1;
    if (step_busy)
      @(negedge step_busy);
  endtask

  // WAITS
  task automatic wait_clk(input int count);
    #(count * clk_period);
  endtask

  task automatic wait_reg(input int count);
    repeat (count) @(posedge reg_clk);
  endtask

  // RESETS
  // A pulse of rst_n runs in its own process so that it can fall in the
  // middle of an access. Its release is off the clock edge by a random
  // fraction of the period.
  real pulse_delay = 0.0;
  int pulse_edges = RESET_EDGES;

  task automatic clk_reset_request(input real delay, input int edges);
    pulse_delay = delay;
    pulse_edges = edges;
    pulse_running = 1'b1;
  endtask

  task automatic clk_reset_wait();
    if (pulse_running)
      @(negedge pulse_running);
  endtask

  initial begin
    forever begin
      if (!pulse_running)
        @(posedge pulse_running);
      if (pulse_delay > 0.0)
        #(pulse_delay);
      rst_n = 1'b0;
      repeat (pulse_edges) @(posedge clk);
      #(clk_period * 0.1 * (1 + random_below(8)));
      rst_n = 1'b1;
      capture_open = 1'b0;
      handoff_open = 1'b0;
      config_value = CONFIG_RESET;
      radius_value = RADIUS_RESET;
      peak_main_value = final_revision ? PEAK_MAIN_RESET : '0;
      peak_outer_value = '0;
      pulse_running = 1'b0;
    end
  end

  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_reg(2 * RESET_EDGES);
    #(random_below(7) + 0.3);
    reg_rst_n = 1'b1;
    #(random_below(7) + 0.3);
    rst_n = 1'b1;
    monitors_on = 1'b1;
    wait_reg(2);
  endtask

  // CASE FILES
  function automatic int count_lines(input string path);
    int file;
    int lines = 0;
    string line;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    while ($fgets(line, file) != 0) begin
      if (line.len() > 1)
        lines++;
    end
    $fclose(file);
    return lines;
  endfunction

  task automatic read_case_file(input string name, input int expected_lines);
    string path = {"tests/cases/", case_name, "/", name};
    int lines = count_lines(path);
    if (lines < 0)
      abort({"cannot read ", path});
    if (expected_lines > 0 && lines != expected_lines)
      abort($sformatf("%s has %0d lines, expected %0d", path, lines, expected_lines));
  endtask

  task automatic load_case();
    string folder = {"tests/cases/", case_name, "/"};
    int lines;
    read_case_file("capture.hex", BEATS);
    read_case_file("trial.hex", TRIAL_WORDS);
    read_case_file("results.hex", RESULT_WORDS);
    read_case_file("best.hex", 2);
    $readmemh({folder, "capture.hex"}, capture_beats);
    $readmemh({folder, "trial.hex"}, trial_words);
    $readmemh({folder, "results.hex"}, result_words);
    $readmemh({folder, "best.hex"}, best_words);

    lines = count_lines({folder, "handoff.hex"});
    if (lines < 5 || lines > MAX_HANDOFF || (lines - 1) % 4 != 0)
      abort($sformatf("%shandoff.hex has %0d lines", folder, lines));
    handoff_count = lines;
    taps = (lines - 1) / 4;
    $readmemh({folder, "handoff.hex"}, handoff_beats, 0, lines - 1);

    lines = count_lines({folder, "regs.hex"});
    if (lines != 2 && lines != 4)
      abort($sformatf("%sregs.hex has %0d lines", folder, lines));
    case_reg_count = lines;
    $readmemh({folder, "regs.hex"}, case_regs, 0, lines - 1);
    passes = case_regs[0][6:4] == 0 ? 1 : int'(case_regs[0][6:4]);
    $display("case %s: %0d taps, %0d passes, winner %0d", case_name, taps, passes, best_words[0][4:0]);
  endtask

  // REGISTER GROUPS
  task automatic check_identity();
    logic [31:0] id;
    reg_read(ADDR_ID, id);
    if (id == ID_FINAL)
      final_revision = 1'b1;
    else if (id != ID_BASE)
      fail($sformatf("ID reads %08h", id));
    peak_main_value = final_revision ? PEAK_MAIN_RESET : '0;
    peak_outer_value = '0;
  endtask

  task automatic check_reset_state(input string when);
    reg_expect(ADDR_STATUS, '0, '1, {"STATUS ", when});
    reg_expect(ADDR_CONFIG, CONFIG_RESET, '1, {"CONFIG ", when});
    reg_expect(ADDR_RADIUS, RADIUS_RESET, '1, {"RADIUS ", when});
    reg_expect(ADDR_BEST, '0, '1, {"BEST ", when});
    reg_expect(ADDR_BEST_COST, '0, '1, {"BEST_COST ", when});
    reg_expect(ADDR_PEAK_MAIN, peak_main_value, '1, {"PEAK_MAIN ", when});
    reg_expect(ADDR_PEAK_OUTER, peak_outer_value, '1, {"PEAK_OUTER ", when});
  endtask

  // Every class of register is written before the first read after power-up,
  // while the trial store's read register has never been loaded. A TRIAL word
  // is then read back and each class written again, so that the register
  // holds data. The port monitor requires 0 on every write's acknowledge.
  task automatic write_every_class(input int word, input int line, input logic [31:0] value);
    reg_write(ADDR_ID, random_next());
    reg_write(ADDR_CTRL, random_next() & ~32'h1);
    reg_write(ADDR_STATUS, random_next());
    reg_write(ADDR_CAPTURE, random_next() & ~32'h1);
    reg_write(ADDR_CONFIG, config_value);
    reg_write(ADDR_RADIUS, radius_value);
    reg_write(ADDR_BEST, random_next());
    reg_write(ADDR_BEST_COST, random_next());
    reg_write(ADDR_PEAK_MAIN, PEAK_MAIN_RESET);
    reg_write(ADDR_PEAK_OUTER, '0);
    reg_write(ADDR_UNLISTED, random_next());
    reg_write(ADDR_TRIAL + 14'(word), value);
    reg_write(ADDR_RESULT + 14'(line), random_next());
  endtask

  task automatic check_write_data();
    int word = random_below(TRIAL_WORDS);
    int line = random_below(RESULT_WORDS);
    logic [31:0] value = random_next() | 32'h0001_0001;
    write_every_class(word, line, value);
    reg_expect(ADDR_TRIAL + 14'(word), value, '1, "TRIAL word written before any read");
    write_every_class(word, line, ~value);
    reg_expect(ADDR_TRIAL + 14'(word), ~value, '1, "TRIAL word written after a read");
  endtask

  task automatic write_case_regs();
    config_value = case_regs[0] & CONFIG_FIELDS;
    radius_value = case_regs[1] & RADIUS_FIELDS;
    reg_write(ADDR_CONFIG, case_regs[0]);
    reg_write(ADDR_RADIUS, case_regs[1]);
    if (case_reg_count == 4) begin
      reg_write(ADDR_PEAK_MAIN, case_regs[2]);
      reg_write(ADDR_PEAK_OUTER, case_regs[3]);
      if (final_revision) begin
        peak_main_value = case_regs[2] & PEAK_FIELDS;
        peak_outer_value = case_regs[3] & PEAK_FIELDS;
      end
    end
    reg_expect(ADDR_CONFIG, config_value, '1, "CONFIG after write");
    reg_expect(ADDR_RADIUS, radius_value, '1, "RADIUS after write");
  endtask

  task automatic load_trials();
    for (int i = 0; i < TRIAL_WORDS; i++)
      reg_write(ADDR_TRIAL + 14'(i), trial_words[i]);
  endtask

  // Whole macro rows of four bins, so that a lost neighbour shows.
  task automatic check_trial_rows(input int rows);
    for (int n = 0; n < rows; n++) begin
      int row = random_below(TRIAL_WORDS / 4);
      for (int w = 0; w < row_words; w++)
        reg_expect(ADDR_TRIAL + 14'(4 * row + w), trial_words[4 * row + w], '1,
                   $sformatf("TRIAL[%0d][%0d]", row / 32, 4 * (row % 32) + w));
    end
  endtask

  // CAPTURE AND SCAN
  task automatic arm_capture();
    capture_taken = 0;
    capture_open = 1'b1;
    reg_write(ADDR_CAPTURE, 32'h1);
  endtask

  task automatic wait_capture(input int beats);
    waiting_for = "capture beats";
    deadline = $realtime + 40 * BEATS * clk_period;
    while (capture_taken < beats)
      @(capture_taken);
    waiting_for = "";
  endtask

  bit snapshot_busy = 1'b0;
  int snapshot_mode = 0;

  initial begin
    forever begin
      if (!snapshot_busy)
        @(posedge snapshot_busy);
      capture_mode = 0;
      arm_capture();
      capture_mode = snapshot_mode;
      wait_capture(BEATS);
      wait_clk(2);
      capture_mode = 0;
      reg_expect(ADDR_STATUS, SNAPSHOT, ~ARMED, "STATUS after capture");
      snapshot_busy = 1'b0;
    end
  end

  task automatic capture_snapshot(input int mode);
    snapshot_mode = mode;
    snapshot_busy = 1'b1;
    if (snapshot_busy)
      @(negedge snapshot_busy);
  endtask

  // The count starts at the reg_clk edge that registers the request, so it
  // includes the request synchronizer and overstates the scan by a few cycles.
  task automatic start_scan();
    handoff_index = 0;
    handoff_open = 1'b1;
    reg_write(ADDR_CTRL, 32'h1);
    start_cycle = request_cycle;
    start_time = request_registered;
  endtask

  task automatic wait_handoff();
    waiting_for = "hand-off beats";
    deadline = $realtime + SCAN_WAIT_LIMIT * clk_period;
    while (handoff_index < handoff_count)
      @(handoff_index);
    waiting_for = "";
  endtask

  task automatic check_best();
    reg_expect(ADDR_STATUS, SNAPSHOT | DONE, ~ARMED, "STATUS after scan");
    reg_expect(ADDR_BEST, best_words[0], '1, "BEST");
    reg_expect(ADDR_BEST_COST, best_words[1], '1, "BEST_COST");
  endtask

  task automatic check_result_word(input int line);
    reg_expect(ADDR_RESULT + 14'(line), result_words[line], '1,
               $sformatf("RESULT[%0d][%0d][%0d]", line / 64, (line / 8) % 8, line % 8));
  endtask

  // The last pass cost of every hypothesis, the word after it, and the
  // winner's whole tap-store area. A full check adds every pass cost and
  // another hypothesis's taps.
  int sample_lines [1024];
  int sample_count = 0;
  bit full_results = 1'b0;

  function automatic void add_sample(input int line);
    sample_lines[sample_count] = line;
    sample_count++;
  endfunction

  task automatic check_results(input int extra);
    int winner = int'(best_words[0][4:0]);
    int other = (winner + 1 + random_below(31)) % 32;
    int first_pass = full_results ? 0 : passes - 1;
    sample_count = 0;
    for (int h = 0; h < hypotheses; h++)
      for (int w = first_pass; w < passes + 1 && w < 8; w++)
        add_sample(64 * h + 32 + w);
    for (int line = 0; line < hypothesis_words; line++) begin
      add_sample(64 * winner + line);
      if (full_results && line < 40)
        add_sample(64 * other + line);
    end
    for (int n = 0; n < extra; n++)
      add_sample(random_below(RESULT_WORDS));
    for (int n = 0; n < sample_count; n++)
      check_result_word(sample_lines[n]);
  endtask

  // A scan and its checks run in a process of their own, started from the
  // runs through scan_and_check, for the same reason as the register steps.
  bit scan_busy = 1'b0;
  int scan_extra = 0;
  longint scan_cycles = 0;

  initial begin
    forever begin
      if (!scan_busy)
        @(posedge scan_busy);
      start_scan();
      reg_expect(ADDR_STATUS, SNAPSHOT | BUSY, ~ARMED, "STATUS during scan");
      reg_expect(ADDR_BEST, '0, VALID, "BEST.VALID during scan");
      wait_handoff();
      scan_cycles = last_beat_cycle - start_cycle;
      wait_clk(4);
      check_best();
      check_results(scan_extra);
      scan_busy = 1'b0;
    end
  end

  task automatic scan_and_check(input int extra, output longint cycles);
    scan_extra = extra;
    scan_busy = 1'b1;
    if (scan_busy)
      @(negedge scan_busy);
    cycles = scan_cycles;
  endtask

  task automatic prepare(input bit with_trials);
    check_identity();
    check_reset_state("after power-up");
    write_case_regs();
    if (with_trials)
      load_trials();
  endtask

  // RUNS
  task automatic run_workload();
    longint cycles;
    full_results = 1'b1;
    prepare(1'b1);
    check_trial_rows(4);
    capture_snapshot(1);
    scan_and_check(64, cycles);
    $display("FIGURE scan_cycles %0d", cycles);
    $display("FIGURE scan_start_ns %0d", longint'(start_time));
    $display("FIGURE scan_end_ns %0d", longint'(last_beat_time));
    if (cycles > SCAN_LIMIT)
      fail($sformatf("scan takes %0d cycles, limit %0d", cycles, SCAN_LIMIT));
  endtask

  task automatic run_single(input string label);
    longint cycles;
    prepare(1'b1);
    capture_snapshot(1);
    scan_and_check(0, cycles);
    $display("%s scan: %0d cycles", label, cycles);
  endtask

  // Every pass cost saturates, so hypothesis 0 wins on the tie rule and its
  // taps say little. Every pass cost and a second hypothesis's taps are
  // compared as well, since most hypotheses have taps on the rails.
  task automatic run_saturation();
    longint cycles;
    full_results = 1'b1;
    prepare(1'b1);
    capture_snapshot(1);
    scan_and_check(0, cycles);
    $display("saturated scan: %0d cycles", cycles);
  endtask

  // Gaps on the capture port, the header held back for a few hundred cycles
  // with a STATUS read meanwhile, then random stalls on every beat.
  task automatic run_backpressure();
    longint cycles;
    prepare(1'b1);
    capture_snapshot(2);
    ho_mode = 2;
    start_scan();
    waiting_for = "the hand-off header";
    deadline = $realtime + SCAN_WAIT_LIMIT * clk_period;
    if (!ho_valid)
      @(posedge ho_valid);
    waiting_for = "";
    wait_clk(200 + random_below(200));
    reg_expect(ADDR_STATUS, SNAPSHOT | BUSY, ~ARMED, "STATUS with the header waiting");
    if (handoff_index != 0)
      fail("a beat transferred with ho_ready low");
    ho_mode = 1;
    wait_handoff();
    cycles = last_beat_cycle - start_cycle;
    wait_clk(4);
    check_best();
    check_results(0);
    $display("stalled scan: %0d cycles", cycles);
    ho_mode = 0;
  endtask

  task automatic run_collisions();
    logic [31:0] data;
    longint first_cycles;
    longint second_cycles;
    int halfway;
    int row;
    check_identity();
    check_reset_state("after power-up");

    // START without a snapshot
    handoff_open = 1'b0;
    reg_write(ADDR_CTRL, 32'h1);
    wait_clk(100);
    reg_expect(ADDR_STATUS, '0, '1, "STATUS after START with no snapshot");

    // Fields and read-only registers
    reg_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    reg_expect(ADDR_CONFIG, CONFIG_FIELDS, '1, "CONFIG fields");
    reg_write(ADDR_RADIUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_RADIUS, RADIUS_FIELDS, '1, "RADIUS fields");
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, final_revision ? ID_FINAL : ID_BASE, '1, "ID after write");
    reg_write(ADDR_STATUS, 32'hF);
    reg_write(ADDR_BEST, 32'hFFFF_FFFF);
    reg_write(ADDR_BEST_COST, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, '0, '1, "STATUS after write");
    reg_expect(ADDR_BEST, '0, '1, "BEST after write");
    reg_expect(ADDR_BEST_COST, '0, '1, "BEST_COST after write");
    reg_expect(ADDR_CTRL, '0, '1, "CTRL");
    reg_expect(ADDR_CAPTURE, '0, '1, "CAPTURE");
    reg_write(14'h000A, 32'hFFFF_FFFF);
    reg_expect(14'h000A, '0, '1, "unlisted 000A");
    reg_expect(14'h0FFF, '0, '1, "unlisted 0FFF");
    reg_expect(14'h2800, '0, '1, "unlisted 2800");
    reg_expect(14'h3FFF, '0, '1, "unlisted 3FFF");
    write_case_regs();

    // Trial words, one row written out of order
    load_trials();
    row = 4 * (random_below(TRIAL_WORDS / 4));
    reg_write(ADDR_TRIAL + 14'(row + 2), 32'hDEAD_BEEF);
    reg_write(ADDR_TRIAL + 14'(row), 32'h1234_5678);
    reg_expect(ADDR_TRIAL + 14'(row + 1), trial_words[row + 1], '1, "trial neighbour after two writes");
    reg_expect(ADDR_TRIAL + 14'(row + 3), trial_words[row + 3], '1, "trial neighbour after two writes");
    reg_expect(ADDR_TRIAL + 14'(row + 2), 32'hDEAD_BEEF, '1, "trial word written");
    reg_write(ADDR_TRIAL + 14'(row), trial_words[row]);
    reg_write(ADDR_TRIAL + 14'(row + 2), trial_words[row + 2]);
    check_trial_rows(8);

    // Re-arm during a capture of junk beats
    arm_capture();
    capture_mode = 3;
    wait_capture(100 + random_below(100));
    capture_mode = 0;
    wait_clk(4);
    reg_expect(ADDR_STATUS, ARMED, '1, "STATUS during capture");
    arm_capture();
    capture_mode = 1;
    wait_capture(BEATS);
    wait_clk(2);
    capture_mode = 0;
    reg_expect(ADDR_STATUS, SNAPSHOT, ~ARMED, "STATUS after re-armed capture");

    // First scan, then read-only results
    scan_and_check(0, first_cycles);
    reg_write(ADDR_RESULT + 14'(32), ~result_words[32]);
    check_result_word(32);

    // PASSES of 0 is taken as 1, so a one-pass case gives the same results
    if (passes == 1) begin
      config_value = case_regs[0] & CONFIG_FIELDS & ~32'h0000_0070;
      reg_write(ADDR_CONFIG, config_value);
      reg_expect(ADDR_CONFIG, config_value, '1, "CONFIG with PASSES 0");
    end

    // Second scan with every collision while busy
    capture_mode = 3;
    start_scan();
    reg_expect(ADDR_STATUS, SNAPSHOT | BUSY, ~ARMED, "STATUS during scan");
    reg_write(ADDR_CONFIG, ~config_value & CONFIG_FIELDS);
    reg_write(ADDR_RADIUS, ~radius_value & RADIUS_FIELDS);
    reg_write(ADDR_PEAK_MAIN, 32'h55);
    reg_write(ADDR_PEAK_OUTER, 32'h66);
    reg_write(ADDR_TRIAL + 14'(row + 1), ~trial_words[row + 1]);
    reg_write(ADDR_CAPTURE, 32'h1);
    reg_expect(ADDR_CONFIG, config_value, '1, "CONFIG during scan");
    reg_expect(ADDR_RADIUS, radius_value, '1, "RADIUS during scan");
    reg_expect(ADDR_PEAK_MAIN, peak_main_value, '1, "PEAK_MAIN during scan");
    reg_expect(ADDR_PEAK_OUTER, peak_outer_value, '1, "PEAK_OUTER during scan");
    reg_expect(ADDR_ID, final_revision ? ID_FINAL : ID_BASE, '1, "ID during scan");
    reg_expect(ADDR_STATUS, SNAPSHOT | BUSY, '1, "STATUS after ARM during scan");
    reg_expect(ADDR_BEST, '0, VALID, "BEST.VALID during scan");
    for (int n = 0; n < row_words; n++) begin
      reg_expect(ADDR_TRIAL + 14'(row + n), '0, '1, "TRIAL read during scan");
      reg_expect(ADDR_RESULT + 14'(random_below(RESULT_WORDS)), '0, '1, "RESULT read during scan");
    end
    reg_expect(ADDR_RESULT + 14'(32), '0, '1, "RESULT read during scan");
    halfway = int'(first_cycles / 2) - int'(cycle - start_cycle);
    if (halfway > 0)
      wait_clk(halfway);
    reg_write(ADDR_CTRL, 32'h1);
    reg_expect(ADDR_STATUS, SNAPSHOT | BUSY, '1, "STATUS after START during scan");
    wait_handoff();
    second_cycles = last_beat_cycle - start_cycle;
    capture_mode = 0;
    wait_clk(4);
    check_best();
    check_results(0);
    reg_expect(ADDR_CONFIG, config_value, '1, "CONFIG after scan");
    reg_expect(ADDR_RADIUS, radius_value, '1, "RADIUS after scan");
    reg_expect(ADDR_TRIAL + 14'(row + 1), trial_words[row + 1], '1, "TRIAL written during scan");
    // START comes halfway through the second scan, so a restart would end it
    // half a scan late. Register traffic may move the end by a few hundred
    // cycles, which the interface allows.
    $display("scans of %0d and %0d cycles", first_cycles, second_cycles);
    if (second_cycles > first_cycles + 1000)
      fail($sformatf("START during a scan moves its end: %0d against %0d cycles", second_cycles, first_cycles));
  endtask

  // The case's own scan is checked in full, then the snapshot is scanned again
  // with one pass less. Neither scan has register traffic. At PASSES of 3 or
  // less the last hypothesis starts a fixed time after an engine frame
  // boundary, so the two last beats lie one pass apart modulo the frame.
  localparam int FRAME_CYCLES = 256;
  localparam int PASS_CYCLES = 1037;

  task automatic run_rotation();
    longint longer_end;
    longint shorter_end;
    longint apart;
    full_results = 1'b1;
    if (passes < 2 || passes > 3)
      abort($sformatf("case %s runs %0d passes, where the inverse passes do not set the pace", case_name, passes));
    prepare(1'b1);
    capture_snapshot(1);

    start_scan();
    wait_handoff();
    longer_end = last_beat_cycle;
    $display("%0d-pass scan: %0d cycles", passes, last_beat_cycle - start_cycle);
    wait_clk(4);
    check_best();
    check_results(0);

    config_value = (config_value & ~32'h0000_0070) | 32'((passes - 1) << 4);
    reg_write(ADDR_CONFIG, config_value);
    compare_handoff = 1'b0;
    start_scan();
    wait_handoff();
    shorter_end = last_beat_cycle;
    $display("%0d-pass scan: %0d cycles", passes - 1, last_beat_cycle - start_cycle);
    wait_clk(4);
    reg_expect(ADDR_STATUS, SNAPSHOT | DONE, ~ARMED, "STATUS after the shorter scan");

    apart = (longer_end - shorter_end) % FRAME_CYCLES;
    if (apart < 0)
      apart += FRAME_CYCLES;
    if (apart != PASS_CYCLES % FRAME_CYCLES)
      fail($sformatf("last beats %0d apart modulo %0d, expected %0d for a pass of %0d cycles",
                     apart, FRAME_CYCLES, PASS_CYCLES % FRAME_CYCLES, PASS_CYCLES));
  endtask

  // RESET SCENES
  localparam int SCENE_IDLE = 0;
  localparam int SCENE_CAPTURE = 1;
  localparam int SCENE_SCAN = 2;

  bit scene_busy = 1'b0;
  int scene_kind = SCENE_IDLE;

  initial begin
    forever begin
      if (!scene_busy)
        @(posedge scene_busy);
      if (scene_kind == SCENE_CAPTURE) begin
        arm_capture();
        capture_mode = 1;
        wait_capture(32 + random_below(160));
      end else if (scene_kind == SCENE_SCAN) begin
        capture_snapshot(1);
        start_scan();
        capture_mode = 3;
        wait_clk(100 + random_below(3000));
      end
      scene_busy = 1'b0;
    end
  end

  task automatic enter_scene(input int scene);
    scene_kind = scene;
    scene_busy = 1'b1;
    if (scene_busy)
      @(negedge scene_busy);
  endtask

  function automatic logic [31:0] config_pattern();
    logic [31:0] value = (random_next() & CONFIG_FIELDS) | 32'h0000_0010;
    if (value == CONFIG_RESET)
      value = value ^ 32'h0000_0100;
    return value;
  endfunction

  // The first access is raised at the first reg_clk edge after the release,
  // while the clk domain may still be in reset.
  task automatic check_after_clk_reset();
    logic [31:0] value = config_pattern();
    clk_reset_wait();
    reg_expect(ADDR_STATUS, '0, '1, "first access after rst_n");
    reg_expect(ADDR_BEST, '0, '1, "BEST after rst_n");
    reg_expect(ADDR_RADIUS, RADIUS_RESET, '1, "RADIUS after rst_n");
    reg_write(ADDR_CONFIG, value);
    reg_expect(ADDR_CONFIG, value & CONFIG_FIELDS, '1, "CONFIG written after rst_n");
    config_value = value & CONFIG_FIELDS;
  endtask

  // rst_n falls a set time after a CONFIG write is raised, which moves it
  // across every point of the access from request to acknowledge. A
  // negative offset raises the write while rst_n is already low.
  task automatic clk_reset_in_access(input real offset, input int scene);
    logic [31:0] written = config_pattern();
    logic [31:0] data;
    bit acked;
    enter_scene(scene);
    if (offset < 0.0) begin
      clk_reset_request(0.0, RESET_EDGES + 60 + random_below(8));
      #(-offset);
      reg_raise(1'b1, ADDR_CONFIG, written);
    end else begin
      reg_raise(1'b1, ADDR_CONFIG, written);
      clk_reset_request(offset, RESET_EDGES + random_below(3));
    end
    reg_wait_ack(data, acked);
    if (!acked)
      abort($sformatf("write in flight at rst_n is never acknowledged (offset %.2f ns)", offset));
    reg_lower();
    reg_wait_release();
    clk_reset_wait();
    capture_mode = 0;
    wait_clk(8);
    reg_read(ADDR_CONFIG, data);
    if (offset < 0.0 && data != (written & CONFIG_FIELDS))
      fail($sformatf("write requested during rst_n is lost: CONFIG %08h", data));
    else if (data != (written & CONFIG_FIELDS) && data != CONFIG_RESET)
      fail($sformatf("write in flight at rst_n (offset %.2f ns) leaves CONFIG %08h", offset, data));
    config_value = data;
    reg_expect(ADDR_STATUS, '0, '1, "STATUS after rst_n in an access");
  endtask

  // An acknowledged access, then a shortest rst_n pulse before or after the
  // request falls, then the next access. After a write of CONFIG the write
  // must not be repeated on the reset state. After a read of ID the next
  // read, of RADIUS, must return its own data and not the ID still held
  // behind an acknowledge that the pulse hid for a cycle.
  task automatic clk_reset_after_ack(input real offset, input int scene, input bit write_first);
    logic [31:0] written = config_pattern();
    logic [31:0] radius = 32'h0000_1234 ^ (random_next() & 32'h0000_0FF0);
    logic [31:0] data;
    bit acked;
    enter_scene(scene);
    if (!write_first)
      reg_write(ADDR_RADIUS, radius);
    reg_raise(write_first, write_first ? ADDR_CONFIG : ADDR_ID, written);
    reg_wait_ack(data, acked);
    if (!acked)
      abort("no acknowledge for the access before the rst_n pulse");
    clk_reset_request(offset, RESET_EDGES);
    reg_lower();
    reg_wait_release();
    reg_raise(1'b0, write_first ? ADDR_CONFIG : ADDR_RADIUS, '0);
    reg_wait_ack(data, acked);
    if (!acked)
      abort("no acknowledge for the read after the rst_n pulse");
    reg_lower();
    reg_wait_release();
    clk_reset_wait();
    capture_mode = 0;
    if (write_first && data != CONFIG_RESET && data != (written & CONFIG_FIELDS))
      fail($sformatf("CONFIG read after the rst_n pulse (offset %.2f ns) gives %08h", offset, data));
    if (!write_first && data != RADIUS_RESET && data != radius)
      fail($sformatf("RADIUS read after the rst_n pulse (offset %.2f ns) gives %08h", offset, data));
    reg_expect(ADDR_CONFIG, CONFIG_RESET, '1,
               $sformatf("CONFIG after an acknowledged access and an rst_n pulse %.2f ns later", offset));
    reg_expect(ADDR_RADIUS, RADIUS_RESET, '1, "RADIUS after rst_n pulse");
    reg_expect(ADDR_STATUS, '0, '1, "STATUS after rst_n pulse");
  endtask

  task automatic clk_reset_alone(input int scene);
    enter_scene(scene);
    clk_reset_request(0.0, RESET_EDGES + random_below(4));
    check_after_clk_reset();
    capture_mode = 0;
  endtask

  // reg_rst_n falls a set time after a request is raised. A request kept
  // high must be served once after the release. Otherwise it falls during
  // the reset and the next access is raised at the first reg_clk edge after
  // the release.
  task automatic reg_reset_in_access(input real offset, input bit keep, input bit write, input bit busy);
    logic [31:0] written = config_pattern();
    logic [31:0] status = busy ? SNAPSHOT | BUSY : SNAPSHOT | DONE;
    logic [31:0] data;
    bit acked;
    int drop_edge = 1 + random_below(RESET_EDGES);
    reg_raise(write, write ? ADDR_CONFIG : ADDR_STATUS, written);
    #(offset);
    reg_rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= reset_edges + 1; edge_count++) begin
      @(posedge reg_clk);
      if (!keep && edge_count == drop_edge) begin
        #(REG_DRIVE);
        reg_req = 1'b0;
      end
    end
    #(REG_DRIVE + random_below(8));
    reg_rst_n = 1'b1;
    if (keep) begin
      reg_wait_ack(data, acked);
      if (!acked)
        abort($sformatf("request held through reg_rst_n is never served (offset %.2f ns)", offset));
      if (!write && (data & ~ARMED) != status)
        fail($sformatf("STATUS read held through reg_rst_n gives %08h", data));
      reg_lower();
      reg_wait_release();
    end
    reg_read(ADDR_CONFIG, data);
    if (write && keep && !busy)
      config_value = written & CONFIG_FIELDS;
    if (data != config_value && !(write && !keep && !busy && data == (written & CONFIG_FIELDS)))
      fail($sformatf("CONFIG %08h after reg_rst_n in an access (offset %.2f ns, kept %0d)", data, offset, keep));
    config_value = data;
    reg_expect(ADDR_STATUS, status, ~ARMED, "STATUS after reg_rst_n");
  endtask

  // rst_n in mid-capture and in mid-scan, each during a write, then a scan
  // that must be exact, a reset after it and another exact scan. Each lane
  // takes a new hypothesis every 4,096 cycles at PASSES = 3 and works on
  // buffer halves in turn, so two resets in mid-scan that far apart stop
  // every lane once in each half.
  localparam int LANE_PERIOD = 4096;

  task automatic run_reset_scan();
    longint cycles;
    int stop_cycle;
    prepare(1'b1);

    enter_scene(SCENE_CAPTURE);
    clk_reset_in_access(14.0 + random_below(10), SCENE_IDLE);
    write_case_regs();

    stop_cycle = 8000 + random_below(16000);
    for (int n = 0; n < 2; n++) begin
      capture_snapshot(1);
      start_scan();
      wait_clk(stop_cycle + n * LANE_PERIOD);
      clk_reset_in_access(24.0 + random_below(10), SCENE_IDLE);
      write_case_regs();
    end
    capture_snapshot(1);
    scan_and_check(0, cycles);
    $display("scan after rst_n in mid-scan: %0d cycles", cycles);

    wait_clk(500);
    clk_reset_request(0.0, RESET_EDGES);
    check_after_clk_reset();
    write_case_regs();
    capture_snapshot(1);
    scan_and_check(0, cycles);
    $display("scan after rst_n between scans: %0d cycles", cycles);
  endtask

  task automatic run_reset_access();
    check_write_data();
    check_identity();
    check_reset_state("after power-up");
    for (int i = 0; i < access_points; i++)
      clk_reset_in_access(-12.0 + 3.7 * i, i % 3);
    for (int i = 0; i < ack_points; i++)
      clk_reset_after_ack(0.4 + 2.3 * i, (i + 1) % 3, i % 2 == 0);
    for (int i = 0; i < quiet_points; i++)
      clk_reset_alone(i % 3);
  endtask

  // No trials are loaded, so the scan's results are undefined and only the
  // number of hand-off beats is checked.
  task automatic run_reset_reg();
    longint cycles;
    prepare(1'b0);
    compare_handoff = 1'b0;
    capture_snapshot(1);
    start_scan();
    for (int i = 0; i < busy_points; i++)
      reg_reset_in_access(1.3 + 2.9 * i, i % 2 == 0, i % 4 < 2, 1'b1);
    wait_handoff();
    cycles = last_beat_cycle - start_cycle;
    wait_clk(4);
    reg_expect(ADDR_STATUS, SNAPSHOT | DONE, ~ARMED, "STATUS after scan");
    reg_expect(ADDR_BEST, VALID, VALID, "BEST.VALID after scan");
    $display("scan through reg_rst_n pulses: %0d cycles", cycles);
    for (int i = 0; i < idle_points; i++)
      reg_reset_in_access(2.3 + 4.1 * i, i % 2 == 1, 1'b1, 1'b0);
    reg_expect(ADDR_RADIUS, radius_value, '1, "RADIUS after reg_rst_n pulses");
  endtask

  // TEST MODE
  // The gates behind test_mode are open, so the capture counter and the
  // other gated flops run on every edge and STATUS, captures and scans are
  // not checked here. What test_mode does promise is that each reset acts at
  // the second edge of its own clock, through the distribution register.
  task automatic check_test_mode_registers(input string when);
    reg_expect(ADDR_CONFIG, config_value, '1, {"CONFIG ", when});
    reg_expect(ADDR_RADIUS, radius_value, '1, {"RADIUS ", when});
    reg_expect(ADDR_BEST, '0, '1, {"BEST ", when});
    reg_expect(ADDR_BEST_COST, '0, '1, {"BEST_COST ", when});
    reg_expect(ADDR_PEAK_MAIN, peak_main_value, '1, {"PEAK_MAIN ", when});
    reg_expect(ADDR_PEAK_OUTER, peak_outer_value, '1, {"PEAK_OUTER ", when});
  endtask

  // An armed capture holds cap_ready high while no beat is offered, and
  // rst_n falls in mid-cycle. cap_ready must stay high until the edge at which
  // the reset acts and be low after it. The access after the release is
  // raised at the first reg_clk edge.
  task automatic clk_reset_direct();
    logic [31:0] value = config_pattern();
    int waited = 0;
    reg_write(ADDR_CONFIG, value);
    config_value = value & CONFIG_FIELDS;
    arm_capture();
    while (!cap_ready && waited < ACK_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!cap_ready)
      fail("cap_ready stays low after CAPTURE.ARM in test mode");
    @(negedge clk);
    clk_reset_request(clk_period * 0.1 * (1 + random_below(3)), RESET_EDGES + random_below(3));
    @(negedge rst_n);
    for (int edge_count = 1; edge_count <= CLK_TEST_EDGE; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      if (edge_count < CLK_TEST_EDGE && !cap_ready)
        fail($sformatf("cap_ready low at edge %0d after rst_n in test mode, before the reset acts", edge_count));
      else if (edge_count == CLK_TEST_EDGE && cap_ready)
        fail($sformatf("cap_ready still high at edge %0d after rst_n in test mode", edge_count));
    end
    clk_reset_wait();
    check_test_mode_registers("after rst_n in test mode");
  endtask

  // A read is held with reg_ack high, and reg_rst_n falls just after a
  // reg_clk edge. reg_ack must stay high until the edge at which the reset
  // acts and be low after it. The request that is still high is served again
  // once the reset ends.
  task automatic reg_reset_direct();
    logic [31:0] data;
    bit acked;
    reg_raise(1'b0, ADDR_RADIUS, '0);
    reg_wait_ack(data, acked);
    if (!acked)
      abort("no acknowledge for the read before reg_rst_n in test mode");
    @(posedge reg_clk);
    #(REG_DRIVE);
    reg_rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= REG_TEST_EDGE; edge_count++) begin
      @(posedge reg_clk);
      @(negedge reg_clk);
      if (edge_count < REG_TEST_EDGE && !reg_ack)
        fail($sformatf("reg_ack low at edge %0d after reg_rst_n in test mode, before the reset acts", edge_count));
      else if (edge_count == REG_TEST_EDGE && reg_ack)
        fail($sformatf("reg_ack still high at edge %0d after reg_rst_n in test mode", edge_count));
    end
    repeat (reset_edges) @(posedge reg_clk);
    #(REG_DRIVE + random_below(8));
    reg_rst_n = 1'b1;
    reg_wait_ack(data, acked);
    if (!acked)
      abort("request held through reg_rst_n in test mode is never served");
    if (data != radius_value)
      fail($sformatf("RADIUS read held through reg_rst_n in test mode gives %08h", data));
    reg_lower();
    reg_wait_release();
  endtask

  task automatic run_test_mode();
    check_identity();
    check_test_mode_registers("after power-up in test mode");
    for (int i = 0; i < quiet_points; i++) begin
      radius_value = 32'h0000_2000 ^ (random_next() & 32'h0000_0FF0);
      reg_write(ADDR_RADIUS, radius_value);
      reg_reset_direct();
      clk_reset_direct();
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    case (test_name)
      "fullscale": case_name = "fullscale";
      "p3": case_name = "p3";
      "reset_scan": case_name = "p3";
      "backpressure": case_name = "maxdisp";
      "collisions": case_name = "p1";
      "saturation": case_name = "saturation";
      "rotation": case_name = "rotation";
      default: case_name = "workload";
    endcase
    void'($value$plusargs("case=%s", case_name));
    load_case();
    test_mode = test_name == "test_mode";
    power_up();

    case (test_name)
      "workload": run_workload();
      "fullscale": run_single("full-scale");
      "p3": run_single("three-pass");
      "saturation": run_saturation();
      "rotation": run_rotation();
      "test_mode": run_test_mode();
      "backpressure": run_backpressure();
      "collisions": run_collisions();
      "reset_scan": run_reset_scan();
      "reset_access": run_reset_access();
      "reset_reg": run_reset_reg();
      default: abort({"unknown test ", test_name});
    endcase

    wait_clk(20);
    if (errors != 0) begin
      $display("BENCH FAIL %s: %0d mismatches", test_name, errors);
      $fatal(1, "%0d mismatches", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
