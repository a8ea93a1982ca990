// Unit testbench of the force scatter against a reference memory.
module tb_fc_scatter;
  import fc_pkg::*;

  localparam int LANES   = 2;
  localparam int READ_LATENCY = 4;             // request edge to the edge that takes the record

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               wr_valid = 1'b0;
  logic [2:0]         wr_kind = '0;
  logic [8:0]         wr_addr = '0;
  logic [1:0]         wr_mask = '0;
  logic [255:0]       wr_data = '0;
  logic               fo_valid = 1'b0;
  logic [8:0]         fo_slot = '0;
  logic               fo_rvalid;
  logic [127:0]       fo_rdata;
  logic [LANES-1:0]   lane_valid = '0;
  update_t [LANES-1:0] lane_update;
  logic [LANES-1:0]   lane_ready;
  logic               retire_valid = 1'b0;
  update_t            retire_update;
  logic               retire_ready;
  logic               busy;

  fc_scatter #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .wr_valid      (wr_valid),
    .wr_kind       (wr_kind),
    .wr_addr       (wr_addr),
    .wr_mask       (wr_mask),
    .wr_data       (wr_data),
    .fo_valid      (fo_valid),
    .fo_slot       (fo_slot),
    .fo_rvalid     (fo_rvalid),
    .fo_rdata      (fo_rdata),
    .lane_valid    (lane_valid),
    .lane_update   (lane_update),
    .lane_ready    (lane_ready),
    .retire_valid  (retire_valid),
    .retire_update (retire_update),
    .retire_ready  (retire_ready),
    .busy          (busy)
  );

  always #1 clk = ~clk;

  // REFERENCE MEMORY
  logic [127:0] memory [512];

  function automatic logic [127:0] add_record(logic [127:0] record, logic [95:0] value);
    logic [127:0] r;
    r[127:96] = record[127:96];
    r[95:64]  = record[95:64] + value[95:64];
    r[63:32]  = record[63:32] + value[63:32];
    r[31:0]   = record[31:0] + value[31:0];
    return r;
  endfunction

  typedef struct {
    logic [127:0] record;
    logic [8:0]   slot;
    longint       cycle;
  } readout_t;

  readout_t expected [$];
  longint   cycle = 0;
  int       errors = 0;
  int       readouts = 0;
  int       updates = 0;
  int       stalls = 0;

  // Requests and updates enter the reference at the edge that takes them.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      for (int s = 0; s < LANES; s++) begin
        if (lane_valid[s] && lane_ready[s]) begin
          memory[lane_update[s].slot] = add_record(memory[lane_update[s].slot], lane_update[s][95:0]);
          updates++;
        end
        if (lane_valid[s] && !lane_ready[s]) stalls++;
      end
      if (retire_valid && retire_ready) begin
        memory[retire_update.slot] = add_record(memory[retire_update.slot], retire_update[95:0]);
        updates++;
      end
      if (wr_valid && wr_kind == WR_POS) begin
        if (wr_mask[0]) memory[{wr_addr[8:1], 1'b0}] = {wr_data[127:96], 96'b0};
        if (wr_mask[1]) memory[{wr_addr[8:1], 1'b1}] = {wr_data[255:224], 96'b0};
      end
      if (wr_valid && wr_kind == WR_ADD) begin
        memory[wr_addr] = add_record(memory[wr_addr], wr_data[95:0]);
      end
      if (fo_valid) begin
        readout_t r;
        r.record = memory[fo_slot];
        r.slot   = fo_slot;
        r.cycle  = cycle;
        expected.push_back(r);
      end
      if (fo_rvalid) begin
        readout_t r;
        if (expected.size() == 0) begin
          $display("ERROR: readout with none requested");
          errors++;
        end else begin
          r = expected.pop_front();
          if (cycle - r.cycle != READ_LATENCY) begin
            $display("ERROR: readout latency %0d", cycle - r.cycle);
            errors++;
          end
          if (fo_rdata !== r.record) begin
            $display("ERROR: slot %0d read %h, expected %h", r.slot, fo_rdata, r.record);
            errors++;
          end
          readouts++;
        end
      end
    end
  end

  // STIMULUS
  int lane_slots [$];                          // slots that the lanes and the retire update
  int port_slots [$];                          // slots that the port adds to and reads

  function automatic logic [95:0] random_force();
    return {$urandom, $urandom, $urandom};
  endfunction

  function automatic update_t random_update();
    update_t u;
    u = {9'(lane_slots[$urandom_range(0, lane_slots.size() - 1)]), random_force()};
    return u;
  endfunction

  task automatic idle_port();
    wr_valid = 1'b0;
    fo_valid = 1'b0;
  endtask

  // Clear every slot, two records a write, with random tags.
  task automatic load_all();
    for (int pair = 0; pair < 256; pair++) begin
      @(negedge clk);
      wr_valid = 1'b1;
      wr_kind  = WR_POS;
      wr_addr  = 9'(2 * pair);
      wr_mask  = 2'b11;
      wr_data  = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      fo_valid = 1'b0;
    end
    @(negedge clk);
    idle_port();
  endtask

  // Random lane and retire traffic with port adds, clears and readouts.
  task automatic traffic(int cycles, int update_percent, int port_percent);
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int s = 0; s < LANES; s++) begin
        if (!(lane_valid[s] && !lane_ready[s])) begin
          lane_valid[s]  = ($urandom_range(0, 99) < update_percent);
          lane_update[s] = random_update();
        end
      end
      if (!(retire_valid && !retire_ready)) begin
        retire_valid  = ($urandom_range(0, 99) < update_percent / 2);
        retire_update = random_update();
      end
      idle_port();
      if ($urandom_range(0, 99) < port_percent) begin
        int slot;
        slot     = port_slots[$urandom_range(0, port_slots.size() - 1)];
        wr_valid = 1'b1;
        wr_data  = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        if ($urandom_range(0, 9) == 0) begin
          // Clear only port slots, since a clear must not meet lane updates.
          wr_kind = WR_POS;
          wr_addr = 9'(slot) & 9'h1fe;
          wr_mask = (slot % 2 == 1) ? 2'b10 : 2'b01;
          foreach (port_slots[p]) begin
            if (port_slots[p] == (slot ^ 1) && $urandom_range(0, 1) == 1) wr_mask = 2'b11;
          end
        end else begin
          wr_kind = WR_ADD;
          wr_addr = 9'(slot);
          wr_mask = 2'b00;
        end
      end
      if ($urandom_range(0, 99) < port_percent) begin
        fo_valid = 1'b1;
        fo_slot  = 9'(port_slots[$urandom_range(0, port_slots.size() - 1)]);
        // One port request a bank, but a readout may join an add of its slot.
        if (wr_valid && wr_kind == WR_ADD && wr_addr[1:0] == fo_slot[1:0]) begin
          fo_slot = wr_addr;
        end
        if (wr_valid && wr_kind == WR_POS && ((wr_mask[0] && fo_slot[1:0] == {wr_addr[1], 1'b0}) ||
                                             (wr_mask[1] && fo_slot[1:0] == {wr_addr[1], 1'b1}))) begin
          fo_valid = 1'b0;
        end
      end
    end
    @(negedge clk);
    lane_valid   = '0;
    retire_valid = 1'b0;
    idle_port();
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    do begin
      @(negedge clk);
      guard++;
    end while ((busy || expected.size() != 0) && guard < 1000);
    if (busy) begin
      $display("ERROR: scatter still busy");
      errors++;
    end
  endtask

  task automatic read_all();
    for (int slot = 0; slot < 512; slot++) begin
      @(negedge clk);
      fo_valid = 1'b1;
      fo_slot  = 9'(slot);
    end
    @(negedge clk);
    fo_valid = 1'b0;
    wait_idle();
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    lane_update   = '0;
    retire_update = '0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    load_all();
    read_all();

    // Heavy same-slot traffic: lanes on three slots of bank 0, port on bank 0 too.
    lane_slots = '{0, 4, 8};
    port_slots = '{12, 16, 20, 1, 6};
    traffic(3000, 90, 60);
    wait_idle();
    read_all();

    // One slot for every lane and the retire.
    lane_slots = '{37};
    port_slots = '{41, 45, 2, 3};
    traffic(2000, 100, 80);
    wait_idle();
    read_all();

    // Spread traffic over all banks.
    for (int round = 0; round < 4; round++) begin
      lane_slots.delete();
      port_slots.delete();
      for (int slot = 0; slot < 512; slot++) begin
        if ($urandom_range(0, 99) < 3) lane_slots.push_back(slot);
        else if ($urandom_range(0, 99) < 3) port_slots.push_back(slot);
      end
      traffic(3000, 60 + 10 * round, 30 + 20 * round);
      wait_idle();
    end
    read_all();

    if (expected.size() != 0) begin
      $display("ERROR: %0d readouts never returned", expected.size());
      errors++;
    end
    $display("scatter: %0d updates, %0d readouts, %0d lane waits, %0d errors", updates, readouts, stalls, errors);
    if (errors == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

endmodule
