// Checkers bound into the cluster, spine and tile modules by name.
`timescale 1ns/1ps

bind fc_spine_port check_root_gate u_check_root_gate (
  .clk       (clk),
  .tile_clk  (tile_clk),
  .wr_valid  (wr_valid),
  .fo_valid  (fo_valid),
  .ctl_start (ctl_start)
);

bind fc_front check_end_marker u_check_end_marker (
  .clk          (clk),
  .rst_n        (rst_n),
  .start        (start),
  .busy         (busy),
  .home_count   (home_count),
  .push_valid   (push_valid),
  .overflow     (overflow),
  .force_valid  (pair_force_valid),
  .force_seq    (pair_force_seq),
  .stage_write  (stage_write),
  .stage_index  (stage_index),
  .marker_valid (marker_valid),
  .marker_seq   (marker_seq),
  .marker_slot  (marker_slot),
  .marker_count (marker_count)
);

bind fc_center_ring check_center_ring #(
  .SOURCES (SOURCES),
  .RING    (RING)
) u_check_center_ring (
  .clk        (clk),
  .rst_n      (rst_n),
  .source_hit (source_hit)
);

bind fc_update_fifo check_update_fifo u_check_update_fifo (
  .clk   (clk),
  .rst_n (rst_n),
  .push  (push),
  .pop   (pop),
  .full  (full)
);

bind fc_scatter check_scatter_port u_check_scatter_port (
  .clk      (clk),
  .rst_n    (rst_n),
  .wr_valid (wr_valid),
  .wr_kind  (wr_kind),
  .wr_addr  (wr_addr),
  .wr_mask  (wr_mask),
  .fo_valid (fo_valid),
  .fo_slot  (fo_slot)
);

bind fc_cluster check_cluster_ports u_check_cluster_ports (
  .clk       (clk),
  .rst_n     (rst_n),
  .rx_valid  (rx_valid),
  .rx_head   (rx_head),
  .rx_flit   (rx_flit),
  .rx_credit (rx_credit),
  .step_done (step_done)
);
