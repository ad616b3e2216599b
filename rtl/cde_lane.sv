// CMA lane partition: double-buffered symbols, 2x2 equalizer and tap store.
module cde_lane #(
  parameter int TAPS = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out,
  input  logic        fill_valid,
  input  logic        fill_half,
  input  logic [7:0]  fill_addr,
  input  logic [63:0] fill_data,
  input  logic        ctl_start,
  input  logic [2:0]  ctl_slot,
  input  logic [2:0]  ctl_passes,
  input  logic [3:0]  ctl_step,
  input  logic [15:0] ctl_radius,
  output logic        res_busy,
  output logic        res_done,
  output logic [31:0] res_cost,
  input  logic        res_rd_req,
  input  logic [8:0]  res_rd_addr,
  output logic        res_rd_valid,
  output logic [31:0] res_rd_data
);

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // FILL PORT
  logic        fill_valid_q;
  logic        fill_half_q;
  logic [7:0]  fill_addr_q;
  logic [63:0] fill_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_half_q <= fill_half;
    fill_addr_q <= fill_addr;
    fill_data_q <= fill_data;
  end

  // CONTROL
  logic                       take;
  logic [2:0]                 slot;
  logic [3:0]                 step;
  logic [15:0]                radius;
  logic [2:0]                 last_pass;
  logic                       datapath_enable;
  logic                       read_enable;
  logic [7:0]                 read_address;
  logic                       window_clear;
  logic                       window_shift;
  logic                       window_fill;
  logic                       load_filter_x;
  logic                       load_filter_y;
  logic                       load_gradient;
  logic                       taps_init;
  logic                       taps_mirror;
  logic                       update_x;
  logic                       update_y;
  logic                       power_add;
  logic                       pass_end;
  logic                       costs_clear;
  logic [2:0]                 pass;
  logic                       write_enable;
  logic [2:0]                 write_row;
  logic [1:0]                 full;

  cde_lane_control #(
    .TAPS (TAPS)
  ) u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (ctl_start),
    .start_slot      (ctl_slot),
    .start_passes    (ctl_passes),
    .start_step      (ctl_step),
    .start_radius    (ctl_radius),
    .full            (full),
    .take            (take),
    .slot            (slot),
    .step            (step),
    .radius          (radius),
    .last_pass       (last_pass),
    .datapath_enable (datapath_enable),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .window_clear    (window_clear),
    .window_shift    (window_shift),
    .window_fill     (window_fill),
    .load_filter_x (load_filter_x),
    .load_filter_y (load_filter_y),
    .load_gradient (load_gradient),
    .taps_init       (taps_init),
    .taps_mirror     (taps_mirror),
    .update_x        (update_x),
    .update_y        (update_y),
    .power_add       (power_add),
    .pass_end        (pass_end),
    .costs_clear     (costs_clear),
    .pass            (pass),
    .write_enable    (write_enable),
    .write_row       (write_row),
    .busy            (res_busy),
    .done            (res_done)
  );

  // FULL FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (fill_valid_q && fill_half_q == h[0] && fill_addr_q == 8'd255) begin
          full[h] <= 1'b1;
        end else if (take && slot[0] == h[0]) begin
          full[h] <= 1'b0;
        end
      end
    end
  end

  // SYMBOL BUFFERS
  logic [1:0][63:0] buffer_data;

  for (genvar h = 0; h < 2; h++) begin : g_buffer
    logic fill_here;
    logic read_here;

    assign fill_here = fill_valid_q && fill_half_q == h[0];
    assign read_here = read_enable && slot[0] == h[0];

    cde_sram_256x64 u_buffer (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (fill_here || read_here),
      .write      (fill_here),
      .address    (fill_here ? fill_addr_q : read_address),
      .write_data (fill_data_q),
      .read_data  (buffer_data[h])
    );
  end

  // DATAPATH CLOCK
  logic datapath_clk;

  cde_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (test_mode),
    .rst_n       (rst_n),
    .gated_clk   (datapath_clk)
  );

  // EQUALIZER
  logic [3:0][TAPS-1:0][31:0] taps;
  logic [6:0][31:0]           costs;

  cde_lane_equalizer #(
    .TAPS (TAPS)
  ) u_equalizer (
    .clk             (datapath_clk),
    .window_clear    (window_clear),
    .window_shift    (window_shift),
    .window_fill     (window_fill),
    .read_data       (buffer_data[slot[0]]),
    .load_filter_x (load_filter_x),
    .load_filter_y (load_filter_y),
    .load_gradient (load_gradient),
    .taps_init       (taps_init),
    .taps_mirror     (taps_mirror),
    .update_x        (update_x),
    .update_y        (update_y),
    .power_add       (power_add),
    .pass_end        (pass_end),
    .costs_clear     (costs_clear),
    .pass            (pass),
    .step            (step),
    .radius          (radius),
    .taps            (taps),
    .costs           (costs)
  );

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_cost <= '0;
    end else if (write_enable && write_row == 3'd4) begin
      for (int p = 0; p < 7; p++) begin
        if (last_pass == 3'(p)) begin
          res_cost <= costs[p];
        end
      end
    end
  end

  cde_lane_store #(
    .TAPS (TAPS)
  ) u_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .write_enable (write_enable),
    .write_row    (write_row),
    .slot         (slot),
    .taps         (taps),
    .costs        (costs),
    .read_request (res_rd_req),
    .read_address (res_rd_addr),
    .read_valid   (res_rd_valid),
    .read_data    (res_rd_data)
  );

endmodule
