// Radix-2 delay-feedback stage with a flip-flop delay line.
module cde_fft_stage #(
  parameter int STAGE   = 0,     // span of 2^STAGE words
  parameter bit ROTATE  = 1'b0,  // -j where position bits STAGE and STAGE+1 are both set
  parameter int LATENCY = 0      // cycles from the in_frame word to this stage's input
) (
  input  logic        clk,
  input  logic [7:0]  frame_position,
  input  logic [63:0] in_data,
  output logic [63:0] out_data
);

  localparam int SPAN = 1 << STAGE;

  // FRAME POSITION
  logic [7:0] position;

  assign position = frame_position - 8'(LATENCY);

  // DELAY LINE
  // Alternate words are held inverted, so that the inverting output of each flip-flop drives the
  // next one directly and the line needs no inverters. The last word is held true.
  logic [63:0] delay_line [SPAN];
  logic [63:0] feed;
  logic [63:0] delayed;

  assign delayed = delay_line[SPAN - 1];

  always_ff @(posedge clk) begin
    delay_line[0] <= (SPAN % 2 == 0) ? ~feed : feed;
    for (int index = 1; index < SPAN; index++) begin
      delay_line[index] <= ~delay_line[index - 1];
    end
  end

  // BUTTERFLY
  logic [63:0] sum;
  logic [63:0] difference;

  cde_fft_butterfly u_butterfly (
    .upper      (delayed),
    .lower      (in_data),
    .halve      (1'b0),
    .sum        (sum),
    .difference (difference)
  );

  assign feed = position[STAGE] ? difference : in_data;

  // OUTPUT
  logic [63:0] passed;

  // The delayed word leaves at position - SPAN, whose bit STAGE+1 is the inverse of the input's.
  if (ROTATE) begin : g_rotate
    logic rotate;

    assign rotate = !position[STAGE] && !position[STAGE + 1];

    cde_fft_rotate u_rotate (
      .enable   (rotate),
      .in_data  (delayed),
      .out_data (passed)
    );
  end else begin : g_pass
    assign passed = delayed;
  end

  always_ff @(posedge clk) begin
    out_data <= position[STAGE] ? sum : passed;
  end

endmodule
