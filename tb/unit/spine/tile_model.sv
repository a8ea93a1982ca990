// Behavioral stand-in for the tile: records port writes and answers readouts from a memory.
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

  localparam int READ_LATENCY = 4;

  // PORT REGISTERS AND RESET PIPELINE
  logic         rst_q [5];
  logic         wr_valid_q;
  logic [2:0]   wr_kind_q;
  logic [8:0]   wr_addr_q;
  logic [1:0]   wr_mask_q;
  logic [255:0] wr_data_q;
  logic         fo_valid_q;
  logic [8:0]   fo_slot_q;
  logic         start_q;
  logic         local_rst_n;

  always @(posedge clk) begin
    rst_q[0] <= rst_n;
    for (int i = 1; i < 5; i++)
      rst_q[i] <= rst_q[i-1];
    wr_valid_q <= wr_valid;
    wr_kind_q  <= wr_kind;
    wr_addr_q  <= wr_addr;
    wr_mask_q  <= wr_mask;
    wr_data_q  <= wr_data;
    fo_valid_q <= fo_valid;
    fo_slot_q  <= fo_slot;
    start_q    <= ctl_start;
  end

  assign local_rst_n = rst_q[4];

  // RECORDS
  logic [127:0] record [512];
  logic [8:0]   home_count;
  logic [8:0]   halo_count;
  string        write_log [$];
  int           write_cycle [$];
  int           cycle;
  int           busy_cycles;         // set by the testbench
  int           overflow_pulses;     // set by the testbench
  int           start_cycle;
  int           reset_writes;        // writes taken while the reset pipeline was active
  int           triplet_total;
  int           add_count;

  initial begin
    busy_cycles     = 20;
    overflow_pulses = 0;
    reset_writes    = 0;
    triplet_total   = 0;
    add_count       = 0;
    cycle           = 0;
    start_cycle     = -1;
    home_count      = '0;
    halo_count      = '0;
    for (int s = 0; s < 512; s++)
      record[s] = '0;
  end

  function automatic logic [127:0] add_force(logic [127:0] rec, logic [95:0] f);
    logic [127:0] sum;
    sum[31:0]   = rec[31:0] + f[31:0];
    sum[63:32]  = rec[63:32] + f[63:32];
    sum[95:64]  = rec[95:64] + f[95:64];
    sum[127:96] = rec[127:96];
    return sum;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!local_rst_n) begin
      home_count <= '0;
      halo_count <= '0;
    end
    if (start_q & local_rst_n) begin
      // Compute adds a force made of the slot number to every loaded record.
      for (int s = 0; s < 512; s++) begin
        if ((s < 256 && s < int'(home_count)) || (s >= 256 && s - 256 < int'(halo_count)))
          record[s] <= add_force(record[s], {32'(s * 3), 32'(s * 2), 32'(s + 1)});
      end
    end
    if (wr_valid_q) begin
      if (!local_rst_n)
        reset_writes <= reset_writes + 1;
      if (wr_kind_q == WR_ADD) begin
        add_count <= add_count + 1;
      end else begin
        write_log.push_back($sformatf("%0d %03h %0d %064h", wr_kind_q, wr_addr_q, wr_mask_q, wr_data_q));
        write_cycle.push_back(cycle);
      end
      case (wr_kind_q)
        WR_POS: begin
          if (wr_mask_q[0])
            record[wr_addr_q] <= {wr_data_q[127:96], 96'd0};
          if (wr_mask_q[1])
            record[wr_addr_q + 9'd1] <= {wr_data_q[255:224], 96'd0};
        end
        WR_COUNT: begin
          if (local_rst_n) begin
            home_count <= wr_data_q[8:0];
            halo_count <= wr_data_q[24:16];
          end
        end
        WR_ADD: begin
          record[wr_addr_q] <= add_force(record[wr_addr_q], wr_data_q[95:0]);
        end
        default: begin
        end
      endcase
    end
  end

  // READOUT
  logic         read_pipe_valid [READ_LATENCY];
  logic [127:0] read_pipe_data [READ_LATENCY];

  always @(posedge clk) begin
    read_pipe_valid[0] <= fo_valid_q & local_rst_n;
    read_pipe_data[0]  <= record[fo_slot_q];
    for (int i = 1; i < READ_LATENCY; i++) begin
      read_pipe_valid[i] <= read_pipe_valid[i-1];
      read_pipe_data[i]  <= read_pipe_data[i-1];
    end
  end

  assign fo_rvalid = read_pipe_valid[READ_LATENCY-1] & local_rst_n;
  assign fo_rdata  = read_pipe_data[READ_LATENCY-1];

  // COMPUTE
  int busy_left;
  int pulses_left;

  always @(posedge clk) begin
    if (!local_rst_n) begin
      busy_left    <= 0;
      ctl_busy     <= 1'b0;
      ctl_overflow <= 1'b0;
      ctl_triplets <= 2'd0;
    end else begin
      ctl_overflow <= 1'b0;
      ctl_triplets <= 2'd0;
      if (start_q) begin
        start_cycle <= cycle;
        busy_left   <= busy_cycles;
        pulses_left <= overflow_pulses;
        ctl_busy    <= 1'b1;
      end else if (busy_left > 0) begin
        busy_left    <= busy_left - 1;
        ctl_triplets   <= 2'(busy_left % 3);
        triplet_total  <= triplet_total + busy_left % 3;
        if (pulses_left > 0) begin
          ctl_overflow <= 1'b1;
          pulses_left  <= pulses_left - 1;
        end
        if (busy_left == 1)
          ctl_busy <= 1'b0;
      end
    end
  end

  assign scan_out = scan_in;

endmodule
