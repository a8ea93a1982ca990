// Two-bank staging buffer of accepted neighbors, one bank a center.
module fc_staging
  import fc_pkg::*;
(
  input  logic       clk,

  // WRITE FROM THE PAIR UNIT
  input  logic       write_valid,
  input  logic       write_bank,
  input  logic [3:0] write_index,
  input  operand_t   write_entry,

  // READ FOR ISSUE
  input  logic       read_bank,
  input  logic [3:0] read_index,
  output operand_t   read_entry
);

  operand_t entry [2][STAGE_DEPTH];

  always_ff @(posedge clk) begin
    if (write_valid)
      entry[write_bank][write_index] <= write_entry;
  end

  // Indices past the bank read zero, so the netlist and the simulation agree there.
  assign read_entry = (read_index < 4'(STAGE_DEPTH)) ? entry[read_bank][read_index] : '0;

endmodule
