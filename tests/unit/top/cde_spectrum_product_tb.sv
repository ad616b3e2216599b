// Trial product bench: corner and random operands against the plain complex product.
`timescale 1ps/1ps

module cde_spectrum_product_tb;

  logic        clk = 1'b0;
  logic [31:0] bin;
  logic [31:0] response;
  logic [31:0] product;
  logic [31:0] expected [4];
  int          errors;
  int          count;
  int          bias;

  always #471 clk = ~clk;

  cde_spectrum_product u_product (
    .clk      (clk),
    .bin      (bin),
    .response (response),
    .product  (product)
  );

  // REFERENCE
  function automatic logic [15:0] reference_part(input longint value);
    longint rounded;

    rounded = (value + 8192) >>> 14;
    if (rounded > 32767) return 16'h7fff;
    if (rounded < -32768) return 16'h8000;
    return 16'(rounded);
  endfunction

  function automatic logic [31:0] reference(input logic [31:0] a, input logic [31:0] b);
    longint a_real;
    longint a_imag;
    longint b_real;
    longint b_imag;

    a_real = longint'($signed(a[31:16]));
    a_imag = longint'($signed(a[15:0]));
    b_real = longint'($signed(b[31:16]));
    b_imag = longint'($signed(b[15:0]));
    return {reference_part(a_real * b_real - a_imag * b_imag + bias),
            reference_part(a_real * b_imag + a_imag * b_real)};
  endfunction

  // OPERANDS
  function automatic logic [15:0] part(input int choice);
    case (choice)
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'h0000;
      3: return 16'hffff;
      4: return 16'h4000;
      5: return 16'hc000;
      default: return 16'($urandom);
    endcase
  endfunction

  initial begin
    int seed;
    logic [31:0] next_bin;
    logic [31:0] next_response;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("bias=%d", bias)) bias = 0;
    void'($urandom(seed));
    errors = 0;
    count = 0;

    // The product of operands set at one falling edge is read three falling edges later.
    for (int n = 0; n < 20000; n++) begin
      @(negedge clk);
      if (n >= 3) begin
        if (product !== expected[n % 4]) begin
          if (errors < 10) begin
            $error("product %h, expected %h", product, expected[n % 4]);
          end
          errors++;
        end
        count++;
      end
      if (n < 4096) begin
        next_bin = {part(n % 8), part((n / 8) % 8)};
        next_response = {part((n / 64) % 8), part((n / 512) % 8)};
      end else begin
        next_bin = $urandom;
        next_response = $urandom;
      end
      bin = next_bin;
      response = next_response;
      expected[(n + 3) % 4] = reference(next_bin, next_response);
    end

    $display("%0d products checked", count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
