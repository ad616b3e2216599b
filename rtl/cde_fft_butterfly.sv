// Saturating radix-2 butterfly on both polarizations of an engine word.
module cde_fft_butterfly (
  input  logic [63:0] upper,
  input  logic [63:0] lower,
  input  logic        halve,       // sat16(rnd(., 1)) instead of sat16(.)
  output logic [63:0] sum,
  output logic [63:0] difference
);

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  for (genvar part = 0; part < 4; part++) begin : g_part
    logic signed [15:0] u;
    logic signed [15:0] v;
    logic signed [17:0] total;
    logic signed [17:0] delta;
    logic signed [17:0] total_scaled;
    logic signed [17:0] delta_scaled;

    assign u = upper[16 * part +: 16];
    assign v = lower[16 * part +: 16];

    // The rounding one of the halving enters the adders as a carry.
    assign total = 18'(u) + 18'(v) + 18'(halve);
    assign delta = 18'(u) - 18'(v) + 18'(halve);

    // HALVING
    assign total_scaled = halve ? total >>> 1 : total;
    assign delta_scaled = halve ? delta >>> 1 : delta;

    assign sum[16 * part +: 16] = saturate(total_scaled);
    assign difference[16 * part +: 16] = saturate(delta_scaled);
  end

endmodule
