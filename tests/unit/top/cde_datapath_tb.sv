// Datapath bench of the top: capture, sequencer, spectrum, engine and fill against the reference model.
`timescale 1ps/1ps

module cde_datapath_tb;

  // SETTINGS
  string       vectors;
  int          offset;
  int          shift;
  int          passes;
  int          lane_cycles;
  int          seed;
  int          errors;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #471 clk = ~clk;

  // EXPECTED DATA
  logic [127:0] capture_beats [256];
  logic [31:0]  trial_words [4096];
  logic [63:0]  forward_words [1024];
  logic [63:0]  inverse_words [32768];
  logic [63:0]  symbol_words [8192];

  // DESIGN
  logic         cap_valid;
  logic         cap_ready;
  logic [127:0] cap_data;
  logic         capture_arm;
  logic         scan_start;
  logic         scan_busy;
  logic         snapshot_valid;
  logic         capture_armed;
  logic         handoff_done;
  logic         window_request;
  logic [9:0]   window_sample;
  logic [63:0]  window_word;
  logic         in_frame;
  logic         snapshot_written;
  logic         forward_issue;
  logic         inverse_issue;
  logic [4:0]   issue_hypothesis;
  logic [1:0]   issue_block;
  logic [7:0]   issue_position;
  logic         engine_valid;
  logic         engine_inverse;
  logic [63:0]  engine_data;
  logic         out_valid;
  logic         out_inverse;
  logic [7:0]   out_index;
  logic [63:0]  out_data;
  logic [3:0]   fill_valid;
  logic         fill_half;
  logic [7:0]   fill_addr;
  logic [63:0]  fill_data;
  logic         fill_last;
  logic [3:0]   res_busy;
  logic [3:0]   res_done;
  logic [3:0]   ctl_start;
  logic [2:0]   ctl_slot;
  logic         trial_req;
  logic         trial_we;
  logic [11:0]  trial_addr;
  logic [31:0]  trial_wdata;
  logic         trial_ack;
  logic [31:0]  trial_rdata;
  logic [1:0]   cfg_offset;
  logic [3:0]   cfg_shift;

  cde_capture u_capture (
    .clk            (clk),
    .test_mode      (1'b0),
    .rst_n          (rst_n),
    .cap_valid      (cap_valid),
    .cap_ready      (cap_ready),
    .cap_data       (cap_data),
    .capture_arm    (capture_arm),
    .scan_busy      (scan_busy),
    .snapshot_valid (snapshot_valid),
    .capture_armed  (capture_armed),
    .cfg_offset     (cfg_offset),
    .window_request (window_request),
    .window_sample  (window_sample),
    .window_word    (window_word)
  );

  cde_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_start       (scan_start),
    .handoff_done     (handoff_done),
    .scan_busy        (scan_busy),
    .in_frame         (in_frame),
    .snapshot_written (snapshot_written),
    .forward_issue    (forward_issue),
    .inverse_issue    (inverse_issue),
    .issue_hypothesis (issue_hypothesis),
    .issue_block      (issue_block),
    .issue_position   (issue_position),
    .window_request   (window_request),
    .window_sample    (window_sample),
    .fill_valid       (fill_valid),
    .fill_last        (fill_last),
    .res_busy         (res_busy),
    .res_done         (res_done),
    .ctl_start        (ctl_start),
    .ctl_slot         (ctl_slot)
  );

  cde_spectrum u_spectrum (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .scan_start       (scan_start),
    .forward_issue    (forward_issue),
    .inverse_issue    (inverse_issue),
    .issue_hypothesis (issue_hypothesis),
    .issue_block      (issue_block),
    .issue_position   (issue_position),
    .window_word      (window_word),
    .engine_valid     (engine_valid),
    .engine_inverse   (engine_inverse),
    .engine_data      (engine_data),
    .out_valid        (out_valid),
    .out_inverse      (out_inverse),
    .out_index        (out_index),
    .out_data         (out_data),
    .snapshot_written (snapshot_written),
    .trial_req        (trial_req),
    .trial_we         (trial_we),
    .trial_addr       (trial_addr),
    .trial_wdata      (trial_wdata),
    .trial_ack        (trial_ack),
    .trial_rdata      (trial_rdata)
  );

  cde_fft u_fft (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .in_frame    (in_frame),
    .in_valid    (engine_valid),
    .in_inverse  (engine_inverse),
    .in_data     (engine_data),
    .out_valid   (out_valid),
    .out_inverse (out_inverse),
    .out_index   (out_index),
    .out_data    (out_data)
  );

  cde_fill u_fill (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_start  (scan_start),
    .cfg_shift   (cfg_shift),
    .out_valid   (out_valid),
    .out_inverse (out_inverse),
    .out_index   (out_index),
    .out_data    (out_data),
    .fill_valid  (fill_valid),
    .fill_half   (fill_half),
    .fill_addr   (fill_addr),
    .fill_data   (fill_data),
    .fill_last   (fill_last)
  );

  // LANE MODELS
  // Each lane takes a full half on ctl_start, holds it for lane_cycles and then
  // reports the hypothesis done.
  logic [1:0]  half_full [4];
  logic [3:0]  lane_running;
  logic [2:0]  lane_slot [4];
  int          lane_timer [4];
  int          lane_started [4];
  int          lane_done [4];
  int          lane_filled [4];
  int          fill_count [4];
  int          hypotheses_done;

  assign res_busy = lane_running;

  always @(posedge clk) begin
    if (!rst_n) begin
      res_done <= '0;
      lane_running <= '0;
      for (int l = 0; l < 4; l++) begin
        half_full[l] <= '0;
        lane_timer[l] <= 0;
        lane_started[l] <= 0;
        lane_done[l] <= 0;
        lane_filled[l] <= 0;
        fill_count[l] <= 0;
      end
      hypotheses_done <= 0;
    end else begin
      res_done <= '0;
      for (int l = 0; l < 4; l++) begin
        if (fill_valid[l]) begin
          check_fill(l);
          if (fill_addr == 8'd255) begin
            half_full[l][fill_half] <= 1'b1;
            lane_filled[l] <= lane_filled[l] + 1;
            fill_count[l] <= 0;
          end else begin
            fill_count[l] <= fill_count[l] + 1;
          end
        end
        if (ctl_start[l]) begin
          if (lane_running[l] || ctl_slot != 3'(lane_started[l]) || !half_full[l][ctl_slot[0]]) begin
            $error("lane %0d: start of slot %0d while running %0b, expected slot %0d, half full %0b",
                   l, ctl_slot, lane_running[l], lane_started[l], half_full[l][ctl_slot[0]]);
            errors++;
          end
          half_full[l][ctl_slot[0]] <= 1'b0;
          lane_running[l] <= 1'b1;
          lane_slot[l] <= ctl_slot;
          lane_timer[l] <= lane_cycles;
          lane_started[l] <= lane_started[l] + 1;
        end else if (lane_running[l]) begin
          if (lane_timer[l] == 0) begin
            lane_running[l] <= 1'b0;
            res_done[l] <= 1'b1;
            lane_done[l] <= lane_done[l] + 1;
            hypotheses_done <= hypotheses_done + 1;
          end else begin
            lane_timer[l] <= lane_timer[l] - 1;
          end
        end
      end
    end
  end

  task automatic check_fill(input int l);
    int slot;
    int hypothesis;
    logic [63:0] expected;

    slot = lane_filled[l];
    hypothesis = 4 * slot + l;
    expected = symbol_words[256 * hypothesis + fill_addr];
    if (slot > 7 || fill_half != slot[0] || fill_addr != 8'(fill_count[l])) begin
      $error("lane %0d: fill of slot %0d half %0b symbol %0d out of order", l, slot, fill_half, fill_addr);
      errors++;
    end else if (fill_data !== expected) begin
      $error("hypothesis %0d symbol %0d: fill %h, expected %h", hypothesis, fill_addr, fill_data, expected);
      errors++;
    end
    if (lane_running[l] && lane_slot[l][0] == fill_half) begin
      $error("lane %0d: fill into half %0b while the lane runs on it", l, fill_half);
      errors++;
    end
    if (fill_addr == 8'd0 && half_full[l][fill_half]) begin
      $error("lane %0d: fill into full half %0b", l, fill_half);
      errors++;
    end
  endtask

  // ENGINE INPUT CHECK
  int          engine_blocks;
  int          engine_position;
  int          engine_errors;
  int          position;
  int          block;
  logic [63:0] expected;

  always @(posedge clk) begin
    if (!rst_n || scan_start) begin
      engine_blocks <= 0;
      engine_position <= -1;
    end else if (engine_valid) begin
      position = in_frame ? 0 : engine_position + 1;
      block = in_frame ? engine_blocks : engine_blocks - 1;
      if (!in_frame && (engine_position < 0 || engine_position > 254)) begin
        $error("engine word outside a frame-aligned block");
        errors++;
      end
      if (block < 4) begin
        expected = forward_words[256 * block + position];
      end else begin
        expected = inverse_words[256 * (block - 4) + position];
      end
      if (engine_inverse != (block >= 4) || engine_data !== expected) begin
        if (engine_errors < 10) begin
          $error("engine block %0d position %0d: %h inverse %0b, expected %h", block, position,
                 engine_data, engine_inverse, expected);
        end
        engine_errors++;
        errors++;
      end
      engine_position <= position;
      if (in_frame) begin
        engine_blocks <= engine_blocks + 1;
      end
    end else begin
      engine_position <= -1;
    end
  end

  // REGISTER SIDE TASKS
  task automatic trial_access(input logic write, input int h, input int k, input logic [31:0] data,
                              output logic [31:0] read_data);
    @(posedge clk);
    trial_req <= 1'b1;
    trial_we <= write;
    trial_addr <= 12'(128 * h + k);
    trial_wdata <= data;
    @(posedge clk);
    trial_req <= 1'b0;
    trial_wdata <= 'x;
    do @(posedge clk); while (!trial_ack);
    read_data = trial_rdata;
  endtask

  // CAPTURE DRIVER
  int beats_sent;

  task automatic send_beats(input int count, input logic garbage);
    beats_sent = 0;
    while (beats_sent < count) begin
      @(posedge clk);
      if (cap_valid && cap_ready) begin
        beats_sent++;
      end
      cap_valid <= ($urandom_range(3) != 0) && (beats_sent < count);
      cap_data <= garbage ? {4{$urandom}} : capture_beats[beats_sent];
    end
    cap_valid <= 1'b0;
  endtask

  // TEST SEQUENCE
  int scan_cycles;

  initial begin
    logic [31:0] read_data;

    if (!$value$plusargs("vectors=%s", vectors)) vectors = "build/top_rtl/unit/fibre";
    if (!$value$plusargs("offset=%d", offset)) offset = 0;
    if (!$value$plusargs("shift=%d", shift)) shift = 7;
    if (!$value$plusargs("passes=%d", passes)) passes = 7;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    lane_cycles = 1024 * passes + 90;
    errors = 0;
    engine_errors = 0;

    $readmemh({vectors, "/capture.hex"}, capture_beats);
    $readmemh({vectors, "/trial.hex"}, trial_words);
    $readmemh({vectors, "/forward_in.hex"}, forward_words);
    $readmemh({vectors, "/inverse_in.hex"}, inverse_words);
    $readmemh({vectors, "/symbols.hex"}, symbol_words);

    cfg_offset = 2'(offset);
    cfg_shift = 4'(shift);
    cap_valid = 1'b0;
    cap_data = '0;
    capture_arm = 1'b0;
    scan_start = 1'b0;
    handoff_done = 1'b0;
    trial_req = 1'b0;
    trial_we = 1'b0;
    trial_addr = '0;
    trial_wdata = '0;

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // TRIAL SPECTRA
    for (int i = 0; i < 4096; i++) begin
      trial_access(1'b1, i / 128, i % 128, trial_words[i], read_data);
    end
    for (int n = 0; n < 200; n++) begin
      automatic int i = $urandom_range(4095);
      trial_access(1'b0, i / 128, i % 128, '0, read_data);
      if (read_data !== trial_words[i]) begin
        $error("trial %0d read %h, expected %h", i, read_data, trial_words[i]);
        errors++;
      end
    end

    // CAPTURE, RESTARTED ONCE
    if (cap_ready) begin
      $error("cap_ready high before a capture is armed");
      errors++;
    end
    @(posedge clk);
    capture_arm <= 1'b1;
    @(posedge clk);
    capture_arm <= 1'b0;
    send_beats(100, 1'b1);
    @(posedge clk);
    capture_arm <= 1'b1;
    @(posedge clk);
    capture_arm <= 1'b0;
    send_beats(256, 1'b0);
    repeat (2) @(posedge clk);
    if (cap_ready || !snapshot_valid || capture_armed) begin
      $error("after 256 beats: cap_ready %0b snapshot %0b armed %0b", cap_ready, snapshot_valid, capture_armed);
      errors++;
    end

    // SCAN
    @(posedge clk);
    scan_start <= 1'b1;
    @(posedge clk);
    scan_start <= 1'b0;
    scan_cycles = 0;
    while (hypotheses_done < 32 && scan_cycles < 200000) begin
      @(posedge clk);
      scan_cycles++;
      if (cap_ready) begin
        $error("cap_ready high during a scan");
        errors++;
      end
    end
    repeat (100) @(posedge clk);
    handoff_done <= 1'b1;
    @(posedge clk);
    handoff_done <= 1'b0;
    @(posedge clk);
    scan_cycles += 102;
    if (scan_busy) begin
      $error("scan_busy still high after the hand-off");
      errors++;
    end
    for (int l = 0; l < 4; l++) begin
      if (lane_filled[l] != 8 || lane_done[l] != 8) begin
        $error("lane %0d: %0d fills and %0d hypotheses", l, lane_filled[l], lane_done[l]);
        errors++;
      end
    end
    if (engine_blocks != 4 + 4 * 32) begin
      $error("%0d engine blocks, expected %0d", engine_blocks, 4 + 4 * 32);
      errors++;
    end
    $display("FIGURE scan_cycles %0d", scan_cycles);
    if (passes == 7 && scan_cycles >= 70000) begin
      $error("scan of %0d cycles at seven passes", scan_cycles);
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
