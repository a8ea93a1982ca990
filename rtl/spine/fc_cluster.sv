// Force cluster: four tiles around the spine with links, APB and step control.
module fc_cluster
  import fc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // INBOUND LINK
  input  logic [255:0]              rx_flit,
  input  logic                      rx_head,
  input  logic                      rx_valid,
  output logic                      rx_credit,

  // OUTBOUND LINK
  output logic [255:0]              tx_flit,
  output logic                      tx_head,
  output logic                      tx_valid,
  input  logic                      tx_credit,

  // STEP HANDSHAKE
  input  logic                      step_start,
  output logic                      step_done,

  // APB
  input  logic                      pclk,
  input  logic                      presetn,
  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [11:0]               apb_paddr,
  input  logic [31:0]               apb_pwdata,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,

  // SCAN
  input  logic                      scan_en,
  input  logic [CLUSTER_CHAINS-1:0] scan_in,
  output logic [CLUSTER_CHAINS-1:0] scan_out
);

endmodule
