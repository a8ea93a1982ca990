// Tile front end: memories, fetch, neighbor FIFO, pair unit, center forces and staging.
module fc_front
  import fc_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // PORT WRITES, AFTER THE TILE'S PORT REGISTERS
  input  logic                  wr_valid,
  input  logic [2:0]            wr_kind,
  input  logic [8:0]            wr_addr,
  input  logic [1:0]            wr_mask,
  input  logic [255:0]          wr_data,

  // CONTROL
  input  logic                  start,
  output logic                  busy,
  output logic                  overflow,

  // CONFIGURATION
  input  logic [30:0]           cfg_box_x,
  input  logic [30:0]           cfg_box_y,
  input  logic [30:0]           cfg_box_z,
  input  logic [21:0]           cfg_cutoff2,

  // TRIPLET ISSUE
  output logic [LANES-1:0]      issue_valid,
  output triplet_t              issue_triplet,
  input  logic [LANES-1:0]      lane_ready,

  // FORCE ON THE CENTER, ONE PER RETIRED TRIPLET
  input  logic [LANES-1:0]      center_valid,
  input  logic [LANES-1:0][1:0] center_seq,
  input  force_t [LANES-1:0]    center_force,

  // CENTER RETIRE TO THE SCATTER
  output logic                  retire_valid,
  output update_t               retire_update,
  input  logic                  retire_ready
);

endmodule
