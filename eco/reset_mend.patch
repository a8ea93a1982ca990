diff --git a/rtl/spine/fc_cluster.sv b/rtl/spine/fc_cluster.sv
--- a/rtl/spine/fc_cluster.sv
+++ b/rtl/spine/fc_cluster.sv
@@ -43,15 +43,17 @@
   logic reset_n;
   logic apb_reset_n;
   logic tiles_ready;
+  logic requests_settled;
 
   fc_reset_ctrl u_reset_ctrl (
-    .clk         (clk),
-    .rst_n       (rst_n),
-    .pclk        (pclk),
-    .presetn     (presetn),
-    .reset_n     (reset_n),
-    .apb_reset_n (apb_reset_n),
-    .tiles_ready (tiles_ready)
+    .clk              (clk),
+    .rst_n            (rst_n),
+    .pclk             (pclk),
+    .presetn          (presetn),
+    .reset_n          (reset_n),
+    .apb_reset_n      (apb_reset_n),
+    .tiles_ready      (tiles_ready),
+    .requests_settled (requests_settled)
   );
 
   // CONTROL
@@ -107,27 +109,28 @@
   );
 
   fc_regfile u_regfile (
-    .clk            (clk),
-    .reset_n        (reset_n),
-    .request        (request),
-    .request_addr   (request_addr),
-    .request_write  (request_write),
-    .request_wdata  (request_wdata),
-    .acknowledge    (acknowledge),
-    .response_data  (response_data),
-    .response_error (response_error),
-    .hold           (hold),
-    .framing_error  (framing_error),
-    .credit_overrun (credit_overrun),
-    .tile_overflow  (tile_overflow),
-    .steps          (steps),
-    .compute_cycles (compute_cycles),
-    .triplets       (triplets),
-    .cluster_id     (cluster_id),
-    .cutoff2        (cutoff2),
-    .box_x          (box_x),
-    .box_y          (box_y),
-    .box_z          (box_z)
+    .clk              (clk),
+    .reset_n          (reset_n),
+    .requests_settled (requests_settled),
+    .request          (request),
+    .request_addr     (request_addr),
+    .request_write    (request_write),
+    .request_wdata    (request_wdata),
+    .acknowledge      (acknowledge),
+    .response_data    (response_data),
+    .response_error   (response_error),
+    .hold             (hold),
+    .framing_error    (framing_error),
+    .credit_overrun   (credit_overrun),
+    .tile_overflow    (tile_overflow),
+    .steps            (steps),
+    .compute_cycles   (compute_cycles),
+    .triplets         (triplets),
+    .cluster_id       (cluster_id),
+    .cutoff2          (cutoff2),
+    .box_x            (box_x),
+    .box_y            (box_y),
+    .box_z            (box_z)
   );
 
   fc_sequencer u_sequencer (
@@ -336,6 +339,7 @@
     fc_spine_port u_port (
       .clk          (clk),
       .reset_n      (reset_n),
+      .tiles_ready  (tiles_ready),
       .scan_en      (scan_en),
       .gate_en      (gate_en[t]),
       .bus_valid    (bus_valid[t]),
diff --git a/rtl/spine/fc_regfile.sv b/rtl/spine/fc_regfile.sv
--- a/rtl/spine/fc_regfile.sv
+++ b/rtl/spine/fc_regfile.sv
@@ -2,6 +2,7 @@
 module fc_regfile (
   input  logic        clk,
   input  logic        reset_n,
+  input  logic        requests_settled,  // two cycles after the reset's release
 
   // HANDSHAKE FROM THE APB SIDE
   input  logic        request,           // pclk domain
@@ -119,17 +120,22 @@
   end
 
   assign perform  = request_sync & ~acknowledge;
-  assign refused  = ~mapped | (request_write & (read_only | (config_reg & hold)));
+  // An access that reaches this side before the requests have settled may have begun before
+  // the reset, so it is refused and never performed.
+  assign refused  = ~requests_settled | ~mapped | (request_write & (read_only | (config_reg & hold)));
   assign write_ok = perform & request_write & ~refused;
 
   // HANDSHAKE
-  // In reset the acknowledge follows the request with an error, so an access
-  // caught by the reset ends and is never performed later.
+  // In reset the acknowledge follows the request, so an access caught by the reset
+  // ends and is never performed later. An answer already given stays while the
+  // acknowledge is high, since the APB side samples it without a synchronizer.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      acknowledge    <= request_sync;
-      response_error <= 1'b1;
-      response_data  <= '0;
+      acknowledge <= request_sync;
+      if (!acknowledge) begin
+        response_error <= 1'b1;
+        response_data  <= '0;
+      end
     end else if (perform) begin
       acknowledge    <= 1'b1;
       response_error <= refused;
diff --git a/rtl/spine/fc_reset_ctrl.sv b/rtl/spine/fc_reset_ctrl.sv
--- a/rtl/spine/fc_reset_ctrl.sv
+++ b/rtl/spine/fc_reset_ctrl.sv
@@ -6,7 +6,8 @@
   input  logic presetn,
   output logic reset_n,         // clk domain
   output logic apb_reset_n,     // pclk domain
-  output logic tiles_ready
+  output logic tiles_ready,
+  output logic requests_settled // an APB request raised in reset has left its synchronizer
 );
 
   // A tile takes its reset through its port register and up to four more
@@ -38,4 +39,14 @@
 
   assign tiles_ready = release_count == RELEASE_CYCLES;
 
+  // REQUESTS SETTLED
+  // The APB request's two-stage synchronizer has no reset, so a request raised before or
+  // during a short reset can reach the register file up to two cycles after the release.
+  always_ff @(posedge clk) begin
+    if (!reset_n)
+      requests_settled <= 1'b0;
+    else
+      requests_settled <= release_count != 4'd0;
+  end
+
 endmodule
diff --git a/rtl/spine/fc_spine_port.sv b/rtl/spine/fc_spine_port.sv
--- a/rtl/spine/fc_spine_port.sv
+++ b/rtl/spine/fc_spine_port.sv
@@ -2,6 +2,7 @@
 module fc_spine_port (
   input  logic         clk,
   input  logic         reset_n,
+  input  logic         tiles_ready,     // every tile's reset pipeline has released
   input  logic         scan_en,
   input  logic         gate_en,
 
@@ -94,8 +95,10 @@
   end
 
   // INCOMING
+  // A tile enters reset some cycles after the spine, and a short rst_n pulse ends before
+  // it does, so the tile's outputs are taken only once its reset has released.
   always_ff @(posedge clk) begin
-    if (!reset_n) begin
+    if (!reset_n || !tiles_ready) begin
       read_rvalid <= 1'b0;
       busy        <= 1'b0;
       overflow    <= 1'b0;
diff --git a/tb/check_cluster_ports.sv b/tb/check_cluster_ports.sv
--- a/tb/check_cluster_ports.sv
+++ b/tb/check_cluster_ports.sv
@@ -14,8 +14,11 @@
 );
 
   // PORT COPIES
-  always @(rst_n)
+  always @(rst_n) begin
     tb_check_pkg::rst_n = rst_n === 1'b1;
+    if (rst_n !== 1'b1)
+      tb_check_pkg::rst_falls++;
+  end
 
   always @(rx_credit)
     tb_check_pkg::rx_credit = rx_credit === 1'b1;
@@ -23,16 +26,14 @@
   always @(step_done)
     tb_check_pkg::step_done = step_done === 1'b1;
 
-  // ARMING
-  always @(posedge rst_n)
-    tb_check_pkg::armed = 1'b1;
-
   // INBOUND PACKETS
   // Each reset owes the eight initial credits and one for every flit taken.
   // A packet stays open until its last payload flit, however long the router
   // pauses inside it.
-  int owed    = 0;
-  int payload = 0;
+  int owed       = 0;
+  int payload    = 0;
+  int falls_seen = 0;
+  bit reset_seen = 1'b0;
 
   function automatic int payload_flits(logic [255:0] flit);
     int length = int'(flit[27:18]);
@@ -43,11 +44,16 @@
     endcase
   endfunction
 
+  // The checkers are armed at the first credit after the first reset, which
+  // the cluster returns only once every tile has left reset.
   always @(posedge clk) begin
-    if (rst_n !== 1'b1) begin
-      owed    = RX_DEPTH;
-      payload = 0;
+    if (!tb_check_pkg::rst_n || tb_check_pkg::rst_falls != falls_seen) begin
+      owed       = RX_DEPTH;
+      payload    = 0;
+      reset_seen = 1'b1;
     end else begin
+      if (reset_seen && rx_credit === 1'b1)
+        tb_check_pkg::armed = 1'b1;
       if (rx_valid === 1'b1) begin
         owed++;
         if (rx_head === 1'b1)
@@ -58,6 +64,7 @@
       if (rx_credit === 1'b1)
         owed--;
     end
+    falls_seen = tb_check_pkg::rst_falls;
     tb_check_pkg::inbound_busy <= owed != 0 || payload != 0;
   end
 
@@ -65,9 +72,9 @@
   // The testbench prints its own verdict first, so a checker failure adds a
   // last line of its own.
   final begin
-    $display("CHECKERS root_gates=%0d pair_units=%0d center_rings=%0d lane_buffers=%0d scatters=%0d",
+    $display("CHECKERS root_gates=%0d pair_units=%0d center_rings=%0d lane_buffers=%0d scatters=%0d register_files=%0d",
              tb_check_pkg::root_gates, tb_check_pkg::pair_units, tb_check_pkg::center_rings,
-             tb_check_pkg::lane_buffers, tb_check_pkg::scatters);
+             tb_check_pkg::lane_buffers, tb_check_pkg::scatters, tb_check_pkg::register_files);
     if (tb_check_pkg::failures != 0)
       $display("BENCH FAIL %0d checker failures", tb_check_pkg::failures);
   end
diff --git a/tb/check_regfile_answer.sv b/tb/check_regfile_answer.sv
--- a/tb/check_regfile_answer.sv
+++ b/tb/check_regfile_answer.sv
@@ -0,0 +1,33 @@
+// Checker of the register file's answer to the APB side, bound into the register file.
+`timescale 1ns/1ps
+
+module check_regfile_answer (
+  input logic        clk,
+  input logic        acknowledge,
+  input logic [31:0] response_data,
+  input logic        response_error
+);
+
+  string       path;
+  logic        acknowledge_last = 1'b0;
+  logic [32:0] answer_last      = '0;      // {error, data}
+
+  initial begin
+    path = $sformatf("%m");
+    tb_check_pkg::register_files++;
+  end
+
+  // The APB side takes the answer without a synchronizer once it sees the
+  // acknowledge, so no answer bit may change while the acknowledge is high,
+  // in reset or out of it. Each edge compares the values left by the last
+  // two edges.
+  always @(posedge clk) begin
+    if (tb_check_pkg::armed && acknowledge_last === 1'b1 && acknowledge === 1'b1 &&
+        {response_error, response_data} !== answer_last)
+      tb_check_pkg::fail($sformatf("%s: answer changed from %b %h to %b %h while acknowledge was high",
+                                   path, answer_last[32], answer_last[31:0], response_error, response_data));
+    acknowledge_last = acknowledge;
+    answer_last      = {response_error, response_data};
+  end
+
+endmodule
diff --git a/tb/check_root_gate.sv b/tb/check_root_gate.sv
--- a/tb/check_root_gate.sv
+++ b/tb/check_root_gate.sv
@@ -47,6 +47,7 @@
   bit       in_step      = 1'b0;  // from ctl_start until step_done rises
   int       idle_taken   = 0;     // idle port cycles taken since the last transfer
   int       since_reason = 0;
+  int       falls_seen   = 0;     // rst_n falls already counted
   bit       rst_low;
   bit       lead;
   bit       must;
@@ -54,11 +55,12 @@
 
   always @(posedge clk) begin
     // edge at hand
-    rst_low  = !tb_check_pkg::rst_n;
-    transfer = {transfer[1:0], (wr_valid === 1'b1) || (fo_valid === 1'b1) || (ctl_start === 1'b1)};
-    needed   = {needed[1:0], (rst_low && rst_low_last) || releasing || in_step};
-    reason   = {reason[1:0], rst_low || releasing || in_step || tb_check_pkg::inbound_busy};
-    pulse    = {pulse[1], pulsed};
+    rst_low    = !tb_check_pkg::rst_n || tb_check_pkg::rst_falls != falls_seen;
+    falls_seen = tb_check_pkg::rst_falls;
+    transfer   = {transfer[1:0], (wr_valid === 1'b1) || (fo_valid === 1'b1) || (ctl_start === 1'b1)};
+    needed     = {needed[1:0], (rst_low && rst_low_last) || releasing || in_step};
+    reason     = {reason[1:0], rst_low || releasing || in_step || tb_check_pkg::inbound_busy};
+    pulse      = {pulse[1], pulsed};
 
     if (rst_low) begin
       releasing = 1'b1;
@@ -66,7 +68,8 @@
     end else if (tb_check_pkg::rx_credit) begin
       releasing = 1'b0;
     end
-    if (ctl_start === 1'b1)
+    // A start still at the pins in the first edge of a reset begins no step.
+    if (ctl_start === 1'b1 && !rst_low)
       in_step = 1'b1;
     else if (tb_check_pkg::step_done)
       in_step = 1'b0;
diff --git a/tb/checks.f b/tb/checks.f
--- a/tb/checks.f
+++ b/tb/checks.f
@@ -5,4 +5,5 @@
 tb/check_center_ring.sv
 tb/check_update_fifo.sv
 tb/check_scatter_port.sv
+tb/check_regfile_answer.sv
 tb/tb_bind.sv
diff --git a/tb/tb_bind.sv b/tb/tb_bind.sv
--- a/tb/tb_bind.sv
+++ b/tb/tb_bind.sv
@@ -55,6 +55,13 @@
   .fo_slot  (fo_slot)
 );
 
+bind fc_regfile check_regfile_answer u_check_regfile_answer (
+  .clk            (clk),
+  .acknowledge    (acknowledge),
+  .response_data  (response_data),
+  .response_error (response_error)
+);
+
 bind fc_cluster check_cluster_ports u_check_cluster_ports (
   .clk       (clk),
   .rst_n     (rst_n),
diff --git a/tb/tb_check_pkg.sv b/tb/tb_check_pkg.sv
--- a/tb/tb_check_pkg.sv
+++ b/tb/tb_check_pkg.sv
@@ -5,23 +5,26 @@
 
   localparam int FAILURE_LIMIT = 20;
 
-  // The port monitor arms the checkers once the first reset has ended, so a
-  // random start state never fires one.
+  // The port monitor arms the checkers at the first inbound credit after the
+  // first reset, once every tile has left reset, so a random start state
+  // never fires one.
   bit armed    = 1'b0;
   int failures = 0;
 
   // CLUSTER PORTS
   bit rst_n        = 1'b0;
+  int rst_falls    = 0;       // a pulse between two rising edges still resets the cluster
   bit rx_credit    = 1'b0;
   bit step_done    = 1'b0;
   bit inbound_busy = 1'b0;    // a packet is open, or the cluster owes an inbound credit
 
   // BOUND CHECKERS
-  int root_gates    = 0;
-  int pair_units    = 0;
-  int center_rings  = 0;
-  int lane_buffers  = 0;
-  int scatters      = 0;
+  int root_gates     = 0;
+  int pair_units     = 0;
+  int center_rings   = 0;
+  int lane_buffers   = 0;
+  int scatters       = 0;
+  int register_files = 0;
 
   function automatic void fail(string message);
     failures++;
diff --git a/tb/tb_cluster.sv b/tb/tb_cluster.sv
--- a/tb/tb_cluster.sv
+++ b/tb/tb_cluster.sv
@@ -1426,8 +1426,9 @@
       reg_check(REG_CUTOFF2, '0);
     end
 
-    // an access in flight when rst_n falls, in its setup or access phase,
-    // ends with pslverr and is never performed
+    // rst_n during an access: in its setup phase the access is not yet
+    // answered, so it ends with pslverr and is never performed, and one
+    // pclk cycle into its access phase it has been answered and completes
     for (int variant = 0; variant < 3; variant++) begin
       fork
         apb_access(variant < 2, variant == 1 ? REG_BOX_X : variant == 0 ? REG_CUTOFF2 : REG_ID,
@@ -1442,7 +1443,7 @@
           reset_clk(30);
         end
       join
-      if (error !== 1'b1 || (variant == 2 && data !== '0))
+      if (error !== (variant != 1) || (variant == 2 && data !== '0))
         fail($sformatf("access in flight during rst_n ended with pslverr %b and data %h", error, data));
       repeat (20)
         @(negedge pclk);
@@ -1563,6 +1564,15 @@
     step_preloaded = 1'b1;
     for (int step = 0; step < case_steps; step++)
       run_step(step);
+
+    // answers across rst_n and short pulses
+    test_reset_answer();
+    test_reset_pulse_access();
+    test_reset_settle();
+    test_reset_pulse_compute();
+    measure_merge();
+    for (int edges = 0; edges <= 3; edges++)
+      test_reset_pulse_drain(edges);
   endtask
 
   task automatic test_reset_apb();
@@ -1692,11 +1702,380 @@
     run_case("backlog");
   endtask
 
+  // SHORT rst_n PULSES
+  // A pulse resets the whole clk domain whatever its width. The router
+  // samples at the rising edge, so it still takes what the cluster launched
+  // at the edge before a pulse that no rising edge sees, and restarts its end
+  // of both links at the first rising edge after the pulse.
+  localparam longint PULSE_STEP_LIMIT = 20000;   // cycles from step_start to step_done
+
+  // The overflow case's first centers overflow in every tile about 70 cycles
+  // after step_start. Pulses from 60 to 90 cycles, 3 apart, meet them all.
+  localparam int PULSE_COMPUTE_FIRST = 60;
+  localparam int PULSE_COMPUTE_LAST  = 90;
+  localparam int PULSE_COMPUTE_STEP  = 3;
+
+  task automatic pulse_fall();
+    rst_n      = 1'b0;
+    step_start = 1'b0;
+    send_limit = -1;
+    send_queue.delete();
+    reset_router();
+  endtask
+
+  task automatic pulse_rise();
+    rst_n = 1'b1;
+    @(posedge clk);
+    tx_armed   = 1'b0;
+    reset_router();
+    steps_done = 0;
+  endtask
+
+  // rst_n falls 100 ps after a rising edge and rises 300 ps after the last
+  // of the `edges` rising edges that it spans. With none, it is 200 ps wide.
+  task automatic reset_pulse(int edges);
+    @(posedge clk);
+    #0.1;
+    pulse_fall();
+    repeat (edges)
+      @(posedge clk);
+    #(edges == 0 ? 0.2 : 0.3);
+    pulse_rise();
+  endtask
+
+  // A step after a pulse must raise step_done within PULSE_STEP_LIMIT cycles
+  // of step_start. A hung drain ends the run here instead of at the watchdog.
+  task automatic run_step_bounded(int step);
+    int     rises = done_rises;
+    longint started;
+
+    fork
+      run_step(step);
+    join_none
+    wait (step_start === 1'b1);
+    started = cycle;
+    while (done_rises == rises && cycle - started < PULSE_STEP_LIMIT)
+      @(negedge clk);
+    if (done_rises == rises) begin
+      fail($sformatf("step %0d: no step_done %0d cycles after step_start, %0d of %0d outbound flits",
+                     step, PULSE_STEP_LIMIT, tx_seen, tx_expected));
+      stop_run();
+    end
+    wait (step_request == 1'b0);
+  endtask
+
+  // Step 0 of a case, loaded and started with every outbound flit checked,
+  // left running for the caller to cut.
+  task automatic start_step_zero(string name);
+    int mark;
+
+    read_case(name);
+    configure();
+    read_rx(0);
+    read_tx(0);
+    tx_expected = meta_tx(0);
+    tx_seen     = 0;
+    tx_armed    = 1'b1;
+    mark        = loads_ended;
+    push_flits(0, meta_rx(0));
+    wait_loads(mark);
+    raise_start();
+  endtask
+
+  // A write in the first pclk cycle after the pulse is performed once, eight
+  // credits return, and the other registers read their reset values.
+  task automatic check_after_pulse(int rises);
+    reg_write(REG_CLUSTER_ID, 32'h0000_002A);
+    check_initial_credits();
+    if (done_rises != rises)
+      fail("step_done rose after the rst_n pulse");
+    reg_check(REG_STATUS, '0);
+    reg_check(REG_STEPS, '0);
+    reg_check(REG_TRIPLETS, '0);
+    reg_check(REG_COMPUTE_CYCLES, '0);
+    reg_check(REG_CUTOFF2, '0);
+    reg_check(REG_CLUSTER_ID, 32'h0000_002A);
+  endtask
+
+  // A first pass of the workload's step 0 gives the cycles from step_start
+  // to the end of compute and to the first outbound flit. Between the two the
+  // drain merges halo forces and reads every tile back to back with no
+  // outbound flit, and the drain pulses fall halfway through that stretch.
+  longint merge_middle = 0;                   // cycles from step_start
+
+  task automatic measure_merge();
+    read_case("workload");
+    configure();
+    run_step(0);
+    if (last_first_tx - last_base - last_compute < 40)
+      fail($sformatf("workload drain sends its first flit %0d cycles after compute, expected a merge of 40 or more",
+                     last_first_tx - last_base - last_compute));
+    merge_middle = (last_compute + last_first_tx - last_base) / 2;
+  endtask
+
+  // A pulse in the middle of the merge, in a fresh load of the workload's
+  // step 0. No flit and no step_done may follow it, eight credits return,
+  // the registers read their reset values, and both steps of the small case
+  // give exact forces.
+  task automatic test_reset_pulse_drain(int edges);
+    int rises = done_rises;
+
+    start_step_zero("workload");
+    repeat (merge_middle)
+      @(negedge clk);
+    if (done_rises != rises || tx_seen != 0)
+      fail("the rst_n pulse came after the workload's halo merge");
+    $display("rst_n pulse over %0d rising edges, %0d cycles after step_start", edges, merge_middle);
+    reset_pulse(edges);
+    check_after_pulse(rises);
+
+    run_case_bounded("small");
+  endtask
+
+  // Pulses in the overflow case's compute, each in a fresh load. STATUS must
+  // read 0 after each, and the step afterwards must be exact.
+  task automatic test_reset_pulse_compute();
+    int rises = done_rises;
+
+    for (int offset = PULSE_COMPUTE_FIRST; offset <= PULSE_COMPUTE_LAST; offset += PULSE_COMPUTE_STEP) begin
+      start_step_zero("overflow");
+      repeat (offset)
+        @(negedge clk);
+      if (done_rises != rises || tx_seen != 0)
+        fail("overflow compute ended before the rst_n pulse");
+      reset_pulse(0);
+      check_after_pulse(rises);
+    end
+
+    configure();
+    run_step_bounded(0);
+  endtask
+
+  // rst_n and presetn fall at power-up and rise 200 ps later, before the
+  // first rising edge of either clock. The start state is whatever the
+  // simulator gives.
+  task automatic power_up_pulse();
+    rst_n   = 1'b1;
+    presetn = 1'b1;
+    #(period_ns / 2.0 - 0.25);
+    rst_n   = 1'b0;
+    presetn = 1'b0;
+    #0.2;
+    rst_n   = 1'b1;
+    presetn = 1'b1;
+    steps_done = 0;
+    repeat (2)
+      @(negedge clk);
+    judge = 1'b1;
+  endtask
+
+  task automatic test_reset_pulse_power_up();
+    check_after_pulse(done_rises);
+    reg_check(REG_ID, ID_VALUE);
+    run_case_bounded("small");
+  endtask
+
+  task automatic run_case_bounded(string name);
+    read_case(name);
+    configure();
+    for (int step = 0; step < case_steps; step++)
+      run_step_bounded(step);
+  endtask
+
+  // APB ANSWER ACROSS rst_n
+  // The clk side answers three clk edges after the pclk edge that samples an
+  // access's setup phase (P0), and the APB side takes the answer at P0 plus
+  // three pclk periods. A start is taken only when P0 and that edge lie at
+  // least 100 ps from every clk edge, because the edge order there is a
+  // simulator's choice.
+  realtime access_setup    = 0.0;    // P0
+  realtime access_first    = 0.0;    // first clk edge after P0
+  realtime access_complete = 0.0;    // pclk edge that takes the answer
+  realtime access_last     = 0.0;    // last clk edge before it
+  realtime clk_period      = 0.0;    // as the simulator rounds it
+
+  function automatic realtime next_clk_rise(realtime at);
+    return clk_rise_time + ($floor((at - clk_rise_time) / clk_period) + 1.0) * clk_period;
+  endfunction
+
+  // Returns at the falling pclk edge before P0. `first_gap` is the least time
+  // from P0 to the next clk edge.
+  task automatic find_access_start(realtime first_gap);
+    bit found = 1'b0;
+
+    @(posedge clk);
+    clk_period = $realtime;
+    @(posedge clk);
+    clk_period = $realtime - clk_period;
+    for (int tries = 0; tries < 1000 && !found; tries++) begin
+      @(negedge pclk);
+      access_setup    = $realtime + PCLK_HALF;
+      access_first    = next_clk_rise(access_setup);
+      access_complete = access_setup + 6.0 * PCLK_HALF;
+      access_last     = next_clk_rise(access_complete) - clk_period;
+      found = access_first - access_setup >= first_gap && access_first - access_setup >= 0.1 &&
+              access_setup - (access_first - clk_period) >= 0.1 &&
+              access_complete - access_last >= 0.1 && access_last + clk_period - access_complete >= 0.1;
+    end
+    if (!found) begin
+      fail("no access start found with its edges clear of clk edges");
+      stop_run();
+    end
+  endtask
+
+  task automatic reset_at(realtime fall, int cycles);
+    #(fall - $realtime);
+    pulse_fall();
+    repeat (cycles)
+      @(negedge clk);
+    rst_n      = 1'b1;
+    steps_done = 0;
+  endtask
+
+  task automatic check_answer(string what, logic error, logic [31:0] data,
+                              logic error_expected, logic [31:0] data_expected);
+    if (error !== error_expected || data !== data_expected)
+      fail($sformatf("%s ended with pslverr %b and data %h, expected %b and %h",
+                     what, error, data, error_expected, data_expected));
+  endtask
+
+  // A read of ID answered before rst_n falls completes with its answer, with
+  // the first clk edge in reset just before the pclk edge that takes it:
+  // once with rst_n low for 10 cycles, once with a 200 ps pulse. A write of
+  // CUTOFF2 not yet answered when rst_n falls ends with pslverr and is never
+  // performed.
+  task automatic test_reset_answer();
+    logic [31:0] data;
+    logic        error;
+
+    read_case("small");
+    configure();
+
+    find_access_start(0.0);
+    fork
+      apb_access(1'b0, REG_ID, '0, data, error, 1'b1);
+      reset_at(access_last - 0.25, 10);
+    join
+    check_answer("read of ID answered before rst_n fell", error, data, 1'b0, ID_VALUE);
+    check_initial_credits();
+    configure();
+
+    find_access_start(0.0);
+    fork
+      apb_access(1'b0, REG_ID, '0, data, error, 1'b1);
+      begin
+        #(access_last - 1.5 * clk_period - $realtime);
+        reset_pulse(0);
+      end
+    join
+    check_answer("read of ID answered before a 200 ps rst_n pulse", error, data, 1'b0, ID_VALUE);
+    check_initial_credits();
+    configure();
+
+    // the answer would be given at the third clk edge after P0
+    find_access_start(0.0);
+    fork
+      apb_access(1'b1, REG_CUTOFF2, 32'h0000_0777, data, error, 1'b1);
+      reset_at(access_first + clk_period - 0.25, 10);
+    join
+    check_answer("write of CUTOFF2 not yet answered when rst_n fell", error, data, 1'b1, '0);
+    repeat (20)
+      @(negedge pclk);
+    reg_check(REG_CUTOFF2, '0);
+    check_initial_credits();
+    run_case_bounded("small");
+  endtask
+
+  // A pulse that no rising edge sees, falling after P0 and before the first
+  // clk edge after it, so that the access has not reached the clk side. The
+  // access must end with pslverr and never be performed.
+  task automatic test_reset_pulse_access();
+    logic [31:0] data;
+    logic        error;
+    realtime     gap;
+
+    read_case("small");
+    configure();
+
+    find_access_start(0.2);
+    gap = access_first - access_setup;
+    fork
+      apb_access(1'b1, REG_CUTOFF2, 32'h0000_0555, data, error, 1'b1);
+      begin
+        #(access_setup + gap / 4.0 - $realtime);
+        pulse_fall();
+        #(gap / 2.0);
+        pulse_rise();
+      end
+    join
+    check_answer("write of CUTOFF2 caught by a short rst_n pulse", error, data, 1'b1, '0);
+    repeat (20)
+      @(negedge pclk);
+    reg_check(REG_CUTOFF2, '0);
+    check_initial_credits();
+
+    find_access_start(0.2);
+    gap = access_first - access_setup;
+    fork
+      apb_access(1'b0, REG_ID, '0, data, error, 1'b1);
+      begin
+        #(access_setup + gap / 4.0 - $realtime);
+        pulse_fall();
+        #(gap / 2.0);
+        pulse_rise();
+      end
+    join
+    check_answer("read of ID caught by a short rst_n pulse", error, data, 1'b1, '0);
+    check_initial_credits();
+    run_case_bounded("small");
+  endtask
+
+  // A write whose setup phase is sampled while rst_n is low. The clk domain
+  // leaves reset two rising edges after rst_n rises, and its first edges out
+  // of reset are E1, E2 and E3. The clk side takes an access at the third
+  // rising edge after P0, so rst_n rises a quarter period after the falling
+  // edge 0, 1 or 2 periods before the first rising edge after P0 to put the
+  // write at E1, E2 or E3. A write taken at E1 or E2 is refused and never
+  // performed, one taken at E3 is performed.
+  task automatic test_reset_settle();
+    logic [31:0] data;
+    logic        error;
+    realtime     rise;
+
+    read_case("small");
+    configure();
+
+    for (int edge_index = 1; edge_index <= 3; edge_index++) begin
+      find_access_start(0.0);
+      rise = access_first - real'(edge_index - 1) * clk_period - 0.25 * clk_period;
+      fork
+        apb_access(1'b1, REG_CUTOFF2, 32'(edge_index), data, error, 1'b1);
+        begin
+          pulse_fall();
+          #(rise - $realtime);
+          rst_n      = 1'b1;
+          steps_done = 0;
+        end
+      join
+      check_answer($sformatf("write of CUTOFF2 taken at E%0d after rst_n", edge_index),
+                   error, data, edge_index < 3, '0);
+      repeat (20)
+        @(negedge pclk);
+      reg_check(REG_CUTOFF2, edge_index < 3 ? '0 : 32'(edge_index));
+      check_initial_credits();
+    end
+
+    run_case_bounded("small");
+  endtask
+
   // MAIN
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "";
-    reset_both();
+    if (test_name == "reset_pulse_power_up")
+      power_up_pulse();
+    else
+      reset_both();
     case (test_name)
       "workload":     test_workload();
       "backpressure": test_backpressure();
@@ -1710,6 +2089,17 @@
       "liquid":       begin tx_delay = 4; run_case("liquid"); end
       "conflicts":    begin test_conflicts(); test_retires(); test_backlog(); end
       "packets":      run_case("packets");
+      "reset_pulse_power_up": test_reset_pulse_power_up();
+
+      // parts of reset_clk, each alone
+      "reset_answer":         test_reset_answer();
+      "reset_pulse_access":   test_reset_pulse_access();
+      "reset_settle":         test_reset_settle();
+      "reset_pulse_compute":  test_reset_pulse_compute();
+      "reset_pulse_drain0":   begin measure_merge(); test_reset_pulse_drain(0); end
+      "reset_pulse_drain1":   begin measure_merge(); test_reset_pulse_drain(1); end
+      "reset_pulse_drain2":   begin measure_merge(); test_reset_pulse_drain(2); end
+      "reset_pulse_drain3":   begin measure_merge(); test_reset_pulse_drain(3); end
       default:        fail($sformatf("unknown run +test=%s", test_name));
     endcase
     repeat (20)
