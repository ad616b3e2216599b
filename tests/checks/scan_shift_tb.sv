// Scan shift of a random pattern through every chain of one level's netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  // SCAN_TOP selects the top level, whose lanes come in as their own netlists.
`ifdef SCAN_TOP
  localparam int CHAINS = 36;
`else
  localparam int CHAINS = 6;
`endif
  localparam int DEPTH = 1000;          // longest chain that can be measured
  localparam int WINDOW = 256;          // bits compared after the longest chain
  localparam int CYCLES = DEPTH + WINDOW;
  localparam real PERIOD = 10.0;        // shift period of both clocks

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  always #(PERIOD / 2) clk = ~clk;

  // DESIGN
`ifdef SCAN_TOP
  chub_cde dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (clk),
    .reg_rst_n (rst_n),
    .cap_valid (1'b0),
    .cap_ready (),
    .cap_data  (128'd0),
    .ho_valid  (),
    .ho_ready  (1'b0),
    .ho_data   (),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (14'd0),
    .reg_wdata (32'd0),
    .reg_ack   (),
    .reg_rdata (),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  cde_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .fill_valid   (1'b0),
    .fill_half    (1'b0),
    .fill_addr    (8'd0),
    .fill_data    (64'd0),
    .ctl_start    (1'b0),
    .ctl_slot     (3'd0),
    .ctl_passes   (3'd0),
    .ctl_step     (4'd0),
    .ctl_radius   (16'd0),
    .res_busy     (),
    .res_done     (),
    .res_cost     (),
    .res_rd_req   (1'b0),
    .res_rd_addr  (9'd0),
    .res_rd_valid (),
    .res_rd_data  ()
  );
`endif

  // SHIFT
  // Inputs change and outputs are sampled at the falling edge.
  initial begin
    for (int t = 0; t < CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        sent[t][c] = 1'($urandom);
      end
    end
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      scan_in = sent[t];
    end
    check_chains();
    $finish;
  end

  // LENGTH AND CONTENT
  // A chain of n flops gives back the bit sent n cycles earlier, inverted
  // when n is odd, since every scan flop drives the next from its QN.
  task automatic check_chains();
    int failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int length = 0;
      for (int d = 1; d <= DEPTH && length == 0; d++) begin
        bit match = 1'b1;
        for (int t = d; t < CYCLES && match; t++) begin
          if (seen[t][c] !== (sent[t - d][c] ^ d[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          length = d;
        end
      end
      if (length == 0) begin
        $display("CHAIN %0d BROKEN", c);
        failures++;
      end else begin
        $display("CHAIN %0d LENGTH %0d", c, length);
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
  endtask

endmodule
