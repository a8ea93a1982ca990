// Neighbor fetch: list read, compaction, coordinate reads and the cutoff test.
module fc_fetch #(
  parameter int FIFO_DEPTH = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic [8:0]             home_count,
  input  logic [8:0]             halo_count,
  input  logic [30:0]            cfg_box_x,
  input  logic [30:0]            cfg_box_y,
  input  logic [30:0]            cfg_box_z,
  input  logic [21:0]            cfg_cutoff2,

  // LIST MACROS
  output logic                   list_read,
  output logic [7:0]             list_addr,
  input  logic [255:0]           list_rdata,

  // COORDINATE MACROS
  output logic [1:0]             coord_read,
  output logic [1:0][7:0]        coord_addr,
  input  logic [1:0][127:0]      coord_rdata,

  // NEIGHBOR FIFO
  input  logic                   fifo_pop,
  output logic [2:0]             push_valid,     // first neighbor, second neighbor, end marker
  output logic [2:0][8:0]        push_slot,      // neighbor slots, then the center's
  output logic [1:0][2:0][17:0]  push_dt,
  output logic [1:0][21:0]       push_r2,
  output logic [3:0]             push_count,     // kept neighbors, with the marker

  output logic                   overflow
);

  localparam int ENTRIES = 24;
  localparam int KEEP    = 12;

  typedef struct packed {
    logic       bank;
    logic [8:0] slot;
  } read_entry_t;

  // CENTER WALK
  logic       fetching;
  logic [8:0] center_next;
  logic       list_pending;
  logic       next_valid;

  assign list_read = fetching & ~list_pending & ~next_valid;
  assign list_addr = center_next[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetching    <= 1'b0;
      center_next <= '0;
    end else if (start) begin
      fetching    <= home_count != 9'd0;
      center_next <= '0;
    end else if (list_read) begin
      fetching    <= center_next + 9'd1 != home_count;
      center_next <= center_next + 9'd1;
    end
  end

  // LIST READ PIPELINE
  logic [1:0]       list_stage_valid;
  logic             list_word_valid;
  logic [8:0]       list_center;
  logic [ENTRIES-1:0][9:0] list_word;      // {valid, slot} in list order

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_stage_valid <= '0;
      list_word_valid  <= 1'b0;
    end else begin
      list_stage_valid <= {list_stage_valid[0], list_read};
      list_word_valid  <= list_stage_valid[1];
    end
  end

  // The list word is loaded only when its read returns and then stays for the whole center. Only
  // one list read is in flight, and the next is issued after the queue has taken this center, so
  // the later stages read the word and the flags in place instead of carrying copies.
  always_ff @(posedge clk) begin
    if (list_read)
      list_center <= center_next;
    if (list_stage_valid[1]) begin
      for (int m = 0; m < 4; m++)
        for (int n = 0; n < 6; n++)
          list_word[6*m+n] <= list_rdata[64*m+10*n +: 10];
    end
  end

  // TAKEN FLAGS
  logic [ENTRIES-1:0] taken;
  logic [ENTRIES-1:0] taken_held;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [8:0] offset;
      offset   = {1'b0, list_word[e][7:0]};
      if (list_word[e][8])
        taken[e] = list_word[e][9] & (offset < halo_count);
      else
        taken[e] = list_word[e][9] & (offset < home_count);
    end
  end

  always_ff @(posedge clk) begin
    taken_held <= taken;
  end

  // PREFIX COUNT
  logic [ENTRIES-1:0][4:0] taken_before;   // inclusive count, one cycle after the flags
  logic                    count_stage_valid;
  logic                    place_stage_valid;
  logic [ENTRIES-1:0][4:0] place_stage_count;

  fc_prefix_count #(
    .N     (ENTRIES),
    .SPLIT (2)
  ) u_taken_count (
    .clk    (clk),
    .flags  (taken),
    .counts (taken_before)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_stage_valid <= 1'b0;
      place_stage_valid <= 1'b0;
    end else begin
      count_stage_valid <= list_word_valid;
      place_stage_valid <= count_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    place_stage_count <= taken_before;
  end

  // COMPACTION INTO THE NEXT READ QUEUE
  read_entry_t [ENTRIES-1:0] compacted;

  always_comb begin
    for (int q = 0; q < ENTRIES; q++) begin
      compacted[q] = '0;
      for (int e = q; e < ENTRIES; e++)
        if (taken_held[e] && place_stage_count[e] == 5'(q + 1))
          compacted[q] = compacted[q] | read_entry_t'({^list_word[e][8:0], list_word[e][8:0]});
    end
  end

  logic queue_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_pending <= 1'b0;
      next_valid   <= 1'b0;
    end else begin
      if (list_read)
        list_pending <= 1'b1;
      else if (place_stage_valid)
        list_pending <= 1'b0;
      if (place_stage_valid)
        next_valid <= 1'b1;
      else if (queue_load)
        next_valid <= 1'b0;
    end
  end

  // READ QUEUE OF THE CURRENT CENTER
  // The center itself is the queue's first entry. It is read alone, so its position is in a
  // register before the first neighbor's arrives and no select sits in front of the subtract.
  read_entry_t [ENTRIES:0] queue;
  logic [4:0]              queue_remaining;
  logic                    queue_first;
  logic [5:0]              credits;
  logic                    read_go;
  logic                    read_pair;
  logic                    read_last;
  logic [1:0]              read_neighbors;
  logic [1:0]              reserve;
  logic [1:0]              returned;

  assign read_go   = (queue_remaining != 5'd0) & (credits >= 6'd3);
  assign read_pair = (queue_remaining >= 5'd2) & (queue[0].bank != queue[1].bank) & ~queue_first;
  assign read_last = read_pair ? queue_remaining == 5'd2 : queue_remaining == 5'd1;
  assign queue_load = next_valid & ((queue_remaining == 5'd0) | (read_go & read_last));

  assign read_neighbors = queue_first ? 2'd0 : (read_pair ? 2'd2 : 2'd1);
  assign reserve        = read_go ? read_neighbors + {1'b0, read_last} : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_remaining <= '0;
      queue_first     <= 1'b0;
      credits         <= 6'(FIFO_DEPTH);
    end else begin
      if (queue_load) begin
        queue_remaining <= place_stage_count[ENTRIES-1] + 5'd1;
        queue_first     <= 1'b1;
      end else if (read_go) begin
        queue_remaining <= queue_remaining - (read_pair ? 5'd2 : 5'd1);
        queue_first     <= 1'b0;
      end
      credits <= credits - 6'(reserve) + 6'(fifo_pop) + 6'(returned);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_load) begin
      queue[0]         <= '{bank: ^list_center, slot: list_center};
      queue[ENTRIES:1] <= compacted;
    end else if (read_go) begin
      if (read_pair)
        queue <= {{2{read_entry_t'('0)}}, queue[ENTRIES:2]};
      else
        queue <= {read_entry_t'('0), queue[ENTRIES:1]};
    end
  end

  // COORDINATE READS
  logic head_bank;

  assign head_bank = queue[0].bank;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      coord_read[b] = read_go & ((head_bank == b[0]) | read_pair);
      coord_addr[b] = (head_bank == b[0]) ? queue[0].slot[8:1] : queue[1].slot[8:1];
    end
  end

  // READ TAGS TO THE MACRO OUTPUT REGISTER
  typedef struct packed {
    logic       swap;          // the first entry in list order is in bank 1
    logic       last;
  } read_tag_t;

  typedef struct packed {
    logic       is_center;
    logic [8:0] slot;
  } bank_tag_t;

  logic [2:0]                  tag_valid;
  read_tag_t [2:0]             read_tag;
  logic [2:0][1:0]             bank_read;
  bank_tag_t [2:0][1:0]        bank_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
      bank_read <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], read_go};
      bank_read <= {bank_read[1:0], coord_read};
    end
  end

  always_ff @(posedge clk) begin
    read_tag[0] <= '{swap: head_bank, last: read_last};
    for (int b = 0; b < 2; b++) begin
      bank_tag[0][b].is_center <= queue_first & (head_bank == b[0]);
      bank_tag[0][b].slot      <= (head_bank == b[0]) ? queue[0].slot : queue[1].slot;
    end
    read_tag[2:1] <= read_tag[1:0];
    bank_tag[2:1] <= bank_tag[1:0];
  end

  // MACRO OUTPUT REGISTER AND CENTER POSITION
  logic [1:0][2:0][31:0] position;
  logic [2:0][31:0]      center_position;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++)
      position[b] <= coord_rdata[b][95:0];
  end

  always_ff @(posedge clk) begin
    if (bank_read[2][0] && bank_tag[2][0].is_center)
      center_position <= position[0];
    else if (bank_read[2][1] && bank_tag[2][1].is_center)
      center_position <= position[1];
  end

  // DISTANCE PIPELINES, ONE A BANK
  logic [1:0]            neighbor_valid;
  logic [1:0]            distance_valid;
  logic [1:0][8:0]       distance_slot;
  logic [1:0][2:0][17:0] distance_dt;
  logic [1:0][21:0]      distance_r2;
  logic [1:0]            distance_accept;
  logic                  cycle_valid;
  read_tag_t             cycle_tag;

  always_comb begin
    for (int b = 0; b < 2; b++)
      neighbor_valid[b] = bank_read[2][b] & ~bank_tag[2][b].is_center;
  end

  fc_distance #(
    .TAG_WIDTH ($bits(read_tag_t) + 10)
  ) u_distance0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (tag_valid[2]),
    .tag_in    ({read_tag[2], neighbor_valid[0], bank_tag[2][0].slot}),
    .position  (position[0]),
    .center    (center_position),
    .box       ({cfg_box_z, cfg_box_y, cfg_box_x}),
    .cutoff2   (cfg_cutoff2),
    .valid_out (cycle_valid),
    .tag_out   ({cycle_tag, distance_valid[0], distance_slot[0]}),
    .dt        (distance_dt[0]),
    .r2        (distance_r2[0]),
    .accept    (distance_accept[0])
  );

  fc_distance #(
    .TAG_WIDTH (9)
  ) u_distance1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (neighbor_valid[1]),
    .tag_in    (bank_tag[2][1].slot),
    .position  (position[1]),
    .center    (center_position),
    .box       ({cfg_box_z, cfg_box_y, cfg_box_x}),
    .cutoff2   (cfg_cutoff2),
    .valid_out (distance_valid[1]),
    .tag_out   (distance_slot[1]),
    .dt        (distance_dt[1]),
    .r2        (distance_r2[1]),
    .accept    (distance_accept[1])
  );

  // ORDINALS AND THE TWELVE-NEIGHBOR LIMIT
  logic       first_bank;
  logic       first_accepted;
  logic       second_accepted;
  logic       first_kept;
  logic       second_kept;
  logic [4:0] accepted_count;
  logic [4:0] accepted_total;
  logic [4:0] second_ordinal;

  assign first_bank      = cycle_tag.swap;
  assign first_accepted  = cycle_valid & distance_valid[first_bank] & distance_accept[first_bank];
  assign second_accepted = cycle_valid & distance_valid[~first_bank] & distance_accept[~first_bank];
  assign second_ordinal  = accepted_count + 5'(first_accepted);
  assign accepted_total  = second_ordinal + 5'(second_accepted);
  assign first_kept      = first_accepted & (accepted_count < 5'(KEEP));
  assign second_kept     = second_accepted & (second_ordinal < 5'(KEEP));

  // Credits of neighbors that are not pushed come back at once.
  logic [1:0] bank_kept;
  logic [1:0] bank_returned;

  assign bank_kept[0]     = first_bank ? second_kept : first_kept;
  assign bank_kept[1]     = first_bank ? first_kept : second_kept;
  assign bank_returned[0] = cycle_valid & distance_valid[0] & ~bank_kept[0];
  assign bank_returned[1] = cycle_valid & distance_valid[1] & ~bank_kept[1];
  assign returned         = {1'b0, bank_returned[0]} + {1'b0, bank_returned[1]};

  // Centers are fetched in slot order from slot 0, so the end marker's center slot is the number
  // of markers since the start.
  logic [8:0] marker_center;

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      marker_center <= '0;
    else if (cycle_valid && cycle_tag.last)
      marker_center <= marker_center + 9'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      accepted_count <= '0;
    else if (cycle_valid)
      accepted_count <= cycle_tag.last ? 5'd0 : accepted_total;
  end

  // PUSH REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= '0;
      overflow   <= 1'b0;
    end else begin
      push_valid <= {cycle_valid & cycle_tag.last, second_kept, first_kept};
      overflow   <= cycle_valid & cycle_tag.last & (accepted_total > 5'(KEEP));
    end
  end

  always_ff @(posedge clk) begin
    push_slot[0] <= distance_slot[first_bank];
    push_dt[0]   <= distance_dt[first_bank];
    push_r2[0]   <= distance_r2[first_bank];
    push_slot[1] <= distance_slot[~first_bank];
    push_dt[1]   <= distance_dt[~first_bank];
    push_r2[1]   <= distance_r2[~first_bank];
    push_slot[2] <= marker_center;
    push_count   <= (accepted_total > 5'(KEEP)) ? 4'(KEEP) : accepted_total[3:0];
  end

endmodule
