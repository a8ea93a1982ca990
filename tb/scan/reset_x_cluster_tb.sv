// Resets the cluster from an unknown state and checks that no control output stays unknown.
`timescale 1ns / 1ps

module reset_x_cluster_tb;

  localparam int RESET_PCLKS = 6;                   // both resets low, as the top testbench holds them
  localparam int AFTER_PCLKS = 64;                  // pclk cycles watched after the release

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic watching = 1'b0;

  always #0.357 clk = ~clk;
  initial begin
    #3.217;
    forever #5 pclk = ~pclk;
  end

  wire         rx_credit;
  wire [255:0] tx_flit;
  wire         tx_head;
  wire         tx_valid;
  wire         step_done;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  fc_cluster dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rx_flit     ('0),
    .rx_head     (1'b0),
    .rx_valid    (1'b0),
    .rx_credit   (rx_credit),
    .tx_flit     (tx_flit),
    .tx_head     (tx_head),
    .tx_valid    (tx_valid),
    .tx_credit   (1'b0),
    .step_start  (1'b0),
    .step_done   (step_done),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    ()
  );

  // CHECKS
  int clk_samples = 0;
  int pclk_samples = 0;
  int unknown = 0;

  always @(posedge clk) begin
    if (watching) begin
      clk_samples++;
      if ($isunknown({rx_credit, tx_valid, tx_head, step_done})) begin
        if (unknown < 5)
          $display("reset: %t rx_credit %b tx_valid %b tx_head %b step_done %b",
                   $realtime, rx_credit, tx_valid, tx_head, step_done);
        unknown++;
      end
    end
  end

  always @(posedge pclk) begin
    if (watching) begin
      pclk_samples++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        if (unknown < 5)
          $display("reset: %t apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
        unknown++;
      end
    end
  end

  // SEQUENCE
  initial begin
    repeat (RESET_PCLKS)
      @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    watching = 1'b1;
    repeat (AFTER_PCLKS)
      @(negedge pclk);
    $display("RESET X level cluster clk_samples %0d pclk_samples %0d unknown %0d", clk_samples, pclk_samples, unknown);
    if (unknown)
      $error("control outputs unknown after reset");
    $finish;
  end

endmodule
