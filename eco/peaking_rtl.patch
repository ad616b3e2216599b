--- a/design.json
+++ b/design.json
@@ -29,6 +29,8 @@
             "rtl/cde_capture.sv",
             "rtl/cde_sequencer.sv",
             "rtl/cde_spectrum_product.sv",
+            "rtl/cde_spectrum_cosine.sv",
+            "rtl/cde_spectrum_scale.sv",
             "rtl/cde_spectrum.sv",
             "rtl/cde_fill_requantize.sv",
             "rtl/cde_fill.sv",
--- a/rtl/cde_regs.sv
+++ b/rtl/cde_regs.sv
@@ -15,6 +15,8 @@
   output logic [3:0]  cfg_shift,
   output logic [3:0]  cfg_step,
   output logic [15:0] cfg_radius,
+  output logic [7:0]  cfg_peak_main,
+  output logic [7:0]  cfg_peak_outer,
   output logic        scan_start,
   output logic        capture_arm,
   input  logic        scan_busy,
@@ -76,6 +78,8 @@
     .cfg_shift       (cfg_shift),
     .cfg_step        (cfg_step),
     .cfg_radius      (cfg_radius),
+    .cfg_peak_main   (cfg_peak_main),
+    .cfg_peak_outer  (cfg_peak_outer),
     .scan_start      (scan_start),
     .capture_arm     (capture_arm),
     .scan_busy       (scan_busy),
--- a/rtl/cde_regs_file.sv
+++ b/rtl/cde_regs_file.sv
@@ -14,6 +14,8 @@
   output logic [3:0]  cfg_shift,
   output logic [3:0]  cfg_step,
   output logic [15:0] cfg_radius,
+  output logic [7:0]  cfg_peak_main,
+  output logic [7:0]  cfg_peak_outer,
   output logic        scan_start,
   output logic        capture_arm,
   input  logic        scan_busy,
@@ -36,19 +38,23 @@
 );
 
   // RESET VALUES
-  localparam logic [31:0] ID_BASE      = 32'h4344_4501;
-  localparam logic [15:0] CONFIG_RESET = 16'h0770;   // OFFSET 0, PASSES 7, SHIFT 7, STEP 0
-  localparam logic [15:0] RADIUS_RESET = 16'h3000;
+  localparam logic [31:0] ID_FINAL         = 32'h4344_4502;
+  localparam logic [15:0] CONFIG_RESET     = 16'h0770;   // OFFSET 0, PASSES 7, SHIFT 7, STEP 0
+  localparam logic [15:0] RADIUS_RESET     = 16'h3000;
+  localparam logic [7:0]  PEAK_MAIN_RESET  = 8'h20;      // gain of exactly 1 with PEAK_OUTER 0
+  localparam logic [7:0]  PEAK_OUTER_RESET = 8'h00;
 
   // ADDRESSES
-  localparam logic [13:0] ADDR_ID        = 14'h0000;
-  localparam logic [13:0] ADDR_CTRL      = 14'h0001;
-  localparam logic [13:0] ADDR_STATUS    = 14'h0002;
-  localparam logic [13:0] ADDR_CAPTURE   = 14'h0003;
-  localparam logic [13:0] ADDR_CONFIG    = 14'h0004;
-  localparam logic [13:0] ADDR_RADIUS    = 14'h0005;
-  localparam logic [13:0] ADDR_BEST      = 14'h0006;
-  localparam logic [13:0] ADDR_BEST_COST = 14'h0007;
+  localparam logic [13:0] ADDR_ID         = 14'h0000;
+  localparam logic [13:0] ADDR_CTRL       = 14'h0001;
+  localparam logic [13:0] ADDR_STATUS     = 14'h0002;
+  localparam logic [13:0] ADDR_CAPTURE    = 14'h0003;
+  localparam logic [13:0] ADDR_CONFIG     = 14'h0004;
+  localparam logic [13:0] ADDR_RADIUS     = 14'h0005;
+  localparam logic [13:0] ADDR_BEST       = 14'h0006;
+  localparam logic [13:0] ADDR_BEST_COST  = 14'h0007;
+  localparam logic [13:0] ADDR_PEAK_MAIN  = 14'h0008;
+  localparam logic [13:0] ADDR_PEAK_OUTER = 14'h0009;
 
   typedef enum logic [1:0] {
     PHASE_IDLE,
@@ -234,14 +240,12 @@
 
   // READ DATA
 
-  // PEAK_MAIN and PEAK_OUTER read 0 and ignore writes in this revision, as
-  // every address that is not decoded here does.
   always_comb begin
     local_rdata = '0;
     if (!access_we) begin
       case (access_addr)
         ADDR_ID: begin
-          local_rdata = ID_BASE;
+          local_rdata = ID_FINAL;
         end
         ADDR_STATUS: begin
           local_rdata[0] = scan_busy;
@@ -265,6 +269,12 @@
         ADDR_BEST_COST: begin
           local_rdata = best_cost_q;
         end
+        ADDR_PEAK_MAIN: begin
+          local_rdata[7:0] = cfg_peak_main;
+        end
+        ADDR_PEAK_OUTER: begin
+          local_rdata[7:0] = cfg_peak_outer;
+        end
         default: begin
           local_rdata = '0;
         end
@@ -308,6 +318,22 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      cfg_peak_main <= PEAK_MAIN_RESET;
+    end else if (register_write && access_addr == ADDR_PEAK_MAIN && !scan_busy) begin
+      cfg_peak_main <= access_wdata[7:0];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      cfg_peak_outer <= PEAK_OUTER_RESET;
+    end else if (register_write && access_addr == ADDR_PEAK_OUTER && !scan_busy) begin
+      cfg_peak_outer <= access_wdata[7:0];
+    end
+  end
+
   // SCAN AND CAPTURE CONTROL
 
   assign start_accepted = register_write & (access_addr == ADDR_CTRL) & access_wdata[0] & ~scan_busy & snapshot_valid;
--- a/rtl/cde_sequencer.sv
+++ b/rtl/cde_sequencer.sv
@@ -18,7 +18,7 @@
   output logic [4:0] issue_hypothesis,
   output logic [1:0] issue_block,
   output logic [7:0] issue_position,
-  output logic       window_request,     // two cycles after the forward issue
+  output logic       window_request,     // five cycles after the forward issue
   output logic [9:0] window_sample,
 
   // LANES
@@ -42,11 +42,11 @@
   end
 
   // FRAME POSITION
-  // The issue position runs six cycles ahead of the engine's frame, the latency
+  // The issue position runs nine cycles ahead of the engine's frame, the latency
   // from an issue to the engine input register. It starts from 0 at reset and
   // takes the engine's frame at the first in_frame, long before it first ends a
   // frame.
-  localparam logic [7:0] ISSUE_LEAD = 8'd6;
+  localparam logic [7:0] ISSUE_LEAD = 8'd9;
 
   logic frame_end;
 
@@ -131,8 +131,8 @@
 
   // WINDOW REQUEST
   logic [9:0] window_offset;
-  logic       request_delay;
-  logic [9:0] sample_delay;
+  logic [3:0] request_delay;
+  logic [9:0] sample_delay [4];
 
   always_comb begin
     window_offset[9:8] = '0;
@@ -143,17 +143,20 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      request_delay <= 1'b0;
+      request_delay <= '0;
       window_request <= 1'b0;
     end else begin
-      request_delay <= forward_issue;
-      window_request <= request_delay;
+      request_delay <= {request_delay[2:0], forward_issue};
+      window_request <= request_delay[3];
     end
   end
 
   always_ff @(posedge clk) begin
-    sample_delay <= {block, 7'd0} + window_offset;
-    window_sample <= sample_delay;
+    sample_delay[0] <= {block, 7'd0} + window_offset;
+    sample_delay[1] <= sample_delay[0];
+    sample_delay[2] <= sample_delay[1];
+    sample_delay[3] <= sample_delay[2];
+    window_sample <= sample_delay[3];
   end
 
   // LANE START
--- a/rtl/cde_spectrum.sv
+++ b/rtl/cde_spectrum.sv
@@ -1,4 +1,4 @@
-// Snapshot and trial spectrum stores, trial product and engine input mux.
+// Snapshot and trial spectrum stores, peaking scale, trial product and engine input mux.
 module cde_spectrum (
   input  logic        clk,
   input  logic        rst_n,
@@ -13,7 +13,11 @@
   input  logic [7:0]  issue_position,
   input  logic [63:0] window_word,
 
-  // ENGINE INPUT, SIX CYCLES AFTER THE ISSUE
+  // PEAKING TAPS
+  input  logic [7:0]  peak_main,
+  input  logic [7:0]  peak_outer,
+
+  // ENGINE INPUT, NINE CYCLES AFTER THE ISSUE
   output logic        engine_valid,
   output logic        engine_inverse,
   output logic [63:0] engine_data,
@@ -125,6 +129,22 @@
     read_zero <= (bin == 8'd128);
   end
 
+  // SNAPSHOT READ DELAY
+  // The snapshot macros are read three cycles after the trial macros, so that
+  // the bin meets the scaled response. Delaying the address costs far fewer
+  // flops than delaying the bin.
+  logic [7:0] delay_snapshot_row [3];
+  logic [2:0] delay_snapshot_macro;
+  logic [2:0] delay_odd;
+
+  always_ff @(posedge clk) begin
+    delay_snapshot_row[0] <= read_snapshot_row;
+    delay_snapshot_row[1] <= delay_snapshot_row[0];
+    delay_snapshot_row[2] <= delay_snapshot_row[1];
+    delay_snapshot_macro <= {delay_snapshot_macro[1:0], read_snapshot_macro};
+    delay_odd <= {delay_odd[1:0], read_odd};
+  end
+
   // TRIAL ACCESS SEQUENCE
   typedef enum logic [1:0] {
     ACCESS_IDLE,
@@ -179,6 +199,10 @@
   logic [127:0] trial_row;
   logic [127:0] trial_merged;
   logic         access_active;
+  logic         select_valid;
+  logic         response_valid;
+  logic         partial_valid;
+  logic         scaled_valid;
 
   assign access_active = (access_state == ACCESS_READ) | (access_state == ACCESS_WRITE);
 
@@ -187,14 +211,14 @@
     logic read;
 
     assign write = store_row & (store_block[1] == m[0]);
-    assign read = read_q & (read_snapshot_macro == m[0]);
+    assign read = partial_valid & (delay_snapshot_macro[2] == m[0]);
 
     cde_sram_256x128 u_store (
       .clk        (clk),
       .test_mode  (test_mode),
       .enable     (write | read),
       .write      (write),
-      .address    (write ? {store_block[0], store_index[7:1]} : read_snapshot_row),
+      .address    (write ? {store_block[0], store_index[7:1]} : delay_snapshot_row[2]),
       .write_data ({store_data, store_even}),
       .read_data  (snapshot_data[m])
     );
@@ -243,7 +267,6 @@
   end
 
   // OPERAND SELECT
-  logic         select_valid;
   logic         select_odd;
   logic [1:0]   select_word;
   logic [1:0]   select_trial_macro;
@@ -256,16 +279,22 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       select_valid <= 1'b0;
+      response_valid <= 1'b0;
+      partial_valid <= 1'b0;
+      scaled_valid <= 1'b0;
     end else begin
       select_valid <= read_q;
+      response_valid <= select_valid;
+      partial_valid <= response_valid;
+      scaled_valid <= partial_valid;
     end
   end
 
   always_ff @(posedge clk) begin
-    select_odd <= read_odd;
+    select_odd <= delay_odd[2];
     select_word <= read_word;
     select_trial_macro <= read_trial_macro;
-    select_snapshot_macro <= read_snapshot_macro;
+    select_snapshot_macro <= delay_snapshot_macro[2];
     select_zero <= read_zero;
   end
 
@@ -275,6 +304,29 @@
   assign operand_bin = select_odd ? snapshot_row[127:64] : snapshot_row[63:0];
   assign operand_response = select_zero ? 32'd0 : row_response;
 
+  // PEAKING SCALE
+  // The cosine is looked up from the trial bin in the read registers, a cycle
+  // ahead of the response.
+  logic        scale_clk;
+  logic [31:0] scaled_response;
+
+  cde_clock_gate u_scale_gate (
+    .clk         (clk),
+    .enable      (read_q | select_valid | response_valid | partial_valid),
+    .test_enable (test_mode),
+    .rst_n       (rst_n),
+    .gated_clk   (scale_clk)
+  );
+
+  cde_spectrum_scale u_product_scale (
+    .clk        (scale_clk),
+    .bin        ({read_trial_row[4:0], read_word}),
+    .peak_main  (peak_main),
+    .peak_outer (peak_outer),
+    .response   (operand_response),
+    .scaled     (scaled_response)
+  );
+
   // TRIAL PRODUCT
   logic        operand_valid;
   logic        product_valid;
@@ -287,7 +339,7 @@
       product_valid <= 1'b0;
       result_valid <= 1'b0;
     end else begin
-      operand_valid <= select_valid;
+      operand_valid <= scaled_valid;
       product_valid <= operand_valid;
       result_valid <= product_valid;
     end
@@ -298,7 +350,7 @@
 
   cde_clock_gate u_product_gate (
     .clk         (clk),
-    .enable      (select_valid | operand_valid | product_valid),
+    .enable      (scaled_valid | operand_valid | product_valid),
     .test_enable (test_mode),
     .rst_n       (rst_n),
     .gated_clk   (product_clk)
@@ -307,27 +359,27 @@
   cde_spectrum_product u_product_x (
     .clk      (product_clk),
     .bin      (operand_bin[63:32]),
-    .response (operand_response),
+    .response (scaled_response),
     .product  (result[63:32])
   );
 
   cde_spectrum_product u_product_y (
     .clk      (product_clk),
     .bin      (operand_bin[31:0]),
-    .response (operand_response),
+    .response (scaled_response),
     .product  (result[31:0])
   );
 
   // FORWARD ALIGNMENT
-  // The window word arrives five cycles after the forward issue, with the capture
-  // read requested two cycles after it.
-  logic [4:0] forward_delay;
+  // The window word arrives eight cycles after the forward issue, with the capture
+  // read requested five cycles after it.
+  logic [7:0] forward_delay;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       forward_delay <= '0;
     end else begin
-      forward_delay <= {forward_delay[3:0], forward_issue};
+      forward_delay <= {forward_delay[6:0], forward_issue};
     end
   end
 
@@ -337,7 +389,7 @@
       engine_valid <= 1'b0;
       engine_inverse <= 1'b0;
     end else begin
-      engine_valid <= result_valid | forward_delay[4];
+      engine_valid <= result_valid | forward_delay[7];
       engine_inverse <= result_valid;
     end
   end
@@ -345,7 +397,7 @@
   always_ff @(posedge clk) begin
     if (result_valid) begin
       engine_data <= result;
-    end else if (forward_delay[4]) begin
+    end else if (forward_delay[7]) begin
       engine_data <= window_word;
     end else begin
       engine_data <= '0;
--- a/rtl/cde_spectrum_cosine.sv
+++ b/rtl/cde_spectrum_cosine.sv
@@ -0,0 +1,89 @@
+// Cosine table C(k') of the peaking gain, 12 bits with 10 fraction bits; generated by scripts/gen_cosine_rom.py, do not edit.
+module cde_spectrum_cosine (
+  input  logic [6:0]         bin,
+  output logic signed [11:0] cosine
+);
+
+  logic [6:0]  folded;
+  logic        negate;
+  logic [10:0] magnitude;
+
+  // QUARTER-WAVE FOLD
+  assign negate = bin[6];
+  assign folded = bin[6] ? 7'd0 - bin : bin;
+
+  // TABLE
+  // The fold never goes past 64, so entry 64 is the default.
+  always_comb begin
+    case (folded)
+      7'd0 : magnitude = 11'd1024;
+      7'd1 : magnitude = 11'd1024;
+      7'd2 : magnitude = 11'd1023;
+      7'd3 : magnitude = 11'd1021;
+      7'd4 : magnitude = 11'd1019;
+      7'd5 : magnitude = 11'd1016;
+      7'd6 : magnitude = 11'd1013;
+      7'd7 : magnitude = 11'd1009;
+      7'd8 : magnitude = 11'd1004;
+      7'd9 : magnitude = 11'd999;
+      7'd10: magnitude = 11'd993;
+      7'd11: magnitude = 11'd987;
+      7'd12: magnitude = 11'd980;
+      7'd13: magnitude = 11'd972;
+      7'd14: magnitude = 11'd964;
+      7'd15: magnitude = 11'd955;
+      7'd16: magnitude = 11'd946;
+      7'd17: magnitude = 11'd936;
+      7'd18: magnitude = 11'd926;
+      7'd19: magnitude = 11'd915;
+      7'd20: magnitude = 11'd903;
+      7'd21: magnitude = 11'd891;
+      7'd22: magnitude = 11'd878;
+      7'd23: magnitude = 11'd865;
+      7'd24: magnitude = 11'd851;
+      7'd25: magnitude = 11'd837;
+      7'd26: magnitude = 11'd822;
+      7'd27: magnitude = 11'd807;
+      7'd28: magnitude = 11'd792;
+      7'd29: magnitude = 11'd775;
+      7'd30: magnitude = 11'd759;
+      7'd31: magnitude = 11'd742;
+      7'd32: magnitude = 11'd724;
+      7'd33: magnitude = 11'd706;
+      7'd34: magnitude = 11'd688;
+      7'd35: magnitude = 11'd669;
+      7'd36: magnitude = 11'd650;
+      7'd37: magnitude = 11'd630;
+      7'd38: magnitude = 11'd610;
+      7'd39: magnitude = 11'd590;
+      7'd40: magnitude = 11'd569;
+      7'd41: magnitude = 11'd548;
+      7'd42: magnitude = 11'd526;
+      7'd43: magnitude = 11'd505;
+      7'd44: magnitude = 11'd483;
+      7'd45: magnitude = 11'd460;
+      7'd46: magnitude = 11'd438;
+      7'd47: magnitude = 11'd415;
+      7'd48: magnitude = 11'd392;
+      7'd49: magnitude = 11'd369;
+      7'd50: magnitude = 11'd345;
+      7'd51: magnitude = 11'd321;
+      7'd52: magnitude = 11'd297;
+      7'd53: magnitude = 11'd273;
+      7'd54: magnitude = 11'd249;
+      7'd55: magnitude = 11'd224;
+      7'd56: magnitude = 11'd200;
+      7'd57: magnitude = 11'd175;
+      7'd58: magnitude = 11'd150;
+      7'd59: magnitude = 11'd125;
+      7'd60: magnitude = 11'd100;
+      7'd61: magnitude = 11'd75;
+      7'd62: magnitude = 11'd50;
+      7'd63: magnitude = 11'd25;
+      default: magnitude = 11'd0;
+    endcase
+  end
+
+  assign cosine = negate ? 12'sd0 - $signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
+
+endmodule
--- a/rtl/cde_spectrum_scale.sv
+++ b/rtl/cde_spectrum_scale.sv
@@ -0,0 +1,83 @@
+// Peaking gain of one trial bin and the trial response scaled by it, rounded by 14 bits.
+module cde_spectrum_scale (
+  input  logic              clk,
+  input  logic [6:0]        bin,          // k', one cycle ahead of the response
+  input  logic signed [7:0] peak_main,    // 5 fraction bits
+  input  logic signed [7:0] peak_outer,
+  input  logic [31:0]       response,     // real 31:16, imaginary 15:0, 14 fraction bits
+  output logic [31:0]       scaled        // three cycles after the response
+);
+
+  // COSINE
+  logic signed [11:0] cosine_value;
+  logic signed [11:0] cosine;
+
+  cde_spectrum_cosine u_cosine (
+    .bin    (bin),
+    .cosine (cosine_value)
+  );
+
+  always_ff @(posedge clk) begin
+    cosine <= cosine_value;
+  end
+
+  // GAIN AND RESPONSE
+  // G = 512 m + o C is the gain with 14 fraction bits. It is exact in 19 bits,
+  // since its magnitude is at most 196,608.
+  logic signed [18:0] main_term;
+  logic signed [18:0] outer_term;
+  logic signed [18:0] gain;
+  logic signed [15:0] response_real;
+  logic signed [15:0] response_imag;
+
+  assign main_term = 19'(peak_main) <<< 9;
+  assign outer_term = peak_outer * cosine;
+
+  always_ff @(posedge clk) begin
+    gain <= main_term + outer_term;
+    response_real <= response[31:16];
+    response_imag <= response[15:0];
+  end
+
+  // PARTIAL PRODUCTS
+  // Each product is split at bit 9 of the gain into a signed upper and an
+  // unsigned lower part, which the next stage adds. The upper part of the
+  // gain lies in -384 to 383, so both partial products fit 25 bits.
+  logic signed [24:0] real_high;
+  logic signed [24:0] real_low;
+  logic signed [24:0] imag_high;
+  logic signed [24:0] imag_low;
+
+  always_ff @(posedge clk) begin
+    real_high <= response_real * $signed(gain[18:9]);
+    real_low <= response_real * $signed({1'b0, gain[8:0]});
+    imag_high <= response_imag * $signed(gain[18:9]);
+    imag_low <= response_imag * $signed({1'b0, gain[8:0]});
+  end
+
+  // SUM, ROUND AND SATURATE
+  logic signed [33:0] sum_real;   // bits 13:0 fall away in the rounding
+  logic signed [33:0] sum_imag;
+  logic signed [19:0] rounded_real;
+  logic signed [19:0] rounded_imag;
+
+  assign sum_real = (34'(real_high) <<< 9) + 34'(real_low) + 34'sd8192;
+  assign sum_imag = (34'(imag_high) <<< 9) + 34'(imag_low) + 34'sd8192;
+  assign rounded_real = sum_real[33:14];
+  assign rounded_imag = sum_imag[33:14];
+
+  always_ff @(posedge clk) begin
+    scaled[31:16] <= saturate(rounded_real);
+    scaled[15:0] <= saturate(rounded_imag);
+  end
+
+  function automatic logic [15:0] saturate(input logic signed [19:0] value);
+    if (value > 20'sd32767) begin
+      return 16'h7fff;
+    end else if (value < -20'sd32768) begin
+      return 16'h8000;
+    end
+    return value[15:0];
+  endfunction
+
+endmodule
--- a/rtl/chub_cde.sv
+++ b/rtl/chub_cde.sv
@@ -60,6 +60,8 @@
   logic [3:0]  cfg_shift;
   logic [3:0]  cfg_step;
   logic [15:0] cfg_radius;
+  logic [7:0]  cfg_peak_main;
+  logic [7:0]  cfg_peak_outer;
   logic        scan_start;
   logic        capture_arm;
   logic        scan_busy;
@@ -96,6 +98,8 @@
     .cfg_shift       (cfg_shift),
     .cfg_step        (cfg_step),
     .cfg_radius      (cfg_radius),
+    .cfg_peak_main   (cfg_peak_main),
+    .cfg_peak_outer  (cfg_peak_outer),
     .scan_start      (scan_start),
     .capture_arm     (capture_arm),
     .scan_busy       (scan_busy),
@@ -200,6 +204,8 @@
     .issue_block      (issue_block),
     .issue_position   (issue_position),
     .window_word      (window_word),
+    .peak_main        (cfg_peak_main),
+    .peak_outer       (cfg_peak_outer),
     .engine_valid     (engine_valid),
     .engine_inverse   (engine_inverse),
     .engine_data      (engine_data),
--- a/tests/unit/top/cde_datapath_tb.sv
+++ b/tests/unit/top/cde_datapath_tb.sv
@@ -21,6 +21,7 @@
   // EXPECTED DATA
   logic [127:0] capture_beats [256];
   logic [31:0]  trial_words [4096];
+  logic [31:0]  peak_words [2];
   logic [63:0]  forward_words [1024];
   logic [63:0]  inverse_words [32768];
   logic [63:0]  symbol_words [8192];
@@ -69,6 +70,8 @@
   logic [31:0]  trial_rdata;
   logic [1:0]   cfg_offset;
   logic [3:0]   cfg_shift;
+  logic [7:0]   cfg_peak_main;
+  logic [7:0]   cfg_peak_outer;
 
   cde_capture u_capture (
     .clk            (clk),
@@ -121,6 +124,8 @@
     .issue_block      (issue_block),
     .issue_position   (issue_position),
     .window_word      (window_word),
+    .peak_main        (cfg_peak_main),
+    .peak_outer       (cfg_peak_outer),
     .engine_valid     (engine_valid),
     .engine_inverse   (engine_inverse),
     .engine_data      (engine_data),
@@ -349,12 +354,15 @@
 
     $readmemh({vectors, "/capture.hex"}, capture_beats);
     $readmemh({vectors, "/trial.hex"}, trial_words);
+    $readmemh({vectors, "/peak.hex"}, peak_words);
     $readmemh({vectors, "/forward_in.hex"}, forward_words);
     $readmemh({vectors, "/inverse_in.hex"}, inverse_words);
     $readmemh({vectors, "/symbols.hex"}, symbol_words);
 
     cfg_offset = 2'(offset);
     cfg_shift = 4'(shift);
+    cfg_peak_main = peak_words[0][7:0];
+    cfg_peak_outer = peak_words[1][7:0];
     cap_valid = 1'b0;
     cap_data = '0;
     capture_arm = 1'b0;
--- a/tests/unit/top/cde_spectrum_scale_tb.sv
+++ b/tests/unit/top/cde_spectrum_scale_tb.sv
@@ -0,0 +1,143 @@
+// Scaled trial product bench: the peaking scale and both trial products against the reference model's words.
+`timescale 1ps/1ps
+
+module cde_spectrum_scale_tb;
+
+  localparam int SCALE_LATENCY = 4;      // from the k' step to the scaled response
+  localparam int PRODUCT_LATENCY = 3;
+
+  logic        clk = 1'b0;
+  logic [6:0]  bin;
+  logic [7:0]  peak_main;
+  logic [7:0]  peak_outer;
+  logic [31:0] response;
+  logic [31:0] scaled;
+  logic [63:0] snapshot;
+  logic [63:0] product;
+
+  always #471 clk = ~clk;
+
+  cde_spectrum_scale u_scale (
+    .clk        (clk),
+    .bin        (bin),
+    .peak_main  (peak_main),
+    .peak_outer (peak_outer),
+    .response   (response),
+    .scaled     (scaled)
+  );
+
+  cde_spectrum_product u_product_x (
+    .clk      (clk),
+    .bin      (snapshot[63:32]),
+    .response (scaled),
+    .product  (product[63:32])
+  );
+
+  cde_spectrum_product u_product_y (
+    .clk      (clk),
+    .bin      (snapshot[31:0]),
+    .response (scaled),
+    .product  (product[31:0])
+  );
+
+  // VECTORS
+  logic [15:0] vector_taps [$];
+  logic [6:0]  vector_bin [$];
+  logic [31:0] vector_response [$];
+  logic [63:0] vector_snapshot [$];
+  logic [31:0] vector_scaled [$];
+  logic [63:0] vector_product [$];
+
+  task automatic read_vectors(input string path);
+    int          file;
+    logic [15:0] taps;
+    logic [6:0]  trial_bin;
+    logic [31:0] stored;
+    logic [63:0] bin_word;
+    logic [31:0] scaled_word;
+    logic [63:0] product_word;
+
+    file = $fopen(path, "r");
+    if (file == 0) begin
+      $fatal(1, "cannot open %s", path);
+    end
+    while ($fscanf(file, "%h %h %h %h %h %h", taps, trial_bin, stored, bin_word, scaled_word,
+                   product_word) == 6) begin
+      vector_taps.push_back(taps);
+      vector_bin.push_back(trial_bin);
+      vector_response.push_back(stored);
+      vector_snapshot.push_back(bin_word);
+      vector_scaled.push_back(scaled_word);
+      vector_product.push_back(product_word);
+    end
+    $fclose(file);
+  endtask
+
+  initial begin
+    string vectors;
+    int    count;
+    int    scaled_errors;
+    int    product_errors;
+    int    checked;
+
+    if (!$value$plusargs("vectors=%s", vectors)) begin
+      $fatal(1, "+vectors=FILE is required");
+    end
+    read_vectors(vectors);
+    count = vector_bin.size();
+    if (count == 0) begin
+      $fatal(1, "no vectors in %s", vectors);
+    end
+    scaled_errors = 0;
+    product_errors = 0;
+    checked = 0;
+
+    // Each operand is set at a falling edge, k' one step ahead of the response and
+    // taps, the snapshot word four steps later, where the scaled response appears.
+    for (int step = 0; step < count + SCALE_LATENCY + PRODUCT_LATENCY; step++) begin
+      int vector;
+
+      @(negedge clk);
+      vector = step - SCALE_LATENCY;
+      if (vector >= 0 && vector < count) begin
+        if (scaled !== vector_scaled[vector]) begin
+          if (scaled_errors < 10) begin
+            $error("vector %0d: scaled %h, expected %h", vector, scaled, vector_scaled[vector]);
+          end
+          scaled_errors++;
+        end
+      end
+      vector = step - SCALE_LATENCY - PRODUCT_LATENCY;
+      if (vector >= 0 && vector < count) begin
+        if (product !== vector_product[vector]) begin
+          if (product_errors < 10) begin
+            $error("vector %0d: product %h, expected %h", vector, product, vector_product[vector]);
+          end
+          product_errors++;
+        end
+        checked++;
+      end
+
+      bin = (step < count) ? vector_bin[step] : '0;
+      vector = step - 1;
+      if (vector >= 0 && vector < count) begin
+        {peak_main, peak_outer} = vector_taps[vector];
+        response = vector_response[vector];
+      end
+      vector = step - SCALE_LATENCY;
+      if (vector >= 0 && vector < count) begin
+        snapshot = vector_snapshot[vector];
+      end
+    end
+
+    $display("%0d scaled trial products checked", checked);
+    if (checked == count && scaled_errors == 0 && product_errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL %0d scaled and %0d product errors", scaled_errors, product_errors);
+      $fatal(1, "scaled trial product mismatch");
+    end
+    $finish;
+  end
+
+endmodule
--- a/tests/unit/top/make_scale_vectors.py
+++ b/tests/unit/top/make_scale_vectors.py
@@ -0,0 +1,86 @@
+"""Writes the scaled trial product bench's operands and expected words from the reference model."""
+
+import argparse
+import pathlib
+
+import numpy as np
+
+import cde_model as model
+import synthetic
+
+# TAP PAIRS
+# The reset taps, the register extremes and the taps of the final revision cases.
+FIXED_TAPS = [(0x20, 0x00), (0x00, 0x00), (0x7F, 0x7F), (0x80, 0x80), (0x7F, 0x80),
+              (0x80, 0x7F), (0x80, 0x00), (0x2D, 0x00), (0x01, 0x00), (0x00, 0x01)]
+CASES = ["peak_reset", "peak_narrow", "peak_limit", "peak_extreme"]
+RANDOM_BLOCKS = 8
+CORNERS = np.array([-32768, -32767, -1, 0, 1, 16384, 32767])
+
+
+def case_taps(cases_dir, name):
+    values = (cases_dir / name / "peak.hex").read_text().split()
+    return int(values[0], 16) & 0xFF, int(values[1], 16) & 0xFF
+
+
+def part_word(re, im):
+    return ((int(re) & 0xFFFF) << 16) | (int(im) & 0xFFFF)
+
+
+def vectors(spectrum, trial_h, taps):
+    """One line per bin of a block: taps, k', response, bin, expected H' and T."""
+    scaled = model.scaled_response(trial_h[None], taps)[0]
+    products = model.trial_array(spectrum[None], trial_h[None], taps)[0, 0]
+    lines = []
+    for k in range(model.POINTS):
+        stored = k if k <= 128 else model.POINTS - k
+        trial_bin = stored % 128
+        if k == 128:
+            response = 0
+            expected_scaled = 0
+        else:
+            response = part_word(*trial_h[trial_bin])
+            expected_scaled = part_word(*scaled[trial_bin])
+        snapshot_word = (part_word(*spectrum[k, 0:2]) << 32) | part_word(*spectrum[k, 2:4])
+        product_word = (part_word(*products[k, 0:2]) << 32) | part_word(*products[k, 2:4])
+        lines.append(f"{taps[0]:02x}{taps[1]:02x} {trial_bin:02x} {response:08x} "
+                     f"{snapshot_word:016x} {expected_scaled:08x} {product_word:016x}")
+    return lines
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--cases", type=pathlib.Path, required=True)
+    parser.add_argument("--out", type=pathlib.Path, required=True)
+    args = parser.parse_args()
+    rng = np.random.default_rng(5)
+
+    # BLOCKS
+    fibre = model.forward_array(synthetic.snapshot(km=48.0, seed=7), 1)[0]
+    full_scale = model.forward_array(
+        synthetic.snapshot(80.0, 3, gain=synthetic.FULL_SCALE_GAIN), 0)[2]
+    trial = synthetic.trial_set()
+    blocks = []
+    for index, taps in enumerate(FIXED_TAPS + [case_taps(args.cases, name) for name in CASES]):
+        spectrum = full_scale if index % 2 else fibre
+        blocks.append((spectrum, trial[(7 * index) % 32], taps))
+
+    # The corner block pairs every corner value of a bin part with every corner
+    # value of a response part, at random taps.
+    corner_spectrum = CORNERS[rng.integers(0, len(CORNERS), size=(model.POINTS, 4))]
+    corner_trial = CORNERS[rng.integers(0, len(CORNERS), size=(128, 2))]
+    for taps in [(0x20, 0x00), (0x7F, 0x80), (0x80, 0x80)]:
+        blocks.append((corner_spectrum, corner_trial, taps))
+    for _ in range(RANDOM_BLOCKS):
+        spectrum = rng.integers(-32768, 32768, size=(model.POINTS, 4))
+        trial_h = rng.integers(-32768, 32768, size=(128, 2))
+        taps = tuple(int(tap) for tap in rng.integers(0, 256, size=2))
+        blocks.append((spectrum, trial_h, taps))
+
+    lines = [line for spectrum, trial_h, taps in blocks for line in vectors(spectrum, trial_h, taps)]
+    args.out.mkdir(parents=True, exist_ok=True)
+    (args.out / "scale.hex").write_text("\n".join(lines) + "\n")
+    print(f"{len(lines)} vectors in {len(blocks)} blocks")
+
+
+if __name__ == "__main__":
+    main()
--- a/tests/unit/top/make_vectors.py
+++ b/tests/unit/top/make_vectors.py
@@ -48,10 +48,13 @@
     parser.add_argument("case", choices=sorted(CASES))
     parser.add_argument("--offset", type=int, default=0)
     parser.add_argument("--shift", type=int, default=7)
+    parser.add_argument("--peak", nargs=2, default=["20", "00"], metavar=("MAIN", "OUTER"),
+                        help="PEAK_MAIN and PEAK_OUTER in hex")
     parser.add_argument("--out", type=pathlib.Path, required=True)
     args = parser.parse_args()
 
     samples, trial = CASES[args.case]()
+    peaking = tuple(int(tap, 16) & 0xFF for tap in args.peak)
     args.out.mkdir(parents=True, exist_ok=True)
 
     # INPUTS
@@ -59,6 +62,7 @@
     write_hex(args.out / "capture.hex", beats, 32)
     trial_words = [model.tap_word(trial[h][k]) for h in range(32) for k in range(128)]
     write_hex(args.out / "trial.hex", trial_words, 8)
+    write_hex(args.out / "peak.hex", peaking, 8)
 
     # ENGINE INPUT
     window = model.window_array(samples, args.offset)
@@ -66,7 +70,7 @@
     write_hex(args.out / "forward_in.hex", forward_in, 16)
 
     spectrum = model.forward_array(samples, args.offset)
-    products = model.trial_array(spectrum, trial)
+    products = model.trial_array(spectrum, trial, peaking)
     inverse_in = [word(products[h, b, model.bitrev8(n)])
                   for h in range(32) for b in range(4) for n in range(256)]
     write_hex(args.out / "inverse_in.hex", inverse_in, 16)
