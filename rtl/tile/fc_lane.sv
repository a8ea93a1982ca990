// Triplet lane: three-body forces on i, j and k, one triplet every four cycles.
module fc_lane
  import fc_pkg::*;
#(
  parameter int BUFFER_DEPTH = 16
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
  // live[n] is set. Every shared multiplier and value register is used for
  // at most four consecutive cycles of a triplet, so triplets four or more
  // cycles apart never collide and the pipeline has no stall.
  localparam int LAST_CYCLE = 25;
  localparam logic signed [17:0] S_FLOOR = -18'sd109227;        // sat18(-131072 + 1/3)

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
  logic [CREDIT_BITS-1:0] credits_next;
  logic                   update_pop;

  assign update_pop   = update_valid & update_ready;
  assign credits_next = credits - (accept ? CREDIT_BITS'(2) : '0) + CREDIT_BITS'(update_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits    <= CREDIT_BITS'(BUFFER_DEPTH);
      lane_ready <= 1'b0;
    end else begin
      credits    <= credits_next;
      lane_ready <= ~accept & ~live[0] & ~live[1] & (credits_next >= CREDIT_BITS'(2));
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
  logic signed [17:0] carry8_invr_j;
  logic signed [17:0] carry8_invr_k;
  logic signed [17:0] carry4_u_j [3];
  logic signed [17:0] carry4_u_k [3];
  logic signed [17:0] carry8_u_j [3];
  logic signed [17:0] carry8_u_k [3];
  logic signed [17:0] carry12_u_j [3];
  logic signed [17:0] carry12_u_k [3];
  logic signed [17:0] carry16_u_j [3];
  logic signed [17:0] carry16_u_k [3];
  logic signed [17:0] carry20_u_j [3];
  logic signed [17:0] carry20_u_k [3];
  logic [8:0] carry4_slot_j;
  logic [8:0] carry4_slot_k;
  logic [8:0] carry8_slot_j;
  logic [8:0] carry8_slot_k;
  logic [8:0] carry12_slot_j;
  logic [8:0] carry12_slot_k;
  logic [8:0] carry16_slot_j;
  logic [8:0] carry16_slot_k;
  logic [8:0] carry20_slot_j;
  logic [8:0] carry20_slot_k;
  logic [8:0] carry24_slot_j;
  logic [8:0] carry24_slot_k;
  logic [1:0] carry4_seq;
  logic [1:0] carry8_seq;
  logic [1:0] carry12_seq;
  logic [1:0] carry16_seq;
  logic [1:0] carry20_seq;
  logic [1:0] carry24_seq;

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
      carry8_invr_j <= carry4_invr_j;
      carry8_invr_k <= carry4_invr_k;
      carry8_u_j    <= carry4_u_j;
      carry8_u_k    <= carry4_u_k;
      carry8_slot_j <= carry4_slot_j;
      carry8_slot_k <= carry4_slot_k;
      carry8_seq    <= carry4_seq;
    end
    if (live[11]) begin
      carry12_u_j    <= carry8_u_j;
      carry12_u_k    <= carry8_u_k;
      carry12_slot_j <= carry8_slot_j;
      carry12_slot_k <= carry8_slot_k;
      carry12_seq    <= carry8_seq;
    end
    if (live[15]) begin
      carry16_u_j    <= carry12_u_j;
      carry16_u_k    <= carry12_u_k;
      carry16_slot_j <= carry12_slot_j;
      carry16_slot_k <= carry12_slot_k;
      carry16_seq    <= carry12_seq;
    end
    if (live[19]) begin
      carry20_u_j    <= carry16_u_j;
      carry20_u_k    <= carry16_u_k;
      carry20_slot_j <= carry16_slot_j;
      carry20_slot_k <= carry16_slot_k;
      carry20_seq    <= carry16_seq;
    end
    if (live[23]) begin
      carry24_slot_j <= carry20_slot_j;
      carry24_slot_k <= carry20_slot_k;
      carry24_seq    <= carry20_seq;
    end
  end

  // MULTIPLIER OPERANDS
  // Issue cycles: m0 0-3, m1 0 and 3, m2 6-7, m3 10-13, m4 14-17,
  // m5 15-18, m6 18-20, m7 19-21. A product is read three cycles after its
  // issue, and the value made from it four cycles after.
  logic signed [17:0] mul_a [8];
  logic signed [17:0] mul_b [8];
  logic signed [35:0] product [8];

  logic signed [17:0] c_val;
  logic signed [17:0] s_val;
  logic signed [17:0] e_val;
  logic signed [17:0] aj_val;
  logic signed [17:0] ak_val;
  logic signed [17:0] aj_late;
  logic signed [17:0] ak_late;
  logic signed [17:0] p_val;
  logic signed [17:0] q_val;
  logic signed [17:0] c_mid;
  logic signed [17:0] c_late;
  logic signed [17:0] bj_val;
  logic signed [17:0] bk_val;
  logic signed [17:0] tj_val;
  logic signed [17:0] tk_val;
  logic signed [17:0] gj_val;
  logic signed [17:0] gk_val;

  always_comb begin
    // cos theta terms, E and A_j
    if (live[1]) begin
      mul_a[0] = operands.j.uz;
      mul_b[0] = operands.k.uz;
    end else if (live[2]) begin
      mul_a[0] = operands.j.e;
      mul_b[0] = operands.k.e;
    end else if (live[3]) begin
      mul_a[0] = operands.j.de;
      mul_b[0] = operands.k.e;
    end else begin
      mul_a[0] = operands.j.ux;
      mul_b[0] = operands.k.ux;
    end

    // cos theta term and A_k
    if (live[3]) begin
      mul_a[1] = operands.k.de;
      mul_b[1] = operands.j.e;
    end else begin
      mul_a[1] = operands.j.uy;
      mul_b[1] = operands.k.uy;
    end

    // Q, then P
    mul_a[2] = s_val;
    if (live[7]) begin
      mul_b[2] = s_val;
    end else begin
      mul_b[2] = e_val;
    end

    // B_j, B_k, T_j, T_k
    if (live[11]) begin
      mul_a[3] = q_val;
      mul_b[3] = carry8_invr_k;
    end else if (live[12]) begin
      mul_a[3] = aj_late;
      mul_b[3] = p_val;
    end else if (live[13]) begin
      mul_a[3] = ak_late;
      mul_b[3] = p_val;
    end else begin
      mul_a[3] = q_val;
      mul_b[3] = carry8_invr_j;
    end

    // B_j times c, then B_j times u_k
    mul_a[4] = bj_val;
    if (live[15]) begin
      mul_b[4] = carry12_u_k[0];
    end else if (live[16]) begin
      mul_b[4] = carry16_u_k[1];
    end else if (live[17]) begin
      mul_b[4] = carry16_u_k[2];
    end else begin
      mul_b[4] = c_late;
    end

    // B_k times c, then B_k times u_j
    mul_a[5] = bk_val;
    if (live[16]) begin
      mul_b[5] = carry16_u_j[0];
    end else if (live[17]) begin
      mul_b[5] = carry16_u_j[1];
    end else if (live[18]) begin
      mul_b[5] = carry16_u_j[2];
    end else begin
      mul_b[5] = c_late;
    end

    // G_j times u_j
    mul_a[6] = gj_val;
    if (live[19]) begin
      mul_b[6] = carry16_u_j[1];
    end else if (live[20]) begin
      mul_b[6] = carry20_u_j[2];
    end else begin
      mul_b[6] = carry16_u_j[0];
    end

    // G_k times u_k
    mul_a[7] = gk_val;
    if (live[20]) begin
      mul_b[7] = carry20_u_k[1];
    end else if (live[21]) begin
      mul_b[7] = carry20_u_k[2];
    end else begin
      mul_b[7] = carry16_u_k[0];
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_mul
    fc_mul18 u_mul (
      .clk     (clk),
      .a       (mul_a[m]),
      .b       (mul_b[m]),
      .product (product[m])
    );
  end

  // COS THETA
  logic signed [36:0] dot_pair;
  logic signed [37:0] dot_sum;
  logic signed [21:0] dot_scaled;

  always_ff @(posedge clk) begin
    if (live[3]) begin
      dot_pair <= 37'(product[0]) + 37'(product[1]);
    end
    if (live[4]) begin
      dot_sum <= 38'(dot_pair) + 38'(product[0]);
    end
  end

  assign dot_scaled = 22'(dot_sum >>> 16);

  // s is clamped from the unsaturated c so that both come out of one stage.
  always_ff @(posedge clk) begin
    if (live[5]) begin
      c_val <= sat18(40'(dot_scaled));
      s_val <= (dot_scaled < -22'sd131072) ? S_FLOOR : sat18(40'(dot_scaled) + 40'(ONE_THIRD));
    end
  end

  // CUTOFF PRODUCTS
  always_ff @(posedge clk) begin
    if (live[5]) begin
      e_val <= sat18(40'(product[0] >>> 14));
    end
    if (live[6]) begin
      aj_val <= sat18(40'(product[0] >>> 14));
      ak_val <= sat18(40'(product[1] >>> 14));
    end
    if (live[10]) begin
      aj_late <= aj_val;
      ak_late <= ak_val;
    end
  end

  // Q AND PENALTY
  always_ff @(posedge clk) begin
    if (live[9]) begin
      q_val <= sat18(40'(product[2] >>> 15));
      c_mid <= c_val;
    end
    if (live[10]) begin
      p_val <= sat18(40'(product[2] >>> 16));
    end
  end

  // B AND T
  always_ff @(posedge clk) begin
    if (live[13]) begin
      bj_val <= sat18(40'(product[3] >>> 16));
      c_late <= c_mid;
    end
    if (live[14]) begin
      bk_val <= sat18(40'(product[3] >>> 16));
    end
    if (live[15]) begin
      tj_val <= sat18(40'(product[3] >>> 16));
    end
    if (live[16]) begin
      tk_val <= sat18(40'(product[3] >>> 16));
    end
  end

  // G
  always_ff @(posedge clk) begin
    if (live[17]) begin
      gj_val <= sat18(40'(tj_val) - 40'(product[4] >>> 16));
    end
    if (live[18]) begin
      gk_val <= sat18(40'(tk_val) - 40'(product[5] >>> 16));
    end
  end

  // FORCES ON J AND K
  // B times u comes out three cycles ahead of G times u for the same axis,
  // so it waits in a delay line.
  logic signed [35:0] bu_j_delay [3];
  logic signed [35:0] bu_k_delay [3];

  always_ff @(posedge clk) begin
    bu_j_delay <= '{product[4], bu_j_delay[0], bu_j_delay[1]};
    bu_k_delay <= '{product[5], bu_k_delay[0], bu_k_delay[1]};
  end

  // -((a + b) >>> 10) is taken as (~a + ~b + 1025) >>> 10, one carry chain.
  logic signed [37:0] fj_sum;
  logic signed [37:0] fk_sum;
  logic [31:0]        fj_axis;
  logic [31:0]        fk_axis;

  assign fj_sum  = 38'(~product[6]) + 38'(~bu_j_delay[2]) + 38'sd1025;
  assign fk_sum  = 38'(~product[7]) + 38'(~bu_k_delay[2]) + 38'sd1025;
  assign fj_axis = 32'(fj_sum >>> 10);
  assign fk_axis = 32'(fk_sum >>> 10);

  force_t force_j;
  force_t force_k;

  always_ff @(posedge clk) begin
    if (live[21]) begin
      force_j.fx <= fj_axis;
    end
    if (live[22]) begin
      force_j.fy <= fj_axis;
      force_k.fx <= fk_axis;
    end
    if (live[23]) begin
      force_j.fz <= fj_axis;
      force_k.fy <= fk_axis;
    end
    if (live[24]) begin
      force_k.fz <= fk_axis;
    end
  end

  // FORCE ON THE CENTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      center_valid <= 1'b0;
    end else begin
      center_valid <= live[25];
    end
  end

  always_ff @(posedge clk) begin
    if (live[25]) begin
      center_seq      <= carry24_seq;
      center_force.fx <= ~force_j.fx + ~force_k.fx + 32'd2;
      center_force.fy <= ~force_j.fy + ~force_k.fy + 32'd2;
      center_force.fz <= ~force_j.fz + ~force_k.fz + 32'd2;
    end
  end

  // OUTPUT BUFFER
  logic    update_push;
  update_t push_update;
  logic    buffer_full;

  assign update_push = live[24] | live[25];

  always_comb begin
    if (live[25]) begin
      push_update = {carry24_slot_k, force_k};
    end else begin
      push_update = {carry24_slot_j, force_j};
    end
  end

  fc_update_fifo #(
    .DEPTH (BUFFER_DEPTH)
  ) u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (update_push),
    .push_update (push_update),
    .pop         (update_pop),
    .head        (update),
    .not_empty   (update_valid),
    .full        (buffer_full)
  );

  // A push never meets a full buffer, because every push was reserved at issue.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(update_push && buffer_full && !update_pop))
        else $error("lane output buffer overflow");
    end
  end

  assign busy = (|live) | update_valid;

endmodule
