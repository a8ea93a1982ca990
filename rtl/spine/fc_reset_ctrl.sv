// Reset synchronizers for both clocks and the wait for the tiles' reset release.
module fc_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  output logic reset_n,         // clk domain
  output logic apb_reset_n,     // pclk domain
  output logic tiles_ready
);

  // A tile takes its reset through its port register and up to four more
  // stages, so the release comes nine cycles after the tiles' reset rises.
  localparam logic [3:0] RELEASE_CYCLES = 4'd10;

  logic [3:0] release_count;

  // SYNCHRONIZERS
  fc_reset_sync u_clk_reset_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (reset_n)
  );

  fc_reset_sync u_pclk_reset_sync (
    .clk    (pclk),
    .arst_n (presetn),
    .rst_n  (apb_reset_n)
  );

  // TILE RELEASE
  always_ff @(posedge clk) begin
    if (!reset_n)
      release_count <= '0;
    else if (release_count != RELEASE_CYCLES)
      release_count <= release_count + 4'd1;
  end

  assign tiles_ready = release_count == RELEASE_CYCLES;

endmodule
