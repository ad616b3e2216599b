// Snapshot and trial spectrum stores, trial product and engine input mux.
module cde_spectrum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_start,

  // ISSUE FROM THE SEQUENCER
  input  logic        forward_issue,
  input  logic        inverse_issue,
  input  logic [4:0]  issue_hypothesis,
  input  logic [1:0]  issue_block,
  input  logic [7:0]  issue_position,
  input  logic [63:0] window_word,

  // ENGINE INPUT, SIX CYCLES AFTER THE ISSUE
  output logic        engine_valid,
  output logic        engine_inverse,
  output logic [63:0] engine_data,

  // ENGINE OUTPUT
  input  logic        out_valid,
  input  logic        out_inverse,
  input  logic [7:0]  out_index,
  input  logic [63:0] out_data,
  output logic        snapshot_written,    // pulse after the last row of block 3

  // TRIAL ACCESS
  input  logic        trial_req,
  input  logic        trial_we,
  input  logic [11:0] trial_addr,
  input  logic [31:0] trial_wdata,
  output logic        trial_ack,
  output logic [31:0] trial_rdata
);

  // SNAPSHOT WRITE PIPELINE
  logic        store_valid;
  logic [7:0]  store_index;
  logic [63:0] store_data;
  logic [63:0] store_even;
  logic [1:0]  store_block;
  logic        store_row;
  logic        store_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= out_valid & ~out_inverse;
    end
  end

  // The engine output is taken only during the forward pass.
  cde_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (out_valid & ~out_inverse),
    .test_enable (test_mode),
    .rst_n       (rst_n),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_index <= out_index;
    store_data <= out_data;
  end

  always_ff @(posedge clk) begin
    if (store_valid && !store_index[0]) begin
      store_even <= store_data;
    end
  end

  assign store_row = store_valid & store_index[0];

  always_ff @(posedge clk) begin
    if (!rst_n || scan_start) begin
      store_block <= '0;
      snapshot_written <= 1'b0;
    end else begin
      snapshot_written <= store_row & (store_index == 8'd255) & (store_block == 2'd3);
      if (store_row && store_index == 8'd255) begin
        store_block <= store_block + 2'd1;
      end
    end
  end

  // READ ADDRESSES
  logic [7:0] bin;
  logic [6:0] trial_bin;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bin[i] = issue_position[7 - i];
    end
  end

  // Bins above 128 read the stored bin 256 - k.
  assign trial_bin = bin[7] ? 7'd0 - bin[6:0] : bin[6:0];

  logic       read_q;
  logic       read_snapshot_macro;
  logic [7:0] read_snapshot_row;
  logic [7:0] read_trial_row;
  logic [1:0] read_trial_macro;
  logic       read_odd;
  logic [1:0] read_word;
  logic       read_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= inverse_issue;
    end
  end

  always_ff @(posedge clk) begin
    read_snapshot_macro <= issue_block[1];
    read_snapshot_row <= {issue_block[0], bin[7:1]};
    read_trial_row <= {issue_hypothesis[2:0], trial_bin[6:2]};
    read_trial_macro <= issue_hypothesis[4:3];
    read_odd <= bin[0];
    read_word <= trial_bin[1:0];
    read_zero <= (bin == 8'd128);
  end

  // TRIAL ACCESS SEQUENCE
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_READ,
    ACCESS_WRITE,
    ACCESS_REPLY
  } access_state_t;

  access_state_t access_state;
  logic          access_we;
  logic [1:0]    access_macro;
  logic [7:0]    access_row;
  logic [1:0]    access_word;
  logic [31:0]   access_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      trial_ack <= 1'b0;
    end else begin
      trial_ack <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (trial_req) begin
            access_state <= ACCESS_READ;
          end
        end
        ACCESS_READ: begin
          access_state <= access_we ? ACCESS_WRITE : ACCESS_REPLY;
        end
        default: begin
          access_state <= ACCESS_IDLE;
          trial_ack <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_IDLE && trial_req) begin
      access_we <= trial_we;
      access_macro <= trial_addr[11:10];
      access_row <= trial_addr[9:2];
      access_word <= trial_addr[1:0];
      access_data <= trial_wdata;
    end
  end

  // SPECTRUM STORES
  logic [127:0] snapshot_data [2];
  logic [127:0] trial_data [4];
  logic [127:0] trial_row;
  logic [127:0] trial_merged;
  logic         access_active;

  assign access_active = (access_state == ACCESS_READ) | (access_state == ACCESS_WRITE);

  for (genvar m = 0; m < 2; m++) begin : g_snapshot
    logic write;
    logic read;

    assign write = store_row & (store_block[1] == m[0]);
    assign read = read_q & (read_snapshot_macro == m[0]);

    cde_sram_256x128 u_store (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (write | read),
      .write      (write),
      .address    (write ? {store_block[0], store_index[7:1]} : read_snapshot_row),
      .write_data ({store_data, store_even}),
      .read_data  (snapshot_data[m])
    );
  end

  // A register write merges its word into the row that the macro still presents
  // from the read one cycle earlier, because the macros have no write mask.
  for (genvar w = 0; w < 4; w++) begin : g_merge
    assign trial_merged[32*w +: 32] = (access_word == w[1:0]) ? access_data : trial_row[32*w +: 32];
  end

  for (genvar m = 0; m < 4; m++) begin : g_trial
    logic access;
    logic read;

    assign access = access_active & (access_macro == m[1:0]);
    assign read = read_q & (read_trial_macro == m[1:0]);

    cde_sram_256x128 u_store (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (access | read),
      .write      (access & (access_state == ACCESS_WRITE)),
      .address    (access ? access_row : read_trial_row),
      .write_data (trial_merged),
      .read_data  (trial_data[m])
    );
  end

  // TRIAL ROW SELECT
  // Register accesses and inverse passes never overlap, so one row and word
  // select serves the merge, the read reply and the trial product.
  logic         access_busy;
  logic [1:0]   row_macro;
  logic [1:0]   row_word;
  logic [31:0]  row_response;

  assign access_busy = (access_state != ACCESS_IDLE);
  assign trial_row = trial_data[row_macro];
  assign row_response = trial_row[32*row_word +: 32];

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_REPLY) begin
      trial_rdata <= row_response;
    end
  end

  // OPERAND SELECT
  logic         select_valid;
  logic         select_odd;
  logic [1:0]   select_word;
  logic [1:0]   select_trial_macro;
  logic         select_snapshot_macro;
  logic         select_zero;
  logic [127:0] snapshot_row;
  logic [63:0]  operand_bin;
  logic [31:0]  operand_response;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    select_odd <= read_odd;
    select_word <= read_word;
    select_trial_macro <= read_trial_macro;
    select_snapshot_macro <= read_snapshot_macro;
    select_zero <= read_zero;
  end

  assign row_macro = access_busy ? access_macro : select_trial_macro;
  assign row_word = access_busy ? access_word : select_word;
  assign snapshot_row = snapshot_data[select_snapshot_macro];
  assign operand_bin = select_odd ? snapshot_row[127:64] : snapshot_row[63:0];
  assign operand_response = select_zero ? 32'd0 : row_response;

  // TRIAL PRODUCT
  logic        operand_valid;
  logic        product_valid;
  logic        result_valid;
  logic [63:0] result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      operand_valid <= select_valid;
      product_valid <= operand_valid;
      result_valid <= product_valid;
    end
  end

  // The product stages only run during inverse passes.
  logic product_clk;

  cde_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (select_valid | operand_valid | product_valid),
    .test_enable (test_mode),
    .rst_n       (rst_n),
    .gated_clk   (product_clk)
  );

  cde_spectrum_product u_product_x (
    .clk      (product_clk),
    .bin      (operand_bin[63:32]),
    .response (operand_response),
    .product  (result[63:32])
  );

  cde_spectrum_product u_product_y (
    .clk      (product_clk),
    .bin      (operand_bin[31:0]),
    .response (operand_response),
    .product  (result[31:0])
  );

  // FORWARD ALIGNMENT
  // The window word arrives five cycles after the forward issue, with the capture
  // read requested two cycles after it.
  logic [4:0] forward_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_delay <= '0;
    end else begin
      forward_delay <= {forward_delay[3:0], forward_issue};
    end
  end

  // ENGINE INPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_valid <= 1'b0;
      engine_inverse <= 1'b0;
    end else begin
      engine_valid <= result_valid | forward_delay[4];
      engine_inverse <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      engine_data <= result;
    end else if (forward_delay[4]) begin
      engine_data <= window_word;
    end else begin
      engine_data <= '0;
    end
  end

endmodule
