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

endmodule
