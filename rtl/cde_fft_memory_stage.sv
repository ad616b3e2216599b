// Radix-2 delay-feedback stage whose delay is a 1R1W register file.
module cde_fft_memory_stage #(
  parameter int STAGE   = 6,     // span of 2^STAGE words, 6 or 7
  parameter bit ROTATE  = 1'b0,  // -j where position bits STAGE and STAGE+1 are both set
  parameter int LATENCY = 0      // cycles from the in_frame word to this stage's input
) (
  input  logic        clk,
  input  logic [7:0]  frame_position,
  input  logic        halve,
  input  logic [63:0] in_data,
  output logic [63:0] out_data
);

  // FRAME POSITION
  logic [7:0] position;

  assign position = frame_position - 8'(LATENCY);

  // DELAY MEMORY
  // The read leads the write by two words because the read data is one cycle late and then registered.
  logic [STAGE-1:0] write_address;
  logic [STAGE-1:0] read_address;
  logic [63:0]      feed;
  logic [63:0]      read_data;
  logic [63:0]      delayed;

  assign write_address = position[STAGE-1:0];
  assign read_address = write_address + STAGE'(2);

  if (STAGE == 6) begin : g_rf64
    cde_rf_64x64 u_memory (
      .clk           (clk),
      .write_enable  (1'b1),
      .write_address (write_address),
      .write_data    (feed),
      .read_enable   (1'b1),
      .read_address  (read_address),
      .read_data     (read_data)
    );
  end else begin : g_rf128
    cde_rf_128x64 u_memory (
      .clk           (clk),
      .write_enable  (1'b1),
      .write_address (write_address),
      .write_data    (feed),
      .read_enable   (1'b1),
      .read_address  (read_address),
      .read_data     (read_data)
    );
  end

  always_ff @(posedge clk) begin
    delayed <= read_data;
  end

  // BUTTERFLY
  logic [63:0] sum;
  logic [63:0] difference;

  cde_fft_butterfly u_butterfly (
    .upper      (delayed),
    .lower      (in_data),
    .halve      (halve),
    .sum        (sum),
    .difference (difference)
  );

  assign feed = position[STAGE] ? difference : in_data;

  // OUTPUT
  logic [63:0] passed;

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
