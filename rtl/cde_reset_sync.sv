// Reset synchronizer of one clock domain, bypassed in test mode, with an
// optional register that distributes the domain's reset.
module cde_reset_sync #(
  parameter bit DISTRIBUTE = 1'b0
) (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic rst_n_synced;
  logic rst_n_selected;

  cde_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n_in),
    .q     (rst_n_synced)
  );

  assign rst_n_selected = test_mode ? rst_n_in : rst_n_synced;

  // DISTRIBUTION REGISTER
  // With DISTRIBUTE set, the domain's reset leaves a register rather than the
  // bypass gate. The reset pin then reaches only this register and the
  // synchronizer's first stage, and the wide reset net has a whole cycle from
  // a clock edge. Without it, synthesis merges the bypass select into the
  // reset logic of each flop, where the pin stays sensitized with test_mode
  // held low, for timing and for the crossing check alike. The register adds
  // one edge to the reset's effect.
  if (DISTRIBUTE) begin : g_distribute
    logic rst_n_q;

    always_ff @(posedge clk) begin
      rst_n_q <= rst_n_selected;
    end

    assign rst_n_out = rst_n_q;
  end else begin : g_direct
    assign rst_n_out = rst_n_selected;
  end

endmodule
