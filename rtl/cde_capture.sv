// Capture port, capture buffer and window reads for the forward pass.
module cde_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // CAPTURE PORT
  input  logic         cap_valid,
  output logic         cap_ready,
  input  logic [127:0] cap_data,

  // CONTROL AND STATUS
  input  logic         capture_arm,
  input  logic         scan_busy,
  output logic         snapshot_valid,
  output logic         capture_armed,

  // WINDOW READ
  input  logic [1:0]   cfg_offset,
  input  logic         window_request,
  input  logic [9:0]   window_sample,   // window sample w, 0 to 639
  output logic [63:0]  window_word      // three cycles after the request
);

  // CAPTURE STATE
  // cap_valid arrives late in the cycle. The beat counter and the capture flags
  // are clocked only on a transfer or an arm, so that cap_valid reaches the gate's
  // enable and the ready select and never the counter's logic. Ready is held
  // inverted, so that the inverting output of the kit's flops drives cap_ready
  // and the write enable with no gate in between.
  logic       ready_n_q;
  logic [7:0] beat_count;
  logic       transfer;
  logic       last_beat;
  logic       count_clk;

  assign transfer = cap_valid & ~ready_n_q;
  assign last_beat = (beat_count == 8'd255);

  cde_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (transfer | capture_arm),
    .test_enable (test_mode),
    .rst_n       (rst_n),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      capture_armed <= 1'b0;
      snapshot_valid <= 1'b0;
    end else if (capture_arm) begin
      beat_count <= '0;
      capture_armed <= 1'b1;
      snapshot_valid <= 1'b0;
    end else begin
      beat_count <= beat_count + 8'd1;
      capture_armed <= ~last_beat;
      snapshot_valid <= last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_n_q <= 1'b1;
    end else if (capture_arm) begin
      ready_n_q <= scan_busy;
    end else if (transfer) begin
      ready_n_q <= last_beat | scan_busy;
    end else begin
      ready_n_q <= ready_n_q | scan_busy;
    end
  end

  assign cap_ready = ~ready_n_q;

  // WINDOW ADDRESS
  logic [9:0] snapshot_sample;
  logic       read_q;
  logic [7:0] read_beat_q;
  logic [1:0] read_position_q;

  assign snapshot_sample = {cfg_offset, 7'd0} + window_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= window_request;
    end
  end

  always_ff @(posedge clk) begin
    read_beat_q <= snapshot_sample[9:2];
    read_position_q <= snapshot_sample[1:0];
  end

  // CAPTURE BUFFER
  // Beat data goes from the pins into the macro with no register. The macro
  // writes in every cycle in which the port is ready, at the count of beats
  // taken so far. A cycle without cap_valid writes an entry that is not yet
  // part of the snapshot, and the next transfer writes the same entry again,
  // since the count moves only on a transfer. Enable, write and address all
  // come from registers, so cap_valid reaches no macro pin and only the data
  // pins carry the port's third of a cycle. A window read takes the macro
  // whenever it asks.
  logic [127:0] buffer_data;
  logic [7:0]   buffer_address;
  logic         buffer_write;

  assign buffer_write = ~ready_n_q & ~read_q;
  assign buffer_address = read_q ? read_beat_q : beat_count;

  cde_sram_256x128 u_buffer (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (buffer_write | read_q),
    .write      (buffer_write),
    .address    (buffer_address),
    .write_data (cap_data),
    .read_data  (buffer_data)
  );

  // SAMPLE SELECT
  logic [1:0]  select_position;
  logic [31:0] sample;

  always_ff @(posedge clk) begin
    select_position <= read_position_q;
  end

  always_comb begin
    case (select_position)
      2'd0: sample = buffer_data[31:0];
      2'd1: sample = buffer_data[63:32];
      2'd2: sample = buffer_data[95:64];
      default: sample = buffer_data[127:96];
    endcase
  end

  always_ff @(posedge clk) begin
    window_word <= {{8{sample[31]}}, sample[31:24],
                    {8{sample[23]}}, sample[23:16],
                    {8{sample[15]}}, sample[15:8],
                    {8{sample[7]}},  sample[7:0]};
  end

endmodule
