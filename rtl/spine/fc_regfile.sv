// Register file in the clk domain, answering the APB side over a four-phase handshake.
module fc_regfile (
  input  logic        clk,
  input  logic        reset_n,

  // HANDSHAKE FROM THE APB SIDE
  input  logic        request,           // pclk domain
  input  logic [9:0]  request_addr,      // held while request is high
  input  logic        request_write,
  input  logic [30:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_data,     // held while acknowledge is high
  output logic        response_error,

  // STATUS SOURCES
  input  logic        hold,
  input  logic        framing_error,
  input  logic [3:0]  tile_overflow,
  input  logic [31:0] steps,
  input  logic [31:0] compute_cycles,
  input  logic [31:0] triplets,

  // CONFIGURATION
  output logic [5:0]  cluster_id,
  output logic [21:0] cutoff2,
  output logic [30:0] box_x,
  output logic [30:0] box_y,
  output logic [30:0] box_z
);

  localparam logic [31:0] BLOCK_ID = 32'h4E4A_4643;

  // WORD ADDRESSES
  localparam logic [9:0] ADDR_ID             = 10'h000;
  localparam logic [9:0] ADDR_CLUSTER_ID     = 10'h001;
  localparam logic [9:0] ADDR_CUTOFF2        = 10'h002;
  localparam logic [9:0] ADDR_BOX_X          = 10'h004;
  localparam logic [9:0] ADDR_BOX_Y          = 10'h005;
  localparam logic [9:0] ADDR_BOX_Z          = 10'h006;
  localparam logic [9:0] ADDR_STATUS         = 10'h008;
  localparam logic [9:0] ADDR_STEPS          = 10'h009;
  localparam logic [9:0] ADDR_COMPUTE_CYCLES = 10'h00A;
  localparam logic [9:0] ADDR_TRIPLETS       = 10'h00B;

  // REQUEST SYNCHRONIZER
  logic request_sync;

  fc_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // DECODE
  logic [3:0]  overflow;
  logic [7:0]  framing_count;
  logic [31:0] status;
  logic        perform;
  logic        mapped;
  logic        read_only;
  logic        config_reg;
  logic        refused;
  logic        write_ok;
  logic [31:0] read_data;

  assign status = {8'd0, framing_count, 7'd0, hold, 4'd0, overflow};

  always_comb begin
    mapped     = 1'b1;
    read_only  = 1'b0;
    config_reg = 1'b0;
    read_data  = '0;
    case (request_addr)
      ADDR_ID: begin
        read_only = 1'b1;
        read_data = BLOCK_ID;
      end
      ADDR_CLUSTER_ID: begin
        config_reg = 1'b1;
        read_data  = {26'd0, cluster_id};
      end
      ADDR_CUTOFF2: begin
        config_reg = 1'b1;
        read_data  = {10'd0, cutoff2};
      end
      ADDR_BOX_X: begin
        config_reg = 1'b1;
        read_data  = {1'b0, box_x};
      end
      ADDR_BOX_Y: begin
        config_reg = 1'b1;
        read_data  = {1'b0, box_y};
      end
      ADDR_BOX_Z: begin
        config_reg = 1'b1;
        read_data  = {1'b0, box_z};
      end
      ADDR_STATUS: begin
        read_data = status;
      end
      ADDR_STEPS: begin
        read_only = 1'b1;
        read_data = steps;
      end
      ADDR_COMPUTE_CYCLES: begin
        read_only = 1'b1;
        read_data = compute_cycles;
      end
      ADDR_TRIPLETS: begin
        read_only = 1'b1;
        read_data = triplets;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  assign perform  = request_sync & ~acknowledge;
  assign refused  = ~mapped | (request_write & (read_only | (config_reg & hold)));
  assign write_ok = perform & request_write & ~refused;

  // HANDSHAKE
  // In reset the acknowledge follows the request with an error, so an access
  // caught by the reset ends and is never performed later.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acknowledge    <= request_sync;
      response_error <= 1'b1;
      response_data  <= '0;
    end else if (perform) begin
      acknowledge    <= 1'b1;
      response_error <= refused;
      response_data  <= (refused | request_write) ? 32'd0 : read_data;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cluster_id <= '0;
      cutoff2    <= '0;
      box_x      <= '0;
      box_y      <= '0;
      box_z      <= '0;
    end else if (write_ok) begin
      if (request_addr == ADDR_CLUSTER_ID)
        cluster_id <= request_wdata[5:0];
      if (request_addr == ADDR_CUTOFF2)
        cutoff2 <= request_wdata[21:0];
      if (request_addr == ADDR_BOX_X)
        box_x <= request_wdata[30:0];
      if (request_addr == ADDR_BOX_Y)
        box_y <= request_wdata[30:0];
      if (request_addr == ADDR_BOX_Z)
        box_z <= request_wdata[30:0];
    end
  end

  // STATUS
  logic status_write;

  assign status_write = write_ok & (request_addr == ADDR_STATUS);

  always_ff @(posedge clk) begin
    if (!reset_n)
      overflow <= '0;
    else if (status_write)
      overflow <= (overflow & ~request_wdata[3:0]) | tile_overflow;
    else
      overflow <= overflow | tile_overflow;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      framing_count <= '0;
    else if (status_write & request_wdata[16])
      framing_count <= '0;
    else if (framing_error & (framing_count != 8'hFF))
      framing_count <= framing_count + 8'd1;
  end

endmodule
