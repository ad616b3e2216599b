// Overlap discard, requantization, symbol packing and the fill bus to the lanes.
module cde_fill (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_start,
  input  logic [3:0]  cfg_shift,

  // ENGINE OUTPUT
  input  logic        out_valid,
  input  logic        out_inverse,
  input  logic [7:0]  out_index,
  input  logic [63:0] out_data,

  // FILL BUS
  output logic [3:0]  fill_valid,
  output logic        fill_half,
  output logic [7:0]  fill_addr,
  output logic [63:0] fill_data,
  output logic        fill_last        // pulse with the write of symbol 255
);

  // ENGINE SIDE REGISTER
  logic        take_valid;
  logic [7:0]  take_index;
  logic [63:0] take_data;
  logic        data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= out_valid & out_inverse;
    end
  end

  // The data stages only run while inverse-pass outputs arrive.
  cde_clock_gate u_data_gate (
    .clk         (clk),
    .enable      ((out_valid & out_inverse) | take_valid),
    .test_enable (test_mode),
    .rst_n       (rst_n),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    take_index <= out_index;
    take_data <= out_data;
  end

  // BLOCK AND HYPOTHESIS COUNT
  logic [1:0] take_block;
  logic [4:0] take_hypothesis;

  always_ff @(posedge clk) begin
    if (!rst_n || scan_start) begin
      take_block <= '0;
      take_hypothesis <= '0;
    end else if (take_valid && take_index == 8'd255) begin
      take_block <= take_block + 2'd1;
      if (take_block == 2'd3) begin
        take_hypothesis <= take_hypothesis + 5'd1;
      end
    end
  end

  // REQUANTIZATION
  // Outputs 64 to 191 are kept. The shift is static during a scan, so each part
  // takes its own registered copy, which keeps the register block and a wide
  // fan-out out of the rounding path.
  logic        keep;
  logic [3:0]  shift [4];
  logic [31:0] sample;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      shift[p] <= cfg_shift;
    end
  end

  assign keep = take_valid & (take_index[7] ^ take_index[6]);

  cde_fill_requantize u_x_real (.shift(shift[3]), .value(take_data[63:48]), .result(sample[31:24]));
  cde_fill_requantize u_x_imag (.shift(shift[2]), .value(take_data[47:32]), .result(sample[23:16]));
  cde_fill_requantize u_y_real (.shift(shift[1]), .value(take_data[31:16]), .result(sample[15:8]));
  cde_fill_requantize u_y_imag (.shift(shift[0]), .value(take_data[15:0]),  .result(sample[7:0]));

  logic        sample_valid;
  logic        sample_odd;
  logic [7:0]  sample_symbol;
  logic [1:0]  sample_lane;
  logic        sample_half;
  logic [31:0] sample_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= keep;
    end
  end

  always_ff @(posedge data_clk) begin
    sample_odd <= take_index[0];
    sample_symbol <= {take_block, take_index[7], take_index[5:1]};
    sample_lane <= take_hypothesis[1:0];
    sample_half <= take_hypothesis[2];
    sample_data <= sample;
  end

  // SYMBOL PACKING
  logic [31:0] even_sample;

  always_ff @(posedge clk) begin
    if (sample_valid && !sample_odd) begin
      even_sample <= sample_data;
    end
  end

  // FILL OUTPUT
  logic symbol_ready;

  assign symbol_ready = sample_valid & sample_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
      fill_last <= 1'b0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        fill_valid[l] <= symbol_ready & (sample_lane == l[1:0]);
      end
      fill_last <= symbol_ready & (sample_symbol == 8'd255);
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_ready) begin
      fill_half <= sample_half;
      fill_addr <= sample_symbol;
      fill_data <= {sample_data, even_sample};
    end
  end

endmodule
