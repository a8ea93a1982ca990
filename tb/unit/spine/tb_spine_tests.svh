  // Tag of a halo record: home cluster, home tile and home slot.
  function automatic int tag_of(int cluster, int tile, int slot);
    return (cluster << 10) | (tile << 8) | slot;
  endfunction

  task automatic check_release();
    while (initial_seen == 0) begin
      @(posedge clk);
      check(dut.gate_en == 4'hF, "root gates open through the reset release");
    end
    wait_cycles(1);
    wait_credits();
    check(release_cycle >= 0 && credit_first_cycle - release_cycle >= 8,
          $sformatf("first credit %0d cycles after the tiles' reset release", credit_first_cycle - release_cycle));
    check(initial_burst_ok, "initial credits one a cycle");
  endtask

  task automatic count_writes(output int sizes [4]);
    for (int t = 0; t < 4; t++)
      sizes[t] = log_size(t);
  endtask

  task automatic run_tests();
    logic [31:0] value;
    logic [31:0] rdata;
    bit          error;
    int          first;
    int          sizes [4];
    int          last_write;
    int          tags [$];
    int          total;

    // RESET AND INITIAL CREDITS
    wait_cycles(10);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    check_release();
    apb_expect(12'h000, 32'h4E4A_4643);

    // CONFIGURATION
    cluster_id = 6'd5;
    apb_write(12'h004, 32'd5);
    apb_write(12'h008, 32'h003F_FFFF);
    apb_write(12'h010, 32'h7FFF_FFFF);
    apb_write(12'h014, 32'h1234_5678);
    apb_write(12'h018, 32'h0000_0042);
    apb_expect(12'h008, 32'h003F_FFFF);
    apb_expect(12'h014, 32'h1234_5678);
    wait_cycles(4);
    for (int t = 0; t < 4; t++)
      check(dut.cfg_box_y[t] == 31'h1234_5678 && dut.cfg_cutoff2[t] == 22'h3F_FFFF, "configuration at the tile ports");
    apb_read(12'h00C, rdata, 1'b1);
    check(rdata == 32'd0, "unmapped read returns 0");
    apb_write(12'h000, 32'd1, 1'b1);
    apb_write(12'h024, 32'd1, 1'b1);
    apb_write(12'h100, 32'd1, 1'b1);

    // STEP 1: EVERY PACKET TYPE, STEP_START BEFORE THE LOAD ENDS
    for (int t = 0; t < 4; t++)
      set_tile_work(t, 20 + 7 * t, (t == 2) ? 2 : 0);
    tx_delay = 30;
    @(negedge clk);
    chip_start = 1'b1;

    send_count(4'b0001, 1'b0, 5, 24);
    send_count(4'b0010, 1'b0, 0, 3);
    send_count(4'b0100, 1'b0, 17, 0);
    send_count(4'b1000, 1'b0, 3, 2);

    tags = {101, 102, 103, 104, 105};
    send_position(4'b0001, 1'b0, 1, tags);
    tags.delete();
    for (int s = 0; s < 17; s++)
      tags.push_back(200 + s);
    send_position(4'b1100, 1'b0, 0, tags);

    // Tile 0 halo: own records for every tile mixed with foreign ones.
    tags.delete();
    for (int s = 0; s < 24; s++) begin
      if (s % 3 == 0)
        tags.push_back(tag_of(5, s % 4, s % 6) | (s << 16));
      else
        tags.push_back(tag_of(9 + s % 2, s % 4, s) | (s << 16));
    end
    send_position(4'b0001, 1'b0, 256, tags);
    tags = {tag_of(7, 1, 4), tag_of(5, 2, 16), tag_of(8, 0, 1)};
    send_position(4'b0010, 1'b0, 257, tags);

    send_rows(PKT_LIST, 4'b0101, 1'b0, 3, 3);
    send_rows(PKT_TABLE, 4'b1010, 1'b0, 250, 2);
    send_unknown(9, 4'b1111, 3);
    send_unknown(0, 4'b1111, 0);
    send_rows(PKT_LIST, 4'b0001, 1'b0, 7, 0);
    tags = {tag_of(11, 3, 0), tag_of(5, 3, 2)};
    send_position(4'b1000, 1'b1, 256, tags);

    // Next step's packet arrives during compute and is held.
    wait_cycles(8);
    check(dut.u_inbound.hold, "hold after the last-flagged packet");
    apb_read(12'h020, rdata);
    check(rdata[8], "STATUS.busy in the hold");
    apb_write(12'h010, 32'd1, 1'b1);
    apb_write(12'h004, 32'd3, 1'b1);
    count_writes(sizes);
    fork
      send_rows(PKT_TABLE, 4'b0100, 1'b0, 9, 3);
    join_none
    wait_cycles(40);
    check(router_credits == RX_DEPTH - 4, $sformatf("held flits keep their credits (%0d left)", router_credits));

    finish_step();
    set_tile_work(2, 27, 0);
    for (int t = 0; t < 4; t++) begin
      last_write = log_cycle(t, sizes[t] - 1);
      check(tile_start_cycle(t) > last_write,
            $sformatf("tile %0d started at %0d before its last load write at %0d", t, tile_start_cycle(t), last_write));
    end
    check(log_size(2) == sizes[2], "held packet written before step_done fell");
    check_drain("drain 1", 0);
    wait_cycles(30);
    check(router_credits == RX_DEPTH, "held flits return their credits after the step");
    check_writes("load 1");

    apb_expect(12'h024, 32'd1);
    total = 0;
    for (int t = 0; t < 4; t++)
      total += tile_triplets(t);
    apb_expect(12'h02C, 32'(total));
    apb_read(12'h028, rdata);
    check(rdata >= 32'd41 && rdata < 32'd60, $sformatf("COMPUTE_CYCLES %0d", rdata));
    apb_read(12'h020, rdata);
    check(rdata[3:0] == 4'b0100 && !rdata[8], $sformatf("STATUS %08h after step 1", rdata));
    apb_write(12'h020, 32'h0000_0004);
    apb_expect(12'h020, 32'h0000_0000);

    // STEP 2: NO HOME RECORDS
    tx_delay = 1;
    first = tx_log.size();
    send_count(4'b1111, 1'b0, 0, 0);
    send_count(4'b0010, 1'b1, 0, 3);
    @(negedge clk);
    chip_start = 1'b1;
    finish_step();
    check_drain("drain 2", first);
    check_writes("load 2");

    // FRAMING: A HEADER CUTS A PACKET SHORT
    send_flit(1'b1, header(PKT_POS, 4'b0001, 1'b0, 100, 6));
    begin
      logic [255:0] flit = {8{32'h0F0F_0001}};
      expected_writes[0].push_back(write_text(WR_POS, 100, 3, flit));
      send_flit(1'b0, flit);
    end
    send_count(4'b0001, 1'b0, 5, 20);
    wait_cycles(10);
    check_writes("framing");
    apb_read(12'h020, rdata);
    check(rdata[23:16] == 8'd1, $sformatf("framing count %0d", rdata[23:16]));
    apb_write(12'h020, 32'h0001_0000);
    apb_expect(12'h020, 32'h0000_0000);

    // RESET IN THE HOLD DROPS BUFFERED FLITS
    send_count(4'b0010, 1'b1, 0, 3);
    send_flit(1'b1, header(PKT_POS, 4'b0010, 1'b0, 40, 8));
    send_flit(1'b0, {8{32'h1111_1111}});
    wait_cycles(10);
    check(dut.u_inbound.hold, "hold before the reset");
    reset_clk(6);
    check_release();
    check(!dut.u_inbound.hold, "reset clears the hold");

    // RESET MID-PACKET, THEN RESYNCHRONIZE ON A HEADER
    send_flit(1'b1, header(PKT_LIST, 4'b0010, 1'b0, 20, 4));
    for (int n = 0; n < 2; n++) begin
      logic [255:0] flit = {8{32'h2222_0000 + n}};
      expected_writes[1].push_back(write_text(WR_LIST, 20 + n, 3, flit));
      send_flit(1'b0, flit);
    end
    wait_cycles(10);
    reset_clk(6);
    check_release();
    send_flit(1'b0, {8{32'h3333_3333}});
    send_flit(1'b0, {8{32'h4444_4444}});
    send_rows(PKT_LIST, 4'b0010, 1'b0, 30, 2);
    wait_cycles(20);
    check_writes("resynchronization");
    check(router_credits == RX_DEPTH, "discarded flits return their credits");
    apb_expect(12'h024, 32'd0);

    // FLITS SENT AS THE INITIAL CREDITS ARRIVE
    eager_router = 1'b1;
    reset_clk(6);
    send_rows(PKT_LIST, 4'b0001, 1'b0, 40, 12);
    wait_cycles(30);
    check_writes("eager router");
    check(router_credits == RX_DEPTH, $sformatf("credits after an eager start (%0d)", router_credits));
    eager_router = 1'b0;

    // CREDIT BOUND ON A LONG STREAM
    send_rows(PKT_TABLE, 4'b1000, 1'b0, 0, 40);
    wait_cycles(20);
    check_writes("stream");
    check(router_credits == RX_DEPTH, "credits after the stream");

    // APB AND RST_N ALONE
    apb_write(12'h008, 32'h0000_0123);
    fork
      begin
        apb_access(1'b1, 12'h010, 32'h55, rdata, error);
        check(error, "access caught by rst_n ends with an error");
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        reset_clk(40);
      end
    join
    check_release();
    apb_expect(12'h010, 32'h0);
    apb_expect(12'h008, 32'h0);

    for (int odd = 0; odd < 2; odd++) begin
      apb_write(12'h014, 32'h77);
      if (odd == 0)
        apb_write(12'h018, 32'h78);
      reset_clk(30);
      apb_write(12'h014, 32'h100 + odd);
      apb_expect(12'h014, 32'h100 + odd);
      apb_expect(12'h018, 32'h0);
      check_release();
    end

    @(negedge clk);
    rst_n = 1'b0;
    apb_read(12'h000, rdata, 1'b1);
    check(rdata == 32'd0, "read during rst_n returns 0");
    apb_write(12'h004, 32'h9, 1'b1);
    @(negedge clk);
    rst_n = 1'b1;
    check_release();
    apb_expect(12'h004, 32'h0);

    // APB AND PRESETN ALONE
    apb_write(12'h008, 32'h0000_0456);
    for (int odd = 0; odd < 2; odd++) begin
      apb_write(12'h018, 32'h10 + odd);
      if (odd == 0)
        apb_write(12'h018, 32'h20);
      @(posedge pclk);
      #1;
      apb_psel = 1'b1;
      apb_pwrite = 1'b1;
      apb_paddr = 12'h010;
      apb_pwdata = 32'hABC;
      @(posedge pclk);
      #1;
      apb_penable = 1'b1;
      @(posedge pclk);
      #1;
      presetn = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      repeat (4) @(posedge pclk);
      #1;
      presetn = 1'b1;
      apb_expect(12'h000, 32'h4E4A_4643);
      apb_write(12'h014, 32'h300 + odd);
      apb_expect(12'h014, 32'h300 + odd);
      apb_expect(12'h008, 32'h0000_0456);
      apb_read(12'h010, rdata);
      check(rdata == 32'h0 || rdata == 32'hABC, "abandoned write performed at most once");
    end

    // STEP AFTER THE RESETS
    cluster_id = 6'd5;
    apb_write(12'h004, 32'd5);
    first = tx_log.size();
    send_count(4'b0001, 1'b0, 2, 1);
    tags = {tag_of(5, 0, 1), 0};
    send_position(4'b0001, 1'b0, 256, tags);
    tags = {1, 2};
    send_position(4'b0001, 1'b1, 0, tags);
    @(negedge clk);
    chip_start = 1'b1;
    finish_step();
    check_drain("drain 3", first);
    check_writes("load 3");
    apb_expect(12'h024, 32'd1);

    // STEP 4: EVERY HALO RECORD IS AN ADD, THE LAST TO A NORTH TILE
    first = tx_log.size();
    send_count(4'b0001, 1'b0, 1, 2);
    send_count(4'b1000, 1'b0, 2, 0);
    tags = {tag_of(5, 0, 0), tag_of(5, 3, 1)};
    send_position(4'b0001, 1'b0, 256, tags);
    tags = {7, 8};
    send_position(4'b1001, 1'b1, 0, tags);
    @(negedge clk);
    chip_start = 1'b1;
    finish_step();
    check_drain("drain 4", first);
    check_writes("load 4");

    // STEPS THROUGH A RETIMED HANDSHAKE
    for (int stages = 1; stages <= 2; stages++)
      retimed_steps(stages);
    retime_stages = 0;
  endtask

  // Two steps with each handshake pin behind the given number of clk registers.
  // The chip raises step_start during the first load and after the second.
  task automatic retimed_steps(int stages);
    logic [31:0] steps;
    int          first;
    int          triplets_before;
    int          total;
    int          tags [$];
    string       name;

    retime_stages = stages;
    apb_read(12'h024, steps);
    for (int n = 0; n < 2; n++) begin
      name = $sformatf("retimed %0d, step %0d", stages, n + 1);
      triplets_before = 0;
      for (int t = 0; t < 4; t++) begin
        set_tile_work(t, 9 + 5 * t + 3 * n, 0);
        triplets_before += tile_triplets(t);
      end
      first = tx_log.size();
      if (n == 0) begin
        @(negedge clk);
        chip_start = 1'b1;
      end

      // Load
      send_count(4'b0101, 1'b0, 3, 2);
      send_count(4'b1010, 1'b0, 2, 1);
      tags = {tag_of(5, 1, 1) | (n << 16), tag_of(9, 0, 0) | (n << 16)};
      send_position(4'b0101, 1'b0, 256, tags);
      tags = {tag_of(5, 2, 2) | (n << 16)};
      send_position(4'b1010, 1'b0, 256, tags);
      tags = {300 + n, 310 + n, 320 + n};
      send_position(4'b1111, 1'b1, 0, tags);

      if (n == 1) begin
        wait_cycles(12);
        check(dut.u_inbound.hold && !dut.u_sequencer.sequence_active, $sformatf("%s: cluster idle after the load", name));
        @(negedge clk);
        chip_start = 1'b1;
      end

      // Compute and drain
      finish_step();
      check(!dut.u_inbound.hold, $sformatf("%s: hold still set after step_done fell", name));
      for (int t = 0; t < 4; t++)
        check(tile_start_cycle(t) > log_cycle(t, log_size(t) - 1),
              $sformatf("%s: tile %0d started before its last load write", name, t));
      check_drain(name, first);
      check_writes(name);
      steps++;
      apb_expect(12'h024, steps);
      total = -triplets_before;
      for (int t = 0; t < 4; t++)
        total += tile_triplets(t);
      apb_expect(12'h02C, 32'(total));
    end

    // No further step may start on the retimed step_start after step_done falls.
    first = tx_log.size();
    wait_cycles(40);
    check(tx_log.size() == first, $sformatf("retimed %0d: outbound flits after the last step", stages));
    apb_expect(12'h024, steps);
  endtask
