// Pair unit: table interpolation, unit vector and two-body force, one neighbor a cycle.
module fc_pair
  import fc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,

  // NEIGHBOR FIFO HEAD
  input  logic              fifo_empty,
  input  logic              head_marker,
  input  logic [8:0]        head_slot,
  input  logic [2:0][16:0]  head_dt,       // kept neighbors need 17 bits
  input  logic [21:0]       head_r2,       // kept count in [3:0] of a marker
  output logic              fifo_pop,

  // CENTER ALLOCATION
  output logic [1:0]        center_seq,    // ring index of the center at the head
  input  logic              center_grant,  // its force register and staging bank are free
  output logic              center_open,

  // TABLE MACROS
  output logic              table_read,
  output logic [7:0]        table_bin,
  input  logic [127:0]      table0_rdata,
  input  logic [127:0]      table1_rdata,

  // STAGING WRITE
  output logic              stage_write,
  output logic              stage_bank,
  output logic [3:0]        stage_index,
  output operand_t          stage_entry,

  // TWO-BODY FORCE ON THE CENTER
  output logic              force_valid,
  output logic [1:0]        force_seq,
  output force_t            force_pair,

  // END MARKER
  output logic              marker_valid,
  output logic [1:0]        marker_seq,
  output logic [8:0]        marker_slot,
  output logic [3:0]        marker_count
);

  localparam int DEPTH = 7;      // pop to the last register

  function automatic logic [17:0] saturate18(input logic signed [31:0] value);
    if (value > 32'sd131071)
      return 18'h1ffff;
    else if (value < -32'sd131072)
      return 18'h20000;
    else
      return value[17:0];
  endfunction

  // CENTER ORDER AND POP
  logic       center_taking;    // some of the head center's entries are taken
  logic [1:0] seq;
  logic [3:0] index;

  assign fifo_pop    = ~fifo_empty & (center_taking | center_grant);
  assign center_open = fifo_pop & ~center_taking;
  assign center_seq  = seq;
  assign table_read  = fifo_pop & ~head_marker;
  assign table_bin   = head_r2[21:14];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      center_taking <= 1'b0;
      seq           <= '0;
      index         <= '0;
    end else if (fifo_pop) begin
      if (head_marker) begin
        center_taking <= 1'b0;
        seq           <= seq + 2'd1;
        index         <= '0;
      end else begin
        center_taking <= 1'b1;
        index         <= index + 4'd1;
      end
    end
  end

  // ENTRY TAGS THROUGH THE PIPELINE
  // Each field is carried only to the last stage that reads it.
  typedef struct packed {
    logic            marker;
    logic [1:0]      seq;
    logic [3:0]      index;      // staging entry, or kept count of a marker
    logic [8:0]      slot;
  } pair_tag_t;

  logic [DEPTH:1]             valid;
  pair_tag_t [DEPTH:1]        tag;
  logic [6:1][2:0][16:0]      dt;
  logic [2:1][13:0]           fraction;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[DEPTH-1:1], fifo_pop};
  end

  always_ff @(posedge clk) begin
    tag[1].marker <= head_marker;
    tag[1].seq    <= seq;
    tag[1].index  <= head_marker ? head_r2[3:0] : index;
    tag[1].slot   <= head_slot;
    tag[DEPTH:2]  <= tag[DEPTH-1:1];
    dt            <= {dt[5:1], head_dt};
    fraction      <= {fraction[1], head_r2[13:0]};
  end

  // TABLE WORDS
  // Stage 1 holds the bin in the macro address register, so the words arrive at stage 3.
  logic [127:0] table0_word;
  logic [127:0] table1_word;

  always_ff @(posedge clk) begin
    table0_word <= table0_rdata;
    table1_word <= table1_rdata;
  end

  // INTERPOLATION, STAGES 4 AND 5
  logic [31:0] inverse_r;
  logic [31:0] cutoff_term;
  logic [31:0] cutoff_slope;
  logic [31:0] pair_force_over_r;

  fc_interp u_interp_invr (
    .clk      (clk),
    .value    (table0_word[31:0]),
    .slope    (table0_word[63:32]),
    .fraction (fraction[2]),
    .result   (inverse_r)
  );

  fc_interp u_interp_cut (
    .clk      (clk),
    .value    (table0_word[95:64]),
    .slope    (table0_word[127:96]),
    .fraction (fraction[2]),
    .result   (cutoff_term)
  );

  fc_interp u_interp_dcut (
    .clk      (clk),
    .value    (table1_word[31:0]),
    .slope    (table1_word[63:32]),
    .fraction (fraction[2]),
    .result   (cutoff_slope)
  );

  fc_interp u_interp_fpair (
    .clk      (clk),
    .value    (table1_word[95:64]),
    .slope    (table1_word[127:96]),
    .fraction (fraction[2]),
    .result   (pair_force_over_r)
  );

  // STAGE 6: OPERAND WIDTHS AND TWO-BODY PARTIAL PRODUCTS
  // The 32 x 17 force product is split on dt into a signed 2-bit chunk and three unsigned 5-bit chunks.
  // Only the low 46 bits of each product reach the result, so the chunks are kept at that width.
  logic [2:0][17:0]        invr18_axis;   // one copy an axis
  logic [17:0]             e18;
  logic [17:0]             de18;
  logic [2:0][30:0]        force_16_15;
  logic [2:0][35:0]        force_14_10;
  logic [2:0][36:0]        force_9_5;
  logic [2:0][36:0]        force_4_0;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++)
      invr18_axis[a] <= saturate18($signed(inverse_r) >>> 4);
    e18    <= saturate18($signed(cutoff_term) >>> 6);
    de18   <= saturate18($signed(cutoff_slope) >>> 6);
    for (int a = 0; a < 3; a++) begin
      force_16_15[a] <= $signed(pair_force_over_r) * $signed(dt[5][a][16:15]);
      force_14_10[a] <= $signed(pair_force_over_r) * $signed({1'b0, dt[5][a][14:10]});
      force_9_5[a]   <= $signed(pair_force_over_r) * $signed({1'b0, dt[5][a][9:5]});
      force_4_0[a]   <= $signed(pair_force_over_r) * $signed({1'b0, dt[5][a][4:0]});
    end
  end

  // STAGE 7: UNIT VECTOR PARTIAL PRODUCTS AND TWO-BODY FORCE
  // The 17 x 18 unit vector product is split on invr18 into a signed and two unsigned 6-bit chunks.
  // Each axis multiplies by its own copy of invr18, which keeps the fanout of the chunk encoding
  // inside one multiplier; synthesis must keep the copies apart.
  logic [17:0]             invr18_held;
  logic [17:0]             e18_held;
  logic [17:0]             de18_held;
  logic [2:0][22:0]        unit_17_12;
  logic [2:0][23:0]        unit_11_6;
  logic [2:0][23:0]        unit_5_0;
  logic [2:0][31:0]        pair_force;

  always_ff @(posedge clk) begin
    invr18_held <= invr18_axis[0];
    e18_held    <= e18;
    de18_held   <= de18;
    for (int a = 0; a < 3; a++) begin
      logic [45:0] product;
      unit_17_12[a] <= $signed(dt[6][a]) * $signed(invr18_axis[a][17:12]);
      unit_11_6[a]  <= $signed(dt[6][a]) * $signed({1'b0, invr18_axis[a][11:6]});
      unit_5_0[a]   <= $signed(dt[6][a]) * $signed({1'b0, invr18_axis[a][5:0]});
      product        = {force_16_15[a], 15'b0}
                     + {force_14_10[a], 10'b0}
                     + {{4{force_9_5[a][36]}}, force_9_5[a], 5'b0}
                     + {{9{force_4_0[a][36]}}, force_4_0[a]};
      pair_force[a] <= product[45:14];
    end
  end

  // UNIT VECTOR
  logic [2:0][17:0] unit;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      logic [35:0] product;
      product = {unit_17_12[a][22], unit_17_12[a], 12'b0}
              + {{6{unit_11_6[a][23]}}, unit_11_6[a], 6'b0}
              + {{12{unit_5_0[a][23]}}, unit_5_0[a]};
      unit[a] = saturate18(32'($signed(product[35:14])));
    end
  end

  // RESULTS
  assign stage_write  = valid[DEPTH] & ~tag[DEPTH].marker;
  assign stage_bank   = tag[DEPTH].seq[0];
  assign stage_index  = tag[DEPTH].index;
  assign stage_entry  = '{slot: tag[DEPTH].slot,
                          ux:   unit[0],
                          uy:   unit[1],
                          uz:   unit[2],
                          invr: invr18_held,
                          e:    e18_held,
                          de:   de18_held};

  assign force_valid  = valid[DEPTH] & ~tag[DEPTH].marker;
  assign force_seq    = tag[DEPTH].seq;
  assign force_pair   = '{fz: pair_force[2], fy: pair_force[1], fx: pair_force[0]};

  assign marker_valid = valid[DEPTH] & tag[DEPTH].marker;
  assign marker_seq   = tag[DEPTH].seq;
  assign marker_slot  = tag[DEPTH].slot;
  assign marker_count = tag[DEPTH].index;

endmodule
