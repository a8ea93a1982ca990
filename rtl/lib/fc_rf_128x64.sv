// Two-port 128x64 register file behind the kit's macro.
module fc_rf_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data
);

  logic rd_func;
  logic wr_func;
  assign rd_func = rd_en & ~scan_en;
  assign wr_func = wr_en & ~scan_en;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (rd_func),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wen_in    (wr_func),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
