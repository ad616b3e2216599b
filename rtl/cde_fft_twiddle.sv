// Twiddle rotation ahead of an even stage, for both polarizations.
module cde_fft_twiddle #(
  parameter int         PAIR  = 1,   // rotates ahead of stage 2 * PAIR
  parameter logic [7:0] START = '0   // input position in the first cycle after reset
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] in_data,
  output logic [63:0] out_data
);

  localparam int GROUP_BITS = 2 * PAIR;

  // EXPONENT OF THE NEXT WORD
  logic [7:0] next_position;
  logic [5:0] offset;
  logic [1:0] quarter;
  logic [1:0] swapped;
  logic [7:0] product;
  logic [7:0] exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_position <= START + 8'd1;
    end else begin
      next_position <= next_position + 8'd1;
    end
  end

  assign offset = 6'(next_position[GROUP_BITS-1:0]);
  assign quarter = next_position[GROUP_BITS +: 2];
  assign swapped = {quarter[0], quarter[1]};
  assign product = offset * swapped;
  assign exponent = product << (6 - GROUP_BITS);

  // COEFFICIENT
  logic signed [11:0] table_real;
  logic signed [11:0] table_imaginary;
  logic signed [11:0] coefficient_real;
  logic signed [11:0] coefficient_imaginary;

  cde_fft_twiddle_rom u_rom (
    .exponent       (exponent),
    .real_part      (table_real),
    .imaginary_part (table_imaginary)
  );

  always_ff @(posedge clk) begin
    coefficient_real <= table_real;
    coefficient_imaginary <= table_imaginary;
  end

  // PRODUCTS
  cde_fft_multiplier u_multiplier_x (
    .clk                   (clk),
    .value                 (in_data[63:32]),
    .coefficient_real      (coefficient_real),
    .coefficient_imaginary (coefficient_imaginary),
    .product               (out_data[63:32])
  );

  cde_fft_multiplier u_multiplier_y (
    .clk                   (clk),
    .value                 (in_data[31:0]),
    .coefficient_real      (coefficient_real),
    .coefficient_imaginary (coefficient_imaginary),
    .product               (out_data[31:0])
  );

endmodule
