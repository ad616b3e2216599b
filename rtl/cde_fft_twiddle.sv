// Twiddle rotation ahead of an even stage, for both polarizations.
module cde_fft_twiddle #(
  parameter int PAIR    = 1,   // rotates ahead of stage 2 * PAIR
  parameter int LATENCY = 0    // cycles from the in_frame word to this unit's input
) (
  input  logic        clk,
  input  logic [7:0]  frame_position,
  input  logic [63:0] in_data,
  output logic [63:0] out_data
);

  localparam int GROUP_BITS = 2 * PAIR;

  // EXPONENT OF THE NEXT WORD
  logic [7:0] next_position;
  logic [5:0] offset;
  logic [1:0] quarter;
  logic [1:0] swapped;
  logic [7:0] steps;
  logic [7:0] exponent;

  assign next_position = frame_position - 8'(LATENCY - 1);

  assign offset = 6'(next_position[GROUP_BITS-1:0]);
  assign quarter = next_position[GROUP_BITS +: 2];
  assign swapped = {quarter[0], quarter[1]};
  assign steps = offset * swapped;
  assign exponent = steps << (6 - GROUP_BITS);

  // COEFFICIENT
  // The coefficient is registered as radix-4 digits, which keeps the recoding out of the products.
  function automatic logic [17:0] recode(input logic [11:0] coefficient);
    logic [12:0] bits;
    logic [2:0]  window;
    logic [17:0] digits;

    bits = {coefficient, 1'b0};
    for (int digit = 0; digit < 6; digit++) begin
      window = bits[2 * digit +: 3];
      digits[3 * digit] = window[1] ^ window[0];
      digits[3 * digit + 1] = (window == 3'b011) || (window == 3'b100);
      digits[3 * digit + 2] = window[2] && !(window[1] && window[0]);
    end
    return digits;
  endfunction

  logic [11:0] table_real;
  logic [11:0] table_imaginary;
  logic [17:0] real_digits;
  logic [17:0] imaginary_digits;

  cde_fft_twiddle_rom u_rom (
    .exponent       (exponent),
    .real_part      (table_real),
    .imaginary_part (table_imaginary)
  );

  always_ff @(posedge clk) begin
    real_digits <= recode(table_real);
    imaginary_digits <= recode(table_imaginary);
  end

  // PRODUCTS
  cde_fft_multiplier u_multiplier_x (
    .clk              (clk),
    .value            (in_data[63:32]),
    .real_digits      (real_digits),
    .imaginary_digits (imaginary_digits),
    .product          (out_data[63:32])
  );

  cde_fft_multiplier u_multiplier_y (
    .clk              (clk),
    .value            (in_data[31:0]),
    .real_digits      (real_digits),
    .imaginary_digits (imaginary_digits),
    .product          (out_data[31:0])
  );

endmodule
