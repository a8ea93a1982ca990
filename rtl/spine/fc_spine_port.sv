// Spine side of one tile's port: boundary registers and the tile's root clock gate.
module fc_spine_port (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         gate_en,

  // FROM THE SPINE
  input  logic         bus_valid,
  input  logic [2:0]   bus_kind,
  input  logic [8:0]   bus_addr,
  input  logic [1:0]   bus_mask,
  input  logic [255:0] bus_data,
  input  logic         read_valid,
  input  logic [8:0]   read_slot,
  input  logic         start,
  input  logic [30:0]  box_x,
  input  logic [30:0]  box_y,
  input  logic [30:0]  box_z,
  input  logic [21:0]  cutoff2,

  // TO THE SPINE
  output logic         read_rvalid,
  output logic [127:0] read_rdata,
  output logic         busy,
  output logic         overflow,
  output logic [1:0]   triplets,

  // TILE PINS
  output logic         tile_clk,
  output logic         tile_rst_n,
  output logic         wr_valid,
  output logic [2:0]   wr_kind,
  output logic [8:0]   wr_addr,
  output logic [1:0]   wr_mask,
  output logic [255:0] wr_data,
  output logic         fo_valid,
  output logic [8:0]   fo_slot,
  input  logic         fo_rvalid,
  input  logic [127:0] fo_rdata,
  output logic         ctl_start,
  input  logic         ctl_busy,
  input  logic         ctl_overflow,
  input  logic [1:0]   ctl_triplets,
  output logic [30:0]  cfg_box_x,
  output logic [30:0]  cfg_box_y,
  output logic [30:0]  cfg_box_z,
  output logic [21:0]  cfg_cutoff2
);

  // ROOT CLOCK GATE
  fc_clkgate u_root_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (tile_clk)
  );

  // OUTGOING CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_rst_n <= 1'b0;
      wr_valid   <= 1'b0;
      fo_valid   <= 1'b0;
      ctl_start  <= 1'b0;
    end else begin
      tile_rst_n <= 1'b1;
      wr_valid   <= bus_valid;
      fo_valid   <= read_valid;
      ctl_start  <= start;
    end
  end

  // OUTGOING DATA
  always_ff @(posedge clk) begin
    if (bus_valid) begin
      wr_kind <= bus_kind;
      wr_addr <= bus_addr;
      wr_mask <= bus_mask;
      wr_data <= bus_data;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid)
      fo_slot <= read_slot;
  end

  always_ff @(posedge clk) begin
    cfg_box_x   <= box_x;
    cfg_box_y   <= box_y;
    cfg_box_z   <= box_z;
    cfg_cutoff2 <= cutoff2;
  end

  // INCOMING
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_rvalid <= 1'b0;
      busy        <= 1'b0;
      overflow    <= 1'b0;
      triplets    <= 2'd0;
    end else begin
      read_rvalid <= fo_rvalid;
      busy        <= ctl_busy;
      overflow    <= ctl_overflow;
      triplets    <= ctl_triplets;
    end
  end

  always_ff @(posedge clk) begin
    if (fo_rvalid)
      read_rdata <= fo_rdata;
  end

endmodule
