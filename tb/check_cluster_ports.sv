// Monitor of the cluster's ports for the bound checkers, bound into the cluster.
`timescale 1ns/1ps

module check_cluster_ports
  import fc_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         rx_valid,
  input logic         rx_head,
  input logic [255:0] rx_flit,
  input logic         rx_credit,
  input logic         step_done
);

  // PORT COPIES
  always @(rst_n)
    tb_check_pkg::rst_n = rst_n === 1'b1;

  always @(rx_credit)
    tb_check_pkg::rx_credit = rx_credit === 1'b1;

  always @(step_done)
    tb_check_pkg::step_done = step_done === 1'b1;

  // ARMING
  always @(posedge rst_n)
    tb_check_pkg::armed = 1'b1;

  // INBOUND PACKETS
  // Each reset owes the eight initial credits and one for every flit taken.
  // A packet stays open until its last payload flit, however long the router
  // pauses inside it.
  int owed    = 0;
  int payload = 0;

  function automatic int payload_flits(logic [255:0] flit);
    int length = int'(flit[27:18]);
    case (flit[3:0])
      PKT_LIST, PKT_TABLE: return length;
      PKT_COUNT:           return 0;
      default:             return (length + 1) / 2;
    endcase
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      owed    = RX_DEPTH;
      payload = 0;
    end else begin
      if (rx_valid === 1'b1) begin
        owed++;
        if (rx_head === 1'b1)
          payload = payload_flits(rx_flit);
        else if (payload > 0)
          payload--;
      end
      if (rx_credit === 1'b1)
        owed--;
    end
    tb_check_pkg::inbound_busy <= owed != 0 || payload != 0;
  end

  // VERDICT
  // The testbench prints its own verdict first, so a checker failure adds a
  // last line of its own.
  final begin
    $display("CHECKERS root_gates=%0d pair_units=%0d center_rings=%0d lane_buffers=%0d scatters=%0d",
             tb_check_pkg::root_gates, tb_check_pkg::pair_units, tb_check_pkg::center_rings,
             tb_check_pkg::lane_buffers, tb_check_pkg::scatters);
    if (tb_check_pkg::failures != 0)
      $display("BENCH FAIL %0d checker failures", tb_check_pkg::failures);
  end

endmodule
