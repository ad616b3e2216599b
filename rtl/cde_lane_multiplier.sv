// Complex 16 x 8 multiplier with one pipeline stage.
module cde_lane_multiplier (
  input  logic               clk,
  input  logic signed [15:0] a_real,
  input  logic signed [15:0] a_imag,
  input  logic signed [7:0]  b_real,
  input  logic signed [7:0]  b_imag,
  input  logic               conjugate,     // second stage forms a * conj(b)
  output logic signed [24:0] product_real,
  output logic signed [24:0] product_imag
);

  // PARTIAL PRODUCTS
  logic signed [23:0] real_real;
  logic signed [23:0] imag_imag;
  logic signed [23:0] real_imag;
  logic signed [23:0] imag_real;

  always_ff @(posedge clk) begin
    real_real <= a_real * b_real;
    imag_imag <= a_imag * b_imag;
    real_imag <= a_real * b_imag;
    imag_real <= a_imag * b_real;
  end

  // COMBINE
  always_ff @(posedge clk) begin
    if (conjugate) begin
      product_real <= real_real + imag_imag;
      product_imag <= imag_real - real_imag;
    end else begin
      product_real <= real_real - imag_imag;
      product_imag <= real_imag + imag_real;
    end
  end

endmodule
