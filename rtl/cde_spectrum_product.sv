// Complex product of one spectrum bin and a trial response, rounded by 14 bits.
module cde_spectrum_product (
  input  logic        clk,
  input  logic [31:0] bin,        // real 31:16, imaginary 15:0
  input  logic [31:0] response,   // real 31:16, imaginary 15:0, 14 fraction bits
  output logic [31:0] product     // three cycles later
);

  // OPERANDS
  logic signed [15:0] bin_real;
  logic signed [15:0] bin_imag;
  logic signed [15:0] response_real;
  logic signed [15:0] response_imag;

  always_ff @(posedge clk) begin
    bin_real <= bin[31:16];
    bin_imag <= bin[15:0];
    response_real <= response[31:16];
    response_imag <= response[15:0];
  end

  // PARTIAL PRODUCTS
  // Each 16 x 16 product is split at bit 8 of the response into a signed upper
  // and an unsigned lower 16 x 8 product, which the next stage adds.
  logic signed [23:0] real_real_high;
  logic signed [23:0] imag_imag_high;
  logic signed [23:0] real_imag_high;
  logic signed [23:0] imag_real_high;
  logic signed [24:0] real_real_low;
  logic signed [24:0] imag_imag_low;
  logic signed [24:0] real_imag_low;
  logic signed [24:0] imag_real_low;

  always_ff @(posedge clk) begin
    real_real_high <= bin_real * $signed(response_real[15:8]);
    imag_imag_high <= bin_imag * $signed(response_imag[15:8]);
    real_imag_high <= bin_real * $signed(response_imag[15:8]);
    imag_real_high <= bin_imag * $signed(response_real[15:8]);
    real_real_low <= bin_real * $signed({1'b0, response_real[7:0]});
    imag_imag_low <= bin_imag * $signed({1'b0, response_imag[7:0]});
    real_imag_low <= bin_real * $signed({1'b0, response_imag[7:0]});
    imag_real_low <= bin_imag * $signed({1'b0, response_real[7:0]});
  end

  // SUM, ROUND AND SATURATE
  logic signed [32:0] sum_real;   // bits 13:0 fall away in the rounding
  logic signed [32:0] sum_imag;
  logic signed [18:0] rounded_real;
  logic signed [18:0] rounded_imag;

  assign sum_real = (33'(real_real_high) <<< 8) - (33'(imag_imag_high) <<< 8)
                  + 33'(real_real_low) - 33'(imag_imag_low) + 33'sd8192;
  assign sum_imag = (33'(real_imag_high) <<< 8) + (33'(imag_real_high) <<< 8)
                  + 33'(real_imag_low) + 33'(imag_real_low) + 33'sd8192;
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
