// Hypothesis sequencing and update-loop schedule of one lane.
module cde_lane_control #(
  parameter int TAPS = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [2:0]  start_slot,
  input  logic [2:0]  start_passes,
  input  logic [3:0]  start_step,
  input  logic [15:0] start_radius,
  input  logic [1:0]  full,
  output logic        take,             // clears the full flag of the running half
  output logic [2:0]  slot,
  output logic [3:0]  step,
  output logic [15:0] radius,
  output logic [2:0]  last_pass,
  output logic        datapath_enable,
  output logic        read_enable,
  output logic [7:0]  read_address,
  output logic        window_clear,
  output logic        window_shift,
  output logic        window_fill,
  output logic        load_filter_x,
  output logic        load_filter_y,
  output logic        load_gradient,
  output logic        taps_init,
  output logic        taps_mirror,
  output logic        update_x,
  output logic        update_y,
  output logic        power_add,
  output logic        pass_end,
  output logic        costs_clear,
  output logic [2:0]  pass,
  output logic        write_enable,
  output logic [2:0]  write_row,
  output logic        busy,
  output logic        done
);

  localparam int CENTER = (TAPS - 1) / 2;
  localparam int AFTER = TAPS - 1 - CENTER;
  localparam int LEAD = AFTER / 2;
  localparam int FIRST_VALID = LEAD + (CENTER + 1) / 2;
  localparam int LAST_VALID = LEAD + (511 - AFTER) / 2;
  localparam int LAST_SLOT = LEAD + 257;
  localparam int LOOP = 12;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    START,
    RUN,
    TURN,
    WRITE
  } state_t;

  state_t      state;
  logic [1:0]  cycle;                   // position in the four-cycle slot
  logic [8:0]  slot_count;              // slot s reads symbol s, and filters symbol s - LEAD
  logic        slot_valid;
  logic [LOOP-1:1] valid_pipe;          // bit k: a valid symbol was read k cycles ago

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cycle <= '0;
      slot_count <= '0;
      pass <= '0;
      write_row <= '0;
      datapath_enable <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            busy <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (full[slot[0]]) begin
            datapath_enable <= 1'b1;
            state <= START;
          end
        end
        START: begin
          pass <= '0;
          slot_count <= '0;
          cycle <= '0;
          state <= RUN;
        end
        RUN: begin
          cycle <= cycle + 2'd1;
          if (cycle == 2'd3) begin
            slot_count <= slot_count + 9'd1;
            if (slot_count == 9'(LAST_SLOT)) begin
              state <= TURN;
            end
          end
        end
        TURN: begin
          slot_count <= '0;
          cycle <= '0;
          if (pass == last_pass) begin
            datapath_enable <= 1'b0;
            write_row <= '0;
            state <= WRITE;
          end else begin
            pass <= pass + 3'd1;
            state <= RUN;
          end
        end
        WRITE: begin
          write_row <= write_row + 3'd1;
          if (write_row == 3'd4) begin
            busy <= 1'b0;
            done <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // HYPOTHESIS SETTINGS
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      slot <= start_slot;
      last_pass <= (start_passes == 3'd0) ? 3'd0 : start_passes - 3'd1;
      step <= start_step;
      radius <= start_radius;
    end
  end

  assign take = (state == WAIT) && full[slot[0]];

  // BUFFER READ
  assign read_enable = (state == RUN) && (cycle == 2'd0) && !slot_count[8];
  assign read_address = slot_count[7:0];
  assign window_shift = (state == RUN) && (cycle == 2'd1);
  assign window_clear = (state == START) || (state == TURN);

  always_ff @(posedge clk) begin
    window_fill <= read_enable;
  end

  // MULTIPLIER SCHEDULE
  // Slot cycle 2 issues the X filter, 3 the Y filter, 0 and 1 the X and Y gradients.
  // The load selects lead the issue by one cycle.
  logic [1:0] next_cycle;
  logic [1:0] issue_cycle;

  assign next_cycle = (state == RUN) ? cycle + 2'd1 : 2'd0;
  assign issue_cycle = next_cycle + 2'd1;

  always_ff @(posedge clk) begin
    load_filter_x <= (issue_cycle == 2'd2);
    load_filter_y <= (issue_cycle == 2'd3);
    load_gradient <= !issue_cycle[1];
  end

  // UPDATE LOOP
  assign slot_valid = (slot_count >= 9'(FIRST_VALID)) && (slot_count <= 9'(LAST_VALID));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LOOP-2:1], (state == RUN) && (cycle == 2'd0) && slot_valid};
    end
  end

  assign power_add = valid_pipe[8];
  assign update_x = valid_pipe[10];
  assign update_y = valid_pipe[11];

  // PASS BOUNDARIES
  assign taps_init = (state == START);
  assign costs_clear = (state == START);
  assign pass_end = (state == TURN);
  assign taps_mirror = (state == TURN) && (pass != last_pass);
  assign write_enable = (state == WRITE);

endmodule
