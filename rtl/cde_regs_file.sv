// Register file on clk with the clk half of the register crossing.
module cde_regs_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_rst_n_sync,   // reg_clk domain, copied into clk here
  input  logic        req_held,         // reg_clk domain
  input  logic        we_held,          // reg_clk domain, stable while req_held is high
  input  logic [13:0] addr_held,
  input  logic [31:0] wdata_held,
  output logic        access_ack,
  output logic [31:0] access_rdata,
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

  // RESET VALUES
  localparam logic [31:0] ID_BASE      = 32'h4344_4501;
  localparam logic [15:0] CONFIG_RESET = 16'h0770;   // OFFSET 0, PASSES 7, SHIFT 7, STEP 0
  localparam logic [15:0] RADIUS_RESET = 16'h3000;

  // ADDRESSES
  localparam logic [13:0] ADDR_ID        = 14'h0000;
  localparam logic [13:0] ADDR_CTRL      = 14'h0001;
  localparam logic [13:0] ADDR_STATUS    = 14'h0002;
  localparam logic [13:0] ADDR_CAPTURE   = 14'h0003;
  localparam logic [13:0] ADDR_CONFIG    = 14'h0004;
  localparam logic [13:0] ADDR_RADIUS    = 14'h0005;
  localparam logic [13:0] ADDR_BEST      = 14'h0006;
  localparam logic [13:0] ADDR_BEST_COST = 14'h0007;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_DECODE,
    PHASE_FORWARD
  } phase_t;

  logic        reg_rst_n_clk;
  logic        req_synced;
  phase_t      phase;
  logic        access_live;
  logic        access_start;
  logic        access_we;
  logic [13:0] access_addr;
  logic [31:0] access_wdata;
  logic        is_trial;
  logic        is_result;
  logic        forward;
  logic        local_done;
  logic        forward_done;
  logic        access_done;
  logic [31:0] local_rdata;
  logic [31:0] done_rdata;
  logic        register_write;
  logic        start_accepted;
  logic        arm_accepted;
  logic        scan_done;
  logic        result_ack_q;
  logic [31:0] result_rdata_q;
  logic [4:0]  best_hypothesis_q;
  logic [31:0] best_cost_q;
  logic        best_valid_q;

  // CROSSING

  cde_sync #(
    .WIDTH (1)
  ) u_reg_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (reg_rst_n_sync),
    .q     (reg_rst_n_clk)
  );

  // The request synchronizer, acknowledge and read data belong to the
  // register port and clear with reg_rst_n only. Clearing them with rst_n
  // would make a request that is still high look new and repeat it.
  cde_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (reg_rst_n_clk),
    .d     (req_held),
    .q     (req_synced)
  );

  assign access_start = req_synced & ~access_ack & (phase == PHASE_IDLE) & rst_n;

  always_ff @(posedge clk) begin
    if (access_start) begin
      access_we <= we_held;
      access_addr <= addr_held;
      access_wdata <= wdata_held;
    end
  end

  // An access cut off by reg_rst_n may still finish on clk, but it is no
  // longer acknowledged, so that a request raised after the reset is not
  // taken as done.
  always_ff @(posedge clk) begin
    if (!reg_rst_n_clk) begin
      access_live <= 1'b0;
    end else if (!rst_n) begin
      access_live <= 1'b0;
    end else if (access_start) begin
      access_live <= 1'b1;
    end else if (access_done) begin
      access_live <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reg_rst_n_clk) begin
      access_ack <= 1'b0;
    end else if (!req_synced) begin
      access_ack <= 1'b0;
    end else if (access_done && access_live) begin
      access_ack <= 1'b1;
    end
  end

  // A write clears the read data rather than taking the trial store's read
  // register, which still holds the last TRIAL read, or nothing before one.
  always_ff @(posedge clk) begin
    if (!reg_rst_n_clk) begin
      access_rdata <= '0;
    end else if (access_done && access_live && access_we) begin
      access_rdata <= '0;
    end else if (access_done && access_live) begin
      access_rdata <= done_rdata;
    end
  end

  // ACCESS SEQUENCE

  assign is_trial = (access_addr[13:12] == 2'b01);
  assign is_result = (access_addr[13:11] == 3'b100);

  // The trial and result stores belong to a running scan, so such accesses
  // are answered here then, with 0 for a read.
  assign forward = ~scan_busy & (is_trial | (is_result & ~access_we));

  assign local_done = (phase == PHASE_DECODE) & ~forward;
  assign forward_done = (phase == PHASE_FORWARD) & (trial_ack | result_ack_q);
  // A forwarded acknowledge counts even in the first cycle of a clk reset,
  // because the store has already performed the access then. A reset that
  // comes earlier abandons the access, which is performed again once the
  // reset ends. A RESULT acknowledge counts from its register here, so a
  // reset that clears it on the way abandons the read, which is then made
  // again on unchanged tap stores.
  assign access_done = (local_done & rst_n) | forward_done;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (access_start) begin
            phase <= PHASE_DECODE;
          end
        end
        PHASE_DECODE: begin
          if (forward) begin
            phase <= PHASE_FORWARD;
          end else begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          if (trial_ack || result_ack_q) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // FORWARDED ACCESSES

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trial_req <= 1'b0;
      result_req <= 1'b0;
    end else begin
      trial_req <= (phase == PHASE_DECODE) & forward & is_trial;
      result_req <= (phase == PHASE_DECODE) & forward & is_result;
    end
  end

  assign trial_we = access_we;
  assign trial_addr = access_addr[11:0];
  assign trial_wdata = access_wdata;
  assign result_addr = access_addr[10:0];

  // The scoring unit lies on the far edge of the die, so its acknowledge and
  // word, and the BEST values, are registered here before any select. A
  // RESULT read is acknowledged one cycle later for it, and BEST is read one
  // cycle old.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_ack_q <= 1'b0;
    end else begin
      result_ack_q <= result_ack;
    end
  end

  always_ff @(posedge clk) begin
    result_rdata_q <= result_rdata;
    best_hypothesis_q <= best_hypothesis;
    best_cost_q <= best_cost;
    best_valid_q <= best_valid;
  end

  // READ DATA

  // PEAK_MAIN and PEAK_OUTER read 0 and ignore writes in this revision, as
  // every address that is not decoded here does.
  always_comb begin
    local_rdata = '0;
    if (!access_we) begin
      case (access_addr)
        ADDR_ID: begin
          local_rdata = ID_BASE;
        end
        ADDR_STATUS: begin
          local_rdata[0] = scan_busy;
          local_rdata[1] = scan_done;
          local_rdata[2] = snapshot_valid;
          local_rdata[3] = capture_armed;
        end
        ADDR_CONFIG: begin
          local_rdata[1:0] = cfg_offset;
          local_rdata[6:4] = cfg_passes;
          local_rdata[11:8] = cfg_shift;
          local_rdata[15:12] = cfg_step;
        end
        ADDR_RADIUS: begin
          local_rdata[15:0] = cfg_radius;
        end
        ADDR_BEST: begin
          local_rdata[4:0] = best_hypothesis_q;
          local_rdata[31] = best_valid_q;
        end
        ADDR_BEST_COST: begin
          local_rdata = best_cost_q;
        end
        default: begin
          local_rdata = '0;
        end
      endcase
    end
  end

  always_comb begin
    if (phase == PHASE_DECODE) begin
      done_rdata = local_rdata;
    end else if (trial_ack) begin
      done_rdata = trial_rdata;
    end else begin
      done_rdata = result_rdata_q;
    end
  end

  // REGISTERS

  assign register_write = (phase == PHASE_DECODE) & access_we & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_offset <= CONFIG_RESET[1:0];
      cfg_passes <= CONFIG_RESET[6:4];
      cfg_shift <= CONFIG_RESET[11:8];
      cfg_step <= CONFIG_RESET[15:12];
    end else if (register_write && access_addr == ADDR_CONFIG && !scan_busy) begin
      cfg_offset <= access_wdata[1:0];
      cfg_passes <= access_wdata[6:4];
      cfg_shift <= access_wdata[11:8];
      cfg_step <= access_wdata[15:12];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_radius <= RADIUS_RESET;
    end else if (register_write && access_addr == ADDR_RADIUS && !scan_busy) begin
      cfg_radius <= access_wdata[15:0];
    end
  end

  // SCAN AND CAPTURE CONTROL

  assign start_accepted = register_write & (access_addr == ADDR_CTRL) & access_wdata[0] & ~scan_busy & snapshot_valid;
  assign arm_accepted = register_write & (access_addr == ADDR_CAPTURE) & access_wdata[0] & ~scan_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_start <= 1'b0;
      capture_arm <= 1'b0;
    end else begin
      scan_start <= start_accepted;
      capture_arm <= arm_accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_done <= 1'b0;
    end else if (start_accepted) begin
      scan_done <= 1'b0;
    end else if (handoff_done) begin
      scan_done <= 1'b1;
    end
  end

endmodule
