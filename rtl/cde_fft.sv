// Streaming 256-point radix-2^2 FFT engine, bit-reversed in and natural order out.
module cde_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        in_frame,     // this cycle's input word takes frame position 0
  input  logic        in_valid,     // taken with the in_frame word, for the whole block
  input  logic        in_inverse,   // taken with the in_frame word, for the whole block
  input  logic [63:0] in_data,
  output logic        out_valid,
  output logic        out_inverse,
  output logic [7:0]  out_index,
  output logic [63:0] out_data
);

  // Cycles from the in_frame word to the point where each unit receives frame position 0.
  localparam int LATENCY_STAGE0 = 1;
  localparam int LATENCY_STAGE1 = LATENCY_STAGE0 + 2;
  localparam int LATENCY_TWIDDLE1 = LATENCY_STAGE1 + 3;
  localparam int LATENCY_STAGE2 = LATENCY_TWIDDLE1 + 2;
  localparam int LATENCY_STAGE3 = LATENCY_STAGE2 + 5;
  localparam int LATENCY_TWIDDLE2 = LATENCY_STAGE3 + 9;
  localparam int LATENCY_STAGE4 = LATENCY_TWIDDLE2 + 2;
  localparam int LATENCY_STAGE5 = LATENCY_STAGE4 + 17;
  localparam int LATENCY_TWIDDLE3 = LATENCY_STAGE5 + 33;
  localparam int LATENCY_STAGE6 = LATENCY_TWIDDLE3 + 2;
  localparam int LATENCY_STAGE7 = LATENCY_STAGE6 + 65;
  localparam int LATENCY_CONJUGATE = LATENCY_STAGE7 + 129;
  localparam int LATENCY = LATENCY_CONJUGATE + 1;   // 271, in_frame to out_index 0

  // FRAME COUNTER
  logic [7:0] frame_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_position <= '0;
      in_frame <= 1'b1;
    end else begin
      frame_position <= frame_position + 8'd1;
      in_frame <= frame_position == 8'd255;
    end
  end

  // BLOCK TAGS
  // A block's tag is picked up at frame position 0 of each unit that needs it, which is always
  // less than a frame after the previous holder took it.
  logic block_valid;
  logic block_inverse;
  logic stage7_load;
  logic stage7_valid;
  logic stage7_inverse;
  logic output_load;
  logic input_conjugate;
  logic output_conjugate;

  assign stage7_load = frame_position == 8'(LATENCY_STAGE7);
  assign output_load = frame_position == 8'(LATENCY_CONJUGATE);
  assign input_conjugate = in_frame ? in_inverse : block_inverse;
  assign output_conjugate = output_load ? stage7_inverse : out_inverse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
      block_inverse <= 1'b0;
      stage7_valid <= 1'b0;
      stage7_inverse <= 1'b0;
      out_valid <= 1'b0;
      out_inverse <= 1'b0;
    end else begin
      if (in_frame) begin
        block_valid <= in_valid;
        block_inverse <= in_inverse;
      end
      if (stage7_load) begin
        stage7_valid <= block_valid;
        stage7_inverse <= block_inverse;
      end
      if (output_load) begin
        out_valid <= stage7_valid;
        out_inverse <= stage7_inverse;
      end
    end
  end

  // DATAPATH CLOCK
  // The datapath runs from the in_frame word of a valid block until its last output word is
  // registered, and stops between blocks. The frame counter and the tags keep the free clock.
  logic busy;
  logic datapath_clk;

  assign busy = in_valid || block_valid || stage7_valid || out_valid;

  cde_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (test_mode),
    .rst_n       (rst_n),
    .gated_clk   (datapath_clk)
  );

  // INPUT
  logic [63:0] conjugated_input;
  logic [63:0] stage0_in;

  cde_fft_conjugate u_input_conjugate (
    .enable   (input_conjugate),
    .in_data  (in_data),
    .out_data (conjugated_input)
  );

  always_ff @(posedge datapath_clk) begin
    stage0_in <= conjugated_input;
  end

  // STAGES 0 AND 1
  logic [63:0] stage1_in;
  logic [63:0] twiddle1_in;

  cde_fft_stage #(.STAGE(0), .ROTATE(1'b1), .LATENCY(LATENCY_STAGE0)) u_stage0 (
    .clk            (datapath_clk),
    .frame_position (frame_position),
    .in_data        (stage0_in),
    .out_data       (stage1_in)
  );

  cde_fft_stage #(.STAGE(1), .ROTATE(1'b0), .LATENCY(LATENCY_STAGE1)) u_stage1 (
    .clk            (datapath_clk),
    .frame_position (frame_position),
    .in_data        (stage1_in),
    .out_data       (twiddle1_in)
  );

  // STAGES 2 AND 3
  logic [63:0] stage2_in;
  logic [63:0] stage3_in;
  logic [63:0] twiddle2_in;

  cde_fft_twiddle #(.PAIR(1), .LATENCY(LATENCY_TWIDDLE1)) u_twiddle1 (
    .clk            (datapath_clk),
    .frame_position (frame_position),
    .in_data        (twiddle1_in),
    .out_data       (stage2_in)
  );

  cde_fft_stage #(.STAGE(2), .ROTATE(1'b1), .LATENCY(LATENCY_STAGE2)) u_stage2 (
    .clk            (datapath_clk),
    .frame_position (frame_position),
    .in_data        (stage2_in),
    .out_data       (stage3_in)
  );

  cde_fft_stage #(.STAGE(3), .ROTATE(1'b0), .LATENCY(LATENCY_STAGE3)) u_stage3 (
    .clk            (datapath_clk),
    .frame_position (frame_position),
    .in_data        (stage3_in),
    .out_data       (twiddle2_in)
  );

  // STAGES 4 AND 5
  logic [63:0] stage4_in;
  logic [63:0] stage5_in;
  logic [63:0] twiddle3_in;

  cde_fft_twiddle #(.PAIR(2), .LATENCY(LATENCY_TWIDDLE2)) u_twiddle2 (
    .clk            (datapath_clk),
    .frame_position (frame_position),
    .in_data        (twiddle2_in),
    .out_data       (stage4_in)
  );

  cde_fft_stage #(.STAGE(4), .ROTATE(1'b1), .LATENCY(LATENCY_STAGE4)) u_stage4 (
    .clk            (datapath_clk),
    .frame_position (frame_position),
    .in_data        (stage4_in),
    .out_data       (stage5_in)
  );

  cde_fft_stage #(.STAGE(5), .ROTATE(1'b0), .LATENCY(LATENCY_STAGE5)) u_stage5 (
    .clk            (datapath_clk),
    .frame_position (frame_position),
    .in_data        (stage5_in),
    .out_data       (twiddle3_in)
  );

  // STAGES 6 AND 7
  logic [63:0] stage6_in;
  logic [63:0] stage7_in;
  logic [63:0] stage7_out;

  cde_fft_twiddle #(.PAIR(3), .LATENCY(LATENCY_TWIDDLE3)) u_twiddle3 (
    .clk            (datapath_clk),
    .frame_position (frame_position),
    .in_data        (twiddle3_in),
    .out_data       (stage6_in)
  );

  cde_fft_memory_stage #(.STAGE(6), .ROTATE(1'b1), .LATENCY(LATENCY_STAGE6)) u_stage6 (
    .clk            (datapath_clk),
    .frame_position (frame_position),
    .halve          (1'b0),
    .in_data        (stage6_in),
    .out_data       (stage7_in)
  );

  // Forward blocks halve at the last stage and inverse blocks do not.
  cde_fft_memory_stage #(.STAGE(7), .ROTATE(1'b0), .LATENCY(LATENCY_STAGE7)) u_stage7 (
    .clk            (datapath_clk),
    .frame_position (frame_position),
    .halve          (!stage7_inverse),
    .in_data        (stage7_in),
    .out_data       (stage7_out)
  );

  // OUTPUT
  logic [63:0] conjugated_output;

  cde_fft_conjugate u_output_conjugate (
    .enable   (output_conjugate),
    .in_data  (stage7_out),
    .out_data (conjugated_output)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_index <= 8'(-LATENCY);
    end else begin
      out_index <= out_index + 8'd1;
    end
  end

  always_ff @(posedge datapath_clk) begin
    out_data <= conjugated_output;
  end

endmodule
