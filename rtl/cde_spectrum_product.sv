// Complex product of one spectrum bin and a trial response, rounded by 14 bits.
module cde_spectrum_product (
  input  logic        clk,
  input  logic [31:0] bin,        // real 31:16, imaginary 15:0
  input  logic [31:0] response,   // real 31:16, imaginary 15:0, 14 fraction bits
  output logic [31:0] product     // two cycles later
);

  // PARTIAL PRODUCTS
  logic signed [15:0] bin_real;
  logic signed [15:0] bin_imag;
  logic signed [15:0] response_real;
  logic signed [15:0] response_imag;
  logic signed [31:0] real_real;
  logic signed [31:0] imag_imag;
  logic signed [31:0] real_imag;
  logic signed [31:0] imag_real;

  assign bin_real = bin[31:16];
  assign bin_imag = bin[15:0];
  assign response_real = response[31:16];
  assign response_imag = response[15:0];

  always_ff @(posedge clk) begin
    real_real <= bin_real * response_real;
    imag_imag <= bin_imag * response_imag;
    real_imag <= bin_real * response_imag;
    imag_real <= bin_imag * response_real;
  end

  // SUM, ROUND AND SATURATE
  logic signed [32:0] sum_real;   // bits 13:0 fall away in the rounding
  logic signed [32:0] sum_imag;
  logic signed [18:0] rounded_real;
  logic signed [18:0] rounded_imag;

  assign sum_real = 33'(real_real) - 33'(imag_imag) + 33'sd8192;
  assign sum_imag = 33'(real_imag) + 33'(imag_real) + 33'sd8192;
  assign rounded_real = sum_real[32:14];
  assign rounded_imag = sum_imag[32:14];

  always_ff @(posedge clk) begin
    product[31:16] <= saturate(rounded_real);
    product[15:0] <= saturate(rounded_imag);
  end

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endmodule
