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

  localparam int FIFO_DEPTH = 27;    // two centers of twelve kept neighbors and their markers
  localparam int FIFO_WIDTH = 83;    // {marker, slot, dt z y x, r2}

  // LOAD WRITES
  // Every macro pin is driven straight from a register of this stage, so load data, enables and
  // addresses are registered here once more, with the position records put in bank order.
  logic         load_position;
  logic         load_list;
  logic         load_table;
  logic         load_count;
  logic         position_swap;       // the even slot of the write lies in bank 1
  logic [1:0]   coord_write;
  logic [255:0] load_data;

  assign load_position = wr_valid & (wr_kind == WR_POS);
  assign load_list     = wr_valid & (wr_kind == WR_LIST);
  assign load_table    = wr_valid & (wr_kind == WR_TABLE);
  assign load_count    = wr_valid & (wr_kind == WR_COUNT);
  assign position_swap = ^wr_addr[8:1];

  always_comb begin
    for (int b = 0; b < 2; b++)
      coord_write[b] = load_position & wr_mask[b[0] ^ position_swap];
  end

  always_ff @(posedge clk) begin
    if (load_position && position_swap)
      load_data <= {wr_data[127:0], wr_data[255:128]};
    else if (wr_valid)
      load_data <= wr_data;
  end

  // COUNTS
  logic [8:0] home_count;
  logic [8:0] halo_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      home_count <= '0;
      halo_count <= '0;
    end else if (load_count) begin
      home_count <= wr_data[8:0];
      halo_count <= wr_data[24:16];
    end
  end

  // FETCH
  logic                  fetch_list_read;
  logic [7:0]            fetch_list_addr;
  logic [1:0]            fetch_coord_read;
  logic [1:0][7:0]       fetch_coord_addr;
  logic [255:0]          list_rdata;
  logic [1:0][127:0]     coord_rdata;
  logic                  fifo_pop;
  logic [2:0]            push_valid;
  logic [2:0][8:0]       push_slot;
  logic [1:0][2:0][17:0] push_dt;
  logic [1:0][21:0]      push_r2;
  logic [3:0]            push_count;

  fc_fetch #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_fetch (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .home_count  (home_count),
    .halo_count  (halo_count),
    .cfg_box_x   (cfg_box_x),
    .cfg_box_y   (cfg_box_y),
    .cfg_box_z   (cfg_box_z),
    .cfg_cutoff2 (cfg_cutoff2),
    .list_read   (fetch_list_read),
    .list_addr   (fetch_list_addr),
    .list_rdata  (list_rdata),
    .coord_read  (fetch_coord_read),
    .coord_addr  (fetch_coord_addr),
    .coord_rdata (coord_rdata),
    .fifo_pop    (fifo_pop),
    .push_valid  (push_valid),
    .push_slot   (push_slot),
    .push_dt     (push_dt),
    .push_r2     (push_r2),
    .push_count  (push_count),
    .overflow    (overflow)
  );

  // COORDINATE MACROS
  logic [1:0]      coord_ce;
  logic [1:0]      coord_we;
  logic [1:0][7:0] coord_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coord_ce <= '0;
      coord_we <= '0;
    end else begin
      coord_ce <= coord_write | fetch_coord_read;
      coord_we <= coord_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++)
      if (load_position)
        coord_addr[b] <= wr_addr[8:1];
      else if (fetch_coord_read[b])
        coord_addr[b] <= fetch_coord_addr[b];
  end

  for (genvar b = 0; b < 2; b++) begin : g_coord
    fc_sram_256x128 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (coord_ce[b]),
      .we      (coord_we[b]),
      .addr    (coord_addr[b]),
      .wdata   (load_data[128*b +: 128]),
      .rdata   (coord_rdata[b])
    );
  end

  // LIST MACROS
  logic       list_ce;
  logic       list_we;
  logic [7:0] list_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_ce <= 1'b0;
      list_we <= 1'b0;
    end else begin
      list_ce <= load_list | fetch_list_read;
      list_we <= load_list;
    end
  end

  always_ff @(posedge clk) begin
    if (load_list)
      list_addr <= wr_addr[7:0];
    else if (fetch_list_read)
      list_addr <= fetch_list_addr;
  end

  for (genvar m = 0; m < 4; m++) begin : g_list
    fc_sram_256x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (list_ce),
      .we      (list_we),
      .addr    (list_addr),
      .wdata   (load_data[64*m +: 64]),
      .rdata   (list_rdata[64*m +: 64])
    );
  end

  // NEIGHBOR FIFO
  // A kept neighbor has r2 below the 22-bit cutoff, so every dt is within 17 bits and the FIFO
  // drops the copy of the sign.
  logic [2:0][FIFO_WIDTH-1:0] push_entry;
  logic [FIFO_WIDTH-1:0]      head_entry;
  logic                       fifo_empty;

  for (genvar n = 0; n < 2; n++) begin : g_push
    assign push_entry[n] = {1'b0, push_slot[n], push_dt[n][2][16:0], push_dt[n][1][16:0], push_dt[n][0][16:0], push_r2[n]};
  end

  assign push_entry[2] = {1'b1, push_slot[2], 51'b0, 18'b0, push_count};

  fc_nbr_fifo #(
    .WIDTH  (FIFO_WIDTH),
    .DEPTH  (FIFO_DEPTH),
    .WRITES (3)
  ) u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_valid (push_valid),
    .write_data  (push_entry),
    .read        (fifo_pop),
    .empty       (fifo_empty),
    .head        (head_entry)
  );

  // PAIR UNIT
  logic         pair_table_read;
  logic [7:0]   pair_table_bin;
  logic [1:0]   center_seq_next;
  logic         center_grant;
  logic         center_open;
  logic [127:0] table0_rdata;
  logic [127:0] table1_rdata;
  logic         stage_write;
  logic         stage_bank;
  logic [3:0]   stage_index;
  operand_t     stage_entry;
  logic         pair_force_valid;
  logic [1:0]   pair_force_seq;
  force_t       pair_force;
  logic         marker_valid;
  logic [1:0]   marker_seq;
  logic [8:0]   marker_slot;
  logic [3:0]   marker_count;
  logic [3:0]   ring_active;
  logic [1:0]   bank_busy;

  assign center_grant = ~ring_active[center_seq_next] & ~bank_busy[center_seq_next[0]];

  fc_pair u_pair (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .fifo_empty   (fifo_empty),
    .head_marker  (head_entry[82]),
    .head_slot    (head_entry[81:73]),
    .head_dt      (head_entry[72:22]),
    .head_r2      (head_entry[21:0]),
    .fifo_pop     (fifo_pop),
    .center_seq   (center_seq_next),
    .center_grant (center_grant),
    .center_open  (center_open),
    .table_read   (pair_table_read),
    .table_bin    (pair_table_bin),
    .table0_rdata (table0_rdata),
    .table1_rdata (table1_rdata),
    .stage_write  (stage_write),
    .stage_bank   (stage_bank),
    .stage_index  (stage_index),
    .stage_entry  (stage_entry),
    .force_valid  (pair_force_valid),
    .force_seq    (pair_force_seq),
    .force_pair   (pair_force),
    .marker_valid (marker_valid),
    .marker_seq   (marker_seq),
    .marker_slot  (marker_slot),
    .marker_count (marker_count)
  );

  // TABLE MACROS
  logic       table_ce;
  logic       table_we;
  logic [7:0] table_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_ce <= 1'b0;
      table_we <= 1'b0;
    end else begin
      table_ce <= load_table | pair_table_read;
      table_we <= load_table;
    end
  end

  always_ff @(posedge clk) begin
    if (load_table)
      table_addr <= wr_addr[7:0];
    else if (pair_table_read)
      table_addr <= pair_table_bin;
  end

  fc_sram_256x128 u_table0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (table_ce),
    .we      (table_we),
    .addr    (table_addr),
    .wdata   (load_data[127:0]),
    .rdata   (table0_rdata)
  );

  fc_sram_256x128 u_table1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (table_ce),
    .we      (table_we),
    .addr    (table_addr),
    .wdata   (load_data[255:128]),
    .rdata   (table1_rdata)
  );

  // STAGING BUFFER AND TRIPLET ISSUE
  logic       read_bank;
  logic [3:0] read_index;
  operand_t   read_entry;
  logic       commit_valid;
  logic [1:0] commit_seq;
  logic       done_valid;
  logic [1:0] done_seq;

  fc_staging u_staging (
    .clk          (clk),
    .write_valid  (stage_write),
    .write_bank   (stage_bank),
    .write_index  (stage_index),
    .write_entry  (stage_entry),
    .read_bank    (read_bank),
    .read_index   (read_index),
    .read_entry   (read_entry)
  );

  fc_issue #(
    .LANES (LANES)
  ) u_issue (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .open_valid    (center_open),
    .open_seq      (center_seq_next),
    .marker_valid  (marker_valid),
    .marker_seq    (marker_seq),
    .marker_count  (marker_count),
    .bank_busy     (bank_busy),
    .read_bank     (read_bank),
    .read_index    (read_index),
    .read_entry    (read_entry),
    .issue_valid   (issue_valid),
    .issue_triplet (issue_triplet),
    .lane_ready    (lane_ready),
    .commit_valid  (commit_valid),
    .commit_seq    (commit_seq),
    .done_valid    (done_valid),
    .done_seq      (done_seq)
  );

  // CENTER FORCES
  fc_center_ring #(
    .LANES (LANES)
  ) u_ring (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .open_valid    (center_open),
    .open_seq      (center_seq_next),
    .active        (ring_active),
    .pair_valid    (pair_force_valid),
    .pair_seq      (pair_force_seq),
    .pair_force    (pair_force),
    .marker_valid  (marker_valid),
    .marker_seq    (marker_seq),
    .marker_slot   (marker_slot),
    .commit_valid  (commit_valid),
    .commit_seq    (commit_seq),
    .done_valid    (done_valid),
    .done_seq      (done_seq),
    .center_valid  (center_valid),
    .center_seq    (center_seq),
    .center_force  (center_force),
    .retire_valid  (retire_valid),
    .retire_update (retire_update),
    .retire_ready  (retire_ready)
  );

  // BUSY
  logic [8:0] retired_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      retired_count <= '0;
    end else if (start) begin
      busy          <= 1'b1;
      retired_count <= '0;
    end else begin
      if (busy && retired_count == home_count)
        busy <= 1'b0;
      if (retire_valid && retire_ready)
        retired_count <= retired_count + 9'd1;
    end
  end

endmodule
