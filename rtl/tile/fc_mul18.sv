// Three-stage pipelined 18 x 18 signed multiplier with registered operands.
module fc_mul18 (
  input  logic               clk,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [35:0] product
);

  // OPERANDS
  logic signed [17:0] a_held;
  logic signed [17:0] b_held;

  always_ff @(posedge clk) begin
    a_held <= a;
    b_held <= b;
  end

  // PARTIAL PRODUCTS
  // The multiplier is cut into three 6-bit digits, so the array is split
  // between this stage and the final sum.
  logic signed [24:0] low_part;
  logic signed [24:0] middle_part;
  logic signed [23:0] high_part;

  always_ff @(posedge clk) begin
    low_part    <= a_held * $signed({1'b0, b_held[5:0]});
    middle_part <= a_held * $signed({1'b0, b_held[11:6]});
    high_part   <= a_held * $signed(b_held[17:12]);
  end

  // FINAL SUM
  always_ff @(posedge clk) begin
    product <= 36'(low_part) + (36'(middle_part) <<< 6) + (36'(high_part) <<< 12);
  end

endmodule
