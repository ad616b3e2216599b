// Monitor on each clock gate cell that fails once its latch holds an unknown value after the reset window.
module gate_latch_monitor #(
  parameter int RESET_EDGES = 4   // a reset acts within four edges of its own clock
) (
  input logic clk,
  input logic latched
);

  int edges = 0;
  int unknown = 0;
  int last_unknown = 0;

  // The latch is closed at the rising edge, so the value seen there is the
  // one that gates this edge.
  always @(posedge clk) begin
    edges++;
    if ($isunknown(latched)) begin
      last_unknown = edges;
      if (edges > RESET_EDGES) begin
        unknown++;
        if (unknown <= 3) begin
          $error("%m: gate latch unknown at clk edge %0d, %0.3f ns", edges, $realtime);
        end
      end
    end
  end

  final begin
    $display("LATCH %s %m: %0d edges, last unknown at edge %0d, %0d unknown after edge %0d",
             (unknown == 0) ? "PASS" : "FAIL", edges, last_unknown, unknown, RESET_EDGES);
  end

endmodule

bind ICGx1_ASAP7_75t_R gate_latch_monitor u_latch_monitor (
  .clk     (CLK),
  .latched (enable_latched)
);
