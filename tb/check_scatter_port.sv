// Checker of the scatter's readout beside a port write, bound into the scatter.
`timescale 1ns/1ps

module check_scatter_port
  import fc_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       wr_valid,
  input logic [2:0] wr_kind,
  input logic [8:0] wr_addr,
  input logic [1:0] wr_mask,
  input logic       fo_valid,
  input logic [8:0] fo_slot
);

  string      path;
  logic [8:0] written [3];           // low and high record of a position write, merge add
  bit   [2:0] present;

  initial begin
    path = $sformatf("%m");
    tb_check_pkg::scatters++;
  end

  // A readout that meets a port write in its bank is served at the write's
  // address, so it must name the written slot.
  always @(posedge clk) begin
    if (rst_n === 1'b1 && tb_check_pkg::armed && wr_valid === 1'b1 && fo_valid === 1'b1) begin
      written[0] = {wr_addr[8:1], 1'b0};
      written[1] = {wr_addr[8:1], 1'b1};
      written[2] = wr_addr;
      present    = {wr_kind == WR_ADD, wr_kind == WR_POS && wr_mask[1], wr_kind == WR_POS && wr_mask[0]};
      for (int w = 0; w < 3; w++)
        if (present[w] && written[w][1:0] == fo_slot[1:0] && written[w] !== fo_slot)
          tb_check_pkg::fail($sformatf("%s: readout of slot %0d meets a write of slot %0d in bank %0d",
                                       path, fo_slot, written[w], fo_slot[1:0]));
    end
  end

endmodule
