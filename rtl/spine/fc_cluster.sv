// Force cluster: four tiles around the spine with links, APB and step control.
module fc_cluster
  import fc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // INBOUND LINK
  input  logic [255:0]              rx_flit,
  input  logic                      rx_head,
  input  logic                      rx_valid,
  output logic                      rx_credit,

  // OUTBOUND LINK
  output logic [255:0]              tx_flit,
  output logic                      tx_head,
  output logic                      tx_valid,
  input  logic                      tx_credit,

  // STEP HANDSHAKE
  input  logic                      step_start,
  output logic                      step_done,

  // APB
  input  logic                      pclk,
  input  logic                      presetn,
  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [11:0]               apb_paddr,
  input  logic [31:0]               apb_pwdata,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,

  // SCAN
  input  logic                      scan_en,
  input  logic [CLUSTER_CHAINS-1:0] scan_in,
  output logic [CLUSTER_CHAINS-1:0] scan_out
);

  // RESETS
  logic reset_n;
  logic apb_reset_n;
  logic tiles_ready;

  fc_reset_ctrl u_reset_ctrl (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .reset_n     (reset_n),
    .apb_reset_n (apb_reset_n),
    .tiles_ready (tiles_ready)
  );

  // CONTROL
  logic        request;
  logic [9:0]  request_addr;
  logic        request_write;
  logic [30:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;
  logic [5:0]  cluster_id;
  logic [21:0] cutoff2;
  logic [30:0] box_x;
  logic [30:0] box_y;
  logic [30:0] box_z;
  logic        hold;
  logic        hold_clear;
  logic        framing_error;
  logic [31:0] steps;
  logic [31:0] compute_cycles;
  logic [31:0] triplets;
  logic        tile_start;
  logic        sequence_active;
  logic        drain_start;
  logic        drain_done;
  logic        bus_idle;

  logic [3:0]            tile_busy;
  logic [3:0]            tile_overflow;
  logic [3:0][1:0]       tile_triplets;
  logic [3:0]            tile_rvalid;
  logic [3:0][127:0]     tile_rdata;

  fc_apb_slave u_apb_slave (
    .pclk           (pclk),
    .apb_reset_n    (apb_reset_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error)
  );

  fc_regfile u_regfile (
    .clk            (clk),
    .reset_n        (reset_n),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error),
    .hold           (hold),
    .framing_error  (framing_error),
    .tile_overflow  (tile_overflow),
    .steps          (steps),
    .compute_cycles (compute_cycles),
    .triplets       (triplets),
    .cluster_id     (cluster_id),
    .cutoff2        (cutoff2),
    .box_x          (box_x),
    .box_y          (box_y),
    .box_z          (box_z)
  );

  fc_sequencer u_sequencer (
    .clk             (clk),
    .reset_n         (reset_n),
    .step_start      (step_start),
    .step_done       (step_done),
    .hold            (hold),
    .bus_idle        (bus_idle),
    .hold_clear      (hold_clear),
    .tile_start      (tile_start),
    .tile_busy       (tile_busy),
    .tile_triplets   (tile_triplets),
    .sequence_active (sequence_active),
    .drain_start     (drain_start),
    .drain_done      (drain_done),
    .steps           (steps),
    .compute_cycles  (compute_cycles),
    .triplets        (triplets)
  );

  // INBOUND
  logic         load_valid;
  logic [2:0]   load_kind;
  logic [8:0]   load_addr;
  logic [1:0]   load_mask;
  logic [255:0] load_data;
  logic [3:0]   load_tiles;
  logic [3:0]   load_request;

  fc_inbound u_inbound (
    .clk           (clk),
    .reset_n       (reset_n),
    .tiles_ready   (tiles_ready),
    .rx_flit       (rx_flit),
    .rx_head       (rx_head),
    .rx_valid      (rx_valid),
    .rx_credit     (rx_credit),
    .hold_clear    (hold_clear),
    .hold          (hold),
    .framing_error (framing_error),
    .load_request  (load_request),
    .write_valid   (load_valid),
    .write_kind    (load_kind),
    .write_addr    (load_addr),
    .write_mask    (load_mask),
    .write_data    (load_data),
    .write_tiles   (load_tiles)
  );

  // MERGE AND OUTBOUND
  logic         add_valid;
  logic [8:0]   add_addr;
  logic [95:0]  add_force;
  logic [3:0]   add_tiles;
  logic [3:0]   read_valid;
  logic [8:0]   read_slot;
  logic [3:0]   queue_count;
  logic         push_valid;
  logic         push_head;
  logic [255:0] push_flit;

  fc_merge u_merge (
    .clk         (clk),
    .reset_n     (reset_n),
    .cluster_id  (cluster_id),
    .count_valid (load_valid & (load_kind == WR_COUNT)),
    .count_tiles (load_tiles),
    .count_home  (load_data[8:0]),
    .count_halo  (load_data[24:16]),
    .drain_start (drain_start),
    .drain_done  (drain_done),
    .bus_idle    (bus_idle),
    .read_valid  (read_valid),
    .read_slot   (read_slot),
    .read_rvalid (tile_rvalid),
    .read_rdata  (tile_rdata),
    .add_valid   (add_valid),
    .add_addr    (add_addr),
    .add_force   (add_force),
    .add_tiles   (add_tiles),
    .queue_count (queue_count),
    .push_valid  (push_valid),
    .push_head   (push_head),
    .push_flit   (push_flit)
  );

  fc_outbound u_outbound (
    .clk         (clk),
    .reset_n     (reset_n),
    .push_valid  (push_valid),
    .push_head   (push_head),
    .push_flit   (push_flit),
    .queue_count (queue_count),
    .tx_flit     (tx_flit),
    .tx_head     (tx_head),
    .tx_valid    (tx_valid),
    .tx_credit   (tx_credit)
  );

  // BROADCAST
  logic         south_valid;
  logic [2:0]   south_kind;
  logic [8:0]   south_addr;
  logic [1:0]   south_mask;
  logic [255:0] south_data;
  logic [3:0]   south_tiles;
  logic         north_valid;
  logic [2:0]   north_kind;
  logic [8:0]   north_addr;
  logic [1:0]   north_mask;
  logic [255:0] north_data;
  logic [3:2]   north_tiles;

  fc_broadcast u_broadcast (
    .clk         (clk),
    .reset_n     (reset_n),
    .load_valid  (load_valid),
    .load_kind   (load_kind),
    .load_addr   (load_addr),
    .load_mask   (load_mask),
    .load_data   (load_data),
    .load_tiles  (load_tiles),
    .add_valid   (add_valid),
    .add_addr    (add_addr),
    .add_force   (add_force),
    .add_tiles   (add_tiles),
    .south_valid (south_valid),
    .south_kind  (south_kind),
    .south_addr  (south_addr),
    .south_mask  (south_mask),
    .south_data  (south_data),
    .south_tiles (south_tiles),
    .north_valid (north_valid),
    .north_kind  (north_kind),
    .north_addr  (north_addr),
    .north_mask  (north_mask),
    .north_data  (north_data),
    .north_tiles (north_tiles)
  );

  // Tiles 0 and 1 take the south row's stage, tiles 2 and 3 the north row's.
  logic [3:0]            bus_valid;
  logic [3:0][2:0]       bus_kind;
  logic [3:0][8:0]       bus_addr;
  logic [3:0][1:0]       bus_mask;
  logic [3:0][255:0]     bus_data;
  logic [3:0]            wr_valid;          // spine port registers of the tiles
  logic [3:0]            write_pending;

  for (genvar t = 0; t < 4; t++) begin : g_bus
    if (t < 2) begin : g_south
      assign bus_valid[t]     = south_valid & south_tiles[t];
      assign bus_kind[t]      = south_kind;
      assign bus_addr[t]      = south_addr;
      assign bus_mask[t]      = south_mask;
      assign bus_data[t]      = south_data;
      assign write_pending[t] = (load_valid & load_tiles[t]) | bus_valid[t] | wr_valid[t];
    end else begin : g_north
      assign bus_valid[t]     = north_valid & north_tiles[t];
      assign bus_kind[t]      = north_kind;
      assign bus_addr[t]      = north_addr;
      assign bus_mask[t]      = north_mask;
      assign bus_data[t]      = north_data;
      assign write_pending[t] = (load_valid & load_tiles[t]) | (south_valid & south_tiles[t]) | bus_valid[t] | wr_valid[t];
    end
  end

  assign bus_idle = ~load_valid & ~add_valid & ~south_valid & ~north_valid & ~(|wr_valid);

  // ROOT CLOCK GATES
  logic [3:0] gate_en;

  fc_gate_ctrl u_gate_ctrl (
    .clk             (clk),
    .reset_n         (reset_n),
    .tiles_ready     (tiles_ready),
    .sequence_active (sequence_active),
    .load_request    (load_request),
    .write_pending   (write_pending),
    .gate_en         (gate_en)
  );

  // TILE PORTS
  logic [3:0]            tile_clk;
  logic [3:0]            tile_rst_n;
  logic [3:0][2:0]       wr_kind;
  logic [3:0][8:0]       wr_addr;
  logic [3:0][1:0]       wr_mask;
  logic [3:0][255:0]     wr_data;
  logic [3:0]            fo_valid;
  logic [3:0][8:0]       fo_slot;
  logic [3:0]            fo_rvalid;
  logic [3:0][127:0]     fo_rdata;
  logic [3:0]            ctl_start;
  logic [3:0]            ctl_busy;
  logic [3:0]            ctl_overflow;
  logic [3:0][1:0]       ctl_triplets;
  logic [3:0][30:0]      cfg_box_x;
  logic [3:0][30:0]      cfg_box_y;
  logic [3:0][30:0]      cfg_box_z;
  logic [3:0][21:0]      cfg_cutoff2;

  for (genvar t = 0; t < 4; t++) begin : g_port
    fc_spine_port u_port (
      .clk          (clk),
      .reset_n      (reset_n),
      .scan_en      (scan_en),
      .gate_en      (gate_en[t]),
      .bus_valid    (bus_valid[t]),
      .bus_kind     (bus_kind[t]),
      .bus_addr     (bus_addr[t]),
      .bus_mask     (bus_mask[t]),
      .bus_data     (bus_data[t]),
      .read_valid   (read_valid[t]),
      .read_slot    (read_slot),
      .start        (tile_start),
      .box_x        (box_x),
      .box_y        (box_y),
      .box_z        (box_z),
      .cutoff2      (cutoff2),
      .read_rvalid  (tile_rvalid[t]),
      .read_rdata   (tile_rdata[t]),
      .busy         (tile_busy[t]),
      .overflow     (tile_overflow[t]),
      .triplets     (tile_triplets[t]),
      .tile_clk     (tile_clk[t]),
      .tile_rst_n   (tile_rst_n[t]),
      .wr_valid     (wr_valid[t]),
      .wr_kind      (wr_kind[t]),
      .wr_addr      (wr_addr[t]),
      .wr_mask      (wr_mask[t]),
      .wr_data      (wr_data[t]),
      .fo_valid     (fo_valid[t]),
      .fo_slot      (fo_slot[t]),
      .fo_rvalid    (fo_rvalid[t]),
      .fo_rdata     (fo_rdata[t]),
      .ctl_start    (ctl_start[t]),
      .ctl_busy     (ctl_busy[t]),
      .ctl_overflow (ctl_overflow[t]),
      .ctl_triplets (ctl_triplets[t]),
      .cfg_box_x    (cfg_box_x[t]),
      .cfg_box_y    (cfg_box_y[t]),
      .cfg_box_z    (cfg_box_z[t]),
      .cfg_cutoff2  (cfg_cutoff2[t])
    );
  end

  // TILES
  fc_tile u_tile_sw (
    .clk          (tile_clk[0]),
    .rst_n        (tile_rst_n[0]),
    .wr_valid     (wr_valid[0]),
    .wr_kind      (wr_kind[0]),
    .wr_addr      (wr_addr[0]),
    .wr_mask      (wr_mask[0]),
    .wr_data      (wr_data[0]),
    .fo_valid     (fo_valid[0]),
    .fo_slot      (fo_slot[0]),
    .fo_rvalid    (fo_rvalid[0]),
    .fo_rdata     (fo_rdata[0]),
    .ctl_start    (ctl_start[0]),
    .ctl_busy     (ctl_busy[0]),
    .ctl_overflow (ctl_overflow[0]),
    .ctl_triplets (ctl_triplets[0]),
    .cfg_box_x    (cfg_box_x[0]),
    .cfg_box_y    (cfg_box_y[0]),
    .cfg_box_z    (cfg_box_z[0]),
    .cfg_cutoff2  (cfg_cutoff2[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out     (scan_out[0*TILE_CHAINS +: TILE_CHAINS])
  );

  fc_tile u_tile_se (
    .clk          (tile_clk[1]),
    .rst_n        (tile_rst_n[1]),
    .wr_valid     (wr_valid[1]),
    .wr_kind      (wr_kind[1]),
    .wr_addr      (wr_addr[1]),
    .wr_mask      (wr_mask[1]),
    .wr_data      (wr_data[1]),
    .fo_valid     (fo_valid[1]),
    .fo_slot      (fo_slot[1]),
    .fo_rvalid    (fo_rvalid[1]),
    .fo_rdata     (fo_rdata[1]),
    .ctl_start    (ctl_start[1]),
    .ctl_busy     (ctl_busy[1]),
    .ctl_overflow (ctl_overflow[1]),
    .ctl_triplets (ctl_triplets[1]),
    .cfg_box_x    (cfg_box_x[1]),
    .cfg_box_y    (cfg_box_y[1]),
    .cfg_box_z    (cfg_box_z[1]),
    .cfg_cutoff2  (cfg_cutoff2[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out     (scan_out[1*TILE_CHAINS +: TILE_CHAINS])
  );

  fc_tile u_tile_nw (
    .clk          (tile_clk[2]),
    .rst_n        (tile_rst_n[2]),
    .wr_valid     (wr_valid[2]),
    .wr_kind      (wr_kind[2]),
    .wr_addr      (wr_addr[2]),
    .wr_mask      (wr_mask[2]),
    .wr_data      (wr_data[2]),
    .fo_valid     (fo_valid[2]),
    .fo_slot      (fo_slot[2]),
    .fo_rvalid    (fo_rvalid[2]),
    .fo_rdata     (fo_rdata[2]),
    .ctl_start    (ctl_start[2]),
    .ctl_busy     (ctl_busy[2]),
    .ctl_overflow (ctl_overflow[2]),
    .ctl_triplets (ctl_triplets[2]),
    .cfg_box_x    (cfg_box_x[2]),
    .cfg_box_y    (cfg_box_y[2]),
    .cfg_box_z    (cfg_box_z[2]),
    .cfg_cutoff2  (cfg_cutoff2[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out     (scan_out[2*TILE_CHAINS +: TILE_CHAINS])
  );

  fc_tile u_tile_ne (
    .clk          (tile_clk[3]),
    .rst_n        (tile_rst_n[3]),
    .wr_valid     (wr_valid[3]),
    .wr_kind      (wr_kind[3]),
    .wr_addr      (wr_addr[3]),
    .wr_mask      (wr_mask[3]),
    .wr_data      (wr_data[3]),
    .fo_valid     (fo_valid[3]),
    .fo_slot      (fo_slot[3]),
    .fo_rvalid    (fo_rvalid[3]),
    .fo_rdata     (fo_rdata[3]),
    .ctl_start    (ctl_start[3]),
    .ctl_busy     (ctl_busy[3]),
    .ctl_overflow (ctl_overflow[3]),
    .ctl_triplets (ctl_triplets[3]),
    .cfg_box_x    (cfg_box_x[3]),
    .cfg_box_y    (cfg_box_y[3]),
    .cfg_box_z    (cfg_box_z[3]),
    .cfg_cutoff2  (cfg_cutoff2[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out     (scan_out[3*TILE_CHAINS +: TILE_CHAINS])
  );

  // SPINE SCAN
  // The flow stitches the spine's own chains after placement, so their outputs are tied off here.
  assign scan_out[CLUSTER_CHAINS-1 -: SPINE_CHAINS] = '0;

endmodule
