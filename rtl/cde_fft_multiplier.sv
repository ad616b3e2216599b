// Complex product by a twiddle factor, rounded by 10 bits and saturated to 16.
module cde_fft_multiplier (
  input  logic               clk,
  input  logic [31:0]        value,                 // real 31:16, imaginary 15:0
  input  logic signed [11:0] coefficient_real,
  input  logic signed [11:0] coefficient_imaginary,
  output logic [31:0]        product
);

  function automatic logic [15:0] saturate(input logic signed [17:0] rounded);
    if (rounded > 18'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -18'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  logic signed [15:0] value_real;
  logic signed [15:0] value_imaginary;

  assign value_real = value[31:16];
  assign value_imaginary = value[15:0];

  // PRODUCTS AND ROUNDING
  logic signed [27:0] real_full;
  logic signed [27:0] imaginary_full;
  logic signed [17:0] real_rounded;
  logic signed [17:0] imaginary_rounded;

  assign real_full = value_real * coefficient_real - value_imaginary * coefficient_imaginary + 28'sd512;
  assign imaginary_full = value_real * coefficient_imaginary + value_imaginary * coefficient_real + 28'sd512;

  always_ff @(posedge clk) begin
    real_rounded <= real_full[27:10];
    imaginary_rounded <= imaginary_full[27:10];
  end

  // SATURATION
  assign product[31:16] = saturate(real_rounded);
  assign product[15:0] = saturate(imaginary_rounded);

endmodule
