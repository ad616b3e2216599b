// Rounding right shift of one 16-bit part and saturation to 8 bits.
module cde_fill_requantize (
  input  logic [3:0]  shift,
  input  logic [15:0] value,
  output logic [7:0]  result
);

  // ROUND
  logic signed [16:0] half;
  logic signed [16:0] biased;
  logic signed [16:0] shifted;

  assign half = (shift == 4'd0) ? 17'sd0 : 17'sd1 <<< (shift - 4'd1);
  assign biased = $signed({value[15], value}) + half;
  assign shifted = biased >>> shift;

  // SATURATE
  always_comb begin
    if (shifted > 17'sd127) begin
      result = 8'h7f;
    end else if (shifted < -17'sd128) begin
      result = 8'h80;
    end else begin
      result = shifted[7:0];
    end
  end

endmodule
