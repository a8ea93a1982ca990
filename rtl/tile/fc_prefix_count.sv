// Inclusive count of set flags over a Sklansky prefix network.
module fc_prefix_count #(
  parameter int N     = 24,
  parameter int SPLIT = 2
) (
  input  logic                              clk,
  input  logic [N-1:0]                      flags,
  output logic [N-1:0][$clog2(N+1)-1:0]     counts
);

  localparam int LEVELS = $clog2(N);
  localparam int WIDTH  = $clog2(N + 1);

  logic [N-1:0][WIDTH-1:0] level_sum [0:LEVELS];
  logic [N-1:0][WIDTH-1:0] held_sum;              // after SPLIT levels, one cycle later

  // LEAVES
  for (genvar i = 0; i < N; i++) begin : g_leaf
    assign level_sum[0][i] = WIDTH'(flags[i]);
  end

  // NETWORK
  // Level l adds the last sum of the lower half of each 2^l group to every node of the upper half.
  for (genvar l = 1; l <= LEVELS; l++) begin : g_level
    logic [N-1:0][WIDTH-1:0] prior;

    if (l - 1 == SPLIT) begin : g_from_held
      assign prior = held_sum;
    end else begin : g_from_level
      assign prior = level_sum[l-1];
    end

    for (genvar i = 0; i < N; i++) begin : g_node
      if (((i >> (l - 1)) & 1) == 1) begin : g_add
        assign level_sum[l][i] = prior[i] + prior[((i >> (l - 1)) << (l - 1)) - 1];
      end else begin : g_pass
        assign level_sum[l][i] = prior[i];
      end
    end
  end

  // PIPELINE REGISTER
  always_ff @(posedge clk) begin
    held_sum <= level_sum[SPLIT];
  end

  assign counts = level_sum[LEVELS];

endmodule
