// Outbound link at the south edge: flit queue, credit counter and output registers.
module fc_outbound #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         reset_n,

  // FROM THE MERGE
  input  logic         push_valid,
  input  logic         push_head,
  input  logic [255:0] push_flit,
  output logic [3:0]   queue_count,

  // LINK
  output logic [255:0] tx_flit,
  output logic         tx_head,
  output logic         tx_valid,
  input  logic         tx_credit
);

  // QUEUE
  logic [255:0] queue_flit [QUEUE_DEPTH];
  logic         queue_head [QUEUE_DEPTH];
  logic [3:0]   write_ptr;
  logic [3:0]   read_ptr;
  logic         send;

  always_ff @(posedge clk) begin
    if (push_valid) begin
      queue_flit[write_ptr[2:0]] <= push_flit;
      queue_head[write_ptr[2:0]] <= push_head;
    end
  end

  // CREDITS
  logic       credit_in;
  logic [3:0] credits;
  logic [3:0] credits_next;
  logic [3:0] write_next;
  logic [3:0] read_next;
  logic       queue_ready;           // the queue holds a flit
  logic       credit_ready;          // a credit is left

  always_ff @(posedge clk) begin
    if (!reset_n)
      credit_in <= 1'b0;
    else
      credit_in <= tx_credit;
  end

  // Both flags are registered, so the send decision is one gate ahead of its wide fan-out.
  assign send = queue_ready & credit_ready;

  always_comb begin
    credits_next = credits;
    if (credit_in & ~send)
      credits_next = credits + 4'd1;
    else if (send & ~credit_in)
      credits_next = credits - 4'd1;
  end

  assign write_next = write_ptr + 4'(push_valid);
  assign read_next  = read_ptr + 4'(send);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_ptr    <= '0;
      read_ptr     <= '0;
      credits      <= 4'd8;
      queue_ready  <= 1'b0;
      credit_ready <= 1'b1;
    end else begin
      write_ptr    <= write_next;
      read_ptr     <= read_next;
      credits      <= credits_next;
      queue_ready  <= write_next != read_next;
      credit_ready <= credits_next != 4'd0;
    end
  end

  assign queue_count = write_ptr - read_ptr;

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tx_valid <= 1'b0;
      tx_head  <= 1'b0;
    end else begin
      tx_valid <= send;
      if (send)
        tx_head <= queue_head[read_ptr[2:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (send)
      tx_flit <= queue_flit[read_ptr[2:0]];
  end

endmodule
