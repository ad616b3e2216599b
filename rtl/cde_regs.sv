// Register block: the reg_clk port front end, the crossing and the register file.
module cde_regs (
  input  logic        reg_clk,
  input  logic        reg_rst_n_sync,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [13:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic [1:0]  cfg_offset,
  output logic [2:0]  cfg_passes,
  output logic [3:0]  cfg_shift,
  output logic [3:0]  cfg_step,
  output logic [15:0] cfg_radius,
  output logic        scan_start,
  output logic        capture_arm,
  input  logic        scan_busy,
  input  logic        handoff_done,
  input  logic        snapshot_valid,
  input  logic        capture_armed,
  input  logic [4:0]  best_hypothesis,
  input  logic [31:0] best_cost,
  input  logic        best_valid,
  output logic        trial_req,
  output logic        trial_we,
  output logic [11:0] trial_addr,
  output logic [31:0] trial_wdata,
  input  logic        trial_ack,
  input  logic [31:0] trial_rdata,
  output logic        result_req,
  output logic [10:0] result_addr,
  input  logic        result_ack,
  input  logic [31:0] result_rdata
);

  logic        req_held;
  logic        we_held;
  logic [13:0] addr_held;
  logic [31:0] wdata_held;
  logic        access_ack;
  logic [31:0] access_rdata;

  cde_regs_port u_port (
    .reg_clk        (reg_clk),
    .reg_rst_n_sync (reg_rst_n_sync),
    .rst_n          (rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .req_held       (req_held),
    .we_held        (we_held),
    .addr_held      (addr_held),
    .wdata_held     (wdata_held),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata)
  );

  cde_regs_file u_file (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_rst_n_sync  (reg_rst_n_sync),
    .req_held        (req_held),
    .we_held         (we_held),
    .addr_held       (addr_held),
    .wdata_held      (wdata_held),
    .access_ack      (access_ack),
    .access_rdata    (access_rdata),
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

endmodule
