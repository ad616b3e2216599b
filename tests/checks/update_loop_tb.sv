// Update loop of the lane: cycles from a symbol's buffer read to its tap writes.
`timescale 1ns/1ps
module update_loop_tb;

  parameter int TAPS = 5;

  localparam int CENTER = (TAPS - 1) / 2;
  localparam int SYMBOL = 100;          // the only symbol with a nonzero sample
  localparam int LAST_WORD = (2 * SYMBOL + TAPS - 1 - CENTER) / 2;
  localparam int LIMIT = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fill_valid = 1'b0;
  logic        fill_half = 1'b0;
  logic [7:0]  fill_addr = '0;
  logic [63:0] fill_data = '0;
  logic        ctl_start = 1'b0;
  logic        res_busy;
  logic        res_done;

  always #0.5 clk = ~clk;

  cde_lane #(
    .TAPS (TAPS)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (6'd0),
    .scan_out     (),
    .fill_valid   (fill_valid),
    .fill_half    (fill_half),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .ctl_start    (ctl_start),
    .ctl_slot     (3'd0),
    .ctl_passes   (3'd1),
    .ctl_step     (4'd0),
    .ctl_radius   (16'h3000),
    .res_busy     (res_busy),
    .res_done     (res_done),
    .res_cost     (),
    .res_rd_req   (1'b0),
    .res_rd_addr  (9'd0),
    .res_rd_valid (),
    .res_rd_data  ()
  );

  // OBSERVATION
  // The buffer's macro pins and the tap registers are sampled between edges.
  // A read seen there happens at the next edge, and a tap change at the last.
  int edges = 0;
  int first_read = -1;
  int symbol_read = -1;
  int change_x = -1;
  int change_y = -1;
  logic [3:0][TAPS-1:0][31:0] taps_before;

  always @(posedge clk) begin
    edges++;
  end

  always @(negedge clk) begin
    if (dut.g_buffer[0].u_buffer.enable && !dut.g_buffer[0].u_buffer.write) begin
      if (first_read < 0) begin
        first_read = edges + 1;
      end
      if (dut.g_buffer[0].u_buffer.address == 8'(LAST_WORD) && symbol_read < 0) begin
        symbol_read = edges + 1;
      end
    end
    if (first_read >= 0 && first_read <= edges) begin
      if (change_x < 0 && dut.taps[1:0] !== taps_before[1:0]) begin
        change_x = edges;
      end
      if (change_y < 0 && dut.taps[3:2] !== taps_before[3:2]) begin
        change_y = edges;
      end
    end
    taps_before = dut.taps;
  end

  // SEQUENCE
  // Every symbol of half 0 is zero but one, so the first tap change comes from
  // the first symbol whose window centre holds it.
  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    for (int j = 0; j < 256; j++) begin
      @(posedge clk);
      fill_valid <= 1'b1;
      fill_addr <= 8'(j);
      fill_data <= (j == SYMBOL) ? 64'h4000_4000_4000_4000 : 64'd0;
    end
    @(posedge clk);
    fill_valid <= 1'b0;
    ctl_start <= 1'b1;
    @(posedge clk);
    ctl_start <= 1'b0;
    fork
      wait (res_done === 1'b1);
      repeat (LIMIT) @(posedge clk);
    join_any
    disable fork;

    $display("TAPS %0d", TAPS);
    $display("READ word %0d at edge %0d, first read of the pass at edge %0d", LAST_WORD, symbol_read, first_read);
    $display("TAP WRITE X at edge %0d, Y at edge %0d", change_x, change_y);
    if (symbol_read < 0 || change_x < 0 || change_y < 0) begin
      $display("UPDATE LOOP FAIL");
    end else begin
      $display("UPDATE LOOP X %0d Y %0d", change_x - symbol_read, change_y - symbol_read);
    end
    $finish;
  end

endmodule
