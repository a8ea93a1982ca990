// Neighbor FIFO with several write ports and one read port, sized by its writer's credits.
module fc_nbr_fifo #(
  parameter int WIDTH  = 86,
  parameter int DEPTH  = 32,
  parameter int WRITES = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [WRITES-1:0]            write_valid,
  input  logic [WRITES-1:0][WIDTH-1:0] write_data,
  input  logic                         read,
  output logic                         empty,
  output logic [WIDTH-1:0]             head
);

  localparam int INDEX = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [INDEX-1:0] write_pointer;
  logic [INDEX-1:0] read_pointer;
  logic [INDEX:0]   fill;

  // WRITE PLACEMENT
  // Valid writes take consecutive entries in port order, skipping idle ports.
  logic [WRITES-1:0][INDEX-1:0] write_index;
  logic [INDEX-1:0]             write_total;

  always_comb begin
    logic [INDEX-1:0] offset;
    offset = '0;
    for (int w = 0; w < WRITES; w++) begin
      write_index[w] = write_pointer + offset;
      offset         = offset + INDEX'(write_valid[w]);
    end
    write_total = offset;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++)
      for (int w = 0; w < WRITES; w++)
        if (write_valid[w] && write_index[w] == INDEX'(e))
          storage[e] <= write_data[w];
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else begin
      write_pointer <= write_pointer + write_total;
      read_pointer  <= read_pointer + INDEX'(read);
      fill          <= fill + (INDEX+1)'(write_total) - (INDEX+1)'(read);
    end
  end

  assign empty = fill == '0;
  assign head  = storage[read_pointer];

endmodule
