// Symbol window, shared multiplier array, error path, taps and pass costs of one lane.
module cde_lane_equalizer #(
  parameter int TAPS = 5
) (
  input  logic                       clk,
  input  logic                       window_clear,
  input  logic                       window_shift,
  input  logic                       window_fill,
  input  logic [63:0]                read_data,
  input  logic                       load_filter_x,
  input  logic                       load_filter_y,
  input  logic                       load_gradient,
  input  logic                       taps_init,
  input  logic                       taps_mirror,
  input  logic                       update_x,
  input  logic                       update_y,
  input  logic                       power_add,
  input  logic                       pass_end,
  input  logic                       costs_clear,
  input  logic [2:0]                 pass,
  input  logic [3:0]                 step,
  input  logic [15:0]                radius,
  output logic [3:0][TAPS-1:0][31:0] taps,     // filter, tap, real and imaginary part
  output logic [6:0][31:0]           costs
);

  localparam int CENTER = (TAPS - 1) / 2;
  localparam int LEAD = (TAPS - 1 - CENTER) / 2;
  localparam int OFFSET = 2 * ((CENTER + 1) / 2) - CENTER;
  localparam int SAMPLES = 2 * (LEAD + 2 + (CENTER + 1) / 2);
  localparam int MULTIPLIERS = 2 * TAPS;

  function automatic logic signed [15:0] clamp16(input logic signed [31:0] value);
    if (value[31:15] == {17{value[31]}}) begin
      return value[15:0];
    end
    return value[31] ? 16'sh8000 : 16'sh7fff;
  endfunction

  function automatic logic signed [9:0] clamp10(input logic signed [31:0] value);
    if (value[31:9] == {23{value[31]}}) begin
      return value[9:0];
    end
    return value[31] ? 10'sh200 : 10'sh1ff;
  endfunction

  function automatic logic signed [15:0] negate16(input logic signed [15:0] value);
    return (value == 16'sh8000) ? 16'sh7fff : -value;
  endfunction

  // SYMBOL WINDOW
  // Sample j is lane sample 2 * (m - 1) - CENTER - OFFSET + j while symbol m is filtered,
  // so the same registers also hold the window of symbol m - 1 for its gradient.
  logic [31:0] window [SAMPLES];
  logic [31:0] window_next [SAMPLES];

  always_comb begin
    window_next = window;
    if (window_clear) begin
      for (int j = 0; j < SAMPLES; j++) begin
        window_next[j] = '0;
      end
    end else if (window_shift) begin
      for (int j = 0; j < SAMPLES - 2; j++) begin
        window_next[j] = window[j + 2];
      end
      window_next[SAMPLES - 2] = window_fill ? read_data[31:0] : '0;
      window_next[SAMPLES - 1] = window_fill ? read_data[63:32] : '0;
    end
  end

  always_ff @(posedge clk) begin
    window <= window_next;
  end

  // TAPS AND ERROR
  logic signed [15:0] tap_real [4][TAPS];     // filters XX, XY, YX, YY
  logic signed [15:0] tap_imag [4][TAPS];
  logic signed [15:0] error_real;
  logic signed [15:0] error_imag;

  // MULTIPLIER ARRAY
  // Operands are chosen a cycle ahead of the issue, so that each multiplier starts from its own registers.
  // Taps do not change between that choice and the issue, and the error is loaded as it is rounded.
  logic               gradient_issue;
  logic               gradient_stage;
  logic signed [24:0] product_real [MULTIPLIERS];
  logic signed [24:0] product_imag [MULTIPLIERS];

  always_ff @(posedge clk) begin
    gradient_issue <= load_gradient;
    gradient_stage <= gradient_issue;
  end

  for (genvar i = 0; i < MULTIPLIERS; i++) begin : g_multiplier
    localparam int T = i % TAPS;
    localparam int SIDE = i / TAPS;              // 0 for X input samples, 1 for Y
    localparam int FIELD = 31 - 16 * SIDE;

    logic [15:0]        sample;
    logic signed [15:0] operand_real;
    logic signed [15:0] operand_imag;

    assign sample = load_gradient ? window_next[T + OFFSET][FIELD -: 16]
                                  : window_next[T + OFFSET + 2][FIELD -: 16];
    assign operand_real = ({16{load_filter_x}} & tap_real[SIDE][T])
                        | ({16{load_filter_y}} & tap_real[2 + SIDE][T])
                        | ({16{load_gradient}} & error_real);
    assign operand_imag = ({16{load_filter_x}} & tap_imag[SIDE][T])
                        | ({16{load_filter_y}} & tap_imag[2 + SIDE][T])
                        | ({16{load_gradient}} & error_imag);

    cde_lane_multiplier u_multiplier (
      .clk           (clk),
      .a_real_next   (operand_real),
      .a_imag_next   (operand_imag),
      .b_real_next   (sample[15:8]),
      .b_imag_next   (sample[7:0]),
      .gradient_next (load_gradient),
      .gradient      (gradient_stage),
      .step          (step),
      .product_real  (product_real[i]),
      .product_imag  (product_imag[i])
    );
  end

  // OUTPUT SUM
  logic signed [31:0] sum_real;
  logic signed [31:0] sum_imag;
  logic signed [9:0]  output_real;
  logic signed [9:0]  output_imag;

  always_comb begin
    sum_real = 32'sd8192;
    sum_imag = 32'sd8192;
    for (int i = 0; i < MULTIPLIERS; i++) begin
      sum_real = sum_real + 32'(product_real[i]);
      sum_imag = sum_imag + 32'(product_imag[i]);
    end
  end

  always_ff @(posedge clk) begin
    output_real <= clamp10(sum_real >>> 14);
    output_imag <= clamp10(sum_imag >>> 14);
  end

  // MODULUS ERROR
  logic [19:0]        modulus;
  logic signed [31:0] modulus_error;
  logic signed [15:0] difference;
  logic signed [9:0]  held_real;
  logic signed [9:0]  held_imag;

  assign modulus = 20'(output_real * output_real) + 20'(output_imag * output_imag);
  assign modulus_error = $signed({16'b0, radius}) - $signed({12'b0, modulus});

  always_ff @(posedge clk) begin
    difference <= clamp16(modulus_error);
    held_real <= output_real;
    held_imag <= output_imag;
  end

  // ERROR MULTIPLY
  // The product y * d is split at bit 8 of d across the two cycles of the error multiply. The low eight
  // bits of the lower product never carry into the rounded error, so only its upper bits are kept.
  logic signed [17:0] scaled_high_real;
  logic signed [17:0] scaled_high_imag;
  logic signed [18:0] low_product_real;
  logic signed [18:0] low_product_imag;
  logic signed [9:0]  scaled_low_real;
  logic signed [9:0]  scaled_low_imag;

  assign low_product_real = held_real * $signed({1'b0, difference[7:0]});
  assign low_product_imag = held_imag * $signed({1'b0, difference[7:0]});

  always_ff @(posedge clk) begin
    scaled_high_real <= held_real * $signed(difference[15:8]);
    scaled_high_imag <= held_imag * $signed(difference[15:8]);
    scaled_low_real <= 10'(low_product_real >>> 8);
    scaled_low_imag <= 10'(low_product_imag >>> 8);
  end

  assign error_real = clamp16((32'(scaled_high_real) + 32'(scaled_low_real) + 32'sd2) >>> 2);
  assign error_imag = clamp16((32'(scaled_high_imag) + 32'(scaled_low_imag) + 32'sd2) >>> 2);

  // TAP UPDATE
  // The multiplier has shifted the gradient by 7 + step, so halving 2h + u + 1 completes the rounding.
  // The Y side is chosen by slot phase alone, the cycle after the X gradient leaves the multipliers, so
  // that the select does not wait on the update enables.
  logic               side_y;
  logic signed [15:0] next_real [MULTIPLIERS];
  logic signed [15:0] next_imag [MULTIPLIERS];

  always_ff @(posedge clk) begin
    side_y <= gradient_stage && !gradient_issue;
  end

  for (genvar i = 0; i < MULTIPLIERS; i++) begin : g_update
    localparam int T = i % TAPS;
    localparam int SIDE = i / TAPS;

    logic signed [15:0] current_real;
    logic signed [15:0] current_imag;
    logic signed [31:0] twice_real;
    logic signed [31:0] twice_imag;

    assign current_real = side_y ? tap_real[2 + SIDE][T] : tap_real[SIDE][T];
    assign current_imag = side_y ? tap_imag[2 + SIDE][T] : tap_imag[SIDE][T];
    assign twice_real = 32'(current_real) * 2 + 32'(product_real[i]) + 32'sd1;
    assign twice_imag = 32'(current_imag) * 2 + 32'(product_imag[i]) + 32'sd1;
    assign next_real[i] = clamp16(twice_real >>> 1);
    assign next_imag[i] = clamp16(twice_imag >>> 1);
  end

  always_ff @(posedge clk) begin
    if (taps_init) begin
      for (int f = 0; f < 4; f++) begin
        for (int t = 0; t < TAPS; t++) begin
          tap_real[f][t] <= ((f == 0 || f == 3) && t == CENTER) ? 16'sd16384 : 16'sd0;
          tap_imag[f][t] <= 16'sd0;
        end
      end
    end else if (taps_mirror) begin
      for (int t = 0; t < TAPS; t++) begin
        tap_real[3][t] <= tap_real[0][TAPS - 1 - t];
        tap_imag[3][t] <= negate16(tap_imag[0][TAPS - 1 - t]);
        tap_real[2][t] <= negate16(tap_real[1][TAPS - 1 - t]);
        tap_imag[2][t] <= negate16(negate16(tap_imag[1][TAPS - 1 - t]));
      end
    end else if (update_x) begin
      for (int i = 0; i < MULTIPLIERS; i++) begin
        tap_real[i / TAPS][i % TAPS] <= next_real[i];
        tap_imag[i / TAPS][i % TAPS] <= next_imag[i];
      end
    end else if (update_y) begin
      for (int i = 0; i < MULTIPLIERS; i++) begin
        tap_real[2 + i / TAPS][i % TAPS] <= next_real[i];
        tap_imag[2 + i / TAPS][i % TAPS] <= next_imag[i];
      end
    end
  end

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      for (int t = 0; t < TAPS; t++) begin
        taps[f][t] = {tap_real[f][t], tap_imag[f][t]};
      end
    end
  end

  // ERROR POWER
  // The pair of squares is added inside the accumulation, since (a + b) >> 4 is (a >> 4) + (b >> 4)
  // plus the carry out of their four low bits. Bit 1 of a square is always 0, so bit 0 cannot reach that
  // carry, and bit 31 is never set.
  logic [31:0] square_full;
  logic [30:2] square;
  logic [30:2] square_previous;
  logic [31:0] accumulator;
  logic        low_carry;
  logic [32:0] accumulator_sum;

  assign square_full = 32'(difference * difference);

  always_ff @(posedge clk) begin
    square <= square_full[30:2];
    square_previous <= square;
  end

  assign low_carry = ({1'b0, square[3:2]} + {1'b0, square_previous[3:2]}) >= 3'd4;
  assign accumulator_sum = {1'b0, accumulator} + {6'b0, square[30:4]} + {6'b0, square_previous[30:4]}
                         + 33'(low_carry);

  always_ff @(posedge clk) begin
    if (costs_clear || pass_end) begin
      accumulator <= '0;
    end else if (power_add) begin
      accumulator <= accumulator_sum[32] ? 32'hffff_ffff : accumulator_sum[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (costs_clear) begin
      costs <= '0;
    end else if (pass_end) begin
      costs[pass] <= accumulator;
    end
  end

endmodule
