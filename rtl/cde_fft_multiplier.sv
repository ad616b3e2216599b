// Complex product by a twiddle factor, rounded by 10 bits and saturated to 16.
module cde_fft_multiplier (
  input  logic        clk,
  input  logic [31:0] value,              // real 31:16, imaginary 15:0
  input  logic [17:0] real_digits,        // W.r as six radix-4 digits {negative, two, one}
  input  logic [17:0] imaginary_digits,   // W.i in the same form
  output logic [31:0] product
);

  // One partial product row: the digit's multiple of the operand, inverted when the digit is negative.
  function automatic logic signed [16:0] row(input logic signed [15:0] operand, input logic [1:0] size,
                                             input logic negative);
    logic signed [16:0] multiple;

    multiple = size[0] ? 17'(operand) : size[1] ? {operand, 1'b0} : '0;
    return multiple ^ {17{negative}};
  endfunction

  function automatic logic [15:0] saturate(input logic signed [19:0] rounded);
    if (rounded > 20'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -20'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  logic signed [15:0] value_real;
  logic signed [15:0] value_imaginary;

  assign value_real = value[31:16];
  assign value_imaginary = value[15:0];

  // HALF PRODUCTS
  // Digits 0 to 2 and 3 to 5 split each coefficient as W = 64 * high + low. A half product is the
  // sum of three rows for each operand, where a negative row also adds one at its lowest bit.
  // The imaginary coefficient is subtracted in the real part by inverting the sign of its digits.
  logic signed [22:0] real_half [2];
  logic signed [22:0] imaginary_half [2];

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic signed [22:0] real_by_real [3];
    logic signed [22:0] imaginary_by_imaginary [3];
    logic signed [22:0] real_by_imaginary [3];
    logic signed [22:0] imaginary_by_real [3];
    logic [22:0]        carry_real [2];
    logic [22:0]        carry_imaginary [2];

    for (genvar index = 0; index < 3; index++) begin : g_digit
      localparam int DIGIT = 3 * half + index;

      logic [1:0] size_real;
      logic [1:0] size_imaginary;
      logic       negative_real;
      logic       negative_imaginary;

      assign size_real = real_digits[3 * DIGIT +: 2];
      assign size_imaginary = imaginary_digits[3 * DIGIT +: 2];
      assign negative_real = real_digits[3 * DIGIT + 2];
      assign negative_imaginary = imaginary_digits[3 * DIGIT + 2];

      assign real_by_real[index] = 23'(row(value_real, size_real, negative_real)) <<< (2 * index);
      assign imaginary_by_imaginary[index] = 23'(row(value_imaginary, size_imaginary, !negative_imaginary)) <<< (2 * index);
      assign real_by_imaginary[index] = 23'(row(value_real, size_imaginary, negative_imaginary)) <<< (2 * index);
      assign imaginary_by_real[index] = 23'(row(value_imaginary, size_real, negative_real)) <<< (2 * index);

      assign carry_real[0][2 * index] = negative_real;
      assign carry_real[1][2 * index] = !negative_imaginary;
      assign carry_imaginary[0][2 * index] = negative_imaginary;
      assign carry_imaginary[1][2 * index] = negative_real;
      assign carry_real[0][2 * index + 1] = 1'b0;
      assign carry_real[1][2 * index + 1] = 1'b0;
      assign carry_imaginary[0][2 * index + 1] = 1'b0;
      assign carry_imaginary[1][2 * index + 1] = 1'b0;
    end

    assign carry_real[0][22:6] = '0;
    assign carry_real[1][22:6] = '0;
    assign carry_imaginary[0][22:6] = '0;
    assign carry_imaginary[1][22:6] = '0;

    assign real_half[half] = real_by_real[0] + real_by_real[1] + real_by_real[2]
                           + imaginary_by_imaginary[0] + imaginary_by_imaginary[1] + imaginary_by_imaginary[2]
                           + carry_real[0] + carry_real[1];
    assign imaginary_half[half] = real_by_imaginary[0] + real_by_imaginary[1] + real_by_imaginary[2]
                                + imaginary_by_real[0] + imaginary_by_real[1] + imaginary_by_real[2]
                                + carry_imaginary[0] + carry_imaginary[1];
  end

  // The low six bits of the low half can carry nothing into bit 10, so they are not kept.
  logic signed [22:0] real_high;
  logic signed [16:0] real_low;
  logic signed [22:0] imaginary_high;
  logic signed [16:0] imaginary_low;

  always_ff @(posedge clk) begin
    real_high <= real_half[1];
    real_low <= real_half[0][22:6];
    imaginary_high <= imaginary_half[1];
    imaginary_low <= imaginary_half[0][22:6];
  end

  // SUM, ROUNDING AND SATURATION
  logic signed [23:0] real_sum;
  logic signed [23:0] imaginary_sum;

  assign real_sum = 24'(real_high) + 24'(real_low) + 24'sd8;
  assign imaginary_sum = 24'(imaginary_high) + 24'(imaginary_low) + 24'sd8;

  assign product[31:16] = saturate(real_sum[23:4]);
  assign product[15:0] = saturate(imaginary_sum[23:4]);

endmodule
