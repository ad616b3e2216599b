// Rounding right shift of one 16-bit part and saturation to 8 bits.
module cde_fill_requantize (
  input  logic [3:0]  shift,
  input  logic [15:0] value,
  output logic [7:0]  result
);

  // ROUND
  // The value is doubled before the shift, so that adding one and dropping the
  // last bit rounds half up for every shift, zero included.
  logic signed [16:0] doubled;
  logic signed [16:0] shifted;
  logic signed [16:0] rounded;

  assign doubled = {value, 1'b0};
  assign shifted = doubled >>> shift;
  assign rounded = (shifted + 17'sd1) >>> 1;

  // SATURATE
  always_comb begin
    if (rounded > 17'sd127) begin
      result = 8'h7f;
    end else if (rounded < -17'sd128) begin
      result = 8'h80;
    end else begin
      result = rounded[7:0];
    end
  end

endmodule
