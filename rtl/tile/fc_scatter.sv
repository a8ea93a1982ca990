// Force scatter: four accumulator banks fed by the lanes, the center retire and the tile port.
module fc_scatter
  import fc_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // PORT WRITES
  input  logic                  wr_valid,
  input  logic [2:0]            wr_kind,
  input  logic [8:0]            wr_addr,
  input  logic [1:0]            wr_mask,
  input  logic [255:0]          wr_data,

  // READOUT
  input  logic                  fo_valid,
  input  logic [8:0]            fo_slot,
  output logic                  fo_rvalid,
  output logic [127:0]          fo_rdata,

  // LANE UPDATES
  input  logic [LANES-1:0]      lane_valid,
  input  update_t [LANES-1:0]   lane_update,
  output logic [LANES-1:0]      lane_ready,

  // CENTER RETIRE
  input  logic                  retire_valid,
  input  update_t               retire_update,
  output logic                  retire_ready,

  output logic                  busy
);

  localparam int SOURCES    = LANES + 1;       // the retire is the last source
  localparam int GRANT_BITS = $clog2(SOURCES);

  // SOURCES
  // Every source holds its request until it is taken: a lane's own output
  // buffer and the center ring's retire register are its queue, so their
  // heads are served directly and ready is the grant.
  update_t [SOURCES-1:0] source_head;
  logic [SOURCES-1:0]    source_waiting;
  logic [SOURCES-1:0]    source_pop;

  assign source_head    = {retire_update, lane_update};
  assign source_waiting = {retire_valid, lane_valid};
  assign lane_ready     = source_pop[LANES-1:0];
  assign retire_ready   = source_pop[LANES];

  // PORT REQUESTS
  // A position write clears the accumulators of its one or two records. The
  // two records of one write lie in banks of different slot[0].
  logic        clear_low;
  logic        clear_high;
  logic        merge_add;
  logic [8:0]  slot_low;
  logic [8:0]  slot_high;

  assign clear_low  = wr_valid & (wr_kind == WR_POS) & wr_mask[0];
  assign clear_high = wr_valid & (wr_kind == WR_POS) & wr_mask[1];
  assign merge_add  = wr_valid & (wr_kind == WR_ADD);
  assign slot_low   = {wr_addr[8:1], 1'b0};
  assign slot_high  = {wr_addr[8:1], 1'b1};

  // BANK REQUESTS
  logic [3:0]        request_valid;
  logic [3:0]        request_clear;
  logic [3:0]        request_read;
  logic [3:0][6:0]   request_addr;
  logic [3:0][95:0]  request_operand;
  logic [3:0][SOURCES-1:0] grant;
  logic [3:0]        read_valid;
  logic [3:0][127:0] read_record;
  logic [3:0]        bank_busy;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic                     port_clear_low;
    logic                     port_clear_high;
    logic                     port_add;
    logic                     port_read;
    logic                     port_write;
    logic [SOURCES-1:0]       wanting;
    logic [GRANT_BITS-1:0]    last_grant;
    logic [SOURCES-1:0]       pick;

    assign port_clear_low  = clear_low & (slot_low[1:0] == 2'(b));
    assign port_clear_high = clear_high & (slot_high[1:0] == 2'(b));
    assign port_add        = merge_add & (wr_addr[1:0] == 2'(b));
    assign port_read       = fo_valid & (fo_slot[1:0] == 2'(b));
    assign port_write      = port_clear_low | port_clear_high | port_add;

    for (genvar s = 0; s < SOURCES; s++) begin : g_want
      assign wanting[s] = source_waiting[s] & (source_head[s].slot[1:0] == 2'(b));
    end

    // Round robin among the sources, starting after the last one served.
    always_comb begin
      pick = '0;
      for (int step = 1; step <= SOURCES; step++) begin
        for (int s = 0; s < SOURCES; s++) begin
          if (pick == '0 && wanting[s] && (int'(last_grant) + step) % SOURCES == s) begin
            pick[s] = 1'b1;
          end
        end
      end
    end

    // The port is served first and is never held.
    assign grant[b] = (port_write | port_read) ? '0 : pick;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_grant <= '0;
      end else begin
        for (int s = 0; s < SOURCES; s++) begin
          if (grant[b][s]) begin
            last_grant <= GRANT_BITS'(s);
          end
        end
      end
    end

    always_comb begin
      request_valid[b] = port_write | port_read | (|pick);
      request_clear[b] = port_clear_low | port_clear_high;
      request_read[b]  = port_read;
      if (port_clear_high) begin
        request_addr[b]    = wr_addr[8:2];
        request_operand[b] = {64'b0, wr_data[255:224]};
      end else if (port_clear_low) begin
        request_addr[b]    = wr_addr[8:2];
        request_operand[b] = {64'b0, wr_data[127:96]};
      end else if (port_add) begin
        request_addr[b]    = wr_addr[8:2];
        request_operand[b] = wr_data[95:0];
      end else if (port_read) begin
        request_addr[b]    = fo_slot[8:2];
        request_operand[b] = '0;
      end else begin
        request_addr[b]    = '0;
        request_operand[b] = '0;
        for (int s = 0; s < SOURCES; s++) begin
          if (pick[s]) begin
            request_addr[b]    = source_head[s].slot[8:2];
            request_operand[b] = source_head[s][95:0];
          end
        end
      end
    end

    fc_scatter_bank u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .request_valid   (request_valid[b]),
      .request_clear   (request_clear[b]),
      .request_read    (request_read[b]),
      .request_addr    (request_addr[b]),
      .request_operand (request_operand[b]),
      .read_valid      (read_valid[b]),
      .read_record     (read_record[b]),
      .busy            (bank_busy[b])
    );
  end

  always_comb begin
    source_pop = '0;
    for (int b = 0; b < 4; b++) begin
      source_pop = source_pop | grant[b];
    end
  end

  // READOUT
  // At most one readout is in flight per cycle, so the banks' records are ORed.
  always_comb begin
    fo_rvalid = |read_valid;
    fo_rdata  = '0;
    for (int b = 0; b < 4; b++) begin
      if (read_valid[b]) begin
        fo_rdata = fo_rdata | read_record[b];
      end
    end
  end

  assign busy = (|source_waiting) | (|bank_busy);

endmodule
