// Checker of the center force ring's source exclusion, bound into the ring.
`timescale 1ns/1ps

module check_center_ring #(
  parameter int SOURCES = 3,
  parameter int RING    = 4
) (
  input logic                         clk,
  input logic                         rst_n,
  input logic [SOURCES-1:0][RING-1:0] source_hit
);

  string path;
  int    words;

  initial begin
    path = $sformatf("%m");
    tb_check_pkg::center_rings++;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && tb_check_pkg::armed)
      for (int r = 0; r < RING; r++) begin
        words = 0;
        for (int s = 0; s < SOURCES; s++)
          words += int'(source_hit[s][r] === 1'b1);
        if (words > 1)
          tb_check_pkg::fail($sformatf("%s: center register %0d takes %0d force words in one cycle",
                                       path, r, words));
      end
  end

endmodule
