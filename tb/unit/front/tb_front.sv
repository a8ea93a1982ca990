// Unit testbench of the tile front end against a reference built from the specification's formulas.
module tb_front
  import fc_pkg::*;
#(
  parameter int LANES = 2
);

  localparam int ENTRIES  = 24;
  localparam int KEEP     = 12;

  // CLOCK AND DUT
  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic                  rst_n;
  logic                  wr_valid;
  logic [2:0]            wr_kind;
  logic [8:0]            wr_addr;
  logic [1:0]            wr_mask;
  logic [255:0]          wr_data;
  logic                  start;
  logic                  busy;
  logic                  overflow;
  logic [30:0]           cfg_box_x;
  logic [30:0]           cfg_box_y;
  logic [30:0]           cfg_box_z;
  logic [21:0]           cfg_cutoff2;
  logic [LANES-1:0]      issue_valid;
  triplet_t              issue_triplet;
  logic [LANES-1:0]      lane_ready;
  logic [LANES-1:0]      center_valid;
  logic [LANES-1:0][1:0] center_seq;
  force_t [LANES-1:0]    center_force;
  logic                  retire_valid;
  update_t               retire_update;
  logic                  retire_ready;

  fc_front #(.LANES(LANES)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .wr_valid      (wr_valid),
    .wr_kind       (wr_kind),
    .wr_addr       (wr_addr),
    .wr_mask       (wr_mask),
    .wr_data       (wr_data),
    .start         (start),
    .busy          (busy),
    .overflow      (overflow),
    .cfg_box_x     (cfg_box_x),
    .cfg_box_y     (cfg_box_y),
    .cfg_box_z     (cfg_box_z),
    .cfg_cutoff2   (cfg_cutoff2),
    .issue_valid   (issue_valid),
    .issue_triplet (issue_triplet),
    .lane_ready    (lane_ready),
    .center_valid  (center_valid),
    .center_seq    (center_seq),
    .center_force  (center_force),
    .retire_valid  (retire_valid),
    .retire_update (retire_update),
    .retire_ready  (retire_ready)
  );

  // LOADED STATE
  longint     position [512][3];
  logic [31:0] atom_tag [512];
  logic [9:0] list_entry [256][ENTRIES];
  logic [127:0] table0 [256];
  logic [127:0] table1 [256];
  int         home_count;
  int         halo_count;
  longint     box [3];
  longint     cutoff2;

  // REFERENCE ARITHMETIC
  function automatic longint sat18(longint value);
    if (value > 131071)
      return 131071;
    if (value < -131072)
      return -131072;
    return value;
  endfunction

  function automatic longint wrap32(longint value);
    return longint'(int'(value));
  endfunction

  function automatic longint interpolate(logic [63:0] word, longint fraction);
    longint value;
    longint slope;
    value = longint'($signed(word[31:0]));
    slope = longint'($signed(word[63:32]));
    return wrap32(value + ((slope * fraction) >>> 14));
  endfunction

  function automatic bit loaded(int slot);
    if (slot >= 256)
      return slot - 256 < halo_count;
    return slot < home_count;
  endfunction

  // Displacement, r2 and the cutoff test of neighbor j seen from center i.
  function automatic void displacement(int i, int j, output longint dt [3], output longint r2);
    longint total;
    total = 0;
    for (int a = 0; a < 3; a++) begin
      longint d;
      d = position[j][a] - position[i][a];
      if (d > (box[a] >> 1))
        d = d - box[a];
      else if (d < -(box[a] >> 1))
        d = d + box[a];
      dt[a] = sat18((d + 32) >>> 6);
      total += dt[a] * dt[a];
    end
    r2 = total >> 10;
    if (r2 > 64'h3fffff)
      r2 = 64'h3fffff;
  endfunction

  function automatic bit accepted(int i, int j);
    longint dt [3];
    longint r2;
    displacement(i, j, dt, r2);
    return r2 < cutoff2;
  endfunction

  // Staging operand and two-body force of neighbor j of center i.
  function automatic void pair_terms(int i, int j, output operand_t operand, output longint pair [3]);
    longint dt [3];
    longint r2;
    longint fraction;
    longint inverse_r;
    longint cut;
    longint dcut;
    longint fpair;
    longint invr18;
    longint unit [3];
    int     bin;
    displacement(i, j, dt, r2);
    bin       = int'(r2 >> 14);
    fraction  = r2 & 64'h3fff;
    inverse_r = interpolate(table0[bin][63:0], fraction);
    cut       = interpolate(table0[bin][127:64], fraction);
    dcut      = interpolate(table1[bin][63:0], fraction);
    fpair     = interpolate(table1[bin][127:64], fraction);
    invr18    = sat18(inverse_r >>> 4);
    for (int a = 0; a < 3; a++) begin
      unit[a] = sat18((dt[a] * invr18) >>> 14);
      pair[a] = wrap32((fpair * dt[a]) >>> 14);
    end
    operand.slot = 9'(j);
    operand.ux   = 18'(unit[0]);
    operand.uy   = 18'(unit[1]);
    operand.uz   = 18'(unit[2]);
    operand.invr = 18'(invr18);
    operand.e    = 18'(sat18(cut >>> 6));
    operand.de   = 18'(sat18(dcut >>> 6));
  endfunction

  // EXPECTED RESULTS
  typedef struct {
    int       center;
    operand_t j;
    operand_t k;
  } expected_triplet_t;

  expected_triplet_t expected_queue [$];
  longint            expected_force [256][3];
  int                expected_pairs [256];
  int                issued_pairs [256];
  bit                retired [256];
  int                expected_overflows;
  int                kept_histogram [ENTRIES+1];

  task automatic build_expectation();
    expected_queue.delete();
    expected_overflows = 0;
    for (int i = 0; i < home_count; i++) begin
      operand_t kept [$];
      int       accepted_count;
      accepted_count = 0;
      for (int a = 0; a < 3; a++)
        expected_force[i][a] = 0;
      for (int e = 0; e < ENTRIES; e++) begin
        int slot;
        slot = int'(list_entry[i][e][8:0]);
        if (!list_entry[i][e][9] || !loaded(slot))
          continue;
        if (!accepted(i, slot))
          continue;
        accepted_count++;
        if (accepted_count <= KEEP) begin
          operand_t operand;
          longint   pair [3];
          pair_terms(i, slot, operand, pair);
          kept.push_back(operand);
          for (int a = 0; a < 3; a++)
            expected_force[i][a] = wrap32(expected_force[i][a] - pair[a]);
        end
      end
      if (accepted_count > KEEP)
        expected_overflows++;
      kept_histogram[accepted_count]++;
      expected_pairs[i] = 0;
      issued_pairs[i]   = 0;
      retired[i]        = 1'b0;
      for (int j = 0; j < kept.size(); j++)
        for (int k = j + 1; k < kept.size(); k++) begin
          expected_queue.push_back('{center: i, j: kept[j], k: kept[k]});
          expected_pairs[i]++;
        end
    end
  endtask

  // TEST CONTROL
  string  test_name;
  int     errors;
  int     ready_percent;         // lane_ready probability
  int     retire_percent;        // retire_ready probability
  int     delay_min;
  int     delay_max;
  bit     long_stall;            // hold back one lane's return at a center's end
  int     stall_cycles;
  bit     in_compute;
  longint cycle;
  longint start_cycle;
  longint end_cycle;
  int     issued_total;
  int     overflow_count;
  int     retire_total;
  longint last_issue_cycle;
  int     issue_turn;
  int     stalls_made;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0d: %s", cycle, message);
  endtask

  // FAKE LANES
  typedef struct {
    longint due;
    logic [1:0] seq;
    force_t force_value;
  } lane_return_t;

  // Sized for the largest LANES, because Verilator loses the fields of a one-element array of queues.
  lane_return_t lane_queue [2][$];

  // MONITOR AT THE RISING EDGE
  logic          retire_held;
  update_t       retire_seen;

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      // issue
      for (int l = 0; l < LANES; l++) begin
        if (issue_valid[l]) begin
          expected_triplet_t expected;
          force_t            chosen;
          longint            delay;
          if (!lane_ready[l])
            fail($sformatf("issue to lane %0d while it is not ready", l));
          if (l != issue_turn)
            fail($sformatf("issue to lane %0d out of turn", l));
          if (cycle - last_issue_cycle < 4 / LANES)
            fail("issues closer than 4/LANES cycles");
          issue_turn       = (issue_turn + 1) % LANES;
          last_issue_cycle = cycle;
          issued_total++;
          if (expected_queue.size() == 0) begin
            fail("unexpected triplet");
          end else begin
            expected = expected_queue.pop_front();
            if (issue_triplet.j !== expected.j || issue_triplet.k !== expected.k)
              fail($sformatf("center %0d triplet operands: got j %0d k %0d, expected j %0d k %0d",
                             expected.center, issue_triplet.j.slot, issue_triplet.k.slot,
                             expected.j.slot, expected.k.slot));
            if (issue_triplet.seq != 2'(expected.center))
              fail($sformatf("center %0d issued with ring index %0d", expected.center, issue_triplet.seq));
            chosen.fx = $urandom;
            chosen.fy = $urandom;
            chosen.fz = $urandom;
            expected_force[expected.center][0] = wrap32(expected_force[expected.center][0] + longint'($signed(chosen.fx)));
            expected_force[expected.center][1] = wrap32(expected_force[expected.center][1] + longint'($signed(chosen.fy)));
            expected_force[expected.center][2] = wrap32(expected_force[expected.center][2] + longint'($signed(chosen.fz)));
            issued_pairs[expected.center]++;
            delay = delay_min + longint'($urandom_range(0, delay_max - delay_min));
            // Hold back the next-to-last triplet of a center while the last one returns at once.
            if (long_stall && expected_pairs[expected.center] >= 2 && issued_pairs[expected.center] == expected_pairs[expected.center] - 1) begin
              delay = stall_cycles;
              stalls_made++;
            end
            lane_queue[l].push_back('{due: cycle + delay, seq: issue_triplet.seq, force_value: chosen});
          end
        end
      end

      // retire
      if (retire_held && (!retire_valid || retire_update !== retire_seen))
        fail("retire changed while held");
      retire_held = retire_valid & ~retire_ready;
      retire_seen = retire_update;
      if (retire_valid && retire_ready) begin
        int slot;
        slot = int'(retire_update.slot);
        retire_total++;
        if (slot >= home_count) begin
          fail($sformatf("retire of slot %0d beyond the home count", slot));
        end else begin
          if (retired[slot])
            fail($sformatf("center %0d retired twice", slot));
          retired[slot] = 1'b1;
          if (issued_pairs[slot] != expected_pairs[slot])
            fail($sformatf("center %0d retired after %0d of %0d triplets", slot, issued_pairs[slot], expected_pairs[slot]));
          if ({32'(expected_force[slot][2]), 32'(expected_force[slot][1]), 32'(expected_force[slot][0])} !== retire_update.value)
            fail($sformatf("center %0d force %h, expected %h %h %h", slot, retire_update.value,
                           32'(expected_force[slot][2]), 32'(expected_force[slot][1]), 32'(expected_force[slot][0])));
        end
      end

      if (overflow)
        overflow_count++;

      // macro reads stay below the counts and inside compute
      for (int b = 0; b < 2; b++) begin
        logic       ce;
        logic       we;
        logic [7:0] address;
        if (b == 0) begin
          ce      = dut.g_coord[0].u_sram.u_macro.ce_in;
          we      = dut.g_coord[0].u_sram.u_macro.we_in;
          address = dut.g_coord[0].u_sram.u_macro.addr_in;
        end else begin
          ce      = dut.g_coord[1].u_sram.u_macro.ce_in;
          we      = dut.g_coord[1].u_sram.u_macro.we_in;
          address = dut.g_coord[1].u_sram.u_macro.addr_in;
        end
        if (ce && !we) begin
          int slot;
          slot = int'({address, 1'(b) ^ (^address)});
          if (!loaded(slot))
            fail($sformatf("coordinate read of slot %0d at or above the counts", slot));
          if (!in_compute)
            fail("coordinate read outside compute");
        end
      end
      if (dut.g_list[0].u_sram.u_macro.ce_in && !dut.g_list[0].u_sram.u_macro.we_in) begin
        if (int'(dut.g_list[0].u_sram.u_macro.addr_in) >= home_count)
          fail("list read at or above the home count");
        if (!in_compute)
          fail("list read outside compute");
      end
    end
  end

  // DRIVE AT THE FALLING EDGE
  int stall_lane_hold;
  int stall_queue_size;

  always @(negedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      center_valid[l] = 1'b0;
      center_seq[l]   = 2'd0;
      center_force[l] = '0;
      if (lane_queue[l].size() != 0 && lane_queue[l][0].due <= cycle) begin
        lane_return_t head;
        head = lane_queue[l].pop_front();
        center_valid[l] = 1'b1;
        center_seq[l]   = head.seq;
        center_force[l] = head.force_value;
      end
      lane_ready[l] = $urandom_range(0, 99) < ready_percent;
    end
    // One lane also refuses work for a long while at a center's end.
    if (long_stall && stall_lane_hold == 0 && expected_queue.size() % 37 == 1 && expected_queue.size() != stall_queue_size) begin
      stall_lane_hold  = 80;
      stall_queue_size = expected_queue.size();
    end
    if (stall_lane_hold != 0) begin
      stall_lane_hold--;
      lane_ready[0] = 1'b0;
    end
    retire_ready = $urandom_range(0, 99) < retire_percent;
  end

  // LOAD WRITES
  task automatic write(logic [2:0] kind, logic [8:0] address, logic [1:0] mask, logic [255:0] data);
    @(negedge clk);
    wr_valid = 1'b1;
    wr_kind  = kind;
    wr_addr  = address;
    wr_mask  = mask;
    wr_data  = data;
    @(negedge clk);
    wr_valid = 1'b0;
    wr_data  = {8{$urandom}};
  endtask

  function automatic logic [127:0] record(int slot);
    return {atom_tag[slot], 32'(position[slot][2]), 32'(position[slot][1]), 32'(position[slot][0])};
  endfunction

  bit skip_first_pair;            // slots 0 and 1 were already written

  task automatic load_all();
    for (int slot = 0; slot < 512; slot += 2) begin
      logic [1:0] mask;
      mask = {1'(loaded(slot + 1)), 1'(loaded(slot))};
      if (mask != 2'b00 && !(skip_first_pair && slot == 0))
        write(WR_POS, 9'(slot), mask, {record(slot + 1), record(slot)});
    end
    skip_first_pair = 1'b0;
    for (int i = 0; i < home_count; i++) begin
      logic [255:0] word;
      word = '0;
      for (int m = 0; m < 4; m++)
        for (int n = 0; n < 6; n++)
          word[64*m + 10*n +: 10] = list_entry[i][6*m + n];
      write(WR_LIST, 9'(i), 2'b00, word);
    end
    for (int bin = 0; bin < 256; bin++)
      write(WR_TABLE, 9'(bin), 2'b00, {table1[bin], table0[bin]});
    write(WR_COUNT, 9'd0, 2'b00, {231'b0, 9'(halo_count), 7'b0, 9'(home_count)});
  endtask

  // ONE STEP
  task automatic run_step(string label);
    build_expectation();
    load_all();
    cfg_box_x   = 31'(box[0]);
    cfg_box_y   = 31'(box[1]);
    cfg_box_z   = 31'(box[2]);
    cfg_cutoff2 = 22'(cutoff2);
    repeat (2) @(negedge clk);
    issued_total   = 0;
    overflow_count = 0;
    retire_total   = 0;
    start          = 1'b1;
    in_compute     = 1'b1;
    start_cycle    = cycle;
    @(negedge clk);
    start = 1'b0;
    if (!busy)
      fail("busy low in the cycle after start");
    while (busy && cycle - start_cycle < 200000)
      @(negedge clk);
    end_cycle  = cycle;
    in_compute = 1'b0;
    if (busy)
      fail("busy never fell");
    if (retire_total != home_count)
      fail($sformatf("%0d centers retired, expected %0d", retire_total, home_count));
    if (expected_queue.size() != 0)
      fail($sformatf("%0d triplets never issued", expected_queue.size()));
    if (overflow_count != expected_overflows)
      fail($sformatf("%0d overflow pulses, expected %0d", overflow_count, expected_overflows));
    repeat (200) @(negedge clk);
    for (int l = 0; l < LANES; l++)
      if (lane_queue[l].size() != 0)
        fail("lane returns still pending after the step");
    $display("STEP %s: home %0d halo %0d, %0d triplets in %0d cycles, %0.3f a cycle (peak %0.3f), %0d overflows",
             label, home_count, halo_count, issued_total, end_cycle - start_cycle,
             real'(issued_total) / real'(end_cycle - start_cycle), real'(LANES) / 4.0, overflow_count);
  endtask

  // SCENARIOS
  function automatic longint random_between(longint low, longint high);
    return low + longint'({$urandom, $urandom} % (high - low + 1));
  endfunction

  task automatic random_tables(bit full);
    for (int bin = 0; bin < 256; bin++) begin
      if (full) begin
        table0[bin] = {$urandom, $urandom, $urandom, $urandom};
        table1[bin] = {$urandom, $urandom, $urandom, $urandom};
      end else begin
        table0[bin] = {32'(random_between(-(1 << 20), 1 << 20)), 32'(random_between(-(1 << 23), 1 << 23)),
                       32'(random_between(-(1 << 22), 1 << 22)), 32'(random_between(0, 1 << 22))};
        table1[bin] = {$urandom, $urandom,
                       32'(random_between(-(1 << 20), 1 << 20)), 32'(random_between(-(1 << 23), 1 << 23))};
      end
    end
  endtask

  // A random cloud with hand-made lists for 0, 1, 2, 12, 13 and 24 accepted neighbors.
  task automatic random_case(int homes, int halos, bit open_z);
    longint span;
    home_count = homes;
    halo_count = halos;
    span       = 64'd8 << 20;
    box[0]     = span;
    box[1]     = span + 12345;
    box[2]     = open_z ? 0 : span - 777;
    cutoff2    = longint'(3.13 * 3.13 * 262144.0);
    for (int slot = 0; slot < 512; slot++) begin
      for (int a = 0; a < 3; a++)
        position[slot][a] = random_between(-(span >> 2), span + (span >> 2));
      if (open_z && slot % 7 == 3)
        position[slot][2] = random_between(-(64'd1 << 31), (64'd1 << 31) - 1);
      atom_tag[slot] = $urandom;
    end
    for (int i = 0; i < home_count; i++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        int slot;
        int pick;
        pick = $urandom_range(0, 99);
        if (pick < 45)
          slot = $urandom_range(0, home_count - 1);
        else if (pick < 85)
          slot = 256 + $urandom_range(0, halo_count - 1);
        else
          slot = $urandom_range(0, 511);
        list_entry[i][e] = {1'($urandom_range(0, 99) < 90), 9'(slot)};
      end
    end
    special_list(0, 0);
    special_list(1, 1);
    special_list(2, 2);
    special_list(5, 12);
    special_list(6, 13);
    special_list(7, 24);
    random_tables(1'b0);
  endtask

  // A list for center i with exactly count accepted entries, among rejected ones.
  task automatic special_list(int i, int count);
    int near [$];
    int far [$];
    for (int slot = 0; slot < 512; slot++)
      if (loaded(slot) && slot != i) begin
        if (accepted(i, slot))
          near.push_back(slot);
        else
          far.push_back(slot);
      end
    if (near.size() == 0)
      near.push_back(i);
    for (int e = 0; e < ENTRIES; e++)
      list_entry[i][e] = {1'b1, 9'(far[$urandom_range(0, far.size() - 1)])};
    for (int n = 0; n < count; n++) begin
      int e;
      e = (count == ENTRIES) ? n : $urandom_range(0, ENTRIES - 1);
      while (count != ENTRIES && accepted(i, int'(list_entry[i][e][8:0])))
        e = (e + 1) % ENTRIES;
      list_entry[i][e] = {1'b1, 9'(near[n % near.size()])};
    end
  endtask

  // Diamond silicon, 3 x 3 x 3 cells, lists of the 16 atoms inside cutoff plus skin.
  task automatic crystal_case(real jitter);
    real lattice;
    real basis [8][3];
    real place [216][3];
    real cell_size [3];
    int  atom;
    lattice = 5.431;
    basis = '{'{0.0, 0.0, 0.0}, '{0.0, 0.5, 0.5}, '{0.5, 0.0, 0.5}, '{0.5, 0.5, 0.0},
              '{0.25, 0.25, 0.25}, '{0.25, 0.75, 0.75}, '{0.75, 0.25, 0.75}, '{0.75, 0.75, 0.25}};
    home_count = 216;
    halo_count = 0;
    for (int a = 0; a < 3; a++)
      box[a] = longint'(3.0 * lattice * 1048576.0);
    cutoff2 = longint'(3.7712 * 3.7712 * 262144.0);
    atom = 0;
    for (int cx = 0; cx < 3; cx++)
      for (int cy = 0; cy < 3; cy++)
        for (int cz = 0; cz < 3; cz++)
          for (int n = 0; n < 8; n++) begin
            place[atom][0] = (cx + basis[n][0]) * lattice + jitter * gaussian();
            place[atom][1] = (cy + basis[n][1]) * lattice + jitter * gaussian();
            place[atom][2] = (cz + basis[n][2]) * lattice + jitter * gaussian();
            for (int a = 0; a < 3; a++)
              position[atom][a] = longint'(place[atom][a] * 1048576.0);
            atom_tag[atom] = 32'(atom);
            atom++;
          end
    for (int i = 0; i < 216; i++) begin
      int e;
      e = 0;
      for (int a = 0; a < ENTRIES; a++)
        list_entry[i][a] = '0;
      for (int j = 0; j < 216; j++) begin
        real r2;
        r2 = 0.0;
        for (int a = 0; a < 3; a++) begin
          real d;
          d = place[j][a] - place[i][a];
          d = d - 3.0 * lattice * $floor(d / (3.0 * lattice) + 0.5);
          r2 += d * d;
        end
        if (j != i && r2 < 4.07 * 4.07 && e < ENTRIES) begin
          list_entry[i][e] = {1'b1, 9'(j)};
          e++;
        end
      end
    end
    random_tables(1'b0);
  endtask

  function automatic real gaussian();
    real total;
    total = 0.0;
    for (int n = 0; n < 12; n++)
      total += real'($urandom_range(0, 1000000)) / 1000000.0;
    return total - 6.0;
  endfunction

  // MAIN
  initial begin
    real jitter;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    errors           = 0;
    cycle            = 0;
    in_compute       = 1'b0;
    issue_turn       = 0;
    last_issue_cycle = -100;
    long_stall       = 1'b0;
    stall_cycles     = 0;
    stall_lane_hold  = 0;
    stall_queue_size = -1;
    skip_first_pair  = 1'b0;
    stalls_made      = 0;
    retire_held      = 1'b0;
    rst_n            = 1'b0;
    wr_valid         = 1'b0;
    wr_kind          = '0;
    wr_addr          = '0;
    wr_mask          = '0;
    wr_data          = '0;
    start            = 1'b0;
    cfg_box_x        = '0;
    cfg_box_y        = '0;
    cfg_box_z        = '0;
    cfg_cutoff2      = '0;
    for (int n = 0; n <= ENTRIES; n++)
      kept_histogram[n] = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    if (test_name == "random") begin
      ready_percent  = 70;
      retire_percent = 60;
      delay_min      = 1;
      delay_max      = 30;
      random_case(40, 60, 1'b0);
      run_step("random");
      // smaller halo than the step before, one open axis and full-range tables
      random_case(30, 20, 1'b1);
      random_tables(1'b1);
      run_step("random-small-halo");
      home_count = 0;
      halo_count = 0;
      run_step("empty");
    end else if (test_name == "stall") begin
      ready_percent  = 90;
      retire_percent = 80;
      delay_min      = 2;
      delay_max      = 12;
      long_stall     = 1'b1;
      stall_cycles   = 300;
      random_case(48, 60, 1'b0);
      run_step("stall");
      if (stalls_made == 0)
        fail("no long stall was made");
    end else if (test_name == "reset") begin
      // reset in mid-compute, then a load write in the first cycle after it and a full step
      ready_percent  = 80;
      retire_percent = 70;
      delay_min      = 1;
      delay_max      = 20;
      random_case(40, 60, 1'b0);
      build_expectation();
      load_all();
      cfg_box_x   = 31'(box[0]);
      cfg_box_y   = 31'(box[1]);
      cfg_box_z   = 31'(box[2]);
      cfg_cutoff2 = 22'(cutoff2);
      repeat (2) @(negedge clk);
      start      = 1'b1;
      in_compute = 1'b1;
      @(negedge clk);
      start = 1'b0;
      repeat (300) @(negedge clk);
      if (!busy)
        fail("step ended before the reset");
      rst_n = 1'b0;
      repeat (3) @(negedge clk);
      for (int l = 0; l < LANES; l++)
        lane_queue[l].delete();
      in_compute       = 1'b0;
      issue_turn       = 0;
      last_issue_cycle = -100;
      retire_held      = 1'b0;
      random_case(36, 50, 1'b0);
      // the first position write goes in with the reset release and is not repeated
      rst_n    = 1'b1;
      wr_valid = 1'b1;
      wr_kind  = WR_POS;
      wr_addr  = 9'd0;
      wr_mask  = 2'b11;
      wr_data  = {record(1), record(0)};
      @(negedge clk);
      wr_valid = 1'b0;
      if (busy)
        fail("busy high after reset");
      skip_first_pair = 1'b1;
      run_step("after-reset");
    end else if (test_name == "crystal") begin
      ready_percent  = 100;
      retire_percent = 100;
      delay_min      = 12;
      delay_max      = 12;
      if (!$value$plusargs("jitter=%f", jitter))
        jitter = 0.035;
      crystal_case(jitter);
      run_step("crystal");
      $display("accepted neighbors per center:");
      for (int n = 0; n <= ENTRIES; n++)
        if (kept_histogram[n] != 0)
          $display("  %0d: %0d centers", n, kept_histogram[n]);
      $display("FIGURE issue_rate %0.3f", real'(issued_total) / real'(end_cycle - start_cycle));
    end else begin
      fail({"unknown test ", test_name});
    end

    if (errors == 0)
      $display("PASS %s", test_name);
    else
      $display("FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
