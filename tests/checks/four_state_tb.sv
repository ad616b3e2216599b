// Four-state run of the top, from its RTL or its netlists: no one-bit output may be unknown once reset has acted.
`timescale 1ns/1ps
module four_state_tb;

  localparam real CLK_PERIOD = 0.943;
  localparam real REG_PERIOD = 10.0;
  localparam int  HANDOFF_BEATS = 21;
  localparam int  SCAN_LIMIT = 60000;   // clk cycles for one scan at one pass
  localparam int  CAPTURE_LIMIT = 4000;
  localparam real RUN_LIMIT = 100000.0; // ns, over twice a passing run

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         cap_valid = 1'b0;
  logic         cap_ready;
  logic [127:0] cap_data = '0;
  logic         ho_valid;
  logic         ho_ready = 1'b0;
  logic [39:0]  ho_data;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [13:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [35:0]  scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #3.1;
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  chub_cde dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .cap_valid (cap_valid),
    .cap_ready (cap_ready),
    .cap_data  (cap_data),
    .ho_valid  (ho_valid),
    .ho_ready  (ho_ready),
    .ho_data   (ho_data),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (36'd0),
    .scan_out  (scan_out)
  );

  // MONITOR
  // Checking starts once both resets have been low for four edges of each clock.
  bit  reset_acted = 1'b0;
  int  cycle = 0;
  int  checked = 0;
  int  unknown = 0;
  int  timeouts = 0;
  int  data_checked = 0;
  int  data_unknown = 0;

  // Edges of each output's own clock from which it stays known during the first reset.
  int  clk_edges = 0;
  int  reg_edges = 0;
  int  ready_from = 0;
  int  valid_from = 0;
  int  ack_from = 0;

  always @(posedge clk) begin
    clk_edges++;
  end

  always @(posedge reg_clk) begin
    reg_edges++;
  end

  always @(negedge clk) begin
    cycle++;
    if (!reset_acted) begin
      if ($isunknown(cap_ready)) begin
        ready_from = clk_edges + 1;
      end
      if ($isunknown(ho_valid)) begin
        valid_from = clk_edges + 1;
      end
      if ($isunknown(reg_ack)) begin
        ack_from = reg_edges + 1;
      end
    end else begin
      checked++;
      check_known("cap_ready", cap_ready);
      check_known("ho_valid", ho_valid);
      check_known("reg_ack", reg_ack);
      // Every acknowledge, of a write too, carries known read data.
      if (reg_ack === 1'b1) begin
        check_data("reg_rdata", reg_rdata);
      end
`ifdef NETLIST
      // In the netlist each scan_out bit is the last flop of a chain, and that
      // flop may have no reset, so scan_out is left out outside shift mode. The
      // trial stores are loaded here, so a transfer must also carry known data.
      if (ho_valid === 1'b1) begin
        check_data("ho_data", ho_data);
      end
`else
      for (int c = 0; c < 36; c++) begin
        check_known($sformatf("scan_out[%0d]", c), scan_out[c]);
      end
`endif
    end
  end

  function automatic void check_known(string name, logic value);
    if ($isunknown(value)) begin
      if (unknown < 20) begin
        $display("UNKNOWN %s = %b at clk cycle %0d, %0.3f ns", name, value, cycle, $realtime);
      end
      unknown++;
    end
  endfunction

  function automatic void check_data(string name, logic [39:0] value);
    data_checked++;
    if ($isunknown(value)) begin
      if (data_unknown < 20) begin
        $display("UNKNOWN %s = %h at clk cycle %0d, %0.3f ns", name, value, cycle, $realtime);
      end
      data_unknown++;
    end
  endfunction

`ifdef NETLIST
  // FLOP CENSUS
  // Written for the netlists under test by scripts/flop_census.py.
`include "flop_census.svh"

  // TRIAL STORES
  // Every trial bin is loaded with a unit response through the memory models,
  // as firmware loads the stores before a scan. Unloaded stores feed unknown
  // costs to the winner's choice, which the netlist cannot resolve.
`ifndef TRIAL_UNLOADED
  initial begin
    #0.1;
    for (int row = 0; row < 256; row++) begin
      dut.\u_spectrum.g_trial[0].u_store.u_macro .memory[row] = {4{32'h4000_0000}};
      dut.\u_spectrum.g_trial[1].u_store.u_macro .memory[row] = {4{32'h4000_0000}};
      dut.\u_spectrum.g_trial[2].u_store.u_macro .memory[row] = {4{32'h4000_0000}};
      dut.\u_spectrum.g_trial[3].u_store.u_macro .memory[row] = {4{32'h4000_0000}};
    end
  end
`endif
`endif

  // REGISTER ACCESS
  task automatic reg_access(input logic write, input logic [13:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(posedge reg_clk);
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    do @(posedge reg_clk); while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req <= 1'b0;
    do @(posedge reg_clk); while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [13:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  // CAPTURE
  task automatic capture();
    int beats = 0;
    int waited = 0;
    reg_write(14'h0003, 32'd1);
    while (beats < 256 && waited < CAPTURE_LIMIT) begin
      waited++;
      @(negedge clk);
      cap_valid = 1'b1;
      for (int w = 0; w < 4; w++) begin
        cap_data[32 * w +: 32] = $urandom;
      end
      @(posedge clk);
      if (cap_ready === 1'b1) begin
        beats++;
      end
    end
    @(negedge clk);
    cap_valid = 1'b0;
    if (beats < 256) begin
      $display("TIMEOUT the capture took %0d of 256 beats", beats);
      timeouts++;
    end
  endtask

  // SCAN
  task automatic scan(input int reset_after);
    int beats = 0;
    int waited = 0;
    reg_write(14'h0001, 32'd1);
    while (beats < HANDOFF_BEATS && waited < SCAN_LIMIT) begin
      @(posedge clk);
      waited++;
      if (ho_valid === 1'b1 && ho_ready === 1'b1) begin
        beats++;
      end
      if (waited == reset_after) begin
        rst_n <= 1'b0;
        repeat (8) @(posedge clk);
        rst_n <= 1'b1;
        return;
      end
    end
    $display("SCAN %0d hand-off beats after %0d cycles", beats, waited);
    if (beats < HANDOFF_BEATS) begin
      $display("TIMEOUT the scan sent %0d of %0d hand-off beats", beats, HANDOFF_BEATS);
      timeouts++;
    end
  endtask

  // A run that stalls, for example on an acknowledge that never comes, ends here.
  initial begin
    #(RUN_LIMIT * 1ns);
    $display("TIMEOUT the run did not end within %0.0f ns", RUN_LIMIT);
    $display("CHECKED %0d cycles, %0d unknown", checked, unknown);
    $display("FOUR STATE FAIL");
    $finish;
  end

  // SEQUENCE
  // One scan at one pass, then each reset alone in mid-activity. The RTL run
  // loads no trial, so that unwritten memories feed the lanes. The hand-off is
  // held off during the first reset, so that no flop leaves X through it.
  initial begin
    logic [31:0] data;
    repeat (4) @(posedge reg_clk);
    reset_acted = 1'b1;
    repeat (2) @(posedge reg_clk);
`ifdef NETLIST
    flop_census("reset");
`endif
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    ho_ready = 1'b1;
    repeat (4) @(posedge reg_clk);

    // A write of each register class comes before the first read. The trial
    // word is the unit response that the netlist run loads.
    reg_write(14'h0005, 32'h0000_3000);
    reg_write(14'h1000, 32'h4000_0000);
    reg_write(14'h2000, 32'h0000_0000);
    reg_read(14'h0000, data);
    reg_write(14'h0004, 32'h0000_0710);
    reg_read(14'h0002, data);
    capture();
    scan(0);

    capture();
    scan(2000);
    reg_read(14'h0002, data);

    fork
      reg_read(14'h0004, data);
      begin
        repeat (2) @(posedge reg_clk);
        reg_rst_n <= 1'b0;
        repeat (4) @(posedge reg_clk);
        reg_rst_n <= 1'b1;
      end
    join_any
    disable fork;
    reg_req <= 1'b0;
    repeat (8) @(posedge reg_clk);
    reg_read(14'h0002, data);
    repeat (100) @(posedge clk);

    $display("POWER-UP cap_ready known from clk edge %0d, ho_valid from clk edge %0d, reg_ack from reg_clk edge %0d",
             ready_from, valid_from, ack_from);
`ifdef NETLIST
    flop_census("end");
`endif
    $display("DATA %0d transfer cycles, %0d unknown", data_checked, data_unknown);
    $display("CHECKED %0d cycles, %0d unknown", checked, unknown);
    if (unknown == 0 && data_unknown == 0 && timeouts == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL");
    end
    $finish;
  end

endmodule
