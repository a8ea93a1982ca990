// Shifts a pseudo-random pattern through every scan chain and checks it at the chain's output.
`timescale 1ns / 1ps

module scan_shift_tb;

  // CHAIN TABLE
  // scan_chains.svh is written by the check from the traced netlist: CHAINS, OUTPUTS, LENGTH, INVERT, EXIT.
  `include "scan_chains.svh"

  localparam int PATTERN = 64;                      // bits checked beyond the longest chain
  localparam int SHIFTS  = LONGEST + PATTERN;

  logic                shift_clock = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [OUTPUTS-1:0]  scan_out;

  // Both clocks shift at 100 MHz.
  always #5 shift_clock = ~shift_clock;

  `include "scan_dut.svh"

  // SHIFT AND COMPARE
  bit sent [CHAINS][SHIFTS];
  logic [31:0] lfsr [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];

  initial begin
    int total_checked;
    int total_wrong;
    int total_unknown;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1 + 32'h9e37_79b9 * (chain + 1);
      checked[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
    end

    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][shift] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      @(posedge shift_clock);
      #2;
      // After shift s, the last flop of a chain of length L holds the bit sent at shift s - L + 1.
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        logic seen;
        logic expected;
        first = shift - LENGTH[chain] + 1;
        if (first < 0)
          continue;
        seen = scan_out[EXIT[chain]];
        expected = sent[chain][first] ^ INVERT[chain];
        checked[chain]++;
        if ($isunknown(seen)) begin
          unknown[chain]++;
        end else if (seen !== expected) begin
          if (wrong[chain] < 3)
            $display("scan: chain %0d shift %0d: scan_out[%0d] = %b, expected %b",
                     chain, shift, EXIT[chain], seen, expected);
          wrong[chain]++;
        end
      end
    end

    // REPORT
    total_checked = 0;
    total_wrong = 0;
    total_unknown = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d invert %0d exit %0d checked %0d wrong %0d unknown %0d",
               chain, LENGTH[chain], INVERT[chain], EXIT[chain], checked[chain], wrong[chain], unknown[chain]);
      total_checked += checked[chain];
      total_wrong += wrong[chain];
      total_unknown += unknown[chain];
    end
    $display("SCAN SHIFT chains %0d checked %0d wrong %0d unknown %0d", CHAINS, total_checked, total_wrong, total_unknown);
    if (total_wrong || total_unknown)
      $error("scan shift failed");
    $finish;
  end

endmodule
