// Smoke test of the whole tile: load, compute, drain, with forces that must sum to zero.
module tb_fc_tile_smoke;
  import fc_pkg::*;

  localparam int HOME = 6;
  localparam int HALO = 4;
  localparam int READ_LATENCY = 6;             // edge taking fo_valid to the edge taking fo_rvalid

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         wr_valid = 1'b0;
  logic [2:0]   wr_kind = '0;
  logic [8:0]   wr_addr = '0;
  logic [1:0]   wr_mask = '0;
  logic [255:0] wr_data = '0;
  logic         fo_valid = 1'b0;
  logic [8:0]   fo_slot = '0;
  logic         fo_rvalid;
  logic [127:0] fo_rdata;
  logic         ctl_start = 1'b0;
  logic         ctl_busy;
  logic         ctl_overflow;
  logic [1:0]   ctl_triplets;
  logic [TILE_CHAINS-1:0] scan_out;

  fc_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .wr_valid     (wr_valid),
    .wr_kind      (wr_kind),
    .wr_addr      (wr_addr),
    .wr_mask      (wr_mask),
    .wr_data      (wr_data),
    .fo_valid     (fo_valid),
    .fo_slot      (fo_slot),
    .fo_rvalid    (fo_rvalid),
    .fo_rdata     (fo_rdata),
    .ctl_start    (ctl_start),
    .ctl_busy     (ctl_busy),
    .ctl_overflow (ctl_overflow),
    .ctl_triplets (ctl_triplets),
    .cfg_box_x    (31'd0),
    .cfg_box_y    (31'd0),
    .cfg_box_z    (31'd0),
    .cfg_cutoff2  (22'h3fffff),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  always #1 clk = ~clk;

  // Slots 0 to HOME-1 are home atoms, 256 up are halo atoms.
  function automatic int slot_of(int atom);
    return (atom < HOME) ? atom : 256 + atom - HOME;
  endfunction

  task automatic write(logic [2:0] kind, logic [8:0] addr, logic [1:0] mask, logic [255:0] data);
    @(negedge clk);
    wr_valid = 1'b1;
    wr_kind  = kind;
    wr_addr  = addr;
    wr_mask  = mask;
    wr_data  = data;
    @(negedge clk);
    wr_valid = 1'b0;
  endtask

  int     neighbors [HOME];
  int     expected_triplets = 0;
  int     triplets = 0;
  int     errors = 0;
  logic [31:0] sum [3];
  int     returned = 0;
  bit     busy_seen = 1'b0;
  longint cycle = 0;
  longint requested [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      triplets <= triplets + int'(ctl_triplets);
      if (fo_valid) requested.push_back(cycle);
      if (ctl_busy) busy_seen = 1'b1;
      if (ctl_overflow) begin
        $display("ERROR: staging overflow");
        errors++;
      end
      if (fo_rvalid) begin
        if (requested.size() == 0 || cycle - requested.pop_front() != READ_LATENCY) begin
          $display("ERROR: record %0d out of its fixed latency", returned);
          errors++;
        end
        if (fo_rdata[127:96] !== 32'h7A00 + 32'(returned)) begin
          $display("ERROR: record %0d has tag %h", returned, fo_rdata[127:96]);
          errors++;
        end
        sum[0] = sum[0] + fo_rdata[31:0];
        sum[1] = sum[1] + fo_rdata[63:32];
        sum[2] = sum[2] + fo_rdata[95:64];
        returned++;
        step_result[returned - 1] = fo_rdata;
      end
    end
  end

  logic [127:0] record [HOME + HALO];
  logic [127:0] first_step [HOME + HALO];
  logic [127:0] step_result [HOME + HALO];

  task automatic load();
    logic [255:0] data;
    for (int a = 0; a < HOME; a += 2) begin
      write(WR_POS, 9'(a), 2'b11, {record[a + 1], record[a]});
    end
    for (int a = HOME; a < HOME + HALO; a += 2) begin
      write(WR_POS, 9'(slot_of(a)), 2'b11, {record[a + 1], record[a]});
    end

    // TABLES: 1/r of 0.5, cutoff term 1.0, its derivative -0.5, no pair force
    for (int bin = 0; bin < 256; bin++) begin
      write(WR_TABLE, 9'(bin), 2'b00, {32'd0, 32'd0, 32'd0, -32'sd524288, 32'd0, 32'd1048576, 32'd0, 32'd524288});
    end

    // LISTS: each home atom lists every other atom, up to twelve
    expected_triplets = 0;
    for (int i = 0; i < HOME; i++) begin
      int n;
      n = 0;
      data = '0;
      for (int a = 0; a < HOME + HALO; a++) begin
        if (a != i && n < 12) begin
          data[64 * (n / 6) + 10 * (n % 6) +: 10] = {1'b1, 9'(slot_of(a))};
          n++;
        end
      end
      neighbors[i] = n;
      expected_triplets += n * (n - 1) / 2;
      write(WR_LIST, 9'(i), 2'b00, data);
    end

    write(WR_COUNT, 9'd0, 2'b00, {224'b0, 7'b0, 9'(HALO), 7'b0, 9'(HOME)});
  endtask

  task automatic compute(int reset_after);
    int guard;
    repeat (4) @(negedge clk);
    // Load clears keep the scatter busy for a few cycles, so busy is watched from here on.
    busy_seen = 1'b0;
    triplets  = 0;
    ctl_start = 1'b1;
    @(negedge clk);
    ctl_start = 1'b0;
    guard = 0;
    while (!busy_seen && guard < 20) begin
      @(negedge clk);
      guard++;
    end
    guard = 0;
    while (ctl_busy && guard < 20000) begin
      @(negedge clk);
      guard++;
      if (guard == reset_after) begin
        rst_n = 1'b0;
        repeat (10) @(negedge clk);
        rst_n = 1'b1;
        return;
      end
    end
    if (!busy_seen || ctl_busy) begin
      $display("ERROR: busy seen %0d, still busy %0d after %0d cycles", busy_seen, ctl_busy, guard);
      errors++;
    end
    $display("compute took %0d cycles", guard);
    if (triplets != expected_triplets) begin
      $display("ERROR: %0d triplets counted, %0d expected", triplets, expected_triplets);
      errors++;
    end
  endtask

  // DRAIN: read every loaded record
  task automatic drain();
    sum = '{0, 0, 0};
    returned = 0;
    for (int a = 0; a < HOME + HALO; a++) begin
      @(negedge clk);
      fo_valid = 1'b1;
      fo_slot  = 9'(slot_of(a));
    end
    @(negedge clk);
    fo_valid = 1'b0;
    repeat (20) @(negedge clk);
    if (returned != HOME + HALO) begin
      $display("ERROR: %0d of %0d records returned", returned, HOME + HALO);
      errors++;
    end
    if (sum[0] != 0 || sum[1] != 0 || sum[2] != 0) begin
      $display("ERROR: forces sum to %h %h %h", sum[0], sum[1], sum[2]);
      errors++;
    end
  endtask

  initial begin
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);

    // POSITIONS within a 2 A cube, with tags 0x7A00 up in atom order
    for (int a = 0; a < HOME + HALO; a++) begin
      record[a] = {32'h7A00 + 32'(a), 32'($urandom_range(0, 2 << 20)), 32'($urandom_range(0, 2 << 20)),
                   32'($urandom_range(0, 2 << 20))};
    end

    load();
    compute(0);
    drain();
    first_step = step_result;

    // Reset in mid-compute, then the same step again from a fresh load.
    load();
    compute(150);
    repeat (3) @(negedge clk);
    load();
    compute(0);
    drain();
    for (int a = 0; a < HOME + HALO; a++) begin
      if (step_result[a] !== first_step[a]) begin
        $display("ERROR: record %0d after reset %h, first step %h", a, step_result[a], first_step[a]);
        errors++;
      end
    end

    $display("tile smoke: %0d triplets, %0d records, %0d errors", triplets, returned, errors);
    if (errors == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

endmodule
