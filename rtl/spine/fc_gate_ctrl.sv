// Enables of the four root clock gates.
module fc_gate_ctrl (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       tiles_ready,
  input  logic       sequence_active,
  input  logic [3:0] load_request,    // a packet for the tile is being decoded
  input  logic [3:0] write_pending,   // a write for the tile is on the bus or at its port
  output logic [3:0] gate_en
);

  // Nine gated edges after the last write let the tile's port registers take
  // the idle bus, so a held write is never replayed when the gate opens again.
  localparam logic [3:0] IDLE_CYCLES = 4'd8;

  logic [3:0] tile_active;
  logic [3:0] quiet_count [4];

  for (genvar t = 0; t < 4; t++) begin : g_gate

    assign tile_active[t] = ~tiles_ready | sequence_active | load_request[t] | write_pending[t];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        quiet_count[t] <= '0;
        gate_en[t]     <= 1'b1;
      end else begin
        if (tile_active[t])
          quiet_count[t] <= '0;
        else if (quiet_count[t] != IDLE_CYCLES)
          quiet_count[t] <= quiet_count[t] + 4'd1;
        gate_en[t] <= tile_active[t] | (quiet_count[t] != IDLE_CYCLES);
      end
    end

  end

endmodule
