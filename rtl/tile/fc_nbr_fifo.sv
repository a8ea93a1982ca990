// Neighbor FIFO with several write ports and one read port, sized by its writer's credits.
module fc_nbr_fifo #(
  parameter int WIDTH  = 83,
  parameter int DEPTH  = 27,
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

  // The entries are interleaved over one bank a write port, so the writes of a cycle, which take
  // consecutive entries, meet in no bank. Each bank selects its port once and every entry of the
  // bank takes the same data, instead of every entry selecting among all ports.
  localparam int BANKS = WRITES;
  localparam int ROWS  = DEPTH / BANKS;
  localparam int BANK  = $clog2(BANKS);
  localparam int ROW   = $clog2(ROWS);
  localparam int FILL  = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] storage [BANKS][ROWS];
  logic [BANK-1:0]  write_bank;
  logic [ROW-1:0]   write_row;
  logic [BANK-1:0]  read_bank;
  logic [ROW-1:0]   read_row;
  logic [FILL-1:0]  fill;

  // WRITE PLACEMENT
  // Valid writes take consecutive entries in port order, skipping idle ports.
  logic [WRITES-1:0][BANK-1:0] port_offset;
  logic [BANK:0]               write_total;
  logic [BANKS-1:0]            bank_write;
  logic [BANKS-1:0][ROW-1:0]   bank_row;
  logic [BANKS-1:0][WIDTH-1:0] bank_data;
  logic [ROW-1:0]              row_after;

  assign row_after = (write_row == ROW'(ROWS - 1)) ? '0 : write_row + 1'b1;

  always_comb begin
    logic [BANK:0] offset;
    offset = '0;
    for (int w = 0; w < WRITES; w++) begin
      port_offset[w] = offset[BANK-1:0];
      offset         = offset + (BANK+1)'(write_valid[w]);
    end
    write_total = offset;
  end

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      logic [BANK-1:0] distance;
      distance      = (BANK'(k) >= write_bank) ? BANK'(k) - write_bank : BANK'(k + BANKS) - write_bank;
      bank_write[k] = 1'b0;
      bank_data[k]  = '0;
      for (int w = 0; w < WRITES; w++)
        if (write_valid[w] && port_offset[w] == distance) begin
          bank_write[k] = 1'b1;
          bank_data[k]  = bank_data[k] | write_data[w];
        end
      bank_row[k]   = (BANK'(k) >= write_bank) ? write_row : row_after;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < BANKS; k++)
      for (int r = 0; r < ROWS; r++)
        if (bank_write[k] && bank_row[k] == ROW'(r))
          storage[k][r] <= bank_data[k];
  end

  // POINTERS
  logic [BANK:0] bank_sum;

  assign bank_sum = (BANK+1)'(write_bank) + write_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= '0;
      write_row  <= '0;
      read_bank  <= '0;
      read_row   <= '0;
      fill       <= '0;
    end else begin
      if (bank_sum >= (BANK+1)'(BANKS)) begin
        write_bank <= BANK'(bank_sum - (BANK+1)'(BANKS));
        write_row  <= row_after;
      end else begin
        write_bank <= BANK'(bank_sum);
      end
      if (read) begin
        if (read_bank == BANK'(BANKS - 1)) begin
          read_bank <= '0;
          read_row  <= (read_row == ROW'(ROWS - 1)) ? '0 : read_row + 1'b1;
        end else begin
          read_bank <= read_bank + 1'b1;
        end
      end
      fill <= fill + FILL'(write_total) - FILL'(read);
    end
  end

  assign empty = fill == '0;

  // Pointer values past the last bank or row read zero, so the netlist and the simulation agree there.
  always_comb begin
    head = '0;
    for (int k = 0; k < BANKS; k++)
      for (int r = 0; r < ROWS; r++)
        if (read_bank == BANK'(k) && read_row == ROW'(r))
          head = storage[k][r];
  end

endmodule
