// Linear table interpolation over two pipeline stages.
module fc_interp (
  input  logic        clk,
  input  logic [31:0] value,
  input  logic [31:0] slope,
  input  logic [13:0] fraction,     // one cycle ahead of value and slope
  output logic [31:0] result
);

  // LOCAL FRACTION
  // Each interpolator keeps its own copy, so the fraction's fanout stays inside one multiplier.
  logic [13:0] fraction_held;

  always_ff @(posedge clk) begin
    fraction_held <= fraction;
  end

  // PARTIAL PRODUCTS
  // The 32 x 14 product is split on the fraction into chunks of 4, 4, 3 and 3 bits.
  logic [31:0]        value_held;
  logic signed [35:0] product_13_10;
  logic signed [35:0] product_9_6;
  logic signed [34:0] product_5_3;
  logic signed [34:0] product_2_0;

  always_ff @(posedge clk) begin
    value_held    <= value;
    product_13_10 <= $signed(slope) * $signed({1'b0, fraction_held[13:10]});
    product_9_6   <= $signed(slope) * $signed({1'b0, fraction_held[9:6]});
    product_5_3   <= $signed(slope) * $signed({1'b0, fraction_held[5:3]});
    product_2_0   <= $signed(slope) * $signed({1'b0, fraction_held[2:0]});
  end

  // SUM
  // The value enters at bit 14, so bits [45:14] of the sum are value + (slope * fraction) >>> 14.
  logic [45:0] total;

  assign total = {value_held, 14'b0}
               + {product_13_10, 10'b0}
               + {{4{product_9_6[35]}}, product_9_6, 6'b0}
               + {{8{product_5_3[34]}}, product_5_3, 3'b0}
               + {{11{product_2_0[34]}}, product_2_0};

  always_ff @(posedge clk) begin
    result <= total[45:14];
  end

endmodule
