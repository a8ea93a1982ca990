// Checker of the end markers that leave a tile's pair unit, bound into the front end.
`timescale 1ns/1ps

module check_end_marker (
  input logic       clk,
  input logic       rst_n,
  input logic       start,
  input logic       busy,
  input logic [8:0] home_count,
  input logic [2:0] push_valid,      // first neighbor, second neighbor, end marker
  input logic       overflow,        // with the marker push of an overflowing center
  input logic       force_valid,
  input logic [1:0] force_seq,
  input logic       stage_write,
  input logic [3:0] stage_index,
  input logic       marker_valid,
  input logic [1:0] marker_seq,
  input logic [8:0] marker_slot,
  input logic [3:0] marker_count
);

  localparam int KEEP = 12;

  string       path;
  int unsigned centers   = 0;        // markers since ctl_start, so the next center's slot
  int unsigned kept      = 0;        // neighbor entries of that center so far
  bit          overflowed [$];       // overflow flag of each marker in the neighbor FIFO
  bit          flagged   = 1'b0;
  bit          busy_last = 1'b0;

  initial begin
    path = $sformatf("%m");
    tb_check_pkg::pair_units++;
  end

  function automatic void fail(string message);
    if (tb_check_pkg::armed)
      tb_check_pkg::fail({path, ": ", message});
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1 || start === 1'b1) begin
      centers = 0;
      kept    = 0;
      overflowed.delete();
    end
    if (rst_n === 1'b1) begin
      if (push_valid[2] === 1'b1)
        overflowed.push_back(overflow === 1'b1);

      // neighbor entries
      if (force_valid === 1'b1) begin
        if (force_seq !== 2'(centers) || stage_write !== 1'b1 || stage_index !== 4'(kept))
          fail($sformatf("neighbor %0d of center %0d has ring index %0d, staging write %b at %0d",
                         kept, centers, force_seq, stage_write, stage_index));
        kept++;
      end

      // end marker
      if (marker_valid === 1'b1) begin
        flagged = overflowed.size() != 0 ? overflowed.pop_front() : 1'b0;
        if (force_valid !== 1'b0)
          fail($sformatf("end marker of center %0d raises the pair force valid", centers));
        if (stage_write !== 1'b0)
          fail($sformatf("end marker of center %0d writes the staging buffer", centers));
        if (marker_slot !== 9'(centers))
          fail($sformatf("end marker %0d names slot %0d", centers, marker_slot));
        if (marker_seq !== 2'(centers))
          fail($sformatf("end marker %0d has ring index %0d", centers, marker_seq));
        if (marker_count !== 4'(kept) || kept > KEEP)
          fail($sformatf("end marker %0d counts %0d kept neighbors where %0d left the pair unit",
                         centers, marker_count, kept));
        if (flagged && marker_count !== 4'(KEEP))
          fail($sformatf("end marker %0d of an overflowing center counts %0d", centers, marker_count));
        if (centers >= 32'(home_count))
          fail($sformatf("end marker %0d at or above the home count %0d", centers, home_count));
        centers++;
        kept = 0;
      end

      // compute ends with a marker for every home atom
      if (busy_last && busy === 1'b0 && (centers != 32'(home_count) || overflowed.size() != 0))
        fail($sformatf("compute ended after %0d end markers for %0d home atoms", centers, home_count));
    end
    busy_last = rst_n === 1'b1 && busy === 1'b1;
  end

endmodule
