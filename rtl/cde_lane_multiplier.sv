// Complex 16 x 8 multiplier with operand registers and one pipeline stage.
module cde_lane_multiplier (
  input  logic               clk,
  input  logic signed [15:0] a_real_next,
  input  logic signed [15:0] a_imag_next,
  input  logic signed [7:0]  b_real_next,
  input  logic signed [7:0]  b_imag_next,
  input  logic               gradient_next,   // the loaded operation is a * conj(b)
  input  logic               gradient,        // the second stage holds a gradient
  input  logic [3:0]         step,
  output logic signed [24:0] product_real,
  output logic signed [24:0] product_imag
);

  typedef logic [24:0] row_t;

  function automatic row_t booth_row(input logic signed [15:0] a, input logic one, input logic two,
                                     input logic negative, input int position);
    logic [16:0] magnitude;
    logic [16:0] value;
    magnitude = one ? 17'(a) : (two ? 17'(a) <<< 1 : 17'sd0);
    value = negative ? ~magnitude : magnitude;
    return row_t'({~value[16], value[15:0]}) << (2 * position);
  endfunction

  function automatic row_t sum_bits(input row_t a, input row_t b, input row_t c);
    return a ^ b ^ c;
  endfunction

  function automatic row_t carry_bits(input row_t a, input row_t b, input row_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // OPERANDS
  // The sample is Booth-recoded here, radix 4, and the sign of each imaginary-part product is folded
  // into its digits, so the first stage starts from selects.
  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic [3:0]         real_one;
  logic [3:0]         real_two;
  logic [3:0]         real_negative;
  logic [3:0]         imag_one;
  logic [3:0]         imag_two;
  logic [3:0]         imag_negative;             // sign of a_real * b_imag, inverted for a_imag * b_imag

  always_ff @(posedge clk) begin
    a_real <= a_real_next;
    a_imag <= a_imag_next;
    for (int k = 0; k < 4; k++) begin
      real_one[k] <= b_real_next[2 * k] ^ (k > 0 ? b_real_next[2 * k - 1] : 1'b0);
      real_two[k] <= (b_real_next[2 * k + 1] ^ b_real_next[2 * k])
                   & ~(b_real_next[2 * k] ^ (k > 0 ? b_real_next[2 * k - 1] : 1'b0));
      real_negative[k] <= b_real_next[2 * k + 1];
      imag_one[k] <= b_imag_next[2 * k] ^ (k > 0 ? b_imag_next[2 * k - 1] : 1'b0);
      imag_two[k] <= (b_imag_next[2 * k + 1] ^ b_imag_next[2 * k])
                   & ~(b_imag_next[2 * k] ^ (k > 0 ? b_imag_next[2 * k - 1] : 1'b0));
      imag_negative[k] <= b_imag_next[2 * k + 1] ^ gradient_next;
    end
  end

  // PARTIAL PRODUCTS
  // Nine rows a part: four for each real product, the +1 of a negated row carried in the next row's
  // free low bits, and the last two of those in a row of their own. Each row holds its sign inverted
  // in bit 16 and no sign extension, and the constant 0x1560000 of the last row makes up for all eight.
  row_t real_rows [9];
  row_t imag_rows [9];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      real_rows[k] = booth_row(a_real, real_one[k], real_two[k], real_negative[k], k);
      real_rows[4 + k] = booth_row(a_imag, imag_one[k], imag_two[k], !imag_negative[k], k);
      imag_rows[k] = booth_row(a_imag, real_one[k], real_two[k], real_negative[k], k);
      imag_rows[4 + k] = booth_row(a_real, imag_one[k], imag_two[k], imag_negative[k], k);
      if (k > 0) begin
        real_rows[k][2 * k - 2] = real_negative[k - 1];
        real_rows[4 + k][2 * k - 2] = !imag_negative[k - 1];
        imag_rows[k][2 * k - 2] = real_negative[k - 1];
        imag_rows[4 + k][2 * k - 2] = imag_negative[k - 1];
      end
    end
    real_rows[8] = 25'h1560000;
    real_rows[8][7:6] = {real_negative[3] & !imag_negative[3], real_negative[3] ^ !imag_negative[3]};
    imag_rows[8] = 25'h1560000;
    imag_rows[8][7:6] = {real_negative[3] & imag_negative[3], real_negative[3] ^ imag_negative[3]};
  end

  // CARRY-SAVE REDUCTION
  // Of the reduced pair only the bits that vary are kept: the top sum bit is always 1, and carry bits
  // 0 to 2 and 24 are always 0.
  row_t        real_sum_next;
  row_t        real_carry_next;
  row_t        imag_sum_next;
  row_t        imag_carry_next;
  logic [23:0] real_sum;
  logic [23:3] real_carry;
  logic [23:0] imag_sum;
  logic [23:3] imag_carry;

  function automatic void reduce(input row_t rows [9], output row_t sum, output row_t carry);
    row_t level1 [6];
    row_t level2 [4];
    row_t level3 [3];
    for (int g = 0; g < 3; g++) begin
      level1[2 * g] = sum_bits(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
      level1[2 * g + 1] = carry_bits(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    end
    level2[0] = sum_bits(level1[0], level1[1], level1[2]);
    level2[1] = carry_bits(level1[0], level1[1], level1[2]);
    level2[2] = sum_bits(level1[3], level1[4], level1[5]);
    level2[3] = carry_bits(level1[3], level1[4], level1[5]);
    level3[0] = sum_bits(level2[0], level2[1], level2[2]);
    level3[1] = carry_bits(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    sum = sum_bits(level3[0], level3[1], level3[2]);
    carry = carry_bits(level3[0], level3[1], level3[2]);
  endfunction

  always_comb begin
    reduce(real_rows, real_sum_next, real_carry_next);
    reduce(imag_rows, imag_sum_next, imag_carry_next);
  end

  always_ff @(posedge clk) begin
    real_sum <= real_sum_next[23:0];
    real_carry <= real_carry_next[23:3];
    imag_sum <= imag_sum_next[23:0];
    imag_carry <= imag_carry_next[23:3];
  end

  // COMBINE
  // A gradient leaves shifted right by 7 + step, the first part of its rounding.
  logic signed [24:0] total_real;
  logic signed [24:0] total_imag;
  logic signed [17:0] coarse_real;
  logic signed [17:0] coarse_imag;

  assign total_real = {1'b1, real_sum} + {1'b0, real_carry, 3'b000};
  assign total_imag = {1'b1, imag_sum} + {1'b0, imag_carry, 3'b000};
  assign coarse_real = 18'(total_real >>> 7);
  assign coarse_imag = 18'(total_imag >>> 7);

  always_ff @(posedge clk) begin
    if (gradient) begin
      product_real <= 25'(coarse_real >>> step);
      product_imag <= 25'(coarse_imag >>> step);
    end else begin
      product_real <= total_real;
      product_imag <= total_imag;
    end
  end

endmodule
