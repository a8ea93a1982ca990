// APB3 slave in the pclk domain, handing each access to the clk side with held data.
module fc_apb_slave (
  input  logic        pclk,
  input  logic        apb_reset_n,

  // APB PINS
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // HANDSHAKE TO THE CLK SIDE
  output logic        request,
  output logic [9:0]  request_addr,
  output logic        request_write,
  output logic [30:0] request_wdata,     // no register takes bit 31
  input  logic        acknowledge,       // clk domain
  input  logic [31:0] response_data,     // held while acknowledge is high
  input  logic        response_error
);

  // ACKNOWLEDGE SYNCHRONIZER
  logic acknowledge_sync;

  fc_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // ACCESS
  // An access is taken in its setup or access phase, so one that began while
  // this side was in reset still completes. A new request waits for the
  // acknowledge of the last one to fall.
  logic accept;
  logic complete;

  assign accept   = apb_psel & ~apb_pready & ~request & ~acknowledge_sync;
  assign complete = request & acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= complete;
      apb_pslverr <= complete & response_error;
      if (accept)
        request <= 1'b1;
      else if (complete)
        request <= 1'b0;
      if (complete)
        apb_prdata <= response_data;
    end
  end

  always_ff @(posedge pclk) begin
    if (accept) begin
      request_addr  <= apb_paddr[11:2];
      request_write <= apb_pwrite;
      request_wdata <= apb_pwdata[30:0];
    end
  end

endmodule
