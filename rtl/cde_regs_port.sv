// Register port front end on reg_clk, the reg_clk half of the register crossing.
module cde_regs_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n_sync,
  input  logic        rst_n,            // clk-domain reset, copied into reg_clk here
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [13:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        req_held,
  output logic        we_held,
  output logic [13:0] addr_held,
  output logic [31:0] wdata_held,
  input  logic        access_ack,       // clk domain
  input  logic [31:0] access_rdata      // clk domain, stable while access_ack is high
);

  logic request_rise;
  logic ack_synced;
  logic clk_rst_n_synced;
  logic ack_rise;

  // REQUEST

  assign request_rise = reg_req & ~req_held;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n_sync) begin
      req_held <= 1'b0;
    end else begin
      req_held <= reg_req;
    end
  end

  // Direction, address and data load only as a request rises. They then stay
  // put for a clk side that still sees an earlier request during a reset.
  always_ff @(posedge reg_clk) begin
    if (request_rise) begin
      we_held <= reg_we;
      addr_held <= reg_addr;
      wdata_held <= reg_wdata;
    end
  end

  // SYNCHRONIZERS

  cde_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n_sync),
    .d     (access_ack),
    .q     (ack_synced)
  );

  cde_sync #(
    .WIDTH (1)
  ) u_clk_reset_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (clk_rst_n_synced)
  );

  // ACKNOWLEDGE

  // The clk reset copy may delay a rise of reg_ack but never ends a high one.
  // Masking a high reg_ack would let the requester start its next request
  // while the old acknowledge is still on its way back, and take it as new.
  assign ack_rise = ack_synced & ~reg_ack & clk_rst_n_synced;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n_sync) begin
      reg_ack <= 1'b0;
    end else if (!ack_synced) begin
      reg_ack <= 1'b0;
    end else if (ack_rise) begin
      reg_ack <= 1'b1;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (ack_rise) begin
      reg_rdata <= access_rdata;
    end
  end

endmodule
