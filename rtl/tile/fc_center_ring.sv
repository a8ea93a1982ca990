// Ring of four center force registers with the in-order retire to the scatter.
module fc_center_ring
  import fc_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,

  // CENTER START
  input  logic                  open_valid,
  input  logic [1:0]            open_seq,
  output logic [3:0]            active,

  // PAIR UNIT
  input  logic                  pair_valid,
  input  logic [1:0]            pair_seq,
  input  force_t                pair_force,
  input  logic                  marker_valid,
  input  logic [1:0]            marker_seq,
  input  logic [8:0]            marker_slot,

  // ISSUE
  input  logic                  commit_valid,
  input  logic [1:0]            commit_seq,
  input  logic                  done_valid,
  input  logic [1:0]            done_seq,

  // LANE RETURNS
  input  logic [LANES-1:0]      center_valid,
  input  logic [LANES-1:0][1:0] center_seq,
  input  force_t [LANES-1:0]    center_force,

  // RETIRE
  output logic                  retire_valid,
  output update_t               retire_update,
  input  logic                  retire_ready
);

  localparam int RING = 4;

  // LANE RETURN REGISTER
  // The target register of each return, and whether both lanes return for one center, are
  // decoded here, so the source stage below selects on registers alone.
  logic [LANES-1:0][RING-1:0] return_hit;
  logic                       return_same;
  force_t [LANES-1:0]         return_force;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_hit  <= '0;
      return_same <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++)
        for (int r = 0; r < RING; r++)
          return_hit[l][r] <= center_valid[l] && center_seq[l] == r[1:0];
      return_same <= LANES > 1 && center_valid[0] && center_valid[LANES-1] && center_seq[0] == center_seq[LANES-1];
    end
  end

  always_ff @(posedge clk) begin
    return_force <= center_force;
  end

  // SOURCE STAGE
  // A lane returns for a center only after its end marker has left the pair unit, so the pair
  // unit's force and the lane returns never meet on one register. Two returns to one register
  // are added here, and from then on each register takes at most one word a cycle.
  localparam int SOURCES = LANES + 1;

  logic [SOURCES-1:0][RING-1:0] source_hit;       // decoded target register
  force_t [SOURCES-1:0]          source_force;
  logic [RING-1:0][1:0]          source_returns;
  logic                          open_held;
  logic [1:0]                    open_held_seq;
  logic                          marker_held;
  logic [1:0]                    marker_held_seq;
  logic [8:0]                    marker_held_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_hit     <= '0;
      source_returns <= '0;
      marker_held    <= 1'b0;
      open_held      <= 1'b0;
    end else begin
      for (int r = 0; r < RING; r++) begin
        for (int l = 0; l < LANES; l++)
          source_hit[l][r] <= return_hit[l][r] && !(l == 1 && return_same);
        source_hit[LANES][r] <= pair_valid && pair_seq == r[1:0];
      end
      open_held <= open_valid;
      for (int r = 0; r < RING; r++) begin
        logic [1:0] returned;
        returned = '0;
        for (int l = 0; l < LANES; l++)
          returned = returned + 2'(return_hit[l][r]);
        source_returns[r] <= returned;
      end
      marker_held <= marker_valid;
    end
  end

  always_ff @(posedge clk) begin
    marker_held_seq  <= marker_seq;
    marker_held_slot <= marker_slot;
    open_held_seq    <= open_seq;
    for (int l = 0; l < LANES; l++) begin
      if (l == 0 && return_same)
        source_force[l] <= '{fz: return_force[0].fz + return_force[LANES-1].fz,
                             fy: return_force[0].fy + return_force[LANES-1].fy,
                             fx: return_force[0].fx + return_force[LANES-1].fx};
      else
        source_force[l] <= return_force[l];
    end
    source_force[LANES] <= '{fz: -pair_force.fz, fy: -pair_force.fy, fx: -pair_force.fx};
  end

  // CENTER STATE
  logic [RING-1:0]      pair_done;
  logic [RING-1:0]      issue_done;
  logic [RING-1:0][6:0] outstanding;     // triplets committed and not yet in the sum
  logic [RING-1:0][8:0] slot;
  force_t [RING-1:0]    center_sum;
  logic [1:0]           retire_pointer;
  logic                 retire_ready_center;   // the center at the retire pointer has its whole sum
  logic                 retire_take;

  assign retire_ready_center = active[retire_pointer]
                             & pair_done[retire_pointer]
                             & (outstanding[retire_pointer] == '0)
                             & issue_done[retire_pointer];
  assign retire_take         = retire_valid & retire_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active      <= '0;
      pair_done   <= '0;
      issue_done  <= '0;
      outstanding <= '0;
    end else begin
      for (int r = 0; r < RING; r++) begin
        if (open_valid && open_seq == r[1:0]) begin
          active[r]     <= 1'b1;
          pair_done[r]  <= 1'b0;
          issue_done[r] <= 1'b0;
        end else if (retire_take && retire_pointer == r[1:0]) begin
          active[r]     <= 1'b0;
        end
        if (marker_held && marker_held_seq == r[1:0])
          pair_done[r] <= 1'b1;
        if (done_valid && done_seq == r[1:0])
          issue_done[r] <= 1'b1;
        outstanding[r] <= outstanding[r] + 7'(commit_valid && commit_seq == r[1:0]) - 7'(source_returns[r]);
      end
    end
  end

  // FORCE SUMS
  // A register is cleared in the cycle after its center opens. No word of an older center is
  // left by then, and the center's own first word is at least seven cycles away.
  force_t [RING-1:0] addend;

  always_comb begin
    for (int r = 0; r < RING; r++) begin
      addend[r] = '0;
      for (int n = 0; n < SOURCES; n++)
        if (source_hit[n][r])
          addend[r] = addend[r] | source_force[n];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RING; r++) begin
      if (open_held && open_held_seq == r[1:0])
        center_sum[r] <= '0;
      else
        center_sum[r] <= '{fz: center_sum[r].fz + addend[r].fz,
                           fy: center_sum[r].fy + addend[r].fy,
                           fx: center_sum[r].fx + addend[r].fx};
      if (marker_held && marker_held_seq == r[1:0])
        slot[r] <= marker_held_slot;
    end
  end

  // RETIRE
  // The retire word is read from the ring register itself, which holds still while the center
  // is offered because its register is not freed until the scatter takes the word.
  always_ff @(posedge clk) begin
    if (!rst_n || start)
      retire_pointer <= '0;
    else if (retire_take)
      retire_pointer <= retire_pointer + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      retire_valid <= 1'b0;
    else if (retire_take)
      retire_valid <= 1'b0;
    else
      retire_valid <= retire_ready_center;
  end

  assign retire_update = {slot[retire_pointer], center_sum[retire_pointer]};

endmodule
