// Self-checking top-level testbench of the force cluster.
`timescale 1ns/1ps

module tb_cluster;
  import fc_pkg::*;

  // LIMITS
  localparam int      MAX_FLITS    = 16384;
  localparam int      MAX_META     = 256;
  localparam longint  STALL_LIMIT  = 30000;   // clk cycles without any transfer
  localparam longint  RUN_LIMIT    = 600000;  // clk cycles in one run
  localparam longint  CREDIT_BOUND = 5;
  localparam int      DRAIN_RESET_FLITS = 100;   // outbound flits before rst_n in mid-drain
  localparam int      ERROR_LIMIT  = 20;
  localparam realtime PCLK_HALF    = 5.0;
  localparam realtime PCLK_QUARTER = 2.5;

  // REGISTER MAP
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CLUSTER_ID     = 12'h004;
  localparam logic [11:0] REG_CUTOFF2        = 12'h008;
  localparam logic [11:0] REG_BOX_X          = 12'h010;
  localparam logic [11:0] REG_BOX_Y          = 12'h014;
  localparam logic [11:0] REG_BOX_Z          = 12'h018;
  localparam logic [11:0] REG_STATUS         = 12'h020;
  localparam logic [11:0] REG_STEPS          = 12'h024;
  localparam logic [11:0] REG_COMPUTE_CYCLES = 12'h028;
  localparam logic [11:0] REG_TRIPLETS       = 12'h02C;

  localparam logic [31:0] ID_VALUE      = 32'h4E4A4643;
  localparam logic [31:0] STATUS_USED   = 32'h00FF_010F;
  localparam logic [31:0] FRAMING_CLEAR = 32'h0001_0000;

  // STEP START AND NEXT-LOAD MODES
  localparam int START_AFTER  = 0;            // step_start once the load has been sent
  localparam int START_LATE   = 1;            // step_start with the load's final flit held back
  localparam int START_EARLY  = 2;            // step_start before the load's first flit
  localparam int NEXT_NONE    = 0;
  localparam int NEXT_COMPUTE = 1;            // next step's load sent during compute
  localparam int NEXT_DRAIN   = 2;            // next step's load sent at the first outbound flit

  // CLOCKS AND RESETS
  real  period_ns = 0.714;
  logic clk       = 1'b0;
  logic pclk      = 1'b0;
  logic rst_n     = 1'b0;
  logic presetn   = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk starts on an odd offset so that its edges wander against clk
  initial begin
    #3.217;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // DEVICE UNDER TEST
  logic [255:0]              rx_flit     = '0;
  logic                      rx_head     = 1'b0;
  logic                      rx_valid    = 1'b0;
  logic                      rx_credit;
  logic [255:0]              tx_flit;
  logic                      tx_head;
  logic                      tx_valid;
  logic                      tx_credit   = 1'b0;
  logic                      step_start  = 1'b0;
  logic                      step_done;
  logic                      apb_psel    = 1'b0;
  logic                      apb_penable = 1'b0;
  logic                      apb_pwrite  = 1'b0;
  logic [11:0]               apb_paddr   = '0;
  logic [31:0]               apb_pwdata  = '0;
  logic [31:0]               apb_prdata;
  logic                      apb_pready;
  logic                      apb_pslverr;
  logic                      scan_en     = 1'b0;
  logic [CLUSTER_CHAINS-1:0] scan_in     = '0;
  logic [CLUSTER_CHAINS-1:0] scan_out;

  fc_cluster dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rx_flit     (rx_flit),
    .rx_head     (rx_head),
    .rx_valid    (rx_valid),
    .rx_credit   (rx_credit),
    .tx_flit     (tx_flit),
    .tx_head     (tx_head),
    .tx_valid    (tx_valid),
    .tx_credit   (tx_credit),
    .step_start  (step_start),
    .step_done   (step_done),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RESULT
  string  test_name = "";
  int     errors    = 0;
  bit     stopping  = 1'b0;
  bit     finished  = 1'b0;
  longint cycle     = 0;
  bit     judge     = 1'b0;                   // outputs are judged once the first reset has acted

  task automatic finish_run();
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in +test=%s", errors, test_name);
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    if (!finished)
      $display("BENCH FAIL %s (at %0.1f ns, cycle %0d)", message, $realtime, cycle);
  endfunction

  // A fatal error stops the calling thread, and the clk process ends the run.
  task automatic stop_run();
    stopping = 1'b1;
    forever
      @(negedge clk);
  endtask

  // CASE FILES
  string       case_name = "";
  logic [259:0] rx_mem     [MAX_FLITS];       // {head digit, flit}
  logic [259:0] tx_mem     [MAX_FLITS];
  logic [31:0]  meta_mem   [MAX_META];
  logic [31:0]  config_mem [8];
  int          case_steps = 0;

  function automatic int meta_rx(int step);        return int'(meta_mem[1 + 4 * step]);     endfunction
  function automatic int meta_tx(int step);        return int'(meta_mem[2 + 4 * step]);     endfunction
  function automatic logic [31:0] meta_triplets(int step); return meta_mem[3 + 4 * step];   endfunction
  function automatic logic [3:0] meta_overflow(int step);  return meta_mem[4 + 4 * step][3:0]; endfunction

  function automatic string case_file(string name);
    return {"tests/cases/", case_name, "/", name};
  endfunction

  task automatic read_case(string name);
    case_name = name;
    for (int i = 0; i < MAX_META; i++)
      meta_mem[i] = '1;
    for (int i = 0; i < 8; i++)
      config_mem[i] = '1;
    $readmemh(case_file("meta.hex"), meta_mem);
    $readmemh(case_file("config.hex"), config_mem);

    case_steps = int'(meta_mem[0]);
    if (meta_mem[0] === '1 || case_steps < 1 || 1 + 4 * case_steps > MAX_META) begin
      fail($sformatf("case %s: meta.hex missing or malformed", name));
      stop_run();
    end
    for (int i = 1; i <= 4 * case_steps; i++)
      if (meta_mem[i] === '1) begin
        fail($sformatf("case %s: meta.hex has fewer than %0d lines", name, 1 + 4 * case_steps));
        stop_run();
      end
    for (int i = 0; i < 5; i++)
      if (config_mem[i] === '1) begin
        fail($sformatf("case %s: config.hex missing or short", name));
        stop_run();
      end
    $display("case %s: %0d steps", name, case_steps);
  endtask

  task automatic read_rx(int step);
    int count = meta_rx(step);
    for (int i = 0; i < MAX_FLITS; i++)
      rx_mem[i] = '1;
    $readmemh(case_file($sformatf("step%0d_rx.hex", step)), rx_mem);
    check_flit_file(1'b0, count, $sformatf("step%0d_rx.hex", step));
  endtask

  task automatic read_tx(int step);
    int count = meta_tx(step);
    for (int i = 0; i < MAX_FLITS; i++)
      tx_mem[i] = '1;
    $readmemh(case_file($sformatf("step%0d_tx.hex", step)), tx_mem);
    check_flit_file(1'b1, count, $sformatf("step%0d_tx.hex", step));
  endtask

  // Every line must start with a head digit of 0 or 1, and the line after the
  // last must still hold the fill value, so a short or long file is caught.
  task automatic check_flit_file(bit outbound, int count, string name);
    if (count < 0 || count >= MAX_FLITS) begin
      fail($sformatf("case %s: %s has %0d flits, more than the bench holds", case_name, name, count));
      stop_run();
    end
    for (int i = 0; i < count; i++)
      if ((outbound ? tx_mem[i][259:257] : rx_mem[i][259:257]) !== 3'b000) begin
        fail($sformatf("case %s: %s line %0d missing or malformed", case_name, name, i + 1));
        stop_run();
      end
    if ((outbound ? tx_mem[count][259:256] : rx_mem[count][259:256]) !== 4'hF) begin
      fail($sformatf("case %s: %s has more lines than meta.hex gives (%0d)", case_name, name, count));
      stop_run();
    end
  endtask

  function automatic int payload_flits(logic [255:0] flit);
    int length = int'(flit[27:18]);
    case (flit[3:0])
      PKT_LIST, PKT_TABLE: return length;
      PKT_COUNT:           return 0;
      default:             return (length + 1) / 2;
    endcase
  endfunction

  // Index of the final flit of the last-flagged packet in rx_mem.
  function automatic int final_flit_index(int count);
    int result = -1;
    int open   = 0;
    bit last   = 1'b0;
    for (int i = 0; i < count; i++) begin
      if (rx_mem[i][256]) begin
        open = payload_flits(rx_mem[i][255:0]);
        last = rx_mem[i][8];
        if (last && open == 0)
          return i;
      end else if (open > 0) begin
        open--;
        if (last && open == 0)
          return i;
      end
    end
    return result;
  endfunction

  // INBOUND ROUTER
  logic [256:0] send_queue [$];               // {head, flit}
  longint       flits_sent       = 0;         // never cleared
  longint       send_limit       = -1;        // router pauses once flits_sent reaches it
  int           gap_max          = 0;         // random idle cycles between flits
  int           gap_left         = 0;
  int           credits_held     = 0;
  int           credits_received = 0;         // since the last reset
  longint       out_cycle   [$];              // flits whose credit is due, oldest first
  bit           out_bounded [$];
  bit           out_held    [$];
  int           out_epoch   [$];
  int           unbounded_out    = 0;
  bit           hold_open        = 1'b0;      // flits sent now wait for step_done to fall
  bit           hold_pending     = 1'b0;      // a load ended behind the open hold
  int           open_payload     = 0;
  bit           open_last        = 1'b0;
  int           framing_expect   = 0;
  int           loads_ended      = 0;
  int           flits_held       = 0;         // sent behind the end of a load
  longint       load_end_cycle   = 0;

  // OUTBOUND ROUTER STATE
  bit     tx_armed       = 1'b0;              // a step is running and may send
  int     tx_expected    = 0;
  int     tx_seen        = 0;
  int     tx_outstanding = 0;
  longint credit_due [$];
  longint last_due       = 0;
  int     tx_delay       = 3;                 // fixed credit delay in cycles, 0 for random
  int     tx_delay_max   = 24;
  longint first_tx_cycle = 0;

  // STEP SEQUENCER STATE
  logic   done_last       = 1'b0;
  int     done_rises      = 0;
  int     done_falls      = 0;
  longint done_rise_cycle = 0;
  longint start_cycle     = 0;
  int     steps_done      = 0;

  // WATCHDOG
  longint progress_cycle  = 0;
  realtime cycle_edge_time = 0.0;             // time of the falling edge that ended the current cycle

  function automatic void reset_router();
    rx_valid         = 1'b0;
    rx_head          = 1'b0;
    tx_credit        = 1'b0;
    credits_held     = 0;
    credits_received = 0;
    out_cycle.delete();
    out_bounded.delete();
    out_held.delete();
    out_epoch.delete();
    unbounded_out    = 0;
    hold_open        = 1'b0;
    hold_pending     = 1'b0;
    open_payload     = 0;
    open_last        = 1'b0;
    framing_expect   = 0;
    gap_left         = 0;
    tx_outstanding   = 0;
    credit_due.delete();
    last_due         = 0;
    done_last        = 1'b0;
  endfunction

  function automatic void end_load();
    loads_ended++;
    if (hold_open)
      hold_pending = 1'b1;
    else begin
      hold_open      = 1'b1;
      load_end_cycle = cycle;
    end
  endfunction

  // Track packet framing as the cluster must see it, so the expected framing
  // count and the end of each load follow from the flits actually sent.
  function automatic void frame_flit(logic head, logic [255:0] flit);
    if (head) begin
      if (open_payload > 0)
        framing_expect++;
      open_payload = payload_flits(flit);
      open_last    = flit[8];
      if (open_last && open_payload == 0)
        end_load();
    end else if (open_payload > 0) begin
      open_payload--;
      if (open_last && open_payload == 0)
        end_load();
    end
  endfunction

  function automatic void credit_return();
    credits_received++;
    credits_held++;
    if (credits_received > RX_DEPTH) begin
      if (out_cycle.size() == 0)
        fail("rx_credit with no flit outstanding");
      else begin
        longint sent    = out_cycle.pop_front();
        bit     bounded = out_bounded.pop_front();
        bit     held    = out_held.pop_front();
        int     epoch   = out_epoch.pop_front();
        if (!bounded)
          unbounded_out--;
        if (bounded && cycle - sent > CREDIT_BOUND)
          fail($sformatf("inbound credit %0d cycles after its flit, bound %0d", cycle - sent, CREDIT_BOUND));
        if (held && epoch == done_falls)
          fail("credit of a held flit returned before step_done fell");
      end
    end
    if (credits_held + out_cycle.size() > RX_DEPTH)
      fail($sformatf("router holds %0d credits and %0d flits, above %0d", credits_held, out_cycle.size(), RX_DEPTH));
  endfunction

  function automatic void send_flit();
    logic [256:0] entry = send_queue.pop_front();
    bit bounded = credits_received >= RX_DEPTH && !hold_open && unbounded_out == 0;
    rx_valid = 1'b1;
    rx_head  = entry[256];
    rx_flit  = entry[255:0];
    credits_held--;
    flits_sent++;
    progress_cycle = cycle;
    out_cycle.push_back(cycle);
    out_bounded.push_back(bounded);
    out_held.push_back(hold_open);
    if (hold_open)
      flits_held++;
    out_epoch.push_back(done_falls);
    if (!bounded)
      unbounded_out++;
    frame_flit(entry[256], entry[255:0]);
    if (gap_max > 0)
      gap_left = $urandom_range(gap_max, 0);
  endfunction

  task automatic push_flits(int first, int count);
    for (int i = first; i < first + count; i++)
      send_queue.push_back(rx_mem[i][256:0]);
  endtask

  task automatic push_flit(logic head, logic [255:0] flit);
    send_queue.push_back({head, flit});
  endtask

  task automatic wait_sent();
    while (send_queue.size() != 0 || (send_limit >= 0 && flits_sent < send_limit))
      @(negedge clk);
  endtask

  function automatic logic [255:0] header(logic [3:0] kind, logic [3:0] mask, bit last, int start, int length);
    logic [255:0] flit = '0;
    flit[3:0]   = kind;
    flit[7:4]   = mask;
    flit[8]     = last;
    flit[17:9]  = 9'(start);
    flit[27:18] = 10'(length);
    return flit;
  endfunction

  // OUTBOUND ROUTER
  function automatic void take_flit();
    longint due;
    progress_cycle = cycle;
    tx_outstanding++;
    if (tx_outstanding > RX_DEPTH)
      fail($sformatf("tx_valid with %0d flits outstanding, above the router's %0d entries", tx_outstanding, RX_DEPTH));

    if (!tx_armed)
      fail("tx_valid outside a step's drain");
    else if (tx_seen >= tx_expected)
      fail($sformatf("outbound flit %0d beyond the %0d expected", tx_seen, tx_expected));
    else if ({tx_head, tx_flit} !== tx_mem[tx_seen][256:0])
      fail($sformatf("outbound flit %0d of step: got %0b %h, expected %0b %h",
                     tx_seen, tx_head, tx_flit, tx_mem[tx_seen][256], tx_mem[tx_seen][255:0]));
    if (tx_seen == 0)
      first_tx_cycle = cycle;
    tx_seen++;

    due = cycle + longint'(tx_delay > 0 ? tx_delay : int'($urandom_range(tx_delay_max, 1)));
    if (due <= last_due)
      due = last_due + 1;
    last_due = due;
    credit_due.push_back(due);
  endfunction

  // CLK-DOMAIN ENVIRONMENT
  // The router and the sequencer sample and drive at the falling edge, so
  // the cluster sees every input settled half a period before it samples.

  always @(negedge clk) begin
    cycle++;
    cycle_edge_time = $realtime;
    if (cycle - progress_cycle > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles", STALL_LIMIT));
      stopping = 1'b1;
    end
    if (cycle > RUN_LIMIT) begin
      fail($sformatf("watchdog: run longer than %0d cycles", RUN_LIMIT));
      stopping = 1'b1;
    end
    if (errors >= ERROR_LIMIT)
      $display("BENCH FAIL too many errors in +test=%s", test_name);
    if (stopping || errors >= ERROR_LIMIT)
      finish_run();
    else if (!rst_n) begin
      reset_router();
    end else begin
      rx_valid  = 1'b0;
      tx_credit = 1'b0;

      // unknown outputs
      if (judge) begin
        if ($isunknown(rx_credit))
          fail("rx_credit unknown");
        if ($isunknown(tx_valid))
          fail("tx_valid unknown");
        if ($isunknown(step_done))
          fail("step_done unknown");
      end

      // outbound flits and their credits
      if (tx_valid === 1'b1)
        take_flit();
      if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        tx_credit = 1'b1;
        tx_outstanding--;
      end

      // step handshake
      if (step_done === 1'b1 && done_last !== 1'b1) begin
        progress_cycle  = cycle;
        done_rises++;
        done_rise_cycle = cycle;
        if (!step_start)
          fail("step_done rose with step_start low");
        if (tx_seen != tx_expected)
          fail($sformatf("step_done rose after %0d of %0d outbound flits", tx_seen, tx_expected));
      end
      if (step_done === 1'b0 && done_last === 1'b1) begin
        progress_cycle = cycle;
        done_falls++;
        if (step_start)
          fail("step_done fell with step_start high");
        hold_open    = hold_pending;
        hold_pending = 1'b0;
        if (hold_open)
          load_end_cycle = cycle;
      end
      done_last = step_done;

      // inbound credits and flits
      if (rx_credit === 1'b1) begin
        progress_cycle = cycle;
        credit_return();
      end
      if (gap_left > 0)
        gap_left--;
      else if (credits_held > 0 && send_queue.size() != 0 && (send_limit < 0 || flits_sent < send_limit))
        send_flit();
    end
  end

  // APB MASTER
  int apb_accesses = 0;

  // Accesses are carried out by one master process, so that every caller
  // shares a single copy of the bus sequence.
  bit          apb_request     = 1'b0;
  bit          request_write   = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data    = '0;
  bit          request_at_once = 1'b0;
  logic [31:0] response_data   = '0;
  logic        response_error  = 1'b0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, input bit at_once = 1'b0);
    request_write   = write;
    request_address = address;
    request_data    = data;
    request_at_once = at_once;
    apb_request     = 1'b1;
    wait (apb_request == 1'b0);
    read_data = response_data;
    error     = response_error;
  endtask

  // An access starts at a falling pclk edge, at once when the caller is
  // already on one. pready is sampled a quarter period before the rising edge
  // that completes the transfer.
  initial forever begin
    wait (apb_request == 1'b1);
    if (!request_at_once)
      @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = request_write;
    apb_paddr   = request_address;
    apb_pwdata  = request_write ? request_data : '0;
    @(negedge pclk);
    apb_penable = 1'b1;
    #(PCLK_QUARTER);
    while (apb_pready !== 1'b1) begin
      if ($isunknown(apb_pready) && presetn)
        fail("apb_pready unknown during an access");
      @(negedge pclk);
      #(PCLK_QUARTER);
    end
    response_data  = apb_prdata;
    response_error = apb_pslverr;
    if ($isunknown(response_error))
      fail($sformatf("apb_pslverr unknown at address %h", request_address));
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_accesses++;
    progress_cycle = cycle;
    apb_request    = 1'b0;
  end

  // The master drops the access with presetn, as a reset APB bus does.
  task automatic apb_abandon(bit write, logic [11:0] address, logic [31:0] data, int wait_cycles, int reset_cycles);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : '0;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (wait_cycles)
      @(negedge pclk);
    presetn     = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_accesses++;
    repeat (reset_cycles)
      @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input bit at_once = 1'b0);
    logic error;
    apb_access(1'b0, address, '0, data, error, at_once);
    if (error !== 1'b0)
      fail($sformatf("read of %h ended with pslverr", address));
    if ($isunknown(data))
      fail($sformatf("read of %h returned unknown bits %h", address, data));
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input bit at_once = 1'b0);
    logic [31:0] data;
    reg_read(address, data, at_once);
    if (data !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input bit at_once = 1'b0);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, data, unused, error, at_once);
    if (error !== 1'b0)
      fail($sformatf("write of %h to %h ended with pslverr", data, address));
  endtask

  task automatic reg_write_refused(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b1)
      fail($sformatf("write of %h to %h ended without pslverr", data, address));
  endtask

  task automatic reg_read_refused(logic [11:0] address);
    logic [31:0] data;
    logic        error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== 1'b1)
      fail($sformatf("read of %h ended without pslverr", address));
    if (data !== '0)
      fail($sformatf("refused read of %h returned %h, expected 0", address, data));
  endtask

  // RESETS
  task automatic reset_clk(int cycles);
    @(negedge clk);
    rst_n      = 1'b0;
    step_start = 1'b0;
    tx_armed   = 1'b0;
    reset_router();
    repeat (cycles)
      @(negedge clk);
    rst_n      = 1'b1;
    steps_done = 0;
  endtask

  task automatic reset_apb(int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (cycles)
      @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic reset_both();
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (6)
      @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    steps_done = 0;
    judge      = 1'b1;
  endtask

  // Wait with the router idle and count the credits that come back.
  task automatic check_initial_credits();
    repeat (200)
      @(negedge clk);
    if (credits_received != RX_DEPTH)
      fail($sformatf("%0d inbound credits after reset, expected %0d", credits_received, RX_DEPTH));
  endtask

  // CONFIGURATION
  task automatic configure();
    reg_write(REG_CLUSTER_ID, config_mem[0]);
    reg_write(REG_CUTOFF2,    config_mem[1]);
    reg_write(REG_BOX_X,      config_mem[2]);
    reg_write(REG_BOX_Y,      config_mem[3]);
    reg_write(REG_BOX_Z,      config_mem[4]);
  endtask

  // STEP
  int     start_mode      = START_AFTER;
  int     next_mode       = NEXT_NONE;
  bit     step_preloaded  = 1'b0;
  int     preload_mark    = 0;
  bit     check_busy      = 1'b1;
  bit     post_checks     = 1'b1;
  longint compute_base    = 0;                // the later of load end and step_start
  longint last_compute    = 0;
  longint last_triplets   = 0;
  longint last_base       = 0;
  longint last_first_tx   = 0;
  longint last_done_rise  = 0;
  logic [3:0] overflow_seen = '0;

  task automatic raise_start();
    @(negedge clk);
    step_start  = 1'b1;
    start_cycle = cycle;
  endtask

  task automatic wait_loads(int mark);
    while (loads_ended <= mark)
      @(negedge clk);
  endtask

  // With the load's final flit held back and step_start high, the cluster
  // must neither compute nor report busy.
  task automatic check_waiting_for_load();
    logic [31:0] status;
    int rises = done_rises;
    repeat (100)
      @(negedge clk);
    reg_read(REG_STATUS, status);
    repeat (100)
      @(negedge clk);
    if (status[8])
      fail("STATUS.busy set before the load's final flit");
    if (tx_seen != 0 || done_rises != rises)
      fail("drain began before the load's final flit");
  endtask

  task automatic send_next_load(int step);
    read_rx(step);
    preload_mark   = loads_ended;
    push_flits(0, meta_rx(step));
    step_preloaded = 1'b1;
  endtask

  // Steps are carried out by one process, for the same reason as the APB master.
  bit step_request       = 1'b0;
  int step_request_index = 0;

  task automatic run_step(int step);
    step_request_index = step;
    step_request       = 1'b1;
    wait (step_request == 1'b0);
  endtask

  initial forever begin
    wait (step_request == 1'b1);
    do_step(step_request_index);
    step_request = 1'b0;
  end

  task automatic do_step(int step);
    int rises;
    int falls;
    int mark;
    int final_index;
    bit preloaded = step_preloaded;

    read_tx(step);
    tx_expected    = meta_tx(step);
    tx_seen        = 0;
    first_tx_cycle = 0;
    tx_armed       = 1'b1;
    rises          = done_rises;
    falls          = done_falls;
    step_preloaded = 1'b0;

    // load and start
    if (preloaded) begin
      wait_loads(preload_mark);
      raise_start();
    end else begin
      read_rx(step);
      mark        = loads_ended;
      final_index = final_flit_index(meta_rx(step));
      if (final_index < 0) begin
        fail($sformatf("case %s step %0d: no complete last-flagged packet", case_name, step));
        stop_run();
      end
      case (start_mode)
        START_LATE: begin
          send_limit = flits_sent + longint'(final_index);
          push_flits(0, meta_rx(step));
          while (flits_sent < send_limit)
            @(negedge clk);
          raise_start();
          check_waiting_for_load();
          send_limit = -1;
        end
        START_EARLY: begin
          raise_start();
          repeat (50)
            @(negedge clk);
          send_limit = flits_sent + longint'(final_index);
          push_flits(0, meta_rx(step));
          while (flits_sent < send_limit)
            @(negedge clk);
          check_waiting_for_load();
          send_limit = -1;
        end
        default: begin
          push_flits(0, meta_rx(step));
          wait_loads(mark);
          raise_start();
        end
      endcase
      wait_loads(mark);
    end
    compute_base = load_end_cycle > start_cycle ? load_end_cycle : start_cycle;

    // next step's load during compute or drain
    if (next_mode != NEXT_NONE && step + 1 < case_steps) begin
      if (next_mode == NEXT_COMPUTE)
        repeat (20)
          @(negedge clk);
      else
        while (tx_seen == 0 && done_rises == rises)
          @(negedge clk);
      send_next_load(step + 1);
    end

    // drain and handshake
    while (done_rises == rises)
      @(negedge clk);
    @(negedge clk);
    step_start = 1'b0;
    while (done_falls == falls)
      @(negedge clk);
    tx_armed = 1'b0;
    steps_done++;

    if (post_checks)
      check_step(step);
  endtask

  task automatic check_step(int step);
    logic [31:0] status;
    logic [31:0] triplets;
    logic [31:0] compute;
    logic [3:0]  lowest;
    int          framing = framing_expect > 255 ? 255 : framing_expect;

    reg_read(REG_STATUS, status);
    if (status[3:0] !== meta_overflow(step))
      fail($sformatf("step %0d: STATUS overflow %b, expected %b", step, status[3:0], meta_overflow(step)));
    if (check_busy && status[8] !== 1'b0)
      fail($sformatf("step %0d: STATUS.busy still set after step_done fell", step));
    if (status[23:16] !== 8'(framing))
      fail($sformatf("step %0d: STATUS.framing %0d, expected %0d", step, status[23:16], framing));
    if ((status & ~STATUS_USED) !== '0)
      fail($sformatf("step %0d: STATUS unused bits set, %h", step, status));
    reg_check(REG_STEPS, 32'(steps_done));

    reg_read(REG_TRIPLETS, triplets);
    if (triplets !== meta_triplets(step))
      fail($sformatf("step %0d: TRIPLETS %0d, expected %0d", step, triplets, meta_triplets(step)));
    reg_read(REG_COMPUTE_CYCLES, compute);
    if (compute == 0)
      fail($sformatf("step %0d: COMPUTE_CYCLES is 0", step));
    if (longint'(compute) > done_rise_cycle - compute_base)
      fail($sformatf("step %0d: COMPUTE_CYCLES %0d longer than the %0d cycles from load end to step_done",
                     step, compute, done_rise_cycle - compute_base));
    if (longint'(triplets) > 2 * longint'(compute))
      fail($sformatf("step %0d: %0d triplets in %0d cycles, above the peak of 2 a cycle", step, triplets, compute));

    // a zero write keeps the overflow bits, a one clears its own bit only
    if (status[3:0] != 4'b0000) begin
      overflow_seen = overflow_seen | status[3:0];
      lowest        = status[3:0] & (~status[3:0] + 4'd1);
      reg_write(REG_STATUS, '0);
      check_overflow_bits(status[3:0]);
      reg_write(REG_STATUS, {28'b0, lowest});
      check_overflow_bits(status[3:0] & ~lowest);
      reg_write(REG_STATUS, {28'b0, status[3:0]});
      check_overflow_bits(4'b0000);
    end

    last_triplets  = longint'(triplets);
    last_compute   = longint'(compute);
    last_base      = compute_base;
    last_first_tx  = first_tx_cycle;
    last_done_rise = done_rise_cycle;
    $display("step %0d: %0d flits out, %0d triplets in %0d compute cycles", step, tx_seen, triplets, compute);
  endtask

  task automatic check_overflow_bits(logic [3:0] expected);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[3:0] !== expected)
      fail($sformatf("STATUS overflow %b after a write, expected %b", status[3:0], expected));
  endtask

  task automatic run_case(string name);
    read_case(name);
    configure();
    for (int step = 0; step < case_steps; step++)
      run_step(step);
  endtask

  // RUNS
  task automatic test_workload();
    real    rate;
    real    idle_from;
    real    idle_to;
    longint full_from;
    longint full_to;
    longint sent;

    read_case("workload");
    configure();
    tx_delay = 2;
    for (int step = 0; step < case_steps; step++) begin
      if (step > 0) begin
        repeat (20)
          @(negedge clk);
        sent      = flits_sent;
        idle_from = $realtime;
        repeat (1100)
          @(negedge clk);
        idle_to   = $realtime;
        if (flits_sent != sent)
          fail("inbound flit inside the idle window");
      end
      run_step(step);
    end

    rate = real'(last_triplets) / real'(last_compute);
    full_from = last_base + 30;
    full_to   = last_base + last_compute - 5;
    if (last_first_tx != 0 && last_first_tx - 5 < full_to)
      full_to = last_first_tx - 5;
    if (last_done_rise - 5 < full_to)
      full_to = last_done_rise - 5;
    if (full_to - full_from < 1000)
      fail($sformatf("full-load window of %0d cycles, shorter than 1000", full_to - full_from));
    if (case_steps < 2)
      fail("workload has no second step for the idle window");

    $display("FIGURE triplets_per_cycle %0.4f", rate);
    $display("FIGURE idle_from_ns %0.3f", idle_from);
    $display("FIGURE idle_to_ns %0.3f", idle_to);
    $display("FIGURE full_from_ns %0.3f", cycle_time(full_from));
    $display("FIGURE full_to_ns %0.3f", cycle_time(full_to));
  endtask

  function automatic real cycle_time(longint at);
    return cycle_edge_time - real'(cycle - at) * period_ns;
  endfunction

  task automatic test_backpressure();
    gap_max  = 6;
    tx_delay = 0;
    run_case("small");
  endtask

  task automatic test_apb();
    logic [11:0] mapped [10] = '{REG_ID, REG_CLUSTER_ID, REG_CUTOFF2, REG_BOX_X, REG_BOX_Y,
                                 REG_BOX_Z, REG_STATUS, REG_STEPS, REG_COMPUTE_CYCLES, REG_TRIPLETS};
    logic [11:0] writable [5] = '{REG_CLUSTER_ID, REG_CUTOFF2, REG_BOX_X, REG_BOX_Y, REG_BOX_Z};
    logic [31:0] width    [5] = '{32'h0000_003F, 32'h003F_FFFF, 32'h7FFF_FFFF, 32'h7FFF_FFFF, 32'h7FFF_FFFF};
    logic [11:0] read_only [4] = '{REG_ID, REG_STEPS, REG_COMPUTE_CYCLES, REG_TRIPLETS};
    logic [11:0] unmapped [6] = '{12'h00C, 12'h01C, 12'h030, 12'h03C, 12'h400, 12'hFFC};
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
    logic [31:0] held     [5] = '{32'h0000_0015, 32'h0012_3456, 32'h0765_4321, 32'h0123_4567, 32'h0555_AAAA};
    logic [31:0] status;

    // reset values
    reg_check(REG_ID, ID_VALUE);
    for (int i = 1; i < 10; i++)
      reg_check(mapped[i], '0);

    // read and write, unused bits read 0
    foreach (patterns[p])
      for (int i = 0; i < 5; i++) begin
        reg_write(writable[i], patterns[p]);
        reg_check(writable[i], patterns[p] & width[i]);
      end

    // address bits [1:0] are ignored
    reg_write(REG_BOX_Y | 12'h003, 32'h0000_1234);
    reg_check(REG_BOX_Y, 32'h0000_1234);
    reg_check(REG_ID | 12'h002, ID_VALUE);

    // refused writes and unmapped addresses change nothing
    for (int i = 0; i < 5; i++)
      reg_write(writable[i], held[i]);
    foreach (read_only[i]) begin
      reg_write_refused(read_only[i], 32'hFFFF_FFFF);
      reg_check(read_only[i], read_only[i] == REG_ID ? ID_VALUE : '0);
    end
    foreach (unmapped[i]) begin
      reg_write_refused(unmapped[i], 32'hFFFF_FFFF);
      reg_read_refused(unmapped[i]);
    end
    for (int i = 0; i < 5; i++)
      reg_check(writable[i], held[i]);
    reg_check(REG_STATUS, '0);

    // framing count of cut packets, its saturation and its clear by bit 16
    for (int i = 0; i < 3; i++)
      push_flit(1'b1, header(PKT_POS, 4'b0000, 1'b0, 0, 2));
    push_flit(1'b1, header(PKT_COUNT, 4'b0000, 1'b0, 0, 0));
    wait_sent();
    repeat (50)
      @(negedge clk);
    reg_check(REG_STATUS, 32'h0003_0000);
    reg_write(REG_STATUS, 32'h0000_000F);
    reg_check(REG_STATUS, 32'h0003_0000);
    reg_write(REG_STATUS, FRAMING_CLEAR);
    framing_expect = 0;
    reg_check(REG_STATUS, '0);
    for (int i = 0; i < 300; i++)
      push_flit(1'b1, header(PKT_LIST, 4'b0000, 1'b0, 0, 1));
    push_flit(1'b1, header(PKT_COUNT, 4'b0000, 1'b0, 0, 0));
    wait_sent();
    repeat (50)
      @(negedge clk);
    reg_check(REG_STATUS, 32'h00FF_0000);
    reg_write(REG_STATUS, FRAMING_CLEAR);
    framing_expect = 0;
    reg_check(REG_STATUS, '0);

    // configuration writes while busy are refused and change nothing
    read_case("small");
    configure();
    read_rx(0);
    push_flits(0, meta_rx(0));
    wait_sent();
    repeat (50)
      @(negedge clk);
    reg_read(REG_STATUS, status);
    if (status[8] !== 1'b1)
      fail("STATUS.busy clear after the load ended");
    for (int i = 0; i < 5; i++) begin
      reg_write_refused(writable[i], ~config_mem[i]);
      reg_check(writable[i], config_mem[i] & width[i]);
    end
    step_preloaded = 1'b1;
    preload_mark   = loads_ended - 1;
    run_step(0);

    // counters are read-only after a step too
    reg_write_refused(REG_STEPS, '0);
    reg_check(REG_STEPS, 32'd1);
    reg_write_refused(REG_TRIPLETS, '0);
    reg_check(REG_TRIPLETS, meta_triplets(0));
  endtask

  task automatic test_reset_clk();
    logic [31:0] data;
    logic        error;
    int          mark;
    int          final_index;
    int          cut_header;
    int          cut_end;
    int          last_header;
    int          rises;

    // rst_n after an odd, then an even number of accesses: the write before
    // it never comes back, and an access in the first pclk cycle after it is
    // performed once
    for (int parity = 1; parity >= 0; parity--) begin
      if (apb_accesses % 2 == parity)
        reg_check(REG_ID, ID_VALUE);
      reg_write(REG_CUTOFF2, 32'h0000_0111);
      reset_clk(20);
      reg_check(REG_CUTOFF2, '0);
      reg_write(REG_CLUSTER_ID, 32'h0000_002A);
      reg_check(REG_CLUSTER_ID, 32'h0000_002A);
      reg_check(REG_CUTOFF2, '0);
    end

    // an access in flight when rst_n falls, in its setup or access phase,
    // ends with pslverr and is never performed
    for (int variant = 0; variant < 3; variant++) begin
      fork
        apb_access(variant < 2, variant == 1 ? REG_BOX_X : variant == 0 ? REG_CUTOFF2 : REG_ID,
                   32'h0000_0777, data, error);
        begin
          wait (apb_psel === 1'b1);
          if (variant == 1) begin
            wait (apb_penable === 1'b1);
            @(negedge pclk);
          end else
            #1;
          reset_clk(30);
        end
      join
      if (error !== 1'b1 || (variant == 2 && data !== '0))
        fail($sformatf("access in flight during rst_n ended with pslverr %b and data %h", error, data));
      repeat (20)
        @(negedge pclk);
      reg_check(REG_CUTOFF2, '0);
      reg_check(REG_BOX_X, '0);
    end

    // exactly eight credits after every reset, short ones too
    reset_clk(20);
    check_initial_credits();
    reset_clk(1);
    check_initial_credits();
    reset_clk(3);
    check_initial_credits();

    // rst_n in mid-compute, after which no outbound flit may come
    read_case("workload");
    configure();
    read_rx(0);
    read_tx(0);
    tx_expected = meta_tx(0);
    tx_seen     = 0;
    tx_armed    = 1'b1;
    mark        = loads_ended;
    push_flits(0, meta_rx(0));
    wait_loads(mark);
    raise_start();
    repeat (300)
      @(negedge clk);
    if (done_rises != 0 || tx_seen != 0)
      fail("workload compute ended within 300 cycles, so the reset missed it");
    reset_clk(10);
    repeat (400)
      @(negedge clk);

    // rst_n in mid-drain: no outbound flit and no step_done afterwards, the
    // counters and status back at 0, eight credits, and exact forces from the
    // next load
    configure();
    tx_expected = meta_tx(0);
    tx_seen     = 0;
    tx_armed    = 1'b1;
    mark        = loads_ended;
    rises       = done_rises;
    push_flits(0, meta_rx(0));
    wait_loads(mark);
    raise_start();
    while (tx_seen < DRAIN_RESET_FLITS && done_rises == rises)
      @(negedge clk);
    if (done_rises != rises)
      fail("workload drain ended before the reset");
    $display("rst_n in mid-drain after %0d of %0d outbound flits", tx_seen, tx_expected);
    reset_clk(10);
    check_initial_credits();
    if (done_rises != rises)
      fail("step_done rose after rst_n in mid-drain");
    reg_check(REG_STATUS, '0);
    reg_check(REG_STEPS, '0);
    reg_check(REG_TRIPLETS, '0);
    reg_check(REG_COMPUTE_CYCLES, '0);
    run_case("small");

    // rst_n in mid-packet: the rest of the cut packet comes without a header
    // and must be dropped with its credits returned, and the load that
    // follows must be framed from its first header
    read_case("small");
    configure();
    read_rx(0);
    cut_header = -1;
    for (int i = 0; i < meta_rx(0) && cut_header < 0; i++)
      if (rx_mem[i][256] && payload_flits(rx_mem[i][255:0]) >= 4)
        cut_header = i;
    if (cut_header < 0) begin
      fail("small case has no packet of four payload flits to cut");
      stop_run();
    end
    cut_end     = cut_header + payload_flits(rx_mem[cut_header][255:0]);
    final_index = final_flit_index(meta_rx(0));
    last_header = final_index;
    while (!rx_mem[last_header][256])
      last_header--;
    send_limit = flits_sent + longint'(cut_header + 3);
    push_flits(0, cut_end + 1);
    while (flits_sent < send_limit)
      @(negedge clk);
    repeat (3)
      @(negedge clk);
    reset_clk(12);
    send_limit = -1;

    // the load's last packet waits until the configuration is written
    push_flits(0, last_header);
    configure();
    wait_sent();
    repeat (50)
      @(negedge clk);
    if (credits_received != RX_DEPTH + cut_end - cut_header - 2 + last_header)
      fail($sformatf("%0d inbound credits after the cut packet and %0d load flits, expected %0d",
                     credits_received, last_header, RX_DEPTH + cut_end - cut_header - 2 + last_header));
    preload_mark = loads_ended;
    push_flits(last_header, meta_rx(0) - last_header);
    step_preloaded = 1'b1;
    run_step(0);

    // a header offered in the first cycle after rst_n rises waits for the
    // credits, and the load's last packet again follows the configuration
    @(negedge clk);
    rst_n = 1'b0;
    reset_router();
    repeat (10)
      @(negedge clk);
    push_flits(0, last_header);
    rst_n      = 1'b1;
    steps_done = 0;
    configure();
    preload_mark = loads_ended;
    push_flits(last_header, meta_rx(0) - last_header);
    step_preloaded = 1'b1;
    for (int step = 0; step < case_steps; step++)
      run_step(step);
  endtask

  task automatic test_reset_apb();
    read_case("small");
    configure();

    // presetn after an odd, then an even number of accesses: the last one
    // (clearing the framing count) must not be replayed, and the first access
    // after presetn returns its own data
    for (int parity = 1; parity >= 0; parity--) begin
      if (apb_accesses % 2 == parity)
        reg_check(REG_ID, ID_VALUE);
      reg_write(REG_STATUS, FRAMING_CLEAR);
      framing_expect = 0;
      push_flit(1'b1, header(PKT_POS, 4'b0000, 1'b0, 0, 2));
      push_flit(1'b1, header(PKT_POS, 4'b0000, 1'b0, 0, 2));
      push_flit(1'b1, header(PKT_COUNT, 4'b0000, 1'b0, 0, 0));
      wait_sent();
      repeat (20)
        @(negedge clk);
      reset_apb(3);
      reg_check(REG_STATUS, 32'h0002_0000, 1'b1);
      reg_check(REG_STATUS, 32'h0002_0000);
    end
    reg_write(REG_STATUS, FRAMING_CLEAR);
    framing_expect = 0;

    // presetn pulses while a step runs with the links busy
    gap_max     = 5;
    tx_delay    = 0;
    post_checks = 1'b0;
    fork
      run_step(0);
      begin
        if (apb_accesses % 2 == 0)
          reg_check(REG_ID, ID_VALUE);
        reset_apb(3);
        reg_check(REG_CUTOFF2, config_mem[1] & 32'h003F_FFFF, 1'b1);
        if (apb_accesses % 2 == 1)
          reg_check(REG_ID, ID_VALUE);
        reset_apb(2);
        reg_check(REG_BOX_X, config_mem[2] & 32'h7FFF_FFFF, 1'b1);
        apb_abandon(1'b0, REG_BOX_Y, '0, 1, 3);
        reg_check(REG_ID, ID_VALUE, 1'b1);
        apb_abandon(1'b1, REG_STATUS, FRAMING_CLEAR, 0, 2);
        reg_check(REG_CLUSTER_ID, config_mem[0] & 32'h0000_003F, 1'b1);
      end
    join
    post_checks = 1'b1;
    gap_max     = 0;
    tx_delay    = 3;
    check_step(0);

    // an abandoned write is never replayed over the first access after presetn
    apb_abandon(1'b1, REG_CLUSTER_ID, 32'h0000_0011, 1, 3);
    reg_write(REG_CLUSTER_ID, 32'h0000_0022, 1'b1);
    reg_check(REG_CLUSTER_ID, 32'h0000_0022);
    repeat (20)
      @(negedge pclk);
    reg_check(REG_CLUSTER_ID, 32'h0000_0022);
    apb_abandon(1'b1, REG_CUTOFF2, 32'h0000_0033, 0, 4);
    reg_write(REG_CUTOFF2, config_mem[1], 1'b1);
    reg_check(REG_CUTOFF2, config_mem[1] & 32'h003F_FFFF);

    // the clk-domain registers kept their values
    reg_check(REG_STEPS, 32'd1);
    reg_check(REG_BOX_Z, config_mem[4] & 32'h7FFF_FFFF);
    reg_write(REG_CLUSTER_ID, config_mem[0]);
    for (int step = 1; step < case_steps; step++)
      run_step(step);
    run_step(0);
  endtask

  task automatic test_overflow();
    run_case("overflow");
    if (overflow_seen == 4'b0000)
      fail("overflow case set no overflow bit");
  endtask

  task automatic test_early_start();
    read_case("small");
    configure();
    start_mode = START_LATE;
    for (int step = 0; step < case_steps; step++)
      run_step(step);
    start_mode = START_EARLY;
    for (int step = 0; step < case_steps; step++)
      run_step(step);
  endtask

  task automatic test_reassign();
    int held;

    read_case("reassign");
    configure();
    check_busy = 1'b0;
    next_mode  = NEXT_COMPUTE;
    for (int step = 0; step < case_steps; step++)
      run_step(step);
    if (flits_held == 0)
      fail("no flit of the next load was sent during compute");
    held       = flits_held;
    next_mode  = NEXT_DRAIN;
    for (int step = 0; step < case_steps; step++)
      run_step(step);
    if (flits_held == held)
      fail("no flit of the next load was sent during drain");
    if (case_steps < 2)
      fail("reassign case has a single step");
  endtask

  task automatic test_conflicts();
    run_case("conflicts");
    reset_clk(10);
    tx_delay = 0;
    run_case("conflicts");
  endtask

  // The bench holds twelve runs at most, so these cases follow the conflicts run.
  task automatic test_retires();
    reset_clk(10);
    run_case("retires");
  endtask

  task automatic test_backlog();
    reset_clk(10);
    run_case("backlog");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    reset_both();
    case (test_name)
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "apb":          test_apb();
      "reset_clk":    test_reset_clk();
      "reset_apb":    test_reset_apb();
      "overflow":     test_overflow();
      "small":        begin tx_delay = 6; run_case("small"); end
      "early_start":  test_early_start();
      "reassign":     test_reassign();
      "liquid":       begin tx_delay = 4; run_case("liquid"); end
      "conflicts":    begin test_conflicts(); test_retires(); test_backlog(); end
      "packets":      run_case("packets");
      default:        fail($sformatf("unknown run +test=%s", test_name));
    endcase
    repeat (20)
      @(negedge clk);
    if (tx_armed || send_queue.size() != 0)
      fail("run ended with a step or flits outstanding");
    finish_run();
  end

endmodule
