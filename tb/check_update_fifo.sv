// Checker of a lane output buffer against overflow, bound into the buffer.
`timescale 1ns/1ps

module check_update_fifo (
  input logic clk,
  input logic rst_n,
  input logic push,
  input logic pop,
  input logic full
);

  string path;

  initial begin
    path = $sformatf("%m");
    tb_check_pkg::lane_buffers++;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && tb_check_pkg::armed && push === 1'b1 && full === 1'b1 && pop !== 1'b1)
      tb_check_pkg::fail($sformatf("%s: push into a full lane output buffer", path));
  end

endmodule
