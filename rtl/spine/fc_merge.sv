// Drain: halo force merge over the write bus and force packets for the outbound queue.
module fc_merge
  import fc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic [5:0]          cluster_id,

  // COUNT WRITES FROM THE LOAD
  input  logic                count_valid,
  input  logic [3:0]          count_tiles,
  input  logic [8:0]          count_home,
  input  logic [8:0]          count_halo,

  // SEQUENCING
  input  logic                drain_start,
  output logic                drain_done,
  input  logic                bus_idle,

  // READOUT
  output logic [3:0]          read_valid,
  output logic [8:0]          read_slot,
  input  logic [3:0]          read_rvalid,
  input  logic [3:0][127:0]   read_rdata,

  // MERGE ADDS
  output logic                add_valid,
  output logic [8:0]          add_addr,
  output logic [95:0]         add_force,
  output logic [3:0]          add_tiles,

  // OUTBOUND QUEUE
  input  logic [3:0]          queue_count,
  output logic                push_valid,
  output logic                push_head,
  output logic [255:0]        push_flit
);

  localparam logic [1:0] MODE_MERGE = 2'd0;   // halo records: adds home, count the rest
  localparam logic [1:0] MODE_HALO  = 2'd1;   // halo records for other clusters go out
  localparam logic [1:0] MODE_HOME  = 2'd2;   // home records go out

  typedef enum logic [1:0] {
    IDLE,
    READ,
    SETTLE,
    FINISH
  } state_t;

  // TILE COUNTS
  logic [8:0] home_count [4];
  logic [8:0] halo_count [4];

  for (genvar t = 0; t < 4; t++) begin : g_count
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        home_count[t] <= '0;
        halo_count[t] <= '0;
      end else if (count_valid & count_tiles[t]) begin
        home_count[t] <= count_home;
        halo_count[t] <= count_halo;
      end
    end
  end

  // The total is summed in two registered steps, long before a drain reads it.
  logic [9:0]  home_south;
  logic [9:0]  home_north;
  logic [10:0] home_total;

  always_ff @(posedge clk) begin
    home_south <= 10'(home_count[0]) + 10'(home_count[1]);
    home_north <= 10'(home_count[2]) + 10'(home_count[3]);
    home_total <= 11'(home_south) + 11'(home_north);
  end

  // READ ISSUE
  state_t      state;
  logic [1:0]  mode;
  logic [1:0]  tile;
  logic [7:0]  index;
  logic [8:0]  tile_left;          // records still to read from this tile
  logic [8:0]  next_left;          // the next tile's records in this mode
  logic [8:0]  first_left;         // tile 0's records in the next mode
  logic [4:0]  outstanding;
  logic        flush_pending;
  logic        resp_valid;
  logic        room;
  logic        issue;
  logic        settled;
  logic        settled_before;     // settled in the last cycle, for the phase changes
  logic [5:0]  reserved;

  // PORT SLOTS
  // A tile's scatter serves one port request a bank a cycle, so a readout must
  // not reach a tile's port in the cycle a merge add does. A read issued now
  // reaches the port three cycles on, as does an add leaving this unit now to
  // the south row; one to the north row takes a cycle more through its stage.
  logic       add_valid_last;
  logic [3:0] add_tiles_last;
  logic [3:0] add_at_port;

  always_ff @(posedge clk) begin
    if (!reset_n)
      add_valid_last <= 1'b0;
    else
      add_valid_last <= add_valid;
  end

  always_ff @(posedge clk) begin
    add_tiles_last <= add_tiles;
  end

  assign add_at_port[1:0] = {2{add_valid}} & add_tiles[1:0];
  assign add_at_port[3:2] = {2{add_valid_last}} & add_tiles_last[3:2];

  // Room is registered, so it is counted as though a read went out in this cycle.
  assign reserved = 6'(outstanding) + 6'(queue_count) + 6'(push_valid) + 6'(flush_pending) + 6'd3;
  assign issue    = (state == READ) & (tile_left != 9'd0) & room & ~add_at_port[tile];
  assign settled  = (outstanding == 5'd0) & ~resp_valid & ~flush_pending & ~push_valid;

  // A read goes out only in READ, so a settle seen in SETTLE holds into the next cycle.
  always_ff @(posedge clk) begin
    if (!reset_n)
      settled_before <= 1'b0;
    else
      settled_before <= settled & (state == SETTLE);
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      room <= 1'b0;
    else if (mode == MODE_MERGE)
      room <= outstanding < 5'd30;
    else
      room <= reserved <= 6'(QUEUE_DEPTH);
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      outstanding <= '0;
    else if (issue & ~resp_valid)
      outstanding <= outstanding + 5'd1;
    else if (resp_valid & ~issue)
      outstanding <= outstanding - 5'd1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      read_valid <= '0;
    else
      read_valid <= issue ? (4'd1 << tile) : 4'd0;
  end

  always_ff @(posedge clk) begin
    if (issue)
      read_slot <= {mode != MODE_HOME, index};
  end

  // PHASES
  logic [10:0] halo_out_total;
  logic [10:0] left_in_kind;
  logic        header_alone;
  logic        to_halo;
  logic        to_home;

  assign next_left  = (mode == MODE_HOME) ? home_count[tile + 2'd1] : halo_count[tile + 2'd1];
  assign first_left = to_home ? home_count[0] : halo_count[0];
  assign to_halo    = (state == SETTLE) & settled_before & (mode == MODE_MERGE) & (halo_out_total != 11'd0);
  assign to_home    = (state == SETTLE) & settled_before & (mode != MODE_HOME) & ~to_halo & bus_idle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state        <= IDLE;
      mode         <= MODE_MERGE;
      tile         <= '0;
      index        <= '0;
      tile_left    <= '0;
      drain_done   <= 1'b0;
      header_alone <= 1'b0;
    end else begin
      drain_done   <= 1'b0;
      header_alone <= 1'b0;
      case (state)
        IDLE: begin
          if (drain_start) begin
            state     <= READ;
            mode      <= MODE_MERGE;
            tile      <= '0;
            index     <= '0;
            tile_left <= halo_count[0];
          end
        end
        READ: begin
          if (issue) begin
            index     <= index + 8'd1;
            tile_left <= tile_left - 9'd1;
          end else if (tile_left == 9'd0) begin
            index     <= '0;
            tile      <= tile + 2'd1;
            tile_left <= next_left;
            if (tile == 2'd3)
              state <= SETTLE;
          end
        end
        SETTLE: begin
          if (to_halo) begin
            mode      <= MODE_HALO;
            state     <= READ;
            tile_left <= first_left;
          end else if (to_home) begin
            // Home readouts start only once every add has reached its tile.
            mode      <= MODE_HOME;
            tile_left <= first_left;
            if (home_total == 11'd0) begin
              header_alone <= 1'b1;
              state        <= FINISH;
            end else begin
              state <= READ;
            end
          end else if (settled_before & (mode == MODE_HOME)) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (settled & ~header_alone & (queue_count == 4'd0)) begin
            drain_done <= 1'b1;
            state      <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // RESPONSES
  logic [127:0] resp_record;
  logic [127:0] rdata_selected;
  logic [31:0]  resp_tag;
  logic         own_cluster;
  logic         outgoing;

  always_comb begin
    rdata_selected = '0;
    for (int t = 0; t < 4; t++) begin
      if (read_rvalid[t])
        rdata_selected = rdata_selected | read_rdata[t];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      resp_valid <= 1'b0;
    else
      resp_valid <= |read_rvalid;
  end

  // The tag is compared on the way in, to keep it off the packet logic.
  always_ff @(posedge clk) begin
    if (|read_rvalid) begin
      resp_record <= rdata_selected;
      own_cluster <= rdata_selected[111:106] == cluster_id;
    end
  end

  assign resp_tag = resp_record[127:96];
  assign outgoing = resp_valid & ((mode == MODE_HOME) | ((mode == MODE_HALO) & ~own_cluster));

  // MERGE ADDS
  always_ff @(posedge clk) begin
    if (!reset_n)
      add_valid <= 1'b0;
    else
      add_valid <= resp_valid & (mode == MODE_MERGE) & own_cluster;
  end

  always_ff @(posedge clk) begin
    if (resp_valid) begin
      add_addr  <= {1'b0, resp_tag[7:0]};
      add_force <= resp_record[95:0];
      add_tiles <= 4'd1 << resp_tag[9:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      halo_out_total <= '0;
    else if (drain_start)
      halo_out_total <= '0;
    else if (resp_valid & (mode == MODE_MERGE) & ~own_cluster)
      halo_out_total <= halo_out_total + 11'd1;
  end

  // PACKETS
  // Packets of 16 records are even, so only a kind's last packet can end on
  // a lone record, which goes out one cycle later from the flush.
  logic [4:0]   left_in_packet;
  logic         lower_valid;
  logic [127:0] lower_record;
  logic         new_packet;
  logic [4:0]   packet_size;
  logic [4:0]   packet_left_after;
  logic         kind_home;
  logic         packet_last;
  logic [255:0] header_flit;

  assign kind_home         = mode == MODE_HOME;
  assign new_packet        = outgoing & (left_in_packet == 5'd0);
  assign packet_size       = (left_in_kind > 11'd16) ? 5'd16 : left_in_kind[4:0];
  assign packet_left_after = (new_packet ? packet_size : left_in_packet) - 5'd1;
  assign packet_last       = kind_home & (left_in_kind <= 11'd16);

  always_comb begin
    header_flit        = '0;
    header_flit[3:0]   = PKT_FORCE;
    header_flit[4]     = kind_home;
    header_flit[8]     = packet_last;
    header_flit[27:18] = header_alone ? 10'd0 : 10'(packet_size);
    header_flit[37:32] = cluster_id;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      left_in_kind   <= '0;
      left_in_packet <= '0;
      lower_valid    <= 1'b0;
      flush_pending  <= 1'b0;
    end else begin
      if (to_halo)
        left_in_kind <= halo_out_total;
      else if (to_home)
        left_in_kind <= home_total;
      else if (outgoing)
        left_in_kind <= left_in_kind - 11'd1;

      if (outgoing)
        left_in_packet <= packet_left_after;

      if (outgoing) begin
        lower_valid   <= ~lower_valid;
        flush_pending <= ~lower_valid & (packet_left_after == 5'd0);
      end else if (flush_pending) begin
        lower_valid   <= 1'b0;
        flush_pending <= 1'b0;
      end
    end
  end

  // The lower record is taken from every response while none waits, since only
  // an outgoing one sets lower_valid.
  always_ff @(posedge clk) begin
    if (resp_valid & ~lower_valid)
      lower_record <= resp_record;
  end

  // QUEUE PUSH
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      push_valid <= 1'b0;
      push_head  <= 1'b0;
    end else begin
      push_valid <= push_header | push_pair | flush_pending;
      push_head  <= push_header;
    end
  end

  // The flit register loads in every cycle, so the late tag compare reaches
  // only a multiplexer select and not a clock gate's enable.
  logic push_header;
  logic push_pair;

  assign push_header = new_packet | header_alone;
  assign push_pair   = outgoing & lower_valid;

  always_ff @(posedge clk) begin
    if (push_header)
      push_flit <= header_flit;
    else if (push_pair)
      push_flit <= {resp_record, lower_record};
    else
      push_flit <= {128'd0, lower_record};
  end

endmodule
