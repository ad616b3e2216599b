// Single-port 256x128 SRAM behind one wrapper.
module cde_sram_256x128 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // MEMORY CLOCK
  // The macro's clock pin takes its access energy on every edge, enabled or not, so its clock runs only
  // in cycles that access it.
  logic memory_clk;

  cde_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .rst_n       (1'b1),
    .gated_clk   (memory_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (memory_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
