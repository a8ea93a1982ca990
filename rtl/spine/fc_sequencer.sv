// Step sequencer: start and done handshake, compute detection and step counters.
module fc_sequencer (
  input  logic            clk,
  input  logic            reset_n,

  // HANDSHAKE PINS
  input  logic            step_start,
  output logic            step_done,

  // LOAD AND BUS
  input  logic            hold,
  input  logic            bus_idle,
  output logic            hold_clear,

  // TILES
  output logic            tile_start,
  input  logic [3:0]      tile_busy,
  input  logic [3:0][1:0] tile_triplets,
  output logic            sequence_active,

  // DRAIN
  output logic            drain_start,
  input  logic            drain_done,

  // COUNTERS
  output logic [31:0]     steps,
  output logic [31:0]     compute_cycles,
  output logic [31:0]     triplets
);

  typedef enum logic [2:0] {
    IDLE,
    WAKE,
    COMPUTE,
    DRAIN,
    DONE
  } state_t;

  state_t      state;
  logic        start_in;
  logic        wake_count;
  logic [3:0]  seen_busy;
  logic        all_idle;
  logic [31:0] cycle_count;
  logic [3:0]  triplet_sum;
  logic [31:0] triplet_acc;

  // PIN REGISTERS
  // The pin register has no reset, so nothing but the pin's own buffer lies in the
  // 300 ps that the handshake's input budget leaves; the state machine ignores it in reset.
  always_ff @(posedge clk) begin
    start_in <= step_start;
  end

  // STATE
  assign all_idle        = (&seen_busy) & ~(|tile_busy);
  assign hold_clear      = (state == DONE) & ~start_in;
  assign sequence_active = (state == WAKE) | (state == COMPUTE) | (state == DRAIN);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state       <= IDLE;
      step_done   <= 1'b0;
      tile_start  <= 1'b0;
      drain_start <= 1'b0;
      wake_count  <= 1'b0;
      seen_busy   <= '0;
    end else begin
      tile_start  <= 1'b0;
      drain_start <= 1'b0;
      case (state)
        IDLE: begin
          if (start_in & hold & bus_idle) begin
            state      <= WAKE;
            wake_count <= 1'b0;
          end
        end
        // Two cycles of wake open the root gates before ctl_start reaches a tile.
        WAKE: begin
          wake_count <= 1'b1;
          if (wake_count) begin
            state      <= COMPUTE;
            tile_start <= 1'b1;
            seen_busy  <= '0;
          end
        end
        COMPUTE: begin
          seen_busy <= seen_busy | tile_busy;
          if (all_idle) begin
            state       <= DRAIN;
            drain_start <= 1'b1;
          end
        end
        DRAIN: begin
          if (drain_done) begin
            state     <= DONE;
            step_done <= 1'b1;
          end
        end
        DONE: begin
          if (!start_in) begin
            state     <= IDLE;
            step_done <= 1'b0;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // COMPUTE CYCLES
  // Long counters take their upper bits from a registered increment, which has
  // settled because the low byte wraps at most every 256 cycles.
  logic [23:0] cycle_upper_next;
  logic [31:0] cycle_next;

  always_ff @(posedge clk) begin
    cycle_upper_next <= cycle_count[31:8] + 24'd1;
  end

  assign cycle_next[7:0]  = cycle_count[7:0] + 8'd1;
  assign cycle_next[31:8] = (&cycle_count[7:0]) ? cycle_upper_next : cycle_count[31:8];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cycle_count    <= '0;
      compute_cycles <= '0;
    end else if (state == WAKE) begin
      cycle_count <= '0;
    end else if (state == COMPUTE) begin
      cycle_count <= cycle_next;
      if (all_idle)
        compute_cycles <= cycle_next;
    end
  end

  // TRIPLETS
  // The per-cycle sum is registered, so the last one is added as the drain
  // begins and the total is published a cycle later. The low byte wraps at
  // most every 21 cycles, which gives the upper bits' increment time to settle.
  logic        counting;
  logic        publish;
  logic [8:0]  triplet_low_next;
  logic [23:0] triplet_upper_next;

  assign counting         = (state == COMPUTE) | drain_start;
  assign triplet_low_next = 9'(triplet_acc[7:0]) + 9'(triplet_sum);

  always_ff @(posedge clk) begin
    if (!reset_n)
      triplet_sum <= '0;
    else
      triplet_sum <= 4'(tile_triplets[0]) + 4'(tile_triplets[1]) + 4'(tile_triplets[2]) + 4'(tile_triplets[3]);
  end

  always_ff @(posedge clk) begin
    triplet_upper_next <= triplet_acc[31:8] + 24'd1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      triplet_acc <= '0;
    end else if (state == WAKE) begin
      triplet_acc <= '0;
    end else if (counting) begin
      triplet_acc[7:0] <= triplet_low_next[7:0];
      if (triplet_low_next[8])
        triplet_acc[31:8] <= triplet_upper_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      publish  <= 1'b0;
      triplets <= '0;
    end else begin
      publish <= drain_start;
      if (publish)
        triplets <= triplet_acc;
    end
  end

  // STEPS
  logic [23:0] steps_upper_next;

  always_ff @(posedge clk) begin
    steps_upper_next <= steps[31:8] + 24'd1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      steps <= '0;
    end else if ((state == DRAIN) & drain_done) begin
      steps[7:0] <= steps[7:0] + 8'd1;
      if (&steps[7:0])
        steps[31:8] <= steps_upper_next;
    end
  end

endmodule
