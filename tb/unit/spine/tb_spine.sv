// Unit testbench of the spine around four behavioral tiles.
`timescale 1ps/1ps
module tb_spine;
  import fc_pkg::*;

  // CLOCKS AND PINS
  logic                      clk = 1'b0;
  logic                      pclk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      presetn = 1'b0;
  logic [255:0]              rx_flit = '0;
  logic                      rx_head = 1'b0;
  logic                      rx_valid = 1'b0;
  logic                      rx_credit;
  logic [255:0]              tx_flit;
  logic                      tx_head;
  logic                      tx_valid;
  logic                      tx_credit = 1'b0;
  logic                      step_start;
  logic                      step_done;
  logic                      apb_psel = 1'b0;
  logic                      apb_penable = 1'b0;
  logic                      apb_pwrite = 1'b0;
  logic [11:0]               apb_paddr = '0;
  logic [31:0]               apb_pwdata = '0;
  logic [31:0]               apb_prdata;
  logic                      apb_pready;
  logic                      apb_pslverr;
  logic                      scan_en = 1'b0;
  logic [CLUSTER_CHAINS-1:0] scan_in = '0;
  logic [CLUSTER_CHAINS-1:0] scan_out;

  always #357 clk = ~clk;
  always #5003 pclk = ~pclk;

  fc_cluster dut (.*);

  int errors = 0;
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(string what);
    errors++;
    $display("FAIL at cycle %0d: %s", cycle, what);
  endtask

  task automatic check(bit ok, string what);
    if (!ok)
      fail(what);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // TILE ACCESS
  function automatic int log_size(int t);
    case (t)
      0: return dut.u_tile_sw.write_log.size();
      1: return dut.u_tile_se.write_log.size();
      2: return dut.u_tile_nw.write_log.size();
      default: return dut.u_tile_ne.write_log.size();
    endcase
  endfunction

  function automatic string log_entry(int t, int i);
    case (t)
      0: return dut.u_tile_sw.write_log[i];
      1: return dut.u_tile_se.write_log[i];
      2: return dut.u_tile_nw.write_log[i];
      default: return dut.u_tile_ne.write_log[i];
    endcase
  endfunction

  function automatic int log_cycle(int t, int i);
    case (t)
      0: return dut.u_tile_sw.write_cycle[i];
      1: return dut.u_tile_se.write_cycle[i];
      2: return dut.u_tile_nw.write_cycle[i];
      default: return dut.u_tile_ne.write_cycle[i];
    endcase
  endfunction

  function automatic logic [127:0] tile_record(int t, int s);
    case (t)
      0: return dut.u_tile_sw.record[s];
      1: return dut.u_tile_se.record[s];
      2: return dut.u_tile_nw.record[s];
      default: return dut.u_tile_ne.record[s];
    endcase
  endfunction

  function automatic int tile_count(int t, bit halo);
    case (t)
      0: return halo ? int'(dut.u_tile_sw.halo_count) : int'(dut.u_tile_sw.home_count);
      1: return halo ? int'(dut.u_tile_se.halo_count) : int'(dut.u_tile_se.home_count);
      2: return halo ? int'(dut.u_tile_nw.halo_count) : int'(dut.u_tile_nw.home_count);
      default: return halo ? int'(dut.u_tile_ne.halo_count) : int'(dut.u_tile_ne.home_count);
    endcase
  endfunction

  function automatic int tile_triplets(int t);
    case (t)
      0: return dut.u_tile_sw.triplet_total;
      1: return dut.u_tile_se.triplet_total;
      2: return dut.u_tile_nw.triplet_total;
      default: return dut.u_tile_ne.triplet_total;
    endcase
  endfunction

  function automatic int tile_start_cycle(int t);
    case (t)
      0: return dut.u_tile_sw.start_cycle;
      1: return dut.u_tile_se.start_cycle;
      2: return dut.u_tile_nw.start_cycle;
      default: return dut.u_tile_ne.start_cycle;
    endcase
  endfunction

  task automatic set_tile_work(int t, int busy, int overflows);
    case (t)
      0: begin
        dut.u_tile_sw.busy_cycles = busy;
        dut.u_tile_sw.overflow_pulses = overflows;
      end
      1: begin
        dut.u_tile_se.busy_cycles = busy;
        dut.u_tile_se.overflow_pulses = overflows;
      end
      2: begin
        dut.u_tile_nw.busy_cycles = busy;
        dut.u_tile_nw.overflow_pulses = overflows;
      end
      default: begin
        dut.u_tile_ne.busy_cycles = busy;
        dut.u_tile_ne.overflow_pulses = overflows;
      end
    endcase
  endtask

  // EXPECTED TILE WRITES
  string expected_writes [4][$];

  function automatic string write_text(int kind, int addr, int mask, logic [255:0] data);
    return $sformatf("%0d %03h %0d %064h", kind, addr[8:0], mask, data);
  endfunction

  task automatic check_writes(string name);
    for (int t = 0; t < 4; t++) begin
      check(log_size(t) == expected_writes[t].size(),
            $sformatf("%s: tile %0d took %0d writes, expected %0d", name, t, log_size(t), expected_writes[t].size()));
      for (int i = 0; i < expected_writes[t].size() && i < log_size(t); i++)
        check(log_entry(t, i) == expected_writes[t][i],
              $sformatf("%s: tile %0d write %0d is %s, expected %s", name, t, i, log_entry(t, i), expected_writes[t][i]));
    end
  endtask

  // ROUTER SIDE OF THE INBOUND LINK
  bit eager_router = 1'b0;
  int router_credits = 0;
  int initial_seen = 0;          // credits counted since the last reset
  int sent_cycle [$];
  bit sent_held [$];
  int credit_first_cycle = -1;
  int credit_last_initial = -1;
  bit initial_burst_ok = 1'b1;
  int credits_checked = 0;
  int credit_latency = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      router_credits = 0;
      initial_seen = 0;
      sent_cycle.delete();
      sent_held.delete();
      credit_first_cycle = -1;
      initial_burst_ok = 1'b1;
    end else begin
      if (dut.u_inbound.hold) begin
        foreach (sent_held[i])
          sent_held[i] = 1'b1;
      end
      if (rx_credit) begin
        router_credits++;
        if (initial_seen < RX_DEPTH) begin
          if (initial_seen == 0)
            credit_first_cycle = cycle;
          else if (cycle != credit_last_initial + 1)
            initial_burst_ok = 1'b0;
          credit_last_initial = cycle;
          initial_seen++;
        end else if (eager_router) begin
          sent_cycle.delete();
          sent_held.delete();
        end else if (sent_cycle.size() == 0) begin
          fail("credit returned with no flit outstanding");
        end else begin
          if (!sent_held[0]) begin
            credits_checked++;
            if (cycle - sent_cycle[0] > credit_latency)
              credit_latency = cycle - sent_cycle[0];
            if (cycle - sent_cycle[0] > 5)
              fail($sformatf("credit %0d cycles after its flit", cycle - sent_cycle[0]));
          end
          void'(sent_cycle.pop_front());
          void'(sent_held.pop_front());
        end
      end
      if (rx_valid) begin
        sent_cycle.push_back(cycle);
        sent_held.push_back(1'b0);
      end
    end
  end

  int   release_cycle = -1;
  logic tile_rst_seen = 1'b0;

  always @(posedge clk) begin
    if (dut.tile_rst_n[0] === 1'b1 && !tile_rst_seen)
      release_cycle = cycle;
    tile_rst_seen = dut.tile_rst_n[0] === 1'b1;
  end

  // Flits go out one per credit. A patient router also waits for all eight
  // initial credits, which lets the monitor tell them from returned ones.

  task automatic send_flit(bit head, logic [255:0] flit);
    while (router_credits == 0 || (!eager_router && initial_seen < RX_DEPTH))
      @(posedge clk);
    @(negedge clk);
    router_credits--;
    rx_valid = 1'b1;
    rx_head = head;
    rx_flit = flit;
    @(negedge clk);
    rx_valid = 1'b0;
    rx_head = 1'b0;
    rx_flit = {8{32'hDEAD_BEEF}};
  endtask

  function automatic logic [255:0] header(int kind, int tiles, bit last, int start, int length, int home = 0, int halo = 0);
    logic [255:0] h = '0;
    h[3:0]   = 4'(kind);
    h[7:4]   = 4'(tiles);
    h[8]     = last;
    h[17:9]  = 9'(start);
    h[27:18] = 10'(length);
    h[40:32] = 9'(home);
    h[56:48] = 9'(halo);
    return h;
  endfunction

  function automatic logic [127:0] make_record(int tag, int seed);
    return {32'(tag), 32'(seed * 7 + 3), 32'(seed * 5 + 2), 32'(seed * 11 + 1)};
  endfunction

  // Position packet of records whose tags come from the caller.
  task automatic send_position(int tiles, bit last, int start, int tags [$]);
    int length = tags.size();
    int slot = start & ~1;
    send_flit(1'b1, header(PKT_POS, tiles, last, start, length));
    for (int n = 0; n < (length + 1) / 2; n++) begin
      logic [255:0] flit = {8{32'h5A5A_0000 + n}};
      int mask = (2 * n + 1 < length) ? 3 : 1;
      flit[127:0] = make_record(tags[2 * n], slot + 2 * n);
      if (mask == 3)
        flit[255:128] = make_record(tags[2 * n + 1], slot + 2 * n + 1);
      for (int t = 0; t < 4; t++)
        if (tiles[t])
          expected_writes[t].push_back(write_text(WR_POS, slot + 2 * n, mask, flit));
      send_flit(1'b0, flit);
    end
  endtask

  task automatic send_rows(int kind, int tiles, bit last, int start, int length);
    send_flit(1'b1, header(kind, tiles, last, start, length));
    for (int n = 0; n < length; n++) begin
      logic [255:0] flit;
      for (int w = 0; w < 8; w++)
        flit[32 * w +: 32] = 32'(kind * 1000000 + start * 1000 + n * 10 + w);
      for (int t = 0; t < 4; t++)
        if (tiles[t])
          expected_writes[t].push_back(write_text(kind, start + n, 3, flit));
      send_flit(1'b0, flit);
    end
  endtask

  // A count write carries the header flit with the counts in bits [8:0] and [24:16].
  task automatic send_count(int tiles, bit last, int home, int halo);
    logic [255:0] data = header(PKT_COUNT, tiles, last, 0, 0, home, halo);
    data[8:0] = 9'(home);
    data[24:16] = 9'(halo);
    send_flit(1'b1, header(PKT_COUNT, tiles, last, 0, 0, home, halo));
    for (int t = 0; t < 4; t++)
      if (tiles[t])
        expected_writes[t].push_back(write_text(WR_COUNT, 0, 0, data));
  endtask

  task automatic send_unknown(int kind, int tiles, int length);
    send_flit(1'b1, header(kind, tiles, 1'b0, 0, length));
    for (int n = 0; n < (length + 1) / 2; n++)
      send_flit(1'b0, {8{32'hBAD0_0000 + n}});
  endtask

  // ROUTER SIDE OF THE OUTBOUND LINK
  logic [256:0] tx_log [$];
  int           tx_delay = 2;
  int           tx_inflight = 0;
  int           tx_return_at [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      tx_inflight = 0;
      tx_return_at.delete();
    end else begin
      if (tx_valid) begin
        tx_log.push_back({tx_head, tx_flit});
        tx_inflight++;
        check(tx_inflight <= 8, "outbound flit sent without a credit");
        tx_return_at.push_back(cycle + tx_delay);
      end
    end
  end

  always @(negedge clk) begin
    tx_credit = 1'b0;
    if (tx_return_at.size() != 0 && tx_return_at[0] <= cycle) begin
      void'(tx_return_at.pop_front());
      tx_inflight--;
      tx_credit = 1'b1;
    end
  end

  // ROOT CLOCK GATE RULES
  int gate_open_since [4];
  int last_port_write [4];

  always @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (!dut.gate_en[t]) begin
        gate_open_since[t] = -1;
        if (last_port_write[t] > cycle - 9 && rst_n)
          fail($sformatf("tile %0d gate closed %0d cycles after a write at its port", t, cycle - last_port_write[t]));
      end else if (gate_open_since[t] < 0) begin
        gate_open_since[t] = cycle;
      end
      if (dut.wr_valid[t]) begin
        last_port_write[t] = cycle;
        if (gate_open_since[t] < 0 || cycle - gate_open_since[t] < 2)
          fail($sformatf("tile %0d write at its port with the gate open only since cycle %0d", t, gate_open_since[t]));
      end
    end
  end

  // ORDER ON THE WRITE BUS
  // Compute starts and home records are read only with the write bus empty.
  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.tile_start && !dut.bus_idle)
        fail("ctl_start with writes still on the bus");
      if (dut.read_valid != 4'd0 && !dut.read_slot[8] && !dut.bus_idle)
        fail("home record read with a merge add still on the bus");
    end
  end

  // APB MASTER
  // Accesses are driven on the falling edge and the bus is released only when no
  // access follows, so back-to-back accesses have no idle cycle between them.
  bit apb_active = 1'b0;

  task automatic apb_access(bit write, int addr, logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    int waited = 0;
    @(negedge pclk);
    apb_active = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = 12'(addr);
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (!apb_pready && waited < 200);
    if (waited >= 200)
      fail($sformatf("APB access to %03h never completed", addr));
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_active = 1'b0;
    fork
      begin
        @(negedge pclk);
        #1;
        if (!apb_active) begin
          apb_psel = 1'b0;
          apb_penable = 1'b0;
        end
      end
    join_none
  endtask

  task automatic apb_write(int addr, logic [31:0] wdata, bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b1, addr, wdata, rdata, error);
    check(error == expect_error, $sformatf("APB write of %03h: error %0d, expected %0d", addr, error, expect_error));
  endtask

  task automatic apb_read(int addr, output logic [31:0] rdata, input bit expect_error = 1'b0);
    bit error;
    apb_access(1'b0, addr, '0, rdata, error);
    check(error == expect_error, $sformatf("APB read of %03h: error %0d, expected %0d", addr, error, expect_error));
  endtask

  task automatic apb_expect(int addr, logic [31:0] value);
    logic [31:0] rdata;
    apb_read(addr, rdata);
    check(rdata == value, $sformatf("register %03h reads %08h, expected %08h", addr, rdata, value));
  endtask

  // RESETS
  task automatic reset_clk(int hold_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(hold_cycles);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_credits();
    int waited = 0;
    while (initial_seen < RX_DEPTH && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    check(initial_seen == RX_DEPTH, "eight credits after reset");
  endtask

  // DRAIN REFERENCE
  logic [127:0] snapshot [4][512];
  int           snap_home [4];
  int           snap_halo [4];
  logic [5:0]   cluster_id;

  always @(posedge clk) begin
    if (dut.u_sequencer.drain_start) begin
      for (int t = 0; t < 4; t++) begin
        snap_home[t] = tile_count(t, 1'b0);
        snap_halo[t] = tile_count(t, 1'b1);
        for (int s = 0; s < 512; s++)
          snapshot[t][s] = tile_record(t, s);
      end
    end
  end

  function automatic logic [127:0] add_record(logic [127:0] rec, logic [127:0] other);
    logic [127:0] sum = rec;
    for (int w = 0; w < 3; w++)
      sum[32 * w +: 32] = rec[32 * w +: 32] + other[32 * w +: 32];
    return sum;
  endfunction

  task automatic expect_packets(ref logic [256:0] flits [$], input logic [127:0] records [$], bit home);
    int total = records.size();
    int sent = 0;
    if (home && total == 0) begin
      logic [255:0] h = '0;
      h[3:0] = PKT_FORCE;
      h[4] = 1'b1;
      h[8] = 1'b1;
      h[37:32] = cluster_id;
      flits.push_back({1'b1, h});
    end
    while (sent < total) begin
      int size = (total - sent > 16) ? 16 : total - sent;
      logic [255:0] h = '0;
      h[3:0] = PKT_FORCE;
      h[4] = home;
      h[8] = home && (sent + size == total);
      h[27:18] = 10'(size);
      h[37:32] = cluster_id;
      flits.push_back({1'b1, h});
      for (int n = 0; n < size; n += 2) begin
        logic [255:0] f = '0;
        f[127:0] = records[sent + n];
        if (n + 1 < size)
          f[255:128] = records[sent + n + 1];
        flits.push_back({1'b0, f});
      end
      sent += size;
    end
  endtask

  task automatic check_drain(string name, int first_flit);
    logic [127:0] home_rec [4][256];
    logic [127:0] halo_out [$];
    logic [127:0] home_out [$];
    logic [256:0] expected [$];
    for (int t = 0; t < 4; t++)
      for (int s = 0; s < 256; s++)
        home_rec[t][s] = snapshot[t][s];
    for (int t = 0; t < 4; t++) begin
      for (int s = 0; s < snap_halo[t]; s++) begin
        logic [127:0] rec = snapshot[t][256 + s];
        if (rec[111:106] == cluster_id)
          home_rec[rec[105:104]][rec[103:96]] = add_record(home_rec[rec[105:104]][rec[103:96]], rec);
        else
          halo_out.push_back(rec);
      end
    end
    for (int t = 0; t < 4; t++)
      for (int s = 0; s < snap_home[t]; s++)
        home_out.push_back(home_rec[t][s]);
    expect_packets(expected, halo_out, 1'b0);
    expect_packets(expected, home_out, 1'b1);
    check(tx_log.size() - first_flit == expected.size(),
          $sformatf("%s: %0d outbound flits, expected %0d", name, tx_log.size() - first_flit, expected.size()));
    for (int i = 0; i < expected.size() && first_flit + i < tx_log.size(); i++)
      check(tx_log[first_flit + i] == expected[i],
            $sformatf("%s: outbound flit %0d is %065h, expected %065h", name, i, tx_log[first_flit + i], expected[i]));
    $display("%s: %0d halo-out and %0d home records in %0d flits", name, halo_out.size(), home_out.size(), expected.size());
  endtask

  // CHIP SIDE OF THE HANDSHAKE
  // The 1.6 GHz grade puts one register on each handshake pin beside the cluster.
  // retime_stages sets how many each way, and 0 connects the chip's step sequencer directly.
  int         retime_stages = 0;
  logic       chip_start = 1'b0;
  logic       chip_done;
  logic [1:0] start_stages = '0;
  logic [1:0] done_stages = '0;

  always @(posedge clk) begin
    start_stages <= {start_stages[0], chip_start};
    done_stages  <= {done_stages[0], step_done};
  end

  always_comb begin
    case (retime_stages)
      0: begin
        step_start = chip_start;
        chip_done  = step_done;
      end
      1: begin
        step_start = start_stages[0];
        chip_done  = done_stages[0];
      end
      default: begin
        step_start = start_stages[1];
        chip_done  = done_stages[1];
      end
    endcase
  end

  // FOUR-PHASE ORDER AT THE CHIP
  // The pair {start, done} may only step 00, 10, 11, 01 and back to 00.
  logic [1:0] handshake_phase = 2'b00;
  logic [1:0] handshake_now;
  int         handshakes = 0;

  function automatic logic [1:0] next_phase(logic [1:0] phase);
    case (phase)
      2'b00:   return 2'b10;
      2'b10:   return 2'b11;
      2'b11:   return 2'b01;
      default: return 2'b00;
    endcase
  endfunction

  always @(posedge clk) begin
    handshake_now = {chip_start, chip_done};
    if (rst_n && handshake_now != handshake_phase && handshake_now != next_phase(handshake_phase))
      fail($sformatf("handshake went from start %0b done %0b to start %0b done %0b at the chip",
                     handshake_phase[1], handshake_phase[0], handshake_now[1], handshake_now[0]));
    if (handshake_phase == 2'b01 && handshake_now == 2'b00)
      handshakes++;
    handshake_phase = handshake_now;
  end

  // STEP HANDSHAKE
  // The chip's sequencer sees only chip_done and lowers its start once done is high.
  task automatic finish_step();
    int waited = 0;
    while (!chip_done && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    check(chip_done, "step_done never rose");
    @(negedge clk);
    chip_start = 1'b0;
    waited = 0;
    while (chip_done && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    check(!chip_done, "step_done never fell");
  endtask

  // TESTS
  `include "tb_spine_tests.svh"

  initial begin
    for (int t = 0; t < 4; t++) begin
      gate_open_since[t] = -1;
      last_port_write[t] = -100;
    end
    run_tests();
    $display("credit bound: %0d credits checked, longest %0d cycles", credits_checked, credit_latency);
    $display("handshake: %0d steps in four-phase order", handshakes);
    if (errors == 0)
      $display("PASS: spine unit tests");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000000;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
