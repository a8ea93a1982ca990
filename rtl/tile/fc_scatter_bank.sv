// One accumulator bank of the force scatter: a read-modify-write every cycle.
module fc_scatter_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // SELECTED REQUEST
  input  logic         request_valid,
  input  logic         request_clear,      // store {tag, 0, 0, 0}, the tag in operand bits [31:0]
  input  logic         request_read,       // return the record after the add
  input  logic [6:0]   request_addr,
  input  logic [95:0]  request_operand,    // force to add, zero for a readout alone

  // READOUT
  output logic         read_valid,
  output logic [127:0] read_record,

  output logic         busy
);

  // Stage A reads the macros, B waits for them, C forms the new record and
  // D writes it. The read in A misses the writes of the three requests
  // ahead of it, since a read and a write of one address in one cycle
  // return the old word. The two oldest of them are taken from D or E as
  // the macro word is registered, in the one gate level the macro output
  // allows, and the newest from D in C. A readout is an add of zero and
  // writes its record back, so it returns the record from D.

  // STAGE A
  logic         a_valid;
  logic         a_read;
  logic         a_clear;
  logic [6:0]   a_addr;
  logic [95:0]  a_operand;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_read  <= 1'b0;
    end else begin
      a_valid <= request_valid;
      a_read  <= request_valid & request_read;
    end
  end

  always_ff @(posedge clk) begin
    a_clear   <= request_clear;
    a_addr    <= request_addr;
    a_operand <= request_operand;
  end

  // ACCUMULATOR MACROS
  logic         macro_read;
  logic [63:0]  low_read;
  logic [63:0]  high_read;
  logic         d_write;
  logic [6:0]   d_addr;
  logic [127:0] d_record;

  assign macro_read = a_valid & ~a_clear;

  fc_rf_128x64 u_low (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (macro_read),
    .rd_addr (a_addr),
    .rd_data (low_read),
    .wr_en   (d_write),
    .wr_addr (d_addr),
    .wr_data (d_record[63:0])
  );

  fc_rf_128x64 u_high (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (macro_read),
    .rd_addr (a_addr),
    .rd_data (high_read),
    .wr_en   (d_write),
    .wr_addr (d_addr),
    .wr_data (d_record[127:64])
  );

  // STAGE B
  logic         b_valid;
  logic         b_read;
  logic         b_clear;
  logic [6:0]   b_addr;
  logic [95:0]  b_operand;
  logic         c_valid;
  logic [6:0]   c_addr;
  logic [127:0] e_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_read  <= 1'b0;
    end else begin
      b_valid <= a_valid;
      b_read  <= a_read;
    end
  end

  always_ff @(posedge clk) begin
    b_clear   <= a_clear;
    b_addr    <= a_addr;
    b_operand <= a_operand;
  end

  // FORWARDING MATCHES
  // Each is compared one stage ahead of its use and registered one-hot.
  logic b_take_d;
  logic b_take_e;
  logic b_take_macro;
  logic c_from_d;

  always_ff @(posedge clk) begin
    b_take_d     <= c_valid & (c_addr == a_addr);
    b_take_e     <= d_write & (d_addr == a_addr) & ~(c_valid & (c_addr == a_addr));
    b_take_macro <= ~(c_valid & (c_addr == a_addr)) & ~(d_write & (d_addr == a_addr));
    c_from_d     <= c_valid & (c_addr == b_addr);
  end

  // STAGE C
  logic         c_read;
  logic         c_clear;
  logic [95:0]  c_operand;
  logic [127:0] c_stored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_read  <= 1'b0;
    end else begin
      c_valid <= b_valid;
      c_read  <= b_read;
    end
  end

  always_ff @(posedge clk) begin
    c_clear   <= b_clear;
    c_addr    <= b_addr;
    c_operand <= b_operand;
    c_stored  <= ({128{b_take_d}} & d_record)
               | ({128{b_take_e}} & e_record)
               | ({128{b_take_macro}} & {high_read, low_read});
  end

  logic [127:0] c_old;
  logic [127:0] c_new;

  assign c_old = c_from_d ? d_record : c_stored;

  always_comb begin
    if (c_clear) begin
      c_new = {c_operand[31:0], 96'b0};
    end else begin
      c_new[127:96] = c_old[127:96];
      c_new[95:64]  = c_old[95:64] + c_operand[95:64];
      c_new[63:32]  = c_old[63:32] + c_operand[63:32];
      c_new[31:0]   = c_old[31:0] + c_operand[31:0];
    end
  end

  // STAGE D
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_write    <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      d_write    <= c_valid;
      read_valid <= c_read;
    end
  end

  always_ff @(posedge clk) begin
    d_addr   <= c_addr;
    d_record <= c_new;
  end

  assign read_record = d_record;

  // LAST WRITE
  always_ff @(posedge clk) begin
    e_record <= d_record;
  end

  assign busy = a_valid | b_valid | c_valid | d_write;

endmodule
