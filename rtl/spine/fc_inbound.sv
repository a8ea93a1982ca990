// Inbound link at the south edge: input registers, flit buffer, packet decode and credits.
module fc_inbound
  import fc_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         tiles_ready,

  // LINK
  input  logic [255:0] rx_flit,
  input  logic         rx_head,
  input  logic         rx_valid,
  output logic         rx_credit,

  // STEP CONTROL
  input  logic         hold_clear,
  output logic         hold,
  output logic         framing_error,

  // GATE REQUESTS
  output logic [3:0]   load_request,

  // DECODED WRITES
  output logic         write_valid,
  output logic [2:0]   write_kind,
  output logic [8:0]   write_addr,
  output logic [1:0]   write_mask,
  output logic [255:0] write_data,
  output logic [3:0]   write_tiles
);

  // INPUT REGISTERS
  logic [255:0] flit_in;
  logic         head_in;
  logic         valid_in;

  always_ff @(posedge clk) begin
    flit_in <= rx_flit;
    head_in <= rx_head;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid_in <= 1'b0;
    else
      valid_in <= rx_valid;
  end

  // FLIT BUFFER
  logic [255:0] buffer_flit [RX_DEPTH];
  logic         buffer_head [RX_DEPTH];
  logic [3:0]   buffer_request [RX_DEPTH];   // gate requests of a known header, decoded on entry
  logic         buffer_final [RX_DEPTH];     // a last-flagged header without payload
  logic         known_in;
  logic         final_in;
  logic [3:0]   write_ptr;
  logic [3:0]   read_ptr;
  logic         pop;

  assign known_in = (flit_in[3:0] >= PKT_POS) & (flit_in[3:0] <= PKT_COUNT);
  assign final_in = head_in & flit_in[8] & ((flit_in[3:0] == PKT_COUNT) | (flit_in[27:18] == 10'd0));

  always_ff @(posedge clk) begin
    if (valid_in) begin
      buffer_flit[write_ptr[2:0]]    <= flit_in;
      buffer_head[write_ptr[2:0]]    <= head_in;
      buffer_request[write_ptr[2:0]] <= (head_in & known_in) ? flit_in[7:4] : 4'd0;
      buffer_final[write_ptr[2:0]]   <= final_in;
    end
  end

  logic [3:0]   write_next;
  logic [3:0]   read_next;
  logic [2:0]   read_ptr_control;    // copy of read_ptr for the header fields
  logic [3:0][2:0] read_ptr_data;    // copies of read_ptr, one for each quarter of the data
  logic         buffer_ready;        // the buffer holds a flit

  assign write_next = write_ptr + 4'(valid_in);
  assign read_next  = read_ptr + 4'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_ptr        <= '0;
      read_ptr         <= '0;
      read_ptr_control <= '0;
      read_ptr_data    <= '0;
      buffer_ready     <= 1'b0;
    end else begin
      write_ptr        <= write_next;
      read_ptr         <= read_next;
      read_ptr_control <= read_next[2:0];
      read_ptr_data    <= {4{read_next[2:0]}};
      buffer_ready     <= write_next != read_next;
    end
  end

  // The pop never waits on a tile. Only the hold stops it.
  assign pop = buffer_ready & ~hold;

  // HEADER FIELDS
  // The data and the header fields are selected by their own copies of the read
  // pointer, which spreads the load of the wide multiplexer's select.
  logic [255:0] flit;
  logic         is_header;
  logic [3:0]   header_type;
  logic [3:0]   header_tiles;
  logic         header_last;
  logic [8:0]   header_start;
  logic [9:0]   header_length;
  logic         header_known;
  logic         header_paired;
  logic [9:0]   header_remaining;

  logic [255:0] header_flit;

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    assign flit[64 * q +: 64] = buffer_flit[read_ptr_data[q]][64 * q +: 64];
  end

  assign header_flit   = buffer_flit[read_ptr_control];
  assign is_header     = buffer_head[read_ptr_control];
  assign header_type   = header_flit[3:0];
  assign header_tiles  = header_flit[7:4];
  assign header_last   = header_flit[8];
  assign header_start  = header_flit[17:9];
  assign header_length = header_flit[27:18];

  assign header_known     = (header_type >= PKT_POS) & (header_type <= PKT_COUNT);
  assign header_paired    = (header_type != PKT_LIST) & (header_type != PKT_TABLE);
  assign header_remaining = (header_type == PKT_COUNT) ? 10'd0 : header_length;

  // PACKET STATE
  logic       framed;          // a header has been seen since reset
  logic [9:0] remaining;       // records (paired) or flits still to come
  logic       paired;
  logic       discard;
  logic       last_packet;
  logic [2:0] packet_kind;
  logic [3:0] packet_tiles;
  logic [8:0] packet_addr;
  logic       in_payload;
  logic       take_header;
  logic       take_payload;
  logic [9:0] remaining_after;
  logic       final_flit;

  assign in_payload   = framed & (remaining != 10'd0);
  assign take_header  = pop & is_header;
  assign take_payload = pop & ~is_header & in_payload;

  always_comb begin
    if (!paired)
      remaining_after = remaining - 10'd1;
    else if (remaining > 10'd1)
      remaining_after = remaining - 10'd2;
    else
      remaining_after = 10'd0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      framed    <= 1'b0;
      remaining <= '0;
    end else if (take_header) begin
      framed    <= 1'b1;
      remaining <= header_remaining;
    end else if (take_payload) begin
      remaining <= remaining_after;
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      paired       <= header_paired;
      discard      <= ~header_known;
      last_packet  <= header_last;
      packet_kind  <= header_type[2:0];
      packet_tiles <= header_tiles;
      if (header_type == PKT_POS)
        packet_addr <= {header_start[8:1], 1'b0};
      else
        packet_addr <= header_start;
    end else if (take_payload) begin
      packet_addr <= packet_addr + (paired ? 9'd2 : 9'd1);
    end
  end

  // HOLD AND FRAMING
  assign final_flit = (pop & buffer_final[read_ptr_control])
                    | (take_payload & last_packet & (remaining_after == 10'd0));

  always_ff @(posedge clk) begin
    if (!reset_n)
      hold <= 1'b0;
    else if (final_flit)
      hold <= 1'b1;
    else if (hold_clear)
      hold <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      framing_error <= 1'b0;
    else
      framing_error <= take_header & in_payload;
  end

  // DECODED WRITE
  always_ff @(posedge clk) begin
    if (!reset_n)
      write_valid <= 1'b0;
    else
      write_valid <= (take_header & (header_type == PKT_COUNT)) | (take_payload & ~discard);
  end

  // A count write carries the rest of its header flit, which the tiles ignore.
  logic [255:0] pop_data;

  always_comb begin
    pop_data = flit;
    if (is_header) begin
      pop_data[8:0]   = header_flit[40:32];
      pop_data[24:16] = header_flit[56:48];
    end
  end

  always_ff @(posedge clk) begin
    if (pop)
      write_data <= pop_data;
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      write_kind  <= WR_COUNT;
      write_addr  <= '0;
      write_mask  <= 2'b00;
      write_tiles <= header_tiles;
    end else if (take_payload) begin
      write_kind  <= packet_kind;
      write_addr  <= packet_addr;
      write_mask  <= (paired & (remaining == 10'd1)) ? 2'b01 : 2'b11;
      write_tiles <= packet_tiles;
    end
  end

  // GATE REQUESTS
  logic [3:0] head_request;

  assign head_request = buffer_request[read_ptr_control];

  for (genvar t = 0; t < 4; t++) begin : g_request
    assign load_request[t] = (pop & head_request[t]) | (in_payload & ~discard & packet_tiles[t]);
  end

  // CREDITS
  // Flits taken return their credit first, so the initial eight never delay one.
  logic [3:0] initial_credits;
  logic       initial_due;

  assign initial_due = tiles_ready & (initial_credits != 4'd0);

  always_ff @(posedge clk) begin
    if (!reset_n)
      initial_credits <= 4'(RX_DEPTH);
    else if (initial_due & ~pop)
      initial_credits <= initial_credits - 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      rx_credit <= 1'b0;
    else
      rx_credit <= pop | initial_due;
  end

endmodule
