// Unit testbench of the triplet lane against the formulas of the specification.
module tb_fc_lane;
  import fc_pkg::*;

  localparam int LATENCY = 17;                 // accept edge to the edge that takes the center force

  logic     clk = 1'b0;
  logic     rst_n = 1'b0;
  logic     issue_valid = 1'b0;
  triplet_t issue_triplet;
  logic     lane_ready;
  logic     center_valid;
  logic [1:0] center_seq;
  force_t   center_force;
  logic     update_valid;
  update_t  update;
  logic     update_ready = 1'b1;
  logic     busy;

  fc_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .issue_valid   (issue_valid),
    .issue_triplet (issue_triplet),
    .lane_ready    (lane_ready),
    .center_valid  (center_valid),
    .center_seq    (center_seq),
    .center_force  (center_force),
    .update_valid  (update_valid),
    .update        (update),
    .update_ready  (update_ready),
    .busy          (busy)
  );

  always #1 clk = ~clk;

  // REFERENCE
  int clamps = 0;                              // saturations met by the reference

  function automatic longint sat18(longint x);
    if (x > 131071 || x < -131072) clamps++;
    if (x > 131071) return 131071;
    if (x < -131072) return -131072;
    return x;
  endfunction

  typedef struct {
    logic [1:0]  seq;
    logic [8:0]  slot_j;
    logic [8:0]  slot_k;
    logic [31:0] f_i [3];
    logic [31:0] f_j [3];
    logic [31:0] f_k [3];
    longint      cycle;
  } expect_t;

  function automatic expect_t reference(triplet_t t, longint cycle);
    expect_t r;
    longint uj [3];
    longint uk [3];
    longint c, s, p, e, aj, ak, tj, tk, q, bj, bk, gj, gk, fj, fk;
    uj[0] = longint'(t.j.ux);
    uj[1] = longint'(t.j.uy);
    uj[2] = longint'(t.j.uz);
    uk[0] = longint'(t.k.ux);
    uk[1] = longint'(t.k.uy);
    uk[2] = longint'(t.k.uz);
    c  = sat18((uj[0] * uk[0] + uj[1] * uk[1] + uj[2] * uk[2]) >>> 16);
    s  = sat18(c + 21845);
    p  = sat18((s * s) >>> 16);
    e  = sat18((longint'(t.j.e) * longint'(t.k.e)) >>> 14);
    aj = sat18((longint'(t.j.de) * longint'(t.k.e)) >>> 14);
    ak = sat18((longint'(t.k.de) * longint'(t.j.e)) >>> 14);
    tj = sat18((aj * p) >>> 16);
    tk = sat18((ak * p) >>> 16);
    q  = sat18((e * s) >>> 15);
    bj = sat18((q * longint'(t.j.invr)) >>> 16);
    bk = sat18((q * longint'(t.k.invr)) >>> 16);
    gj = sat18(tj - ((bj * c) >>> 16));
    gk = sat18(tk - ((bk * c) >>> 16));
    for (int a = 0; a < 3; a++) begin
      fj = -((gj * uj[a] + bj * uk[a]) >>> 10);
      fk = -((gk * uk[a] + bk * uj[a]) >>> 10);
      r.f_j[a] = fj[31:0];
      r.f_k[a] = fk[31:0];
      r.f_i[a] = 32'(-(fj + fk));
    end
    r.seq    = t.seq;
    r.slot_j = t.j.slot;
    r.slot_k = t.k.slot;
    r.cycle  = cycle;
    return r;
  endfunction

  // STIMULUS
  int mode;                                    // 0 realistic, 1 mixed, 2 extreme

  function automatic logic signed [17:0] operand_value(int bound);
    int pick;
    pick = $urandom_range(0, 99);
    if (mode == 2 || (mode == 1 && pick < 30)) begin
      case ($urandom_range(0, 3))
        0: return 18'sd131071;
        1: return -18'sd131072;
        2: return -18'sd131071;
        default: return 18'($urandom);
      endcase
    end
    if (mode == 1 && pick < 60) begin
      return 18'($urandom);
    end
    return 18'($signed($urandom_range(0, 2 * bound)) - bound);
  endfunction

  function automatic operand_t random_operand();
    operand_t o;
    o.slot = 9'($urandom);
    o.ux   = operand_value(65536);
    o.uy   = operand_value(65536);
    o.uz   = operand_value(65536);
    o.invr = operand_value(131071);
    o.e    = operand_value(40000);
    o.de   = operand_value(131071);
    return o;
  endfunction

  // CHECKING
  expect_t centers [$];
  update_t updates [$];
  longint  cycle = 0;
  longint  last_accept = -100;
  int      accepts = 0;
  int      center_checks = 0;
  int      update_checks = 0;
  int      errors = 0;
  int      gap_errors = 0;
  bit      check_interval = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && issue_valid && lane_ready) begin
      expect_t r;
      update_t u;
      if (cycle - last_accept < 4) begin
        $display("ERROR: accept %0d cycles after the previous one", cycle - last_accept);
        errors++;
      end
      if (check_interval && cycle - last_accept != 4) begin
        gap_errors++;
      end
      last_accept = cycle;
      r = reference(issue_triplet, cycle);
      centers.push_back(r);
      u = {r.slot_j, r.f_j[2], r.f_j[1], r.f_j[0]};
      updates.push_back(u);
      u = {r.slot_k, r.f_k[2], r.f_k[1], r.f_k[0]};
      updates.push_back(u);
      accepts++;
    end
    if (rst_n && center_valid) begin
      expect_t r;
      if (centers.size() == 0) begin
        $display("ERROR: center force with no triplet in flight");
        errors++;
      end else begin
        r = centers.pop_front();
        if (cycle - r.cycle != LATENCY) begin
          $display("ERROR: center latency %0d", cycle - r.cycle);
          errors++;
        end
        if (center_seq != r.seq || center_force.fx != r.f_i[0] || center_force.fy != r.f_i[1] ||
            center_force.fz != r.f_i[2]) begin
          $display("ERROR: center force %h %h %h seq %0d, expected %h %h %h seq %0d",
                   center_force.fx, center_force.fy, center_force.fz, center_seq,
                   r.f_i[0], r.f_i[1], r.f_i[2], r.seq);
          errors++;
        end
        center_checks++;
      end
    end
    if (rst_n && update_valid && update_ready) begin
      update_t u;
      if (updates.size() == 0) begin
        $display("ERROR: update with none expected");
        errors++;
      end else begin
        u = updates.pop_front();
        if (update != u) begin
          $display("ERROR: update slot %0d force %h, expected slot %0d force %h",
                   update.slot, update[95:0], u.slot, u[95:0]);
          errors++;
        end
        update_checks++;
      end
    end
  end

  // Drive on the falling edge so that every rising edge samples stable inputs.
  task automatic run_phase(int cycles, int valid_percent, int ready_percent);
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      if (!(issue_valid && !lane_ready)) begin
        issue_valid = ($urandom_range(0, 99) < valid_percent);
        issue_triplet.seq = 2'($urandom);
        issue_triplet.j   = random_operand();
        issue_triplet.k   = random_operand();
      end
      update_ready = ($urandom_range(0, 99) < ready_percent);
    end
  endtask

  task automatic drain();
    @(negedge clk);
    issue_valid  = 1'b0;
    update_ready = 1'b1;
    repeat (LATENCY + 40) @(negedge clk);
  endtask

  int seed;
  int throughput_accepts;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    issue_triplet = '0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // Full rate: issue every cycle, scatter always ready.
    mode = 0;
    @(negedge clk);
    check_interval = 1'b1;
    throughput_accepts = accepts;
    run_phase(4000, 100, 100);
    throughput_accepts = accepts - throughput_accepts;
    check_interval = 1'b0;
    drain();

    // Random operands, back-pressure from the scatter and gaps in issue.
    for (mode = 0; mode < 3; mode++) begin
      run_phase(3000, 60, 100);
      run_phase(3000, 100, 30);
      run_phase(3000, 50, 5);
      drain();
    end

    if (centers.size() != 0 || updates.size() != 0) begin
      $display("ERROR: %0d centers and %0d updates never came", centers.size(), updates.size());
      errors++;
    end
    if (throughput_accepts < 999 || gap_errors > 1) begin
      $display("ERROR: %0d triplets in 4000 cycles at full rate, %0d gaps off four cycles",
               throughput_accepts, gap_errors);
      errors++;
    end
    if (busy) begin
      $display("ERROR: lane busy after drain");
      errors++;
    end
    if (clamps < 1000) begin
      $display("ERROR: only %0d saturations exercised", clamps);
      errors++;
    end
    $display("FIGURE lane_triplets_per_4000_cycles %0d", throughput_accepts);
    $display("FIGURE lane_saturations %0d", clamps);
    $display("lane: %0d triplets, %0d center checks, %0d update checks, %0d errors",
             accepts, center_checks, update_checks, errors);
    if (errors == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

endmodule
