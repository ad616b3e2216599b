// Running minimum of the hypothesis costs and hand-off of the winner's taps.
module cde_score #(
  parameter int TAPS = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_start,
  input  logic [3:0]       res_done,
  input  logic [3:0][31:0] res_cost,
  output logic [3:0]       res_rd_req,
  output logic [8:0]       res_rd_addr,     // row 8:3, word 2:0
  input  logic [3:0]       res_rd_valid,
  input  logic [3:0][31:0] res_rd_data,
  output logic             ho_valid,
  input  logic             ho_ready,
  output logic [39:0]      ho_data,         // tag 39:32, payload 31:0
  output logic [4:0]       best_hypothesis,
  output logic [31:0]      best_cost,
  output logic             best_valid,
  output logic             handoff_done,
  input  logic             result_req,
  input  logic [10:0]      result_addr,     // 64h + 8r + w
  output logic             result_ack,
  output logic [31:0]      result_rdata
);

  localparam logic [2:0] LAST_TAP = 3'(TAPS - 1);

  logic             scan_start_q;
  logic             result_req_q;
  logic [10:0]      result_addr_q;
  logic [3:0]       pending;
  logic [3:0][31:0] pending_cost;
  logic [3:0][2:0]  lane_slot;
  logic             pick_any;
  logic [1:0]       pick_lane;
  logic             candidate_valid;
  logic [31:0]      candidate_cost;
  logic [4:0]       candidate_hypothesis;
  logic             candidate_wins;
  logic             best_any;
  logic [4:0]       scored;
  logic             handoff_start;
  logic             sending;
  logic             read_busy;
  logic             read_for_result;
  logic [1:0]       read_lane;
  logic             read_return;
  logic             read_more;
  logic [1:0]       read_filter;
  logic [2:0]       read_tap;
  logic             issue_tap;
  logic             result_pending;
  logic [10:0]      result_address;
  logic             result_spare_row;
  logic             issue_result;
  logic             result_spare_done;
  logic             word_valid;
  logic [31:0]      word;
  logic             move;
  logic [1:0]       beat_filter;
  logic [2:0]       beat_tap;
  logic             beat_last;
  logic             last_transfer;

  // ARRIVAL REGISTERS

  // The register block is at the far end of the die, so its start and
  // result requests are registered here before any logic. The unit then acts
  // one cycle after the register block.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_start_q <= 1'b0;
      result_req_q <= 1'b0;
    end else begin
      scan_start_q <= scan_start;
      result_req_q <= result_req;
    end
  end

  always_ff @(posedge clk) begin
    result_addr_q <= result_addr;
  end

  // LANE RESULTS

  // Lanes may finish in the same cycle, so each finished cost waits in its
  // lane's holding register until it is taken, lowest lane first.
  always_comb begin
    pick_lane = 2'd0;
    for (int l = 3; l >= 0; l--) begin
      if (pending[l]) begin
        pick_lane = 2'(l);
      end
    end
  end

  assign pick_any = |pending;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (!rst_n || scan_start_q) begin
        pending[l] <= 1'b0;
        lane_slot[l] <= 3'd0;
      end else begin
        if (res_done[l]) begin
          pending[l] <= 1'b1;
        end else if (pick_any && pick_lane == 2'(l)) begin
          pending[l] <= 1'b0;
        end
        if (pick_any && pick_lane == 2'(l)) begin
          lane_slot[l] <= lane_slot[l] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (res_done[l]) begin
        pending_cost[l] <= res_cost[l];
      end
    end
  end

  // RUNNING MINIMUM

  always_ff @(posedge clk) begin
    if (!rst_n || scan_start_q) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= pick_any;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_any) begin
      candidate_cost <= pending_cost[pick_lane];
      candidate_hypothesis <= {lane_slot[pick_lane], pick_lane};
    end
  end

  // Ties go to the lower hypothesis, which makes the result independent of
  // the order in which lanes finish.
  assign candidate_wins = ~best_any
                        | (candidate_cost < best_cost)
                        | ((candidate_cost == best_cost) & (candidate_hypothesis < best_hypothesis));

  always_ff @(posedge clk) begin
    if (!rst_n || scan_start_q) begin
      best_any <= 1'b0;
      best_hypothesis <= 5'd0;
      best_cost <= 32'd0;
    end else if (candidate_valid && candidate_wins) begin
      best_any <= 1'b1;
      best_hypothesis <= candidate_hypothesis;
      best_cost <= candidate_cost;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || scan_start_q) begin
      scored <= 5'd0;
      handoff_start <= 1'b0;
    end else begin
      handoff_start <= candidate_valid & (scored == 5'd31);
      if (candidate_valid) begin
        scored <= scored + 5'd1;
      end
    end
  end

  // TAP-STORE READS

  // One read is outstanding at a time. Tap reads for the hand-off take the
  // port during the scan and result reads take it between scans. The next
  // tap read waits for the word buffer to empty, which keeps ho_ready off
  // the read request path.
  assign read_return = read_busy & res_rd_valid[read_lane];
  assign issue_tap = sending & read_more & ~read_busy & ~word_valid;
  assign result_spare_row = (result_address[5:3] > 3'd4);
  assign issue_result = result_pending & ~sending & ~read_busy & ~result_spare_row;
  assign result_spare_done = result_pending & ~sending & ~read_busy & result_spare_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
    end else if (issue_tap || issue_result) begin
      read_busy <= 1'b1;
    end else if (read_return) begin
      read_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_rd_req <= 4'd0;
    end else if (issue_tap) begin
      res_rd_req <= 4'd1 << best_hypothesis[1:0];
    end else if (issue_result) begin
      res_rd_req <= 4'd1 << result_address[7:6];
    end else begin
      res_rd_req <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_tap) begin
      read_for_result <= 1'b0;
      read_lane <= best_hypothesis[1:0];
      res_rd_addr <= {best_hypothesis[4:2], 1'b0, read_filter, read_tap};
    end else if (issue_result) begin
      read_for_result <= 1'b1;
      read_lane <= result_address[7:6];
      res_rd_addr <= {result_address[10:8], result_address[5:3], result_address[2:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || handoff_start) begin
      read_more <= 1'b1;
      read_filter <= 2'd0;
      read_tap <= 3'd0;
    end else if (issue_tap) begin
      if (read_tap == LAST_TAP) begin
        read_tap <= 3'd0;
        read_filter <= read_filter + 2'd1;
        read_more <= (read_filter != 2'd3);
      end else begin
        read_tap <= read_tap + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_return) begin
      word <= res_rd_data[read_lane];
    end else if (result_spare_done) begin
      word <= 32'd0;
    end
  end

  assign result_rdata = word;

  // RESULT READS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
      result_ack <= 1'b0;
    end else begin
      result_ack <= (read_return & read_for_result) | result_spare_done;
      if (result_req_q) begin
        result_pending <= 1'b1;
      end else if (issue_result || result_spare_done) begin
        result_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_req_q) begin
      result_address <= result_addr_q;
    end
  end

  // HAND-OFF

  assign move = word_valid & (~ho_valid | ho_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (read_return && !read_for_result) begin
      word_valid <= 1'b1;
    end else if (move) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ho_valid <= 1'b0;
    end else if (handoff_start || move) begin
      ho_valid <= 1'b1;
    end else if (ho_ready) begin
      ho_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (handoff_start) begin
      ho_data <= {3'b100, best_hypothesis, best_cost};
    end else if (move) begin
      ho_data <= {2'b01, beat_filter, 1'b0, beat_tap, word};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || handoff_start) begin
      beat_filter <= 2'd0;
      beat_tap <= 3'd0;
      beat_last <= 1'b0;
    end else if (move) begin
      beat_last <= (beat_filter == 2'd3) & (beat_tap == LAST_TAP);
      if (beat_tap == LAST_TAP) begin
        beat_tap <= 3'd0;
        beat_filter <= beat_filter + 2'd1;
      end else begin
        beat_tap <= beat_tap + 3'd1;
      end
    end
  end

  assign last_transfer = ho_valid & ho_ready & beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      handoff_done <= 1'b0;
    end else begin
      handoff_done <= last_transfer;
      if (handoff_start) begin
        sending <= 1'b1;
      end else if (last_transfer) begin
        sending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || scan_start_q) begin
      best_valid <= 1'b0;
    end else if (last_transfer) begin
      best_valid <= 1'b1;
    end
  end

endmodule
