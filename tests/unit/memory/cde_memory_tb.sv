// Unit bench of the memory wrappers against ungated macros on the same pins.
`timescale 1ns / 1ps

module cde_memory_tb;

  localparam int CYCLES = 20000;
  localparam int TEST_FROM = 10000;   // test_mode held high for these random cycles
  localparam int TEST_TO = 15000;

  logic clk = 1'b0;
  logic test_mode = 1'b0;

  initial begin
    forever begin
      #0.471 clk = 1'b1;
      #0.472 clk = 1'b0;
    end
  end

  // SINGLE-PORT WRAPPERS
  // Each wrapper and its reference macro share every pin but the clock.
  logic         enable_256x128 = 1'b0;
  logic         write_256x128 = 1'b0;
  logic [7:0]   address_256x128 = '0;
  logic [127:0] write_data_256x128 = '0;
  logic [127:0] read_data_256x128;
  logic [127:0] reference_256x128;

  cde_sram_256x128 u_sram_256x128 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (enable_256x128),
    .write      (write_256x128),
    .address    (address_256x128),
    .write_data (write_data_256x128),
    .read_data  (read_data_256x128)
  );

  fakeram_256x128 u_reference_256x128 (
    .clk     (clk),
    .ce_in   (enable_256x128),
    .we_in   (write_256x128),
    .addr_in (address_256x128),
    .wd_in   (write_data_256x128),
    .rd_out  (reference_256x128)
  );

  logic        enable_256x64 = 1'b0;
  logic        write_256x64 = 1'b0;
  logic [7:0]  address_256x64 = '0;
  logic [63:0] write_data_256x64 = '0;
  logic [63:0] read_data_256x64;
  logic [63:0] reference_256x64;

  cde_sram_256x64 u_sram_256x64 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (enable_256x64),
    .write      (write_256x64),
    .address    (address_256x64),
    .write_data (write_data_256x64),
    .read_data  (read_data_256x64)
  );

  fakeram_256x64 u_reference_256x64 (
    .clk     (clk),
    .ce_in   (enable_256x64),
    .we_in   (write_256x64),
    .addr_in (address_256x64),
    .wd_in   (write_data_256x64),
    .rd_out  (reference_256x64)
  );

  logic         enable_64x256 = 1'b0;
  logic         write_64x256 = 1'b0;
  logic [5:0]   address_64x256 = '0;
  logic [255:0] write_data_64x256 = '0;
  logic [255:0] read_data_64x256;
  logic [255:0] reference_64x256;

  cde_sram_64x256 u_sram_64x256 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (enable_64x256),
    .write      (write_64x256),
    .address    (address_64x256),
    .write_data (write_data_64x256),
    .read_data  (read_data_64x256)
  );

  fakeram7_64x256 u_reference_64x256 (
    .clk     (clk),
    .ce_in   (enable_64x256),
    .we_in   (write_64x256),
    .addr_in (address_64x256),
    .wd_in   (write_data_64x256),
    .rd_out  (reference_64x256)
  );

  // REGISTER FILES
  // These have no clock gate of their own, so only their outputs are compared.
  logic        write_enable_128x64 = 1'b0;
  logic [6:0]  write_address_128x64 = '0;
  logic [63:0] write_data_128x64 = '0;
  logic        read_enable_128x64 = 1'b0;
  logic [6:0]  read_address_128x64 = '0;
  logic [63:0] read_data_128x64;
  logic [63:0] reference_128x64;

  cde_rf_128x64 u_rf_128x64 (
    .clk           (clk),
    .write_enable  (write_enable_128x64),
    .write_address (write_address_128x64),
    .write_data    (write_data_128x64),
    .read_enable   (read_enable_128x64),
    .read_address  (read_address_128x64),
    .read_data     (read_data_128x64)
  );

  fakeregfile_128x64 u_reference_128x64 (
    .wclk      (clk),
    .wen_in    (write_enable_128x64),
    .waddr_in  (write_address_128x64),
    .wdata_in  (write_data_128x64),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable_128x64),
    .raddr_in  (read_address_128x64),
    .rdata_out (reference_128x64)
  );

  logic        write_enable_64x64 = 1'b0;
  logic [5:0]  write_address_64x64 = '0;
  logic [63:0] write_data_64x64 = '0;
  logic        read_enable_64x64 = 1'b0;
  logic [5:0]  read_address_64x64 = '0;
  logic [63:0] read_data_64x64;
  logic [63:0] reference_64x64;

  cde_rf_64x64 u_rf_64x64 (
    .clk           (clk),
    .write_enable  (write_enable_64x64),
    .write_address (write_address_64x64),
    .write_data    (write_data_64x64),
    .read_enable   (read_enable_64x64),
    .read_address  (read_address_64x64),
    .read_data     (read_data_64x64)
  );

  fakeregfile_64x64 u_reference_64x64 (
    .wclk      (clk),
    .wen_in    (write_enable_64x64),
    .waddr_in  (write_address_64x64),
    .wdata_in  (write_data_64x64),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable_64x64),
    .raddr_in  (read_address_64x64),
    .rdata_out (reference_64x64)
  );

  // ERRORS
  // The first ten of each kind are printed.
  int output_errors = 0;
  int clock_errors [3] = '{0, 0, 0};

  task automatic output_fail(input string message);
    output_errors++;
    if (output_errors <= 10) begin
      $error("%.3f ns: %s", $realtime, message);
    end
  endtask

  task automatic clock_fail(input int rule, input string message);
    clock_errors[rule]++;
    if (clock_errors[rule] <= 10) begin
      $error("%.3f ns: %s", $realtime, message);
    end
  endtask

  // MACRO CLOCKS
  // No port shows a macro's clock, so the bench counts the rising edges on
  // the macro's own clock pin inside each wrapper.
  int edges_256x128 = 0;
  int edges_256x64 = 0;
  int edges_64x256 = 0;

  always @(posedge u_sram_256x128.u_macro.clk) begin
    edges_256x128++;
  end

  always @(posedge u_sram_256x64.u_macro.clk) begin
    edges_256x64++;
  end

  always @(posedge u_sram_64x256.u_macro.clk) begin
    edges_64x256++;
  end

  // The macro clock must rise on exactly the clk edges that take an access,
  // and on every edge in test mode. The edges are counted over one cycle from
  // a falling edge, and access and test are the values driven at that edge.
  task automatic check_clock(input string name, input int edges, input logic access, input logic test);
    if (!test && !access && edges != 0) begin
      clock_fail(0, $sformatf("%s: macro clock rose on a cycle without an access outside test mode", name));
    end else if (test && edges != 1) begin
      clock_fail(1, $sformatf("%s: macro clock stopped in test mode, %0d edges", name, edges));
    end else if (access && edges != 1) begin
      clock_fail(2, $sformatf("%s: macro clock did not rise on an access", name));
    end
  endtask

  // OUTPUTS
  // Read data is compared at the falling edge, half a cycle after it changes
  // and before the consumer samples it.
  int compared = 0;
  int idle_cycles = 0;
  int test_cycles = 0;

  task automatic compare_outputs();
    if (read_data_256x128 !== reference_256x128) begin
      output_fail($sformatf("256x128: read %h, macro alone %h", read_data_256x128, reference_256x128));
    end
    if (read_data_256x64 !== reference_256x64) begin
      output_fail($sformatf("256x64: read %h, macro alone %h", read_data_256x64, reference_256x64));
    end
    if (read_data_64x256 !== reference_64x256) begin
      output_fail($sformatf("64x256: read %h, macro alone %h", read_data_64x256, reference_64x256));
    end
    if (read_data_128x64 !== reference_128x64) begin
      output_fail($sformatf("128x64: read %h, macro alone %h", read_data_128x64, reference_128x64));
    end
    if (read_data_64x64 !== reference_64x64) begin
      output_fail($sformatf("64x64: read %h, macro alone %h", read_data_64x64, reference_64x64));
    end
    compared++;
  endtask

  // TRAFFIC
  // Inputs change at the falling edge, while the gate's latch is open, so
  // the edge that follows is the first to see them.
  function automatic logic [127:0] random_128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic drive_random();
    enable_256x128 = ($urandom_range(0, 3) == 0);
    write_256x128 = 1'($urandom_range(0, 1));
    address_256x128 = 8'($urandom);
    write_data_256x128 = random_128();

    enable_256x64 = ($urandom_range(0, 3) == 0);
    write_256x64 = 1'($urandom_range(0, 1));
    address_256x64 = 8'($urandom);
    write_data_256x64 = 64'(random_128());

    enable_64x256 = ($urandom_range(0, 3) == 0);
    write_64x256 = 1'($urandom_range(0, 1));
    address_64x256 = 6'($urandom);
    write_data_64x256 = {random_128(), random_128()};

    write_enable_128x64 = 1'($urandom_range(0, 1));
    write_address_128x64 = 7'($urandom);
    write_data_128x64 = 64'(random_128());
    read_enable_128x64 = 1'($urandom_range(0, 1));
    read_address_128x64 = 7'($urandom);

    write_enable_64x64 = 1'($urandom_range(0, 1));
    write_address_64x64 = 6'($urandom);
    write_data_64x64 = 64'(random_128());
    read_enable_64x64 = 1'($urandom_range(0, 1));
    read_address_64x64 = 6'($urandom);
  endtask

  // Every row is written first, so that no compare rests on a model's start value.
  task automatic drive_fill(input int row);
    enable_256x128 = 1'b1;
    write_256x128 = 1'b1;
    address_256x128 = 8'(row);
    write_data_256x128 = random_128();

    enable_256x64 = 1'b1;
    write_256x64 = 1'b1;
    address_256x64 = 8'(row);
    write_data_256x64 = 64'(random_128());

    enable_64x256 = (row < 64);
    write_64x256 = 1'b1;
    address_64x256 = 6'(row);
    write_data_64x256 = {random_128(), random_128()};

    write_enable_128x64 = (row < 128);
    write_address_128x64 = 7'(row);
    write_data_128x64 = 64'(random_128());
    read_enable_128x64 = 1'b0;

    write_enable_64x64 = (row < 64);
    write_address_64x64 = 6'(row);
    write_data_64x64 = 64'(random_128());
    read_enable_64x64 = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    int seen_256x128;
    int seen_256x64;
    int seen_64x256;
    logic access_256x128;
    logic access_256x64;
    logic access_64x256;
    logic test_driven;

    @(negedge clk);
    for (int cycle = 0; cycle < 256 + CYCLES; cycle++) begin
      if (cycle < 256) begin
        drive_fill(cycle);
      end else begin
        test_mode = (cycle >= 256 + TEST_FROM) && (cycle < 256 + TEST_TO);
        drive_random();
      end

      seen_256x128 = edges_256x128;
      seen_256x64 = edges_256x64;
      seen_64x256 = edges_64x256;
      access_256x128 = enable_256x128;
      access_256x64 = enable_256x64;
      access_64x256 = enable_64x256;
      test_driven = test_mode;

      @(negedge clk);
      check_clock("256x128", edges_256x128 - seen_256x128, access_256x128, test_driven);
      check_clock("256x64", edges_256x64 - seen_256x64, access_256x64, test_driven);
      check_clock("64x256", edges_64x256 - seen_64x256, access_64x256, test_driven);
      if (test_driven) begin
        test_cycles++;
      end else if (!access_256x128 && !access_256x64 && !access_64x256) begin
        idle_cycles++;
      end
      compare_outputs();
    end

    $display("memory bench: %0d cycles compared, %0d with every single-port macro idle outside test mode, %0d in test mode",
             compared, idle_cycles, test_cycles);
    $display("macro clock edges: 256x128 %0d, 256x64 %0d, 64x256 %0d", edges_256x128, edges_256x64, edges_64x256);
    $display("%0d idle edges, %0d stops in test mode, %0d missing access edges, %0d output mismatches",
             clock_errors[0], clock_errors[1], clock_errors[2], output_errors);
    if (output_errors == 0 && clock_errors.sum() == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL memory");
      $fatal(1, "memory bench failed");
    end
  end

  initial begin
    #1ms;
    $display("BENCH FAIL memory: timed out");
    $fatal(1, "memory bench timed out");
  end

endmodule
