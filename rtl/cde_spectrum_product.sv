// Complex product of one spectrum bin and a trial response, rounded by 14 bits.
module cde_spectrum_product (
  input  logic        clk,
  input  logic [31:0] bin,        // real 31:16, imaginary 15:0
  input  logic [31:0] response,   // real 31:16, imaginary 15:0, 14 fraction bits
  output logic [31:0] product     // three cycles later
);

  // OPERANDS
  // Three products give the complex product exactly. The response real part times
  // the bin sum is shared, the bin real part times the response difference adds to
  // it for the imaginary part, and the bin imaginary part times the response sum
  // is taken from it for the real part.
  logic signed [15:0] bin_real;
  logic signed [15:0] bin_imag;
  logic signed [15:0] response_real;
  logic signed [15:0] response_imag;

  assign bin_real = bin[31:16];
  assign bin_imag = bin[15:0];
  assign response_real = response[31:16];
  assign response_imag = response[15:0];

  logic signed [15:0] shared_factor;
  logic signed [16:0] bin_sum;
  logic signed [15:0] real_factor;
  logic signed [16:0] response_difference;
  logic signed [15:0] imag_factor;
  logic signed [16:0] response_sum;

  always_ff @(posedge clk) begin
    shared_factor <= response_real;
    bin_sum <= 17'(bin_real) + 17'(bin_imag);
    real_factor <= bin_real;
    response_difference <= 17'(response_imag) - 17'(response_real);
    imag_factor <= bin_imag;
    response_sum <= 17'(response_real) + 17'(response_imag);
  end

  // PARTIAL PRODUCTS
  // Each product is split at bit 8 of its sum operand into a signed upper and an
  // unsigned lower part, which the next stage adds.
  logic signed [24:0] shared_high;
  logic signed [24:0] shared_low;
  logic signed [24:0] real_high;
  logic signed [24:0] real_low;
  logic signed [24:0] imag_high;
  logic signed [24:0] imag_low;

  always_ff @(posedge clk) begin
    shared_high <= shared_factor * $signed(bin_sum[16:8]);
    shared_low <= shared_factor * $signed({1'b0, bin_sum[7:0]});
    real_high <= real_factor * $signed(response_difference[16:8]);
    real_low <= real_factor * $signed({1'b0, response_difference[7:0]});
    imag_high <= imag_factor * $signed(response_sum[16:8]);
    imag_low <= imag_factor * $signed({1'b0, response_sum[7:0]});
  end

  // SUM, ROUND AND SATURATE
  logic signed [33:0] sum_real;   // bits 13:0 fall away in the rounding
  logic signed [33:0] sum_imag;
  logic signed [19:0] rounded_real;
  logic signed [19:0] rounded_imag;

  assign sum_real = (34'(shared_high) <<< 8) - (34'(imag_high) <<< 8)
                  + 34'(shared_low) - 34'(imag_low) + 34'sd8192;
  assign sum_imag = (34'(shared_high) <<< 8) + (34'(real_high) <<< 8)
                  + 34'(shared_low) + 34'(real_low) + 34'sd8192;
  assign rounded_real = sum_real[33:14];
  assign rounded_imag = sum_imag[33:14];

  always_ff @(posedge clk) begin
    product[31:16] <= saturate(rounded_real);
    product[15:0] <= saturate(rounded_imag);
  end

  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7fff;
    end else if (value < -20'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endmodule
