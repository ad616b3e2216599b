// Unit testbench of the FFT engine against vectors from the reference model.
`timescale 1ns / 1ps

module cde_fft_tb;

  localparam int LATENCY = 271;
  localparam int POINTS = 256;
  localparam int MAX_FRAMES = 256;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // ENGINE
  logic        in_frame;
  logic        in_valid = 1'b0;
  logic        in_inverse = 1'b0;
  logic [63:0] in_data = '0;
  logic        out_valid;
  logic        out_inverse;
  logic [7:0]  out_index;
  logic [63:0] out_data;

  cde_fft dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .in_frame    (in_frame),
    .in_valid    (in_valid),
    .in_inverse  (in_inverse),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_inverse (out_inverse),
    .out_index   (out_index),
    .out_data    (out_data)
  );

  // VECTORS
  // A line is {valid, inverse, word}; the expected lines are in natural order, frame by frame.
  logic [65:0] stimulus [MAX_FRAMES * POINTS];
  logic [65:0] expected [MAX_FRAMES * POINTS];
  string       folder;
  int          frames;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER");
    end
    if (!$value$plusargs("frames=%d", frames) || frames < 1 || frames > MAX_FRAMES) begin
      $fatal(1, "no usable +frames=N");
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
  end

  // STIMULUS
  // Inputs change on the falling edge, so the word that meets in_frame is the frame's position 0.
  // With +reset_word=N the reset is asserted after N words, mid-frame and with blocks in flight,
  // and the whole set is sent again from the first cycle after the reset.
  int cycle = 0;
  int first_cycle = -1;
  int sent = 0;
  int reset_word = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic reset_engine();
    {in_valid, in_inverse, in_data} = '0;
    rst_n = 1'b0;
    first_cycle = -1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic send_frames(input int stop_after);
    while (!in_frame) begin
      @(negedge clk);
    end
    first_cycle = cycle;
    sent = 0;
    while (sent < frames * POINTS && sent != stop_after) begin
      {in_valid, in_inverse, in_data} = stimulus[sent];
      sent++;
      @(negedge clk);
    end
    {in_valid, in_inverse, in_data} = '0;
  endtask

  initial begin
    void'($value$plusargs("reset_word=%d", reset_word));
    repeat (2) @(negedge clk);
    reset_engine();
    if (reset_word > 0) begin
      send_frames(reset_word);
      reset_engine();
    end
    send_frames(-1);
  end

  // CHECKS
  int checked = 0;
  int errors = 0;
  int valid_words = 0;

  task automatic mismatch(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    errors++;
    if (errors <= 10) begin
      $display("MISMATCH %s: frame %0d index %0d: got %h, expected %h",
               what, checked / POINTS, checked % POINTS, seen, wanted);
    end
  endtask

  always @(negedge clk) begin
    if (!rst_n) begin
      checked = 0;
      valid_words = 0;
    end else if (first_cycle >= 0 && cycle >= first_cycle + LATENCY && checked < frames * POINTS) begin
      logic        valid;
      logic        inverse;
      logic [63:0] word;

      {valid, inverse, word} = expected[checked];
      if (out_index != 8'(checked % POINTS)) begin
        mismatch("out_index", 64'(out_index), 64'(checked % POINTS));
      end
      if (out_valid !== valid) begin
        mismatch("out_valid", 64'(out_valid), 64'(valid));
      end
      if (valid && out_inverse !== inverse) begin
        mismatch("out_inverse", 64'(out_inverse), 64'(inverse));
      end
      if (valid && out_data !== word) begin
        mismatch("out_data", out_data, word);
      end
      if (valid) begin
        valid_words++;
      end
      checked++;
    end else if (out_valid !== 1'b0 && checked == 0) begin
      mismatch("out_valid before the first block", 64'(out_valid), 64'(0));
    end
  end

  // END
  initial begin
    #(2.0 * (MAX_FRAMES + 4) * POINTS + 1000.0);
    $fatal(1, "watchdog: %0d of %0d words checked", checked, frames * POINTS);
  end

  always @(negedge clk) begin
    if (rst_n && frames > 0 && checked == frames * POINTS) begin
      $display("%0d frames, %0d valid words compared, %0d mismatches", frames, valid_words, errors);
      if (errors == 0) begin
        $display("UNIT PASS");
        $finish;
      end else begin
        $fatal(1, "UNIT FAIL");
      end
    end
  end

endmodule
