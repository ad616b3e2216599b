// Reset synchronizer of one clock domain, bypassed in test mode.
module cde_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic rst_n_synced;

  cde_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n_in),
    .q     (rst_n_synced)
  );

  assign rst_n_out = test_mode ? rst_n_in : rst_n_synced;

endmodule
