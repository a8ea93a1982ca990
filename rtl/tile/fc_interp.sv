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
  // The 32 x 14 product is split on the fraction into chunks of 5, 5 and 4 bits, three radix-4
  // digits each.
  logic [31:0]        value_held;
  logic signed [36:0] product_13_9;
  logic signed [36:0] product_8_4;
  logic signed [35:0] product_3_0;

  always_ff @(posedge clk) begin
    value_held   <= value;
    product_13_9 <= $signed(slope) * $signed({1'b0, fraction_held[13:9]});
    product_8_4  <= $signed(slope) * $signed({1'b0, fraction_held[8:4]});
    product_3_0  <= $signed(slope) * $signed({1'b0, fraction_held[3:0]});
  end

  // SUM
  // The value enters at bit 14, so bits [45:14] of the sum are value + (slope * fraction) >>> 14.
  logic [45:0] total;

  assign total = {value_held, 14'b0}
               + {product_13_9[36:0], 9'b0}
               + {{5{product_8_4[36]}}, product_8_4, 4'b0}
               + {{10{product_3_0[35]}}, product_3_0};

  always_ff @(posedge clk) begin
    result <= total[45:14];
  end

endmodule
