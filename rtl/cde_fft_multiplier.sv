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

  // PARTIAL SUMS
  // Each pair of digits gives a partial sum of the real and of the imaginary result, with
  // W = 256 * pair2 + 16 * pair1 + pair0. A partial sum adds two rows for each operand, and a
  // negative row also adds one at its lowest bit. The imaginary coefficient is subtracted in the
  // real result by inverting the sign of its digits.
  logic signed [20:0] real_pair [3];
  logic signed [20:0] imaginary_pair [3];

  for (genvar pair = 0; pair < 3; pair++) begin : g_pair
    logic signed [20:0] real_by_real [2];
    logic signed [20:0] imaginary_by_imaginary [2];
    logic signed [20:0] real_by_imaginary [2];
    logic signed [20:0] imaginary_by_real [2];
    logic [20:0]        carry_real [2];
    logic [20:0]        carry_imaginary [2];

    for (genvar index = 0; index < 2; index++) begin : g_digit
      localparam int DIGIT = 2 * pair + index;

      logic [1:0] size_real;
      logic [1:0] size_imaginary;
      logic       negative_real;
      logic       negative_imaginary;

      assign size_real = real_digits[3 * DIGIT +: 2];
      assign size_imaginary = imaginary_digits[3 * DIGIT +: 2];
      assign negative_real = real_digits[3 * DIGIT + 2];
      assign negative_imaginary = imaginary_digits[3 * DIGIT + 2];

      assign real_by_real[index] = 21'(row(value_real, size_real, negative_real)) <<< (2 * index);
      assign imaginary_by_imaginary[index] = 21'(row(value_imaginary, size_imaginary, !negative_imaginary)) <<< (2 * index);
      assign real_by_imaginary[index] = 21'(row(value_real, size_imaginary, negative_imaginary)) <<< (2 * index);
      assign imaginary_by_real[index] = 21'(row(value_imaginary, size_real, negative_real)) <<< (2 * index);

      assign carry_real[0][2 * index] = negative_real;
      assign carry_real[1][2 * index] = !negative_imaginary;
      assign carry_imaginary[0][2 * index] = negative_imaginary;
      assign carry_imaginary[1][2 * index] = negative_real;
      assign carry_real[0][2 * index + 1] = 1'b0;
      assign carry_real[1][2 * index + 1] = 1'b0;
      assign carry_imaginary[0][2 * index + 1] = 1'b0;
      assign carry_imaginary[1][2 * index + 1] = 1'b0;
    end

    assign carry_real[0][20:4] = '0;
    assign carry_real[1][20:4] = '0;
    assign carry_imaginary[0][20:4] = '0;
    assign carry_imaginary[1][20:4] = '0;

    assign real_pair[pair] = real_by_real[0] + real_by_real[1]
                           + imaginary_by_imaginary[0] + imaginary_by_imaginary[1]
                           + carry_real[0] + carry_real[1];
    assign imaginary_pair[pair] = real_by_imaginary[0] + real_by_imaginary[1]
                                + imaginary_by_real[0] + imaginary_by_real[1]
                                + carry_imaginary[0] + carry_imaginary[1];
  end

  // The low four bits of the lowest partial sum can carry nothing into bit 10, so they are not kept.
  logic signed [20:0] real_high;
  logic signed [20:0] real_middle;
  logic signed [16:0] real_low;
  logic signed [20:0] imaginary_high;
  logic signed [20:0] imaginary_middle;
  logic signed [16:0] imaginary_low;

  always_ff @(posedge clk) begin
    real_high <= real_pair[2];
    real_middle <= real_pair[1];
    real_low <= real_pair[0][20:4];
    imaginary_high <= imaginary_pair[2];
    imaginary_middle <= imaginary_pair[1];
    imaginary_low <= imaginary_pair[0][20:4];
  end

  // SUM, ROUNDING AND SATURATION
  logic signed [25:0] real_sum;
  logic signed [25:0] imaginary_sum;

  assign real_sum = (26'(real_high) <<< 4) + 26'(real_middle) + 26'(real_low) + 26'sd32;
  assign imaginary_sum = (26'(imaginary_high) <<< 4) + 26'(imaginary_middle) + 26'(imaginary_low) + 26'sd32;

  always_ff @(posedge clk) begin
    product[31:16] <= saturate(real_sum[25:6]);
    product[15:0] <= saturate(imaginary_sum[25:6]);
  end

endmodule
