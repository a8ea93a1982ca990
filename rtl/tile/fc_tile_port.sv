// Port registers of the tile on both directions, and its reset pipeline.
module fc_tile_port (
  input  logic         clk,
  input  logic         rst_n,
  output logic         core_rst_n,

  // FROM THE SPINE
  input  logic         wr_valid,
  input  logic [2:0]   wr_kind,
  input  logic [8:0]   wr_addr,
  input  logic [1:0]   wr_mask,
  input  logic [255:0] wr_data,
  input  logic         fo_valid,
  input  logic [8:0]   fo_slot,
  input  logic         ctl_start,
  input  logic [30:0]  cfg_box_x,
  input  logic [30:0]  cfg_box_y,
  input  logic [30:0]  cfg_box_z,
  input  logic [21:0]  cfg_cutoff2,

  // TO THE CORE
  output logic         core_wr_valid,
  output logic [2:0]   core_wr_kind,
  output logic [8:0]   core_wr_addr,
  output logic [1:0]   core_wr_mask,
  output logic [255:0] core_wr_data,
  output logic         core_fo_valid,
  output logic [8:0]   core_fo_slot,
  output logic         core_start,
  output logic [30:0]  core_box_x,
  output logic [30:0]  core_box_y,
  output logic [30:0]  core_box_z,
  output logic [21:0]  core_cutoff2,

  // FROM THE CORE
  input  logic         core_fo_rvalid,
  input  logic [127:0] core_fo_rdata,
  input  logic         core_busy,
  input  logic         core_overflow,
  input  logic [1:0]   core_triplets,

  // TO THE SPINE
  output logic         fo_rvalid,
  output logic [127:0] fo_rdata,
  output logic         ctl_busy,
  output logic         ctl_overflow,
  output logic [1:0]   ctl_triplets
);

  // RESET PIPELINE
  // The port register and two more stages, so the internal reset can be
  // buffered across the tile in a cycle of its own.
  logic reset_port;
  logic reset_stage;

  always_ff @(posedge clk) begin
    reset_port  <= rst_n;
    reset_stage <= reset_port;
    core_rst_n  <= reset_stage;
  end

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_wr_valid <= 1'b0;
      core_fo_valid <= 1'b0;
      core_start    <= 1'b0;
    end else begin
      core_wr_valid <= wr_valid;
      core_fo_valid <= fo_valid;
      core_start    <= ctl_start;
    end
  end

  always_ff @(posedge clk) begin
    core_wr_kind <= wr_kind;
    core_wr_addr <= wr_addr;
    core_wr_mask <= wr_mask;
    core_wr_data <= wr_data;
    core_fo_slot <= fo_slot;
    core_box_x   <= cfg_box_x;
    core_box_y   <= cfg_box_y;
    core_box_z   <= cfg_box_z;
    core_cutoff2 <= cfg_cutoff2;
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fo_rvalid    <= 1'b0;
      ctl_busy     <= 1'b0;
      ctl_overflow <= 1'b0;
      ctl_triplets <= '0;
    end else begin
      fo_rvalid    <= core_fo_rvalid;
      ctl_busy     <= core_busy;
      ctl_overflow <= core_overflow;
      ctl_triplets <= core_triplets;
    end
  end

  always_ff @(posedge clk) begin
    fo_rdata <= core_fo_rdata;
  end

endmodule
