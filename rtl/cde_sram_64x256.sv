// Single-port 64x256 SRAM behind one wrapper.
module cde_sram_64x256 (
  input  logic clk,
  input  logic test_mode,
  input  logic enable,
  input  logic write,
  input  logic [5:0]  address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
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

  fakeram7_64x256 u_macro (
    .clk     (memory_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
