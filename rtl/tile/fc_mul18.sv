// Radix-4 Booth multiplier of two signed 18-bit values plus three addends, to a registered carry-save pair.
module fc_mul18 #(
  parameter int WIDTH = 36
) (
  input  logic               clk,

  // MULTIPLIER, CODED AS IT IS LOADED
  input  logic               b_load,
  input  logic signed [17:0] b_next,
  input  logic               b_increment,  // multiply by b + 1, so ~y gives -y

  // MULTIPLICAND AND ADDENDS OF THIS CYCLE
  input  logic signed [17:0] a,
  input  logic [WIDTH-1:0]   addend0,
  input  logic [WIDTH-1:0]   addend1,
  input  logic [WIDTH-1:0]   addend2,

  output logic [WIDTH-1:0]   sum,
  output logic [WIDTH-1:0]   carry
);

  // BOOTH DIGITS
  // The multiplier register holds its digits already coded, which takes
  // the coding out of the path from the register to the tree.
  logic [18:0] b_shifted;
  logic [8:0]  one;
  logic [8:0]  two;
  logic [8:0]  negative;
  logic [18:0] digit_row [9];

  assign b_shifted = {b_next, b_increment};

  for (genvar i = 0; i < 9; i++) begin : g_digit
    logic [2:0]  group;
    logic [18:0] magnitude;

    assign group = b_shifted[2*i+2:2*i];

    always_ff @(posedge clk) begin
      if (b_load) begin
        one[i]      <= group[0] ^ group[1];
        two[i]      <= (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
        negative[i] <= group[2];
      end
    end

    assign magnitude    = one[i] ? {a[17], a} : (two[i] ? {a, 1'b0} : 19'd0);
    assign digit_row[i] = magnitude ^ {19{negative[i]}};
  end

  // PARTIAL PRODUCT ROWS
  // The sign extension of every row is folded into constant ones: row 0
  // carries {~s, s, s} above its 18 low bits and the others {1, ~s}. Each
  // negative digit's +1 sits in a free low bit of the next row, the last
  // one in a row of its own.
  logic [WIDTH-1:0] row [13];

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      row[i] = '0;
    end
    for (int i = 0; i < 9; i++) begin
      row[i][2*i +: 18] = digit_row[i][17:0];
    end
    row[0][18] = digit_row[0][18];
    row[0][19] = digit_row[0][18];
    row[0][20] = ~digit_row[0][18];
    for (int bit_index = 36; bit_index < WIDTH; bit_index++) begin
      row[0][bit_index] = 1'b1;
    end
    for (int i = 1; i < 9; i++) begin
      row[i][2*i+18] = ~digit_row[i][18];
      row[i][2*i+19] = 1'b1;
    end
    for (int i = 0; i < 8; i++) begin
      row[i+1][2*i] = negative[i];
    end
    row[9][16] = negative[8];
    row[10] = addend0;
    row[11] = addend1;
    row[12] = addend2;
  end

  // CARRY-SAVE TREE
  // Thirteen rows reduce to two in five levels of full adders. The kit's
  // full adder gives its sum and carry inverted, so the levels alternate
  // between inverted and true vectors and need no inverters between them:
  // rows 0 to 11 enter inverted, row 12 true, and only the vector that
  // skips level four is inverted on its way. An inverted carry vector
  // shifts in a one at bit 0.
  function automatic logic [WIDTH-1:0] adder_sum(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y,
                                                 input logic [WIDTH-1:0] z);
    return ~(x ^ y ^ z);
  endfunction

  function automatic logic [WIDTH-1:0] adder_carry(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y,
                                                   input logic [WIDTH-1:0] z, input logic fill);
    logic [WIDTH-1:0] majority;
    majority = ~((x & y) | (x & z) | (y & z));
    return {majority[WIDTH-2:0], fill};
  endfunction

  logic [WIDTH-1:0] row_inverted [12];
  logic [WIDTH-1:0] level1 [9];
  logic [WIDTH-1:0] level2_n [6];
  logic [WIDTH-1:0] level3 [4];
  logic [WIDTH-1:0] level4_n [3];
  logic [WIDTH-1:0] level5_sum;
  logic [WIDTH-1:0] level5_carry;

  for (genvar r = 0; r < 12; r++) begin : g_invert
    assign row_inverted[r] = ~row[r];
  end

  for (genvar g = 0; g < 4; g++) begin : g_level1
    assign level1[2*g]   = adder_sum(row_inverted[3*g], row_inverted[3*g+1], row_inverted[3*g+2]);
    assign level1[2*g+1] = adder_carry(row_inverted[3*g], row_inverted[3*g+1], row_inverted[3*g+2], 1'b0);
  end

  assign level1[8] = row[12];

  for (genvar g = 0; g < 3; g++) begin : g_level2
    assign level2_n[2*g]   = adder_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
    assign level2_n[2*g+1] = adder_carry(level1[3*g], level1[3*g+1], level1[3*g+2], 1'b1);
  end

  for (genvar g = 0; g < 2; g++) begin : g_level3
    assign level3[2*g]   = adder_sum(level2_n[3*g], level2_n[3*g+1], level2_n[3*g+2]);
    assign level3[2*g+1] = adder_carry(level2_n[3*g], level2_n[3*g+1], level2_n[3*g+2], 1'b0);
  end

  assign level4_n[0] = adder_sum(level3[0], level3[1], level3[2]);
  assign level4_n[1] = adder_carry(level3[0], level3[1], level3[2], 1'b1);
  assign level4_n[2] = ~level3[3];

  assign level5_sum   = adder_sum(level4_n[0], level4_n[1], level4_n[2]);
  assign level5_carry = adder_carry(level4_n[0], level4_n[1], level4_n[2], 1'b0);

  // CARRY-SAVE REGISTERS
  // The lowest carry bit is always zero, so it has no register.
  logic [WIDTH-1:1] carry_held;

  always_ff @(posedge clk) begin
    sum        <= level5_sum;
    carry_held <= level5_carry[WIDTH-1:1];
  end

  assign carry = {carry_held, 1'b0};

endmodule
