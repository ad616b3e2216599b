// Optional multiplication of both polarizations by -j, saturating the negated real parts.
module cde_fft_rotate (
  input  logic        enable,
  input  logic [63:0] in_data,
  output logic [63:0] out_data
);

  for (genvar polarization = 0; polarization < 2; polarization++) begin : g_polarization
    logic signed [15:0] real_part;
    logic signed [15:0] imaginary_part;
    logic signed [15:0] negated;

    assign real_part = in_data[32 * polarization + 16 +: 16];
    assign imaginary_part = in_data[32 * polarization +: 16];
    assign negated = (real_part == 16'sh8000) ? 16'sh7fff : -real_part;

    assign out_data[32 * polarization + 16 +: 16] = enable ? imaginary_part : real_part;
    assign out_data[32 * polarization +: 16] = enable ? negated : imaginary_part;
  end

endmodule
