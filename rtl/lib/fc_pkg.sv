// Shared sizes, codes and record types of the force cluster.
package fc_pkg;

  // SIZES
  localparam int TILES          = 4;
  localparam int TILE_CHAINS    = 12;              // scan chains in one tile, about 1,700 flops each
  localparam int SPINE_CHAINS   = 6;               // spine chains, the last on pclk
  localparam int CLUSTER_CHAINS = TILES * TILE_CHAINS + SPINE_CHAINS;
  localparam int STAGE_DEPTH    = 12;              // staging entries per bank
  localparam int RX_DEPTH       = 8;               // inbound buffer, router credits

  // INBOUND PACKET TYPES AND TILE WRITE KINDS
  localparam logic [3:0] PKT_POS   = 4'd1;
  localparam logic [3:0] PKT_LIST  = 4'd2;
  localparam logic [3:0] PKT_TABLE = 4'd3;
  localparam logic [3:0] PKT_COUNT = 4'd4;
  localparam logic [3:0] PKT_FORCE = 4'd5;

  localparam logic [2:0] WR_POS    = 3'd1;
  localparam logic [2:0] WR_LIST   = 3'd2;
  localparam logic [2:0] WR_TABLE  = 3'd3;
  localparam logic [2:0] WR_COUNT  = 3'd4;
  localparam logic [2:0] WR_ADD    = 3'd5;

  // ARITHMETIC CONSTANTS
  localparam logic signed [17:0] ONE_THIRD = 18'sd21845;   // 1/3 at 2^-16

  // RECORD TYPES
  typedef struct packed {
    logic [31:0] fz;
    logic [31:0] fy;
    logic [31:0] fx;
  } force_t;

  typedef struct packed {
    logic [8:0] slot;
    force_t     value;        // "force" is a reserved word
  } update_t;

  typedef struct packed {
    logic [8:0]         slot;
    logic signed [17:0] ux;
    logic signed [17:0] uy;
    logic signed [17:0] uz;
    logic signed [17:0] invr;
    logic signed [17:0] e;
    logic signed [17:0] de;
  } operand_t;

  typedef struct packed {
    logic [1:0] seq;
    operand_t   j;
    operand_t   k;
  } triplet_t;

endpackage
