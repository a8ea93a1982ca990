// Periodic displacement, truncation, squared distance and cutoff test of one neighbor.
module fc_distance #(
  parameter int TAG_WIDTH = 10
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  valid_in,
  input  logic [TAG_WIDTH-1:0]  tag_in,
  input  logic [2:0][31:0]      position,
  input  logic [2:0][31:0]      center,
  input  logic [2:0][30:0]      box,
  input  logic [21:0]           cutoff2,
  output logic                  valid_out,
  output logic [TAG_WIDTH-1:0]  tag_out,
  output logic [2:0][17:0]      dt,
  output logic [21:0]           r2,
  output logic                  accept
);

  localparam int LATENCY = 5;

  // VALID AND TAG DELAY
  logic [LATENCY-1:0]                valid_pipe;
  logic [LATENCY-1:0][TAG_WIDTH-1:0] tag_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[LATENCY-2:0], valid_in};
  end

  always_ff @(posedge clk) begin
    tag_pipe <= {tag_pipe[LATENCY-2:0], tag_in};
  end

  assign valid_out = valid_pipe[LATENCY-1];
  assign tag_out   = tag_pipe[LATENCY-1];

  // SUBTRACT AND COMPARE
  // The comparisons against half the box are made here from the positions, so the wrap stage
  // is left with one add and a select.
  logic [2:0][32:0] difference;
  logic [2:0]       beyond_upper;   // difference > box / 2
  logic [2:0]       beyond_lower;   // difference < -box / 2

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      logic [34:0] above;
      logic [34:0] below;
      above = {{3{position[a][31]}}, position[a]} - {{3{center[a][31]}}, center[a]} - {5'b0, box[a][30:1]} - 35'd1;
      below = {{3{position[a][31]}}, position[a]} - {{3{center[a][31]}}, center[a]} + {5'b0, box[a][30:1]};
      // Half an LSB of dt is added here, so the truncation below rounds to nearest.
      difference[a]   <= {position[a][31], position[a]} - {center[a][31], center[a]} + 33'd32;
      beyond_upper[a] <= ~above[34];
      beyond_lower[a] <= below[34];
    end
  end

  // PERIODIC WRAP
  // Only bits [32:6] of the wrapped difference are read, as dt and its range.
  logic [2:0][32:6] wrapped;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      logic [32:0] sum;
      if (beyond_upper[a])
        sum = difference[a] - {2'b00, box[a]};
      else if (beyond_lower[a])
        sum = difference[a] + {2'b00, box[a]};
      else
        sum = difference[a];
      wrapped[a] <= sum[32:6];
    end
  end

  // TRUNCATE
  // A dt outside 17 bits squares to 2^32 or more, which clamps r2 and fails every cutoff, so such
  // a dt is marked as over range instead of saturated. Accepted neighbors carry the exact dt.
  logic [2:0][16:0] truncated;
  logic [2:0]       over_range;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      truncated[a]  = wrapped[a][22:6];
      over_range[a] = (wrapped[a][32:22] != '0) & (wrapped[a][32:22] != '1);
    end
  end

  // SQUARES IN THREE PARTS
  // dt = 256 high + low with a signed high part, so dt^2 = high^2 << 16 + high low << 9 + low^2.
  logic [2:0][16:0]        high_square;
  logic [2:0][16:0]        cross_product;
  logic [2:0][15:0]        low_square;
  logic                    square_over;
  logic [2:0][2:0][16:0]   dt_pipe;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      high_square[a]   <= $signed(truncated[a][16:8]) * $signed(truncated[a][16:8]);
      cross_product[a] <= $signed(truncated[a][16:8]) * $signed({1'b0, truncated[a][7:0]});
      low_square[a]    <= truncated[a][7:0] * truncated[a][7:0];
    end
    square_over <= |over_range;
    dt_pipe     <= {dt_pipe[1:0], truncated};
  end

  logic [2:0][32:0] square;
  logic             sum_over;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++)
      square[a] <= {high_square[a], 16'b0} + {{7{cross_product[a][16]}}, cross_product[a], 9'b0} + {17'b0, low_square[a]};
    sum_over <= square_over;
  end

  // SUM, CLAMP AND CUTOFF
  // The cutoff test compares the unclamped sum with the cutoff at bit 10, so it needs no stage
  // after the clamp. A clamped r2 fails every cutoff.
  logic [34:0] square_sum;
  logic [35:0] margin;
  logic        clamp;

  assign square_sum = {2'b00, square[0]} + {2'b00, square[1]} + {2'b00, square[2]};
  assign margin     = {3'b000, square[0]} + {3'b000, square[1]} + {3'b000, square[2]} - {4'b0000, cutoff2, 10'b0};
  assign clamp      = sum_over | (|square_sum[34:32]);

  always_ff @(posedge clk) begin
    if (clamp)
      r2 <= '1;
    else
      r2 <= square_sum[31:10];
    accept <= ~clamp & margin[35];
  end

  always_comb begin
    for (int a = 0; a < 3; a++)
      dt[a] = {dt_pipe[2][a][16], dt_pipe[2][a]};
  end

endmodule
