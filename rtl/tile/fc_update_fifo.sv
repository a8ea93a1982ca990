// First-in first-out buffer of scatter updates.
module fc_update_fifo
  import fc_pkg::*;
#(
  parameter int DEPTH = 2,
  parameter int WIDTH = $bits(update_t)
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_update,

  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             not_empty,
  output logic             full
);

  localparam int PTR_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  // POINTERS
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0]   fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      fill      <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      fill <= fill + (PTR_BITS+1)'(push) - (PTR_BITS+1)'(pop);
    end
  end

  assign not_empty = (fill != '0);
  assign full      = (fill == (PTR_BITS+1)'(DEPTH));

  // STORAGE
  logic [WIDTH-1:0] entries [DEPTH];

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_ptr] <= push_update;
    end
  end

  assign head = entries[read_ptr];

endmodule
