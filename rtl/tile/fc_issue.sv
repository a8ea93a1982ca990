// Triplet issue: walks the pairs of the current staging bank and hands them to the lanes in turn.
module fc_issue
  import fc_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,

  // BANK STATE FROM THE PAIR UNIT
  input  logic             open_valid,
  input  logic [1:0]       open_seq,
  input  logic             marker_valid,
  input  logic [1:0]       marker_seq,
  input  logic [3:0]       marker_count,
  output logic [1:0]       bank_busy,

  // STAGING READ
  output logic             read_bank,
  output logic [3:0]       read_index,
  input  operand_t         read_entry,

  // LANES
  output logic [LANES-1:0] issue_valid,
  output triplet_t         issue_triplet,
  input  logic [LANES-1:0] lane_ready,

  // CENTER BOOKKEEPING
  output logic             commit_valid,   // a pair of the center entered the issue register
  output logic [1:0]       commit_seq,
  output logic             done_valid,     // every pair of the center is in
  output logic [1:0]       done_seq
);

  localparam int SPACING = 4 / LANES;

  // BANK STATE
  logic [1:0]      bank_complete;
  logic [1:0][3:0] bank_count;

  // PAIR WALK
  logic [1:0] issue_seq;
  logic [3:0] first;
  logic [3:0] second;
  logic       current_bank;
  logic       bank_ready;
  logic       bank_few;
  logic       last_pair;

  assign current_bank = issue_seq[0];
  assign bank_ready   = bank_complete[current_bank];
  assign bank_few     = bank_count[current_bank] < 4'd2;
  assign last_pair    = first == bank_count[current_bank] - 4'd2;

  // ISSUE REGISTER
  logic                     held;
  logic [$clog2(SPACING+1)-1:0] spacing_wait;
  logic [$clog2(LANES+1)-1:0]   turn;
  logic                     taken;
  logic                     slot_free;

  always_comb begin
    for (int l = 0; l < LANES; l++)
      issue_valid[l] = held & (spacing_wait == '0) & (turn == ($clog2(LANES+1))'(l)) & lane_ready[l];
  end

  // ROW OPERAND
  // The staging buffer has one read port. The first operand is read once a row into its own
  // register, in a cycle that the issue spacing leaves free, and the second at each commit.
  operand_t row_entry;
  logic     row_valid;
  logic     row_load;

  assign row_load     = bank_ready & ~bank_few & ~row_valid;
  assign taken        = |issue_valid;
  assign slot_free    = ~held | taken;
  assign commit_valid = bank_ready & ~bank_few & row_valid & slot_free;
  assign commit_seq   = issue_seq;
  assign done_valid   = bank_ready & (bank_few | (commit_valid & last_pair));
  assign done_seq     = issue_seq;

  assign read_bank    = current_bank;
  assign read_index   = row_valid ? second : first;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      issue_seq <= '0;
      first     <= 4'd0;
      second    <= 4'd1;
      row_valid <= 1'b0;
    end else if (done_valid) begin
      issue_seq <= issue_seq + 2'd1;
      first     <= 4'd0;
      second    <= 4'd1;
      row_valid <= 1'b0;
    end else if (row_load) begin
      row_valid <= 1'b1;
    end else if (commit_valid) begin
      if (second == bank_count[current_bank] - 4'd1) begin
        first     <= first + 4'd1;
        second    <= first + 4'd2;
        row_valid <= 1'b0;
      end else begin
        second    <= second + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_load)
      row_entry <= read_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_busy     <= '0;
      bank_complete <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (open_valid && open_seq[0] == b[0])
          bank_busy[b] <= 1'b1;
        else if (done_valid && current_bank == b[0])
          bank_busy[b] <= 1'b0;
        if (marker_valid && marker_seq[0] == b[0])
          bank_complete[b] <= 1'b1;
        else if (done_valid && current_bank == b[0])
          bank_complete[b] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (marker_valid)
      bank_count[marker_seq[0]] <= marker_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held         <= 1'b0;
      spacing_wait <= '0;
      turn         <= '0;
    end else begin
      if (commit_valid)
        held <= 1'b1;
      else if (taken)
        held <= 1'b0;
      if (taken)
        spacing_wait <= ($clog2(SPACING+1))'(SPACING - 1);
      else if (spacing_wait != '0)
        spacing_wait <= spacing_wait - 1'b1;
      if (taken)
        turn <= (turn == ($clog2(LANES+1))'(LANES - 1)) ? '0 : turn + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid)
      issue_triplet <= '{seq: issue_seq, j: row_entry, k: read_entry};
  end

endmodule
