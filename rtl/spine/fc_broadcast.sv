// Write bus up the spine, with a register stage at each tile row.
module fc_broadcast
  import fc_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,

  // LOAD WRITES
  input  logic         load_valid,
  input  logic [2:0]   load_kind,
  input  logic [8:0]   load_addr,
  input  logic [1:0]   load_mask,
  input  logic [255:0] load_data,
  input  logic [3:0]   load_tiles,

  // MERGE ADDS
  input  logic         add_valid,
  input  logic [8:0]   add_addr,
  input  logic [95:0]  add_force,
  input  logic [3:0]   add_tiles,

  // SOUTH ROW
  output logic         south_valid,
  output logic [2:0]   south_kind,
  output logic [8:0]   south_addr,
  output logic [1:0]   south_mask,
  output logic [255:0] south_data,
  output logic [3:0]   south_tiles,

  // NORTH ROW
  output logic         north_valid,
  output logic [2:0]   north_kind,
  output logic [8:0]   north_addr,
  output logic [1:0]   north_mask,
  output logic [255:0] north_data,
  output logic [3:2]   north_tiles
);

  // SOUTH ROW STAGE
  // Adds come only in drain, while the inbound hold keeps load writes off the bus.
  always_ff @(posedge clk) begin
    if (!reset_n)
      south_valid <= 1'b0;
    else
      south_valid <= load_valid | add_valid;
  end

  always_ff @(posedge clk) begin
    if (add_valid) begin
      south_kind  <= WR_ADD;
      south_addr  <= add_addr;
      south_mask  <= 2'b00;
      south_data  <= {160'd0, add_force};
      south_tiles <= add_tiles;
    end else if (load_valid) begin
      south_kind  <= load_kind;
      south_addr  <= load_addr;
      south_mask  <= load_mask;
      south_data  <= load_data;
      south_tiles <= load_tiles;
    end
  end

  // NORTH ROW STAGE
  logic north_next;

  assign north_next = south_valid & (south_tiles[2] | south_tiles[3]);

  always_ff @(posedge clk) begin
    if (!reset_n)
      north_valid <= 1'b0;
    else
      north_valid <= north_next;
  end

  always_ff @(posedge clk) begin
    if (north_next) begin
      north_kind  <= south_kind;
      north_addr  <= south_addr;
      north_mask  <= south_mask;
      north_data  <= south_data;
      north_tiles <= south_tiles[3:2];
    end
  end

endmodule
