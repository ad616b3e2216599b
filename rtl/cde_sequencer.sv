// Scan sequencer: forward pass, inverse passes in hypothesis order and lane starts.
module cde_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  // SCAN CONTROL
  input  logic       scan_start,
  input  logic       handoff_done,
  output logic       scan_busy,

  // ENGINE FRAME
  input  logic       in_frame,
  input  logic       snapshot_written,

  // PASS ISSUE
  output logic       forward_issue,
  output logic       inverse_issue,
  output logic [4:0] issue_hypothesis,
  output logic [1:0] issue_block,
  output logic [7:0] issue_position,
  output logic       window_request,     // two cycles after the forward issue
  output logic [9:0] window_sample,

  // LANES
  input  logic [3:0] fill_valid,
  input  logic       fill_last,
  input  logic [3:0] res_busy,
  input  logic [3:0] res_done,
  output logic [3:0] ctl_start,
  output logic [2:0] ctl_slot
);

  // SCAN STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_busy <= 1'b0;
    end else if (scan_start) begin
      scan_busy <= 1'b1;
    end else if (handoff_done) begin
      scan_busy <= 1'b0;
    end
  end

  // FRAME POSITION
  // The issue position runs six cycles ahead of the engine's frame, the latency
  // from an issue to the engine input register. It starts from 0 at reset and
  // takes the engine's frame at the first in_frame, long before it first ends a
  // frame.
  localparam logic [7:0] ISSUE_LEAD = 8'd6;

  logic frame_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_position <= '0;
    end else if (in_frame) begin
      issue_position <= ISSUE_LEAD + 8'd1;
    end else begin
      issue_position <= issue_position + 8'd1;
    end
  end

  assign frame_end = (issue_position == 8'd255);

  // LANE PROGRESS
  logic [3:0] filled_count [4];
  logic [3:0] started_count [4];
  logic [3:0] done_count [4];
  logic [3:0] running;

  // PASS SELECTION
  // Whether the next hypothesis's half is free is registered a cycle ahead of the
  // frame end. A lane that finishes in that cycle only delays the pass by a frame.
  logic       forward_pending;
  logic       snapshot_ready;
  logic       issuing;
  logic       issuing_inverse;
  logic [1:0] block;
  logic [5:0] hypothesis;
  logic [5:0] next_hypothesis;
  logic [2:0] next_slot;
  logic [3:0] next_done;
  logic       next_free;

  assign next_hypothesis = hypothesis + {5'd0, issuing & issuing_inverse};
  assign next_slot = next_hypothesis[4:2];
  assign next_done = done_count[next_hypothesis[1:0]];

  always_ff @(posedge clk) begin
    next_free <= snapshot_ready & ~next_hypothesis[5]
               & ((next_slot < 3'd2) | (next_done + 4'd1 >= {1'b0, next_slot}));
  end

  always_ff @(posedge clk) begin
    if (!rst_n || scan_start) begin
      forward_pending <= rst_n;
      snapshot_ready <= 1'b0;
      issuing <= 1'b0;
      issuing_inverse <= 1'b0;
      block <= '0;
      hypothesis <= '0;
    end else begin
      if (snapshot_written) begin
        snapshot_ready <= 1'b1;
      end
      if (frame_end) begin
        if (issuing && block != 2'd3) begin
          block <= block + 2'd1;
        end else begin
          block <= '0;
          hypothesis <= next_hypothesis;
          if (forward_pending) begin
            forward_pending <= 1'b0;
            issuing <= 1'b1;
            issuing_inverse <= 1'b0;
          end else if (next_free) begin
            issuing <= 1'b1;
            issuing_inverse <= 1'b1;
          end else begin
            issuing <= 1'b0;
          end
        end
      end
    end
  end

  assign forward_issue = issuing & ~issuing_inverse;
  assign inverse_issue = issuing & issuing_inverse;
  assign issue_hypothesis = hypothesis[4:0];
  assign issue_block = block;

  // WINDOW REQUEST
  logic [9:0] window_offset;
  logic       request_delay;
  logic [9:0] sample_delay;

  always_comb begin
    window_offset[9:8] = '0;
    for (int i = 0; i < 8; i++) begin
      window_offset[i] = issue_position[7 - i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_delay <= 1'b0;
      window_request <= 1'b0;
    end else begin
      request_delay <= forward_issue;
      window_request <= request_delay;
    end
  end

  always_ff @(posedge clk) begin
    sample_delay <= {block, 7'd0} + window_offset;
    window_sample <= sample_delay;
  end

  // LANE START
  // A lane gets the next slot once the fill has written that slot's half and the
  // lane has written back its previous hypothesis.
  logic [3:0] start_ready;
  logic [3:0] start_select;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign start_ready[l] = (filled_count[l] != started_count[l]) & ~running[l] & ~res_busy[l];

    always_ff @(posedge clk) begin
      if (!rst_n || scan_start) begin
        filled_count[l] <= '0;
        started_count[l] <= '0;
        done_count[l] <= '0;
        running[l] <= 1'b0;
      end else begin
        if (fill_valid[l] && fill_last) begin
          filled_count[l] <= filled_count[l] + 4'd1;
        end
        if (start_select[l]) begin
          started_count[l] <= started_count[l] + 4'd1;
          running[l] <= 1'b1;
        end else if (res_done[l]) begin
          running[l] <= 1'b0;
        end
        if (res_done[l]) begin
          done_count[l] <= done_count[l] + 4'd1;
        end
      end
    end
  end

  assign start_select = start_ready & (~start_ready + 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_start <= '0;
    end else begin
      ctl_start <= start_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (start_select[l]) begin
        ctl_slot <= started_count[l][2:0];
      end
    end
  end

endmodule
