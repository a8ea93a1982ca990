// Force tile: fetch, pair unit, triplet lanes and force scatter for 256 home atoms.
module fc_tile
  import fc_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // BROADCAST WRITES
  input  logic                   wr_valid,
  input  logic [2:0]             wr_kind,
  input  logic [8:0]             wr_addr,
  input  logic [1:0]             wr_mask,
  input  logic [255:0]           wr_data,

  // FORCE READOUT
  input  logic                   fo_valid,
  input  logic [8:0]             fo_slot,
  output logic                   fo_rvalid,
  output logic [127:0]           fo_rdata,

  // CONTROL AND STATUS
  input  logic                   ctl_start,
  output logic                   ctl_busy,
  output logic                   ctl_overflow,
  output logic [1:0]             ctl_triplets,

  // CONFIGURATION
  input  logic [30:0]            cfg_box_x,
  input  logic [30:0]            cfg_box_y,
  input  logic [30:0]            cfg_box_z,
  input  logic [21:0]            cfg_cutoff2,

  // SCAN
  input  logic                   scan_en,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out
);

  // PORT REGISTERS
  logic         core_rst_n;
  logic         core_wr_valid;
  logic [2:0]   core_wr_kind;
  logic [8:0]   core_wr_addr;
  logic [1:0]   core_wr_mask;
  logic [255:0] core_wr_data;
  logic         core_fo_valid;
  logic [8:0]   core_fo_slot;
  logic         core_start;
  logic [30:0]  core_box_x;
  logic [30:0]  core_box_y;
  logic [30:0]  core_box_z;
  logic [21:0]  core_cutoff2;
  logic         core_fo_rvalid;
  logic [127:0] core_fo_rdata;
  logic         core_busy;
  logic         core_overflow;
  logic [1:0]   core_triplets;

  fc_tile_port u_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_rst_n     (core_rst_n),
    .wr_valid       (wr_valid),
    .wr_kind        (wr_kind),
    .wr_addr        (wr_addr),
    .wr_mask        (wr_mask),
    .wr_data        (wr_data),
    .fo_valid       (fo_valid),
    .fo_slot        (fo_slot),
    .ctl_start      (ctl_start),
    .cfg_box_x      (cfg_box_x),
    .cfg_box_y      (cfg_box_y),
    .cfg_box_z      (cfg_box_z),
    .cfg_cutoff2    (cfg_cutoff2),
    .core_wr_valid  (core_wr_valid),
    .core_wr_kind   (core_wr_kind),
    .core_wr_addr   (core_wr_addr),
    .core_wr_mask   (core_wr_mask),
    .core_wr_data   (core_wr_data),
    .core_fo_valid  (core_fo_valid),
    .core_fo_slot   (core_fo_slot),
    .core_start     (core_start),
    .core_box_x     (core_box_x),
    .core_box_y     (core_box_y),
    .core_box_z     (core_box_z),
    .core_cutoff2   (core_cutoff2),
    .core_fo_rvalid (core_fo_rvalid),
    .core_fo_rdata  (core_fo_rdata),
    .core_busy      (core_busy),
    .core_overflow  (core_overflow),
    .core_triplets  (core_triplets),
    .fo_rvalid      (fo_rvalid),
    .fo_rdata       (fo_rdata),
    .ctl_busy       (ctl_busy),
    .ctl_overflow   (ctl_overflow),
    .ctl_triplets   (ctl_triplets)
  );

  // FRONT END
  logic                  front_busy;
  logic [LANES-1:0]      issue_valid;
  triplet_t              issue_triplet;
  logic [LANES-1:0]      lane_ready;
  logic [LANES-1:0]      center_valid;
  logic [LANES-1:0][1:0] center_seq;
  force_t [LANES-1:0]    center_force;
  logic                  retire_valid;
  update_t               retire_update;
  logic                  retire_ready;

  fc_front #(
    .LANES (LANES)
  ) u_front (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .wr_valid      (core_wr_valid),
    .wr_kind       (core_wr_kind),
    .wr_addr       (core_wr_addr),
    .wr_mask       (core_wr_mask),
    .wr_data       (core_wr_data),
    .start         (core_start),
    .busy          (front_busy),
    .overflow      (core_overflow),
    .cfg_box_x     (core_box_x),
    .cfg_box_y     (core_box_y),
    .cfg_box_z     (core_box_z),
    .cfg_cutoff2   (core_cutoff2),
    .issue_valid   (issue_valid),
    .issue_triplet (issue_triplet),
    .lane_ready    (lane_ready),
    .center_valid  (center_valid),
    .center_seq    (center_seq),
    .center_force  (center_force),
    .retire_valid  (retire_valid),
    .retire_update (retire_update),
    .retire_ready  (retire_ready)
  );

  // TRIPLET LANES
  logic [LANES-1:0]    update_valid;
  update_t [LANES-1:0] lane_update;
  logic [LANES-1:0]    update_ready;
  logic [LANES-1:0]    lane_busy;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    fc_lane u_lane (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .issue_valid   (issue_valid[l]),
      .issue_triplet (issue_triplet),
      .lane_ready    (lane_ready[l]),
      .center_valid  (center_valid[l]),
      .center_seq    (center_seq[l]),
      .center_force  (center_force[l]),
      .update_valid  (update_valid[l]),
      .update        (lane_update[l]),
      .update_ready  (update_ready[l]),
      .busy          (lane_busy[l])
    );
  end

  // FORCE SCATTER
  logic scatter_busy;

  fc_scatter #(
    .LANES (LANES)
  ) u_scatter (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .wr_valid      (core_wr_valid),
    .wr_kind       (core_wr_kind),
    .wr_addr       (core_wr_addr),
    .wr_mask       (core_wr_mask),
    .wr_data       (core_wr_data),
    .fo_valid      (core_fo_valid),
    .fo_slot       (core_fo_slot),
    .fo_rvalid     (core_fo_rvalid),
    .fo_rdata      (core_fo_rdata),
    .lane_valid    (update_valid),
    .lane_update   (lane_update),
    .lane_ready    (update_ready),
    .retire_valid  (retire_valid),
    .retire_update (retire_update),
    .retire_ready  (retire_ready),
    .busy          (scatter_busy)
  );

  // STATUS
  // The start pulse counts as busy, so busy rises before the front end has seen it.
  always_comb begin
    core_triplets = '0;
    for (int l = 0; l < LANES; l++) begin
      core_triplets = core_triplets + 2'(center_valid[l]);
    end
  end

  assign core_busy = core_start | front_busy | (|lane_busy) | scatter_busy;

  // SCAN
  // Chains are stitched by the layout flow, so the RTL only ties them off.
  assign scan_out = '0;

endmodule
