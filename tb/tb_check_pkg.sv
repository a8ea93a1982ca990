// State shared by the checkers that are bound into the design.
`timescale 1ns/1ps

package tb_check_pkg;

  localparam int FAILURE_LIMIT = 20;

  // The port monitor arms the checkers once the first reset has ended, so a
  // random start state never fires one.
  bit armed    = 1'b0;
  int failures = 0;

  // CLUSTER PORTS
  bit rst_n        = 1'b0;
  bit rx_credit    = 1'b0;
  bit step_done    = 1'b0;
  bit inbound_busy = 1'b0;    // a packet is open, or the cluster owes an inbound credit

  // BOUND CHECKERS
  int root_gates    = 0;
  int pair_units    = 0;
  int center_rings  = 0;
  int lane_buffers  = 0;
  int scatters      = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= FAILURE_LIMIT)
      $display("BENCH FAIL %s (at %0.1f ns)", message, $realtime);
    if (failures == FAILURE_LIMIT) begin
      $display("BENCH FAIL too many checker failures");
      $finish;
    end
  endfunction

endpackage
