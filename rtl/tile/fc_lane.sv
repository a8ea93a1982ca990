// Triplet lane: three-body forces on i, j and k, one triplet every four cycles.
module fc_lane
  import fc_pkg::*;
#(
  parameter int BUFFER_DEPTH = 10
) (
  input  logic     clk,
  input  logic     rst_n,

  // TRIPLET ISSUE
  input  logic     issue_valid,
  input  triplet_t issue_triplet,
  output logic     lane_ready,

  // FORCE ON THE CENTER
  output logic     center_valid,
  output logic [1:0] center_seq,
  output force_t   center_force,

  // SCATTER UPDATES FOR J AND K
  output logic     update_valid,
  output update_t  update,
  input  logic     update_ready,

  output logic     busy
);

  // A triplet accepted at edge 0 is in cycle n of the schedule while
  // live[n] is set. Every multiplier takes its operations of one triplet
  // inside four consecutive cycles, and every value register is read at
  // most four cycles after it is written, so triplets four or more cycles
  // apart never collide and the pipeline has no stall.
  localparam int LAST_CYCLE  = 15;
  localparam int FORCE_BITS  = 26;     // -((G u + B u) >>> 10) of 18-bit values
  localparam int CENTER_BITS = 28;
  localparam int ENTRY_BITS  = 9 + 3 * FORCE_BITS;
  localparam logic signed [17:0] S_FLOOR = -18'sd109227;        // sat18(-131072 + 1/3)
  localparam logic [36:0] THIRD_ROW = 37'(ONE_THIRD) << 16;
  localparam logic [35:0] FORCE_ROUNDING = 36'd1023;

  function automatic logic signed [17:0] sat18(input logic signed [39:0] x);
    if (x > 40'sd131071) begin
      return 18'sd131071;
    end
    if (x < -40'sd131072) begin
      return -18'sd131072;
    end
    return x[17:0];
  endfunction

  // ISSUE AND SCHEDULE
  logic                accept;
  logic [LAST_CYCLE:0] live;

  assign accept = issue_valid & lane_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      live <= {live[LAST_CYCLE-1:0], accept};
    end
  end

  // BUFFER CREDITS
  // Two entries are reserved at issue for the updates on j and k, and
  // returned one at a time as the scatter takes them.
  localparam int CREDIT_BITS = $clog2(BUFFER_DEPTH + 1);

  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_issued;
  logic                   update_pop;

  // The scatter's ready comes late, so it only picks between two compares.
  assign credits_issued = credits - (accept ? CREDIT_BITS'(2) : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits    <= CREDIT_BITS'(BUFFER_DEPTH);
      lane_ready <= 1'b0;
    end else begin
      credits    <= credits_issued + CREDIT_BITS'(update_pop);
      lane_ready <= ~accept & ~live[0] & ~live[1]
                  & (update_pop ? (credits_issued >= CREDIT_BITS'(1)) : (credits_issued >= CREDIT_BITS'(2)));
    end
  end

  // OPERANDS
  triplet_t operands;

  always_ff @(posedge clk) begin
    if (accept) begin
      operands <= issue_triplet;
    end
  end

  // CARRIED OPERANDS
  // Copies move every four cycles, so each copy is read only inside the
  // four cycles before the next triplet overwrites it.
  logic signed [17:0] carry4_invr_j;
  logic signed [17:0] carry4_invr_k;
  logic signed [17:0] carry4_u_j [3];
  logic signed [17:0] carry4_u_k [3];
  logic signed [17:0] carry8_u_j [3];
  logic signed [17:0] carry8_u_k [3];
  logic signed [17:0] carry12_uy_k;
  logic [8:0] carry4_slot_j;
  logic [8:0] carry4_slot_k;
  logic [8:0] carry8_slot_j;
  logic [8:0] carry8_slot_k;
  logic [8:0] carry12_slot_j;
  logic [8:0] carry12_slot_k;
  logic [1:0] carry4_seq;
  logic [1:0] carry8_seq;
  logic [1:0] carry12_seq;

  always_ff @(posedge clk) begin
    if (live[3]) begin
      carry4_invr_j <= operands.j.invr;
      carry4_invr_k <= operands.k.invr;
      carry4_u_j    <= '{operands.j.ux, operands.j.uy, operands.j.uz};
      carry4_u_k    <= '{operands.k.ux, operands.k.uy, operands.k.uz};
      carry4_slot_j <= operands.j.slot;
      carry4_slot_k <= operands.k.slot;
      carry4_seq    <= operands.seq;
    end
    if (live[7]) begin
      carry8_u_j    <= carry4_u_j;
      carry8_u_k    <= carry4_u_k;
      carry8_slot_j <= carry4_slot_j;
      carry8_slot_k <= carry4_slot_k;
      carry8_seq    <= carry4_seq;
    end
    if (live[11]) begin
      carry12_uy_k   <= carry8_u_k[1];
      carry12_slot_j <= carry8_slot_j;
      carry12_slot_k <= carry8_slot_k;
      carry12_seq    <= carry8_seq;
    end
  end

  // VALUES
  logic signed [21:0] dot_high;              // (u_j . u_k + 1/3 << 16) >>> 16, unclamped
  logic signed [17:0] c_val;
  logic signed [17:0] e_val;
  logic signed [17:0] aj_val;
  logic signed [17:0] ak_val;
  logic signed [17:0] tj_val;
  logic signed [17:0] tk_val;
  logic signed [17:0] bj_val;
  logic signed [17:0] bk_val;
  logic signed [17:0] gj_val;
  logic signed [17:0] gk_val;

  // MULTIPLIER SCHEDULE
  // Cycles of each multiplier's operations, with the cycle of the first
  // operation that uses each result:
  //   m0  0-2 u_j . u_k + 1/3 (s in 4), 3 A_j (6)
  //   m1  1 E (4), 2 A_k (7), 4 P (6)
  //   m2  4 Q (6), 6 B_j (8), 7 B_k (9)
  //   m3  6 T_j (8), 7 T_k (9), 8 G_j (10), 9 G_k (11)
  //   m4  9 and 11 -B_j u_k + 1023, 10 and 12 F_j in x and y
  //   m5  10 and 12 -B_k u_j + 1023, 11 and 13 F_k in x and y
  //   m6  9 and 11 the same in z for j and k, 10 F_j and 12 F_k in z
  // A force takes the carry-save pair of the cycle before from its own
  // multiplier as two addends. A negated product x * -y is formed as x
  // times ~y + 1, the increment entering the Booth coding of ~y.
  // G = T - (B c >>> 16) is taken as (T << 16 | 65535) - B c >>> 16, and
  // F = -(V >>> 10) as (1023 - V) >>> 10, so both round as the
  // specification does.
  localparam int MULTIPLIERS = 7;

  logic [MULTIPLIERS-1:0] a_load;
  logic signed [17:0]     a_next [MULTIPLIERS];
  logic signed [17:0]     a_held [MULTIPLIERS];
  logic [MULTIPLIERS-1:0] b_load;
  logic signed [17:0]     b_next [MULTIPLIERS];
  logic [MULTIPLIERS-1:0] b_increment;
  logic [MULTIPLIERS-1:4] force_cycle;      // the operation adds the pair of the cycle before
  logic signed [17:0]     s_next;
  logic signed [17:0]     p_next;
  logic signed [17:0]     q_next;
  logic signed [17:0]     b_product_next;
  logic signed [17:0]     g_next;
  logic [36:0]            dot_addend [3];
  logic [36:0]            dot_sum;
  logic [36:0]            dot_carry;
  logic [35:0]            addend0 [1:MULTIPLIERS-1];
  logic [35:0]            addend1 [1:MULTIPLIERS-1];
  logic [35:0]            addend2 [1:MULTIPLIERS-1];
  logic [35:0]            mul_sum [1:MULTIPLIERS-1];
  logic [35:0]            mul_carry [1:MULTIPLIERS-1];

  // MULTIPLIER LOADS
  // Both operands of every multiplier are loaded a cycle ahead of the
  // operation, b already Booth-coded, so no select or coding lies on the
  // path into the tree. A value made in that same cycle is taken from its
  // final sum.
  always_comb begin
    for (int m = 0; m < MULTIPLIERS; m++) begin
      a_next[m]      = '0;
      b_next[m]      = '0;
      b_increment[m] = 1'b0;
    end

    // u by axis, then de_j and e_k
    a_load[0] = accept | live[0] | live[1] | live[2];
    b_load[0] = a_load[0];
    if (accept) begin
      a_next[0] = issue_triplet.j.ux;
      b_next[0] = issue_triplet.k.ux;
    end else if (live[0]) begin
      a_next[0] = operands.j.uy;
      b_next[0] = operands.k.uy;
    end else if (live[1]) begin
      a_next[0] = operands.j.uz;
      b_next[0] = operands.k.uz;
    end else begin
      a_next[0] = operands.j.de;
      b_next[0] = operands.k.e;
    end

    // E, A_k, P
    a_load[1] = live[0] | live[1] | live[3];
    b_load[1] = live[0] | live[3];
    if (live[0]) begin
      a_next[1] = operands.k.e;
      b_next[1] = operands.j.e;
    end else if (live[1]) begin
      a_next[1] = operands.k.de;
    end else begin
      a_next[1] = s_next;
      b_next[1] = s_next;
    end

    // Q, B_j, B_k
    a_load[2] = live[3] | live[5];
    b_load[2] = live[3] | live[5] | live[6];
    if (live[3]) begin
      a_next[2] = s_next;
      b_next[2] = e_val;
    end else if (live[5]) begin
      a_next[2] = q_next;
      b_next[2] = carry4_invr_j;
    end else begin
      b_next[2] = carry4_invr_k;
    end

    // T_j, T_k, then -B c for G_j and G_k
    a_load[3] = live[5] | live[7] | live[8];
    b_load[3] = live[5] | live[6] | live[7];
    if (live[5]) begin
      a_next[3] = p_next;
      b_next[3] = aj_val;
    end else if (live[6]) begin
      b_next[3] = ak_val;
    end else begin
      a_next[3]      = b_product_next;
      b_next[3]      = ~c_val;
      b_increment[3] = 1'b1;
    end

    // B or G times -u by axis for the forces
    a_load[4] = live[8] | live[9] | live[10] | live[11];
    b_load[4] = a_load[4];
    a_load[6] = a_load[4];
    b_load[6] = live[8] | live[9] | live[11];
    if (live[8]) begin
      a_next[4] = bj_val;
      b_next[4] = ~carry8_u_k[0];
      a_next[6] = bj_val;
      b_next[6] = ~carry8_u_k[2];
    end else if (live[9]) begin
      a_next[4] = g_next;
      b_next[4] = ~carry8_u_j[0];
      a_next[6] = g_next;
      b_next[6] = ~carry8_u_j[2];
    end else if (live[10]) begin
      a_next[4] = bj_val;
      b_next[4] = ~carry8_u_k[1];
      a_next[6] = bk_val;
    end else begin
      a_next[4] = gj_val;
      b_next[4] = ~carry8_u_j[1];
      a_next[6] = gk_val;
      b_next[6] = ~carry8_u_k[2];
    end

    a_load[5] = live[9] | live[10] | live[11] | live[12];
    b_load[5] = a_load[5];
    if (live[9]) begin
      a_next[5] = bk_val;
      b_next[5] = ~carry8_u_j[0];
    end else if (live[10]) begin
      a_next[5] = g_next;
      b_next[5] = ~carry8_u_k[0];
    end else if (live[11]) begin
      a_next[5] = bk_val;
      b_next[5] = ~carry8_u_j[1];
    end else begin
      a_next[5] = gk_val;
      b_next[5] = ~carry12_uy_k;
    end

    for (int m = 4; m < MULTIPLIERS; m++) begin
      b_increment[m] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MULTIPLIERS; m++) begin
      if (a_load[m]) begin
        a_held[m] <= a_next[m];
      end
    end
  end

  assign force_cycle[4] = live[10] | live[12];
  assign force_cycle[5] = live[11] | live[13];
  assign force_cycle[6] = live[10] | live[12];

  // ADDENDS
  always_comb begin
    dot_addend[0] = (live[1] | live[2]) ? dot_sum : '0;
    dot_addend[1] = (live[1] | live[2]) ? dot_carry : '0;
    dot_addend[2] = live[2] ? THIRD_ROW : '0;

    for (int m = 1; m < MULTIPLIERS; m++) begin
      addend0[m] = '0;
      addend1[m] = '0;
      addend2[m] = '0;
    end
    if (live[8]) begin
      addend0[3] = {{2{tj_val[17]}}, tj_val, 16'hffff};
    end
    if (live[9]) begin
      addend0[3] = {{2{tk_val[17]}}, tk_val, 16'hffff};
    end
    for (int m = 4; m < MULTIPLIERS; m++) begin
      addend0[m] = force_cycle[m] ? mul_sum[m] : FORCE_ROUNDING;
      addend1[m] = force_cycle[m] ? mul_carry[m] : '0;
    end
  end

  // MULTIPLIERS
  fc_mul18 #(
    .WIDTH (37)
  ) u_mul_dot (
    .clk         (clk),
    .b_load      (b_load[0]),
    .b_next      (b_next[0]),
    .b_increment (b_increment[0]),
    .a           (a_held[0]),
    .addend0     (dot_addend[0]),
    .addend1     (dot_addend[1]),
    .addend2     (dot_addend[2]),
    .sum         (dot_sum),
    .carry       (dot_carry)
  );

  for (genvar m = 1; m < MULTIPLIERS; m++) begin : g_mul
    fc_mul18 u_mul (
      .clk         (clk),
      .b_load      (b_load[m]),
      .b_next      (b_next[m]),
      .b_increment (b_increment[m]),
      .a           (a_held[m]),
      .addend0     (addend0[m]),
      .addend1     (addend1[m]),
      .addend2     (addend2[m]),
      .sum         (mul_sum[m]),
      .carry       (mul_carry[m])
    );
  end

  // FINAL SUMS
  logic signed [36:0] dot_total;
  logic signed [35:0] total [1:MULTIPLIERS-1];

  assign dot_total = dot_sum + dot_carry;

  for (genvar m = 1; m < MULTIPLIERS; m++) begin : g_total
    assign total[m] = mul_sum[m] + mul_carry[m];
  end

  // COS THETA AND S
  // The third was added in the tree, so s is the clamped sum and c is
  // found from it a cycle later.
  always_comb begin
    if (dot_total >>> 16 > 37'sd131071) begin
      s_next = 18'sd131071;
    end else if (dot_total >>> 16 < 37'(S_FLOOR)) begin
      s_next = S_FLOOR;
    end else begin
      s_next = 18'(dot_total >>> 16);
    end
  end

  always_ff @(posedge clk) begin
    if (live[3]) begin
      dot_high <= 22'(dot_total >>> 16);
    end
    if (live[5]) begin
      c_val <= sat18(40'(dot_high) - 40'(ONE_THIRD));
    end
  end

  // PRODUCTS
  assign p_next         = sat18(40'(total[1] >>> 16));
  assign q_next         = sat18(40'(total[2] >>> 15));
  assign b_product_next = sat18(40'(total[2] >>> 16));
  assign g_next         = sat18(40'(total[3] >>> 16));

  always_ff @(posedge clk) begin
    if (live[2]) begin
      e_val <= sat18(40'(total[1] >>> 14));
    end
    if (live[3]) begin
      ak_val <= sat18(40'(total[1] >>> 14));
    end
    if (live[4]) begin
      aj_val <= sat18(40'(dot_total >>> 14));
    end
    if (live[7]) begin
      bj_val <= b_product_next;
      tj_val <= sat18(40'(total[3] >>> 16));
    end
    if (live[8]) begin
      bk_val <= b_product_next;
      tk_val <= sat18(40'(total[3] >>> 16));
    end
    if (live[9]) begin
      gj_val <= g_next;
    end
    if (live[10]) begin
      gk_val <= g_next;
    end
  end

  // FORCES ON J AND K
  logic signed [FORCE_BITS-1:0] force_j [3];
  logic signed [FORCE_BITS-1:0] force_k [3];

  always_ff @(posedge clk) begin
    if (live[11]) begin
      force_j[0] <= total[4][35:10];
      force_j[2] <= total[6][35:10];
    end
    if (live[12]) begin
      force_k[0] <= total[5][35:10];
    end
    if (live[13]) begin
      force_j[1] <= total[4][35:10];
      force_k[2] <= total[6][35:10];
    end
    if (live[14]) begin
      force_k[1] <= total[5][35:10];
    end
  end

  // FORCE ON THE CENTER
  logic signed [CENTER_BITS-1:0] center_axis [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      center_valid <= 1'b0;
    end else begin
      center_valid <= live[15];
    end
  end

  always_ff @(posedge clk) begin
    if (live[13]) begin
      center_axis[0] <= ~CENTER_BITS'(force_j[0]) + ~CENTER_BITS'(force_k[0]) + CENTER_BITS'(2);
    end
    if (live[14]) begin
      center_axis[2] <= ~CENTER_BITS'(force_j[2]) + ~CENTER_BITS'(force_k[2]) + CENTER_BITS'(2);
    end
    if (live[15]) begin
      center_axis[1] <= ~CENTER_BITS'(force_j[1]) + ~CENTER_BITS'(force_k[1]) + CENTER_BITS'(2);
      center_seq     <= carry12_seq;
    end
  end

  assign center_force.fx = 32'(center_axis[0]);
  assign center_force.fy = 32'(center_axis[1]);
  assign center_force.fz = 32'(center_axis[2]);

  // OUTPUT BUFFER
  // The head entry sits in its own register in front of the others, so the
  // scatter sees a register and its late ready only enables loads.
  logic                  update_push;
  logic [ENTRY_BITS-1:0] push_entry;
  logic [ENTRY_BITS-1:0] head_entry;
  logic                  head_open;
  logic                  store_push;
  logic                  store_pop;
  logic                  stored_valid;
  logic [ENTRY_BITS-1:0] stored_entry;
  logic                  store_full;

  assign update_push = live[14] | live[15];

  always_comb begin
    if (live[15]) begin
      push_entry = {carry12_slot_k, force_k[2], force_k[1], force_k[0]};
    end else begin
      push_entry = {carry12_slot_j, force_j[2], force_j[1], force_j[0]};
    end
  end

  assign update_pop = update_valid & update_ready;
  assign head_open  = ~update_valid | update_ready;
  assign store_pop  = head_open & stored_valid;
  assign store_push = update_push & (stored_valid | ~head_open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else if (head_open) begin
      update_valid <= stored_valid | update_push;
    end
  end

  always_ff @(posedge clk) begin
    if (head_open) begin
      head_entry <= stored_valid ? stored_entry : push_entry;
    end
  end

  fc_update_fifo #(
    .DEPTH (BUFFER_DEPTH - 1),
    .WIDTH (ENTRY_BITS)
  ) u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (store_push),
    .push_update (push_entry),
    .pop         (store_pop),
    .head        (stored_entry),
    .not_empty   (stored_valid),
    .full        (store_full)
  );

  assign update.slot     = head_entry[ENTRY_BITS-1 -: 9];
  assign update.value.fz = 32'($signed(head_entry[3*FORCE_BITS-1:2*FORCE_BITS]));
  assign update.value.fy = 32'($signed(head_entry[2*FORCE_BITS-1:FORCE_BITS]));
  assign update.value.fx = 32'($signed(head_entry[FORCE_BITS-1:0]));

  assign busy = (|live) | update_valid;

endmodule
