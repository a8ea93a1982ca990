// Checkers bound into the cluster, spine and tile modules by name.
`timescale 1ns/1ps

bind fc_cluster check_cluster_ports u_check_cluster_ports (
  .clk       (clk),
  .rst_n     (rst_n),
  .rx_valid  (rx_valid),
  .rx_head   (rx_head),
  .rx_flit   (rx_flit),
  .rx_credit (rx_credit),
  .step_done (step_done)
);

bind fc_spine_port check_root_gate u_check_root_gate (
  .clk       (clk),
  .tile_clk  (tile_clk),
  .wr_valid  (wr_valid),
  .fo_valid  (fo_valid),
  .ctl_start (ctl_start)
);
