// Resets the tile from an unknown state and checks that no control output stays unknown.
`timescale 1ns / 1ps

module reset_x_tile_tb;

  localparam int RESET_CLKS = 84;                   // as long as the cluster's reset
  localparam int AFTER_CLKS = 896;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic watching = 1'b0;

  always #0.357 clk = ~clk;

  wire         fo_rvalid;
  wire [127:0] fo_rdata;
  wire         ctl_busy;
  wire         ctl_overflow;
  wire [1:0]   ctl_triplets;

  fc_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .wr_valid     (1'b0),
    .wr_kind      ('0),
    .wr_addr      ('0),
    .wr_mask      ('0),
    .wr_data      ('0),
    .fo_valid     (1'b0),
    .fo_slot      ('0),
    .fo_rvalid    (fo_rvalid),
    .fo_rdata     (fo_rdata),
    .ctl_start    (1'b0),
    .ctl_busy     (ctl_busy),
    .ctl_overflow (ctl_overflow),
    .ctl_triplets (ctl_triplets),
    .cfg_box_x    ('0),
    .cfg_box_y    ('0),
    .cfg_box_z    ('0),
    .cfg_cutoff2  ('0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     ()
  );

  // CHECKS
  int clk_samples = 0;
  int unknown = 0;

  always @(posedge clk) begin
    if (watching) begin
      clk_samples++;
      if ($isunknown({ctl_busy, ctl_overflow, ctl_triplets, fo_rvalid})) begin
        if (unknown < 5)
          $display("reset: %t ctl_busy %b ctl_overflow %b ctl_triplets %b fo_rvalid %b",
                   $realtime, ctl_busy, ctl_overflow, ctl_triplets, fo_rvalid);
        unknown++;
      end
    end
  end

  // SEQUENCE
  initial begin
    repeat (RESET_CLKS)
      @(negedge clk);
    rst_n = 1'b1;
    watching = 1'b1;
    repeat (AFTER_CLKS)
      @(negedge clk);
    $display("RESET X level tile clk_samples %0d pclk_samples 0 unknown %0d", clk_samples, unknown);
    if (unknown)
      $error("control outputs unknown after reset");
    $finish;
  end

endmodule
