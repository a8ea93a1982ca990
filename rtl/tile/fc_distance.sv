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

  localparam int LATENCY = 7;

  function automatic logic [17:0] saturate18(input logic signed [26:0] value);
    if (value > 27'sd131071)
      return 18'h1ffff;
    else if (value < -27'sd131072)
      return 18'h20000;
    else
      return value[17:0];
  endfunction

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
  logic [2:0][32:0] wrapped;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      if (beyond_upper[a])
        wrapped[a] <= difference[a] - {2'b00, box[a]};
      else if (beyond_lower[a])
        wrapped[a] <= difference[a] + {2'b00, box[a]};
      else
        wrapped[a] <= difference[a];
    end
  end

  // TRUNCATE
  logic [2:0][17:0] truncated;
  logic [2:0][17:0] magnitude;      // |dt|, up to 2^17

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      logic [17:0] limited;
      limited      = saturate18($signed(wrapped[a][32:6]));
      truncated[a] <= limited;
      magnitude[a] <= limited[17] ? 18'(-limited) : limited;
    end
  end

  // SQUARES IN THREE PARTS
  // |dt| = 512 hi + lo, so dt^2 = hi^2 << 18 + hi lo << 10 + lo^2 with unsigned parts.
  logic [2:0][16:0]        high_square;
  logic [2:0][16:0]        cross_product;
  logic [2:0][17:0]        low_square;
  logic [3:0][2:0][17:0]   dt_pipe;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      high_square[a]   <= magnitude[a][17:9] * magnitude[a][17:9];
      cross_product[a] <= magnitude[a][17:9] * magnitude[a][8:0];
      low_square[a]    <= magnitude[a][8:0] * magnitude[a][8:0];
    end
    dt_pipe <= {dt_pipe[2:0], truncated};
  end

  logic [2:0][34:0] square;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++)
      square[a] <= {high_square[a], 18'b0} + {8'b0, cross_product[a], 10'b0} + {17'b0, low_square[a]};
  end

  // SUM AND CLAMP
  logic [36:0] square_sum;
  logic [21:0] distance2;

  assign square_sum = {2'b00, square[0]} + {2'b00, square[1]} + {2'b00, square[2]};

  always_ff @(posedge clk) begin
    if (|square_sum[36:32])
      distance2 <= '1;
    else
      distance2 <= square_sum[31:10];
  end

  // CUTOFF
  always_ff @(posedge clk) begin
    r2     <= distance2;
    accept <= distance2 < cutoff2;
  end

  assign dt = dt_pipe[3];

endmodule
