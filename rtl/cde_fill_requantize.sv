// Rounding right shift of one 16-bit part and saturation to 8 bits.
module cde_fill_requantize (
  input  logic [3:0]  shift,
  input  logic [15:0] value,
  output logic [7:0]  result
);

  // ROUND
  // The value is doubled before the shift, so that adding one and dropping the
  // last bit rounds half up for every shift, zero included. Saturation is decided
  // on the shifted value, beside the increment rather than after it.
  logic signed [16:0] doubled;
  logic signed [16:0] shifted;
  logic [8:0]         rounded;
  logic               above;
  logic               below;

  assign doubled = {value, 1'b0};
  assign shifted = doubled >>> shift;
  assign rounded = shifted[8:0] + 9'd1;
  assign above = (shifted >= 17'sd255);
  assign below = (shifted < -17'sd257);

  // SATURATE
  always_comb begin
    if (above) begin
      result = 8'h7f;
    end else if (below) begin
      result = 8'h80;
    end else begin
      result = rounded[8:1];
    end
  end

endmodule
