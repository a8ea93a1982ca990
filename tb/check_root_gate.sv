// Checker of one tile's root clock gate, bound into the spine side of its port.
`timescale 1ns/1ps

module check_root_gate (
  input logic clk,
  input logic tile_clk,
  input logic wr_valid,
  input logic fo_valid,
  input logic ctl_start
);

  localparam int IDLE_EDGES = 8;     // idle port cycles the tile takes before its gate closes
  localparam int TAIL_EDGES = 10;    // edges the gate may stay open past its last reason

  string path;

  initial begin
    path = $sformatf("%m");
    tb_check_pkg::root_gates++;
  end

  // GATED EDGES
  // Rising edges of the tile clock are counted and read at the falling edge
  // of clk, away from the rising edge that they share.
  int unsigned tile_edges     = 0;
  int unsigned tile_edges_old = 0;
  bit          pulsed         = 1'b0;

  always @(posedge tile_clk)
    tile_edges++;

  always @(negedge clk) begin
    pulsed         = tile_edges != tile_edges_old;
    tile_edges_old = tile_edges;
  end

  // EDGE HISTORY
  // Index 0 is the edge at hand, whose port pins are read before it captures
  // them. Each edge is judged two edges late, once the transfers that it must
  // lead are known. The pulse of an edge is known one edge late.
  bit [2:0] transfer     = '0;
  bit [2:0] needed       = '0;    // reset, reset release or a step
  bit [2:0] reason       = '0;    // any reason to be open, inbound flits included
  bit [2:1] pulse        = '0;
  bit       rst_low_last = 1'b0;
  bit       releasing    = 1'b0;  // from rst_n until the first inbound credit
  bit       in_step      = 1'b0;  // from ctl_start until step_done rises
  int       idle_taken   = 0;     // idle port cycles taken since the last transfer
  int       since_reason = 0;
  bit       rst_low;
  bit       lead;
  bit       must;
  string    why;

  always @(posedge clk) begin
    // edge at hand
    rst_low  = !tb_check_pkg::rst_n;
    transfer = {transfer[1:0], (wr_valid === 1'b1) || (fo_valid === 1'b1) || (ctl_start === 1'b1)};
    needed   = {needed[1:0], (rst_low && rst_low_last) || releasing || in_step};
    reason   = {reason[1:0], rst_low || releasing || in_step || tb_check_pkg::inbound_busy};
    pulse    = {pulse[1], pulsed};

    if (rst_low) begin
      releasing = 1'b1;
      in_step   = 1'b0;
    end else if (tb_check_pkg::rx_credit) begin
      releasing = 1'b0;
    end
    if (ctl_start === 1'b1)
      in_step = 1'b1;
    else if (tb_check_pkg::step_done)
      in_step = 1'b0;
    rst_low_last = rst_low;

    // edge two back
    lead = transfer[1] || transfer[0];
    must = transfer[2] || lead || needed[2] || idle_taken < IDLE_EDGES;
    if (must || reason[2])
      since_reason = 0;
    else if (since_reason < 1000)
      since_reason++;

    if (tb_check_pkg::armed) begin
      if (must && !pulse[2]) begin
        why = transfer[2] ? "a transfer at its port" :
              lead        ? "a transfer one or two cycles later" :
              needed[2]   ? "reset, reset release or a step" :
                            $sformatf("the idle port cycles, %0d of %0d taken", idle_taken, IDLE_EDGES);
        tb_check_pkg::fail($sformatf("%s: tile clock stopped at an edge that needs it for %s", path, why));
      end
      if (pulse[2] && since_reason > TAIL_EDGES)
        tb_check_pkg::fail($sformatf("%s: tile clock runs %0d edges past its last reason to be open",
                                     path, since_reason));
    end

    if (pulse[2] && transfer[2])
      idle_taken = 0;
    else if (pulse[2] && idle_taken < 1000)
      idle_taken++;
  end

endmodule
