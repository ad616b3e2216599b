// Complex 16 x 8 multiplier with one pipeline stage.
module cde_lane_multiplier (
  input  logic               clk,
  input  logic signed [15:0] a_real,
  input  logic signed [15:0] a_imag,
  input  logic signed [7:0]  b_real,
  input  logic signed [7:0]  b_imag,
  input  logic               gradient,      // second stage forms (a * conj(b)) >>> shift
  input  logic [4:0]         shift,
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
  logic signed [24:0] filter_real;
  logic signed [24:0] filter_imag;
  logic signed [24:0] gradient_real;
  logic signed [24:0] gradient_imag;

  assign filter_real = 25'(real_real) - 25'(imag_imag);
  assign filter_imag = 25'(real_imag) + 25'(imag_real);
  assign gradient_real = 25'(real_real) + 25'(imag_imag);
  assign gradient_imag = 25'(imag_real) - 25'(real_imag);

  always_ff @(posedge clk) begin
    if (gradient) begin
      product_real <= gradient_real >>> shift;
      product_imag <= gradient_imag >>> shift;
    end else begin
      product_real <= filter_real;
      product_imag <= filter_imag;
    end
  end

endmodule
