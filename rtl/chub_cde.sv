// Chub-CDE top level: capture, FFT engine, spectrum stores, fill, four lanes, scoring and registers.
module chub_cde (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // CAPTURE PORT
  input  logic         cap_valid,
  output logic         cap_ready,
  input  logic [127:0] cap_data,

  // HAND-OFF PORT
  output logic         ho_valid,
  input  logic         ho_ready,
  output logic [39:0]  ho_data,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [13:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic reg_core_rst_n;

  // Each domain's reset leaves a distribution register, so that its pin
  // reaches no flop but the synchronizer's first stage and that register.
  cde_reset_sync #(
    .DISTRIBUTE (1'b1)
  ) u_clk_reset (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  cde_reset_sync #(
    .DISTRIBUTE (1'b1)
  ) u_reg_reset (
    .clk       (reg_clk),
    .test_mode (test_mode),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (reg_core_rst_n)
  );

  // REGISTERS
  logic [1:0]  cfg_offset;
  logic [2:0]  cfg_passes;
  logic [3:0]  cfg_shift;
  logic [3:0]  cfg_step;
  logic [15:0] cfg_radius;
  logic        scan_start;
  logic        capture_arm;
  logic        scan_busy;
  logic        handoff_done;
  logic        snapshot_valid;
  logic        capture_armed;
  logic [4:0]  best_hypothesis;
  logic [31:0] best_cost;
  logic        best_valid;
  logic        trial_req;
  logic        trial_we;
  logic [11:0] trial_addr;
  logic [31:0] trial_wdata;
  logic        trial_ack;
  logic [31:0] trial_rdata;
  logic        result_req;
  logic [10:0] result_addr;
  logic        result_ack;
  logic [31:0] result_rdata;

  cde_regs u_regs (
    .reg_clk         (reg_clk),
    .reg_rst_n_sync  (reg_core_rst_n),
    .clk             (clk),
    .rst_n           (core_rst_n),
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

  // CAPTURE
  logic        window_request;
  logic [9:0]  window_sample;
  logic [63:0] window_word;

  cde_capture u_capture (
    .clk            (clk),
    .test_mode      (test_mode),
    .rst_n          (core_rst_n),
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

  // SEQUENCER
  logic        in_frame;
  logic        snapshot_written;
  logic        forward_issue;
  logic        inverse_issue;
  logic [4:0]  issue_hypothesis;
  logic [1:0]  issue_block;
  logic [7:0]  issue_position;
  logic [3:0]  fill_valid;
  logic        fill_half;
  logic [7:0]  fill_addr;
  logic [63:0] fill_data;
  logic        fill_last;
  logic [3:0]  res_busy;
  logic [3:0]  res_done;
  logic [3:0]  ctl_start;
  logic [2:0]  ctl_slot;

  cde_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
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

  // SPECTRUM
  logic        engine_valid;
  logic        engine_inverse;
  logic [63:0] engine_data;
  logic        out_valid;
  logic        out_inverse;
  logic [7:0]  out_index;
  logic [63:0] out_data;

  cde_spectrum u_spectrum (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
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

  // FFT ENGINE
  cde_fft u_fft (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .in_frame    (in_frame),
    .in_valid    (engine_valid),
    .in_inverse  (engine_inverse),
    .in_data     (engine_data),
    .out_valid   (out_valid),
    .out_inverse (out_inverse),
    .out_index   (out_index),
    .out_data    (out_data)
  );

  // FILL
  cde_fill u_fill (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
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

  // LANES
  logic [3:0][31:0] res_cost;
  logic [3:0]       res_rd_req;
  logic [8:0]       res_rd_addr;
  logic [3:0]       res_rd_valid;
  logic [3:0][31:0] res_rd_data;

  cde_lane u_lane0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[17:12]),
    .scan_out     (scan_out[17:12]),
    .fill_valid   (fill_valid[0]),
    .fill_half    (fill_half),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .ctl_start    (ctl_start[0]),
    .ctl_slot     (ctl_slot),
    .ctl_passes   (cfg_passes),
    .ctl_step     (cfg_step),
    .ctl_radius   (cfg_radius),
    .res_busy     (res_busy[0]),
    .res_done     (res_done[0]),
    .res_cost     (res_cost[0]),
    .res_rd_req   (res_rd_req[0]),
    .res_rd_addr  (res_rd_addr),
    .res_rd_valid (res_rd_valid[0]),
    .res_rd_data  (res_rd_data[0])
  );

  cde_lane u_lane1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:18]),
    .scan_out     (scan_out[23:18]),
    .fill_valid   (fill_valid[1]),
    .fill_half    (fill_half),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .ctl_start    (ctl_start[1]),
    .ctl_slot     (ctl_slot),
    .ctl_passes   (cfg_passes),
    .ctl_step     (cfg_step),
    .ctl_radius   (cfg_radius),
    .res_busy     (res_busy[1]),
    .res_done     (res_done[1]),
    .res_cost     (res_cost[1]),
    .res_rd_req   (res_rd_req[1]),
    .res_rd_addr  (res_rd_addr),
    .res_rd_valid (res_rd_valid[1]),
    .res_rd_data  (res_rd_data[1])
  );

  cde_lane u_lane2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[29:24]),
    .scan_out     (scan_out[29:24]),
    .fill_valid   (fill_valid[2]),
    .fill_half    (fill_half),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .ctl_start    (ctl_start[2]),
    .ctl_slot     (ctl_slot),
    .ctl_passes   (cfg_passes),
    .ctl_step     (cfg_step),
    .ctl_radius   (cfg_radius),
    .res_busy     (res_busy[2]),
    .res_done     (res_done[2]),
    .res_cost     (res_cost[2]),
    .res_rd_req   (res_rd_req[2]),
    .res_rd_addr  (res_rd_addr),
    .res_rd_valid (res_rd_valid[2]),
    .res_rd_data  (res_rd_data[2])
  );

  cde_lane u_lane3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[35:30]),
    .scan_out     (scan_out[35:30]),
    .fill_valid   (fill_valid[3]),
    .fill_half    (fill_half),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .ctl_start    (ctl_start[3]),
    .ctl_slot     (ctl_slot),
    .ctl_passes   (cfg_passes),
    .ctl_step     (cfg_step),
    .ctl_radius   (cfg_radius),
    .res_busy     (res_busy[3]),
    .res_done     (res_done[3]),
    .res_cost     (res_cost[3]),
    .res_rd_req   (res_rd_req[3]),
    .res_rd_addr  (res_rd_addr),
    .res_rd_valid (res_rd_valid[3]),
    .res_rd_data  (res_rd_data[3])
  );

  // SCORING AND HAND-OFF
  cde_score u_score (
    .clk             (clk),
    .rst_n           (core_rst_n),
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

  // TOP SCAN CHAINS
  // The top's own chains are stitched in the layout.
  assign scan_out[11:0] = '0;

endmodule
