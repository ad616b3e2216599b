// Tap store of one lane with its write-back rows and read port.
module cde_lane_store #(
  parameter int TAPS = 5
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       write_enable,
  input  logic [2:0]                 write_row,
  input  logic [2:0]                 slot,
  input  logic [3:0][TAPS-1:0][31:0] taps,
  input  logic [6:0][31:0]           costs,
  input  logic                       read_request,
  input  logic [8:0]                 read_address,
  output logic                       read_valid,
  output logic [31:0]                read_data
);

  // WRITE-BACK ROW
  logic [255:0] row_data;

  always_comb begin
    row_data = '0;
    if (write_row[2]) begin
      for (int p = 0; p < 7; p++) begin
        row_data[32 * p +: 32] = costs[p];
      end
    end else begin
      for (int t = 0; t < TAPS; t++) begin
        row_data[32 * t +: 32] = taps[write_row[1:0]][t];
      end
    end
  end

  // READ REQUEST
  // A request that meets the write-back waits here until the last row is written.
  logic       pending;
  logic [8:0] pending_address;
  logic       issue;
  logic       issued;
  logic [2:0] issued_word;

  assign issue = pending && !write_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      issued <= 1'b0;
    end else begin
      if (read_request) begin
        pending <= 1'b1;
      end else if (issue) begin
        pending <= 1'b0;
      end
      issued <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      pending_address <= read_address;
    end
    if (issue) begin
      issued_word <= pending_address[2:0];
    end
  end

  // MACRO
  logic [5:0]   address;
  logic [255:0] macro_data;

  assign address = write_enable ? {slot, write_row} : pending_address[8:3];

  cde_sram_64x256 u_store (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (write_enable || issue),
    .write      (write_enable),
    .address    (address),
    .write_data (row_data),
    .read_data  (macro_data)
  );

  // READ DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_data <= '0;
    end else begin
      read_valid <= issued;
      if (issued) begin
        read_data <= macro_data[32 * issued_word +: 32];
      end
    end
  end

endmodule
