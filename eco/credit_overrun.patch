diff --git a/rtl/spine/fc_cluster.sv b/rtl/spine/fc_cluster.sv
index c04db4a..c3a9ddf 100644
--- a/rtl/spine/fc_cluster.sv
+++ b/rtl/spine/fc_cluster.sv
@@ -70,6 +70,7 @@ module fc_cluster
   logic        hold;
   logic        hold_clear;
   logic        framing_error;
+  logic        credit_overrun;
   logic [31:0] steps;
   logic [31:0] compute_cycles;
   logic [31:0] triplets;
@@ -117,6 +118,7 @@ module fc_cluster
     .response_error (response_error),
     .hold           (hold),
     .framing_error  (framing_error),
+    .credit_overrun (credit_overrun),
     .tile_overflow  (tile_overflow),
     .steps          (steps),
     .compute_cycles (compute_cycles),
@@ -167,6 +169,7 @@ module fc_cluster
     .hold_clear    (hold_clear),
     .hold          (hold),
     .framing_error (framing_error),
+    .credit_overrun (credit_overrun),
     .load_request  (load_request),
     .write_valid   (load_valid),
     .write_kind    (load_kind),
diff --git a/rtl/spine/fc_inbound.sv b/rtl/spine/fc_inbound.sv
index bdd1156..a5eadef 100644
--- a/rtl/spine/fc_inbound.sv
+++ b/rtl/spine/fc_inbound.sv
@@ -16,6 +16,7 @@ module fc_inbound
   input  logic         hold_clear,
   output logic         hold,
   output logic         framing_error,
+  output logic         credit_overrun,    // a flit dropped for want of a credit
 
   // GATE REQUESTS
   output logic [3:0]   load_request,
@@ -60,8 +61,38 @@ module fc_inbound
   assign known_in = (flit_in[3:0] >= PKT_POS) & (flit_in[3:0] <= PKT_COUNT);
   assign final_in = head_in & flit_in[8] & ((flit_in[3:0] == PKT_COUNT) | (flit_in[27:18] == 10'd0));
 
+  // CREDIT CHECK
+  // The flag is loaded from the count's next value, so it is already set when a
+  // credited flit reaches the input register, and the buffer's write enable is
+  // one gate from registers. A dropped flit is not counted.
+  logic [3:0]   credits_out;          // credits outstanding at the router
+  logic [3:0]   credits_next;
+  logic         credit_ok;            // a credit is outstanding
+  logic         write_in;
+  logic         credit_returned;      // rx_credit, registered beside the count
+
+  assign write_in     = valid_in & credit_ok;
+  assign credits_next = credits_out + 4'(credit_returned) - 4'(write_in);
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      credits_out <= '0;
+      credit_ok   <= 1'b0;
+    end else begin
+      credits_out <= credits_next;
+      credit_ok   <= credits_next != 4'd0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n)
+      credit_overrun <= 1'b0;
+    else
+      credit_overrun <= valid_in & ~credit_ok;
+  end
+
   always_ff @(posedge clk) begin
-    if (valid_in) begin
+    if (write_in) begin
       buffer_flit[write_ptr[2:0]]    <= flit_in;
       buffer_head[write_ptr[2:0]]    <= head_in;
       buffer_request[write_ptr[2:0]] <= (head_in & known_in) ? flit_in[7:4] : 4'd0;
@@ -75,7 +106,7 @@ module fc_inbound
   logic [3:0][2:0] read_ptr_data;    // copies of read_ptr, one for each quarter of the data
   logic         buffer_ready;        // the buffer holds a flit
 
-  assign write_next = write_ptr + 4'(valid_in);
+  assign write_next = write_ptr + 4'(write_in);
   assign read_next  = read_ptr + 4'(pop);
 
   always_ff @(posedge clk) begin
@@ -273,4 +304,13 @@ module fc_inbound
       rx_credit <= pop | initial_due;
   end
 
+  // The credit count reads its own copy of the credit return, since rx_credit's register
+  // sits at the south edge among the link input registers.
+  always_ff @(posedge clk) begin
+    if (!reset_n)
+      credit_returned <= 1'b0;
+    else
+      credit_returned <= pop | initial_due;
+  end
+
 endmodule
diff --git a/rtl/spine/fc_regfile.sv b/rtl/spine/fc_regfile.sv
index 755a1fc..c59382b 100644
--- a/rtl/spine/fc_regfile.sv
+++ b/rtl/spine/fc_regfile.sv
@@ -15,6 +15,7 @@ module fc_regfile (
   // STATUS SOURCES
   input  logic        hold,
   input  logic        framing_error,
+  input  logic        credit_overrun,
   input  logic [3:0]  tile_overflow,
   input  logic [31:0] steps,
   input  logic [31:0] compute_cycles,
@@ -54,6 +55,7 @@ module fc_regfile (
   // DECODE
   logic [3:0]  overflow;
   logic [7:0]  framing_count;
+  logic        overrun;
   logic [31:0] status;
   logic        perform;
   logic        mapped;
@@ -63,7 +65,7 @@ module fc_regfile (
   logic        write_ok;
   logic [31:0] read_data;
 
-  assign status = {8'd0, framing_count, 7'd0, hold, 4'd0, overflow};
+  assign status = {8'd0, framing_count, 6'd0, overrun, hold, 4'd0, overflow};
 
   always_comb begin
     mapped     = 1'b1;
@@ -173,6 +175,15 @@ module fc_regfile (
       overflow <= overflow | tile_overflow;
   end
 
+  always_ff @(posedge clk) begin
+    if (!reset_n)
+      overrun <= 1'b0;
+    else if (status_write)
+      overrun <= (overrun & ~request_wdata[9]) | credit_overrun;
+    else
+      overrun <= overrun | credit_overrun;
+  end
+
   always_ff @(posedge clk) begin
     if (!reset_n)
       framing_count <= '0;
diff --git a/tb/tb_cluster.sv b/tb/tb_cluster.sv
index 1e63d0a..ad9e29e 100644
--- a/tb/tb_cluster.sv
+++ b/tb/tb_cluster.sv
@@ -28,7 +28,9 @@ module tb_cluster;
   localparam logic [11:0] REG_TRIPLETS       = 12'h02C;
 
   localparam logic [31:0] ID_VALUE      = 32'h4E4A4643;
-  localparam logic [31:0] STATUS_USED   = 32'h00FF_010F;
+  localparam logic [31:0] STATUS_USED   = 32'h00FF_030F;
+  localparam logic [31:0] STATUS_BUSY   = 32'h0000_0100;
+  localparam logic [31:0] OVERRUN_BIT   = 32'h0000_0200;
   localparam logic [31:0] FRAMING_CLEAR = 32'h0001_0000;
 
   // STEP START AND NEXT-LOAD MODES
@@ -268,6 +270,18 @@ module tb_cluster;
   int           flits_held       = 0;         // sent behind the end of a load
   longint       load_end_cycle   = 0;
 
+  // Uncredited flits are sent on purpose, one at a time. The cluster drops
+  // them, so they are neither framed nor owed a credit.
+  bit           overrun_pending  = 1'b0;
+  logic [256:0] overrun_entry    = '0;        // {head, flit}
+  realtime      overrun_time     = 0.0;       // drive at the falling edge near this time, 0 for the next
+  int           overrun_edge     = 0;         // or at this falling edge after rst_n rises, 1 for E2
+  realtime      overrun_sent_time = 0.0;
+  int           overruns_sent    = 0;
+  bit           overrun_expect   = 1'b0;      // STATUS.credit_overrun as the bench expects it
+  int           edges_since_reset = 0;        // falling edges with rst_n high
+  realtime      clk_rise_time    = 0.0;
+
   // OUTBOUND ROUTER STATE
   bit     tx_armed       = 1'b0;              // a step is running and may send
   int     tx_expected    = 0;
@@ -308,6 +322,8 @@ module tb_cluster;
     open_last        = 1'b0;
     framing_expect   = 0;
     gap_left         = 0;
+    overrun_expect   = 1'b0;
+    edges_since_reset = 0;
     tx_outstanding   = 0;
     credit_due.delete();
     last_due         = 0;
@@ -386,6 +402,30 @@ module tb_cluster;
       gap_left = $urandom_range(gap_max, 0);
   endfunction
 
+  // The flit must find no credit at the router, which is the spec's
+  // overrun, and one sampled at E2 or earlier is lost without status.
+  function automatic void send_overrun();
+    rx_valid          = 1'b1;
+    rx_head           = overrun_entry[256];
+    rx_flit           = overrun_entry[255:0];
+    overrun_pending   = 1'b0;
+    overrun_sent_time = $realtime;
+    overruns_sent++;
+    progress_cycle = cycle;
+    if (credits_held != 0)
+      fail($sformatf("bench sent an overrun flit with %0d credits held", credits_held));
+    if (edges_since_reset >= 2)
+      overrun_expect = 1'b1;
+  endfunction
+
+  function automatic bit overrun_due();
+    if (!overrun_pending)
+      return 1'b0;
+    if (overrun_edge > 0)
+      return edges_since_reset == overrun_edge;
+    return $realtime > overrun_time - period_ns / 4.0;
+  endfunction
+
   task automatic push_flits(int first, int count);
     for (int i = first; i < first + count; i++)
       send_queue.push_back(rx_mem[i][256:0]);
@@ -460,6 +500,7 @@ module tb_cluster;
     end else begin
       rx_valid  = 1'b0;
       tx_credit = 1'b0;
+      edges_since_reset++;
 
       // unknown outputs
       if (judge) begin
@@ -507,13 +548,18 @@ module tb_cluster;
         progress_cycle = cycle;
         credit_return();
       end
-      if (gap_left > 0)
+      if (overrun_due())
+        send_overrun();
+      else if (gap_left > 0)
         gap_left--;
       else if (credits_held > 0 && send_queue.size() != 0 && (send_limit < 0 || flits_sent < send_limit))
         send_flit();
     end
   end
 
+  always @(posedge clk)
+    clk_rise_time = $realtime;
+
   // APB MASTER
   int apb_accesses = 0;
 
@@ -668,6 +714,26 @@ module tb_cluster;
     judge      = 1'b1;
   endtask
 
+  // rst_n rises a quarter period after a falling edge, so E1 is the next
+  // rising edge and the router's next two falling edges drive flits for E2
+  // and E3. The flits still queued are dropped with the cut load.
+  task automatic reset_clk_offset(int cycles, int at_edge = 0, logic head = 1'b0, logic [255:0] flit = '0);
+    @(negedge clk);
+    rst_n      = 1'b0;
+    step_start = 1'b0;
+    tx_armed   = 1'b0;
+    send_limit = -1;
+    send_queue.delete();
+    reset_router();
+    if (at_edge > 0)
+      schedule_overrun(head, flit, 0.0, at_edge);
+    repeat (cycles)
+      @(negedge clk);
+    #(period_ns / 4.0);
+    rst_n      = 1'b1;
+    steps_done = 0;
+  endtask
+
   // Wait with the router idle and count the credits that come back.
   task automatic check_initial_credits();
     repeat (200)
@@ -848,6 +914,8 @@ module tb_cluster;
       fail($sformatf("step %0d: STATUS.busy still set after step_done fell", step));
     if (status[23:16] !== 8'(framing))
       fail($sformatf("step %0d: STATUS.framing %0d, expected %0d", step, status[23:16], framing));
+    if (status[9] !== overrun_expect)
+      fail($sformatf("step %0d: STATUS.credit_overrun %b, expected %b", step, status[9], overrun_expect));
     if ((status & ~STATUS_USED) !== '0)
       fail($sformatf("step %0d: STATUS unused bits set, %h", step, status));
     reg_check(REG_STEPS, 32'(steps_done));
@@ -898,6 +966,290 @@ module tb_cluster;
       run_step(step);
   endtask
 
+  // UNCREDITED FLITS
+  task automatic schedule_overrun(logic head, logic [255:0] flit, realtime at = 0.0, int at_edge = 0);
+    overrun_entry   = {head, flit};
+    overrun_time    = at;
+    overrun_edge    = at_edge;
+    overrun_pending = 1'b1;
+  endtask
+
+  task automatic wait_overrun();
+    while (overrun_pending)
+      @(negedge clk);
+    repeat (4)
+      @(negedge clk);
+  endtask
+
+  // The load before has ended, so once all eight credits are back the
+  // cluster holds what comes next until step_done falls.
+  task automatic wait_hold_empty();
+    while (credits_held != RX_DEPTH)
+      @(negedge clk);
+    if (!hold_open)
+      fail("bench expected a hold after the load");
+  endtask
+
+  task automatic check_hold_full();
+    wait_sent();
+    repeat (20)
+      @(negedge clk);
+    if (credits_held != 0 || out_cycle.size() != RX_DEPTH)
+      fail($sformatf("%0d credits back and %0d flits waiting in the hold, expected 0 and %0d",
+                     credits_held, out_cycle.size(), RX_DEPTH));
+  endtask
+
+  task automatic check_credits_back();
+    repeat (50)
+      @(negedge clk);
+    if (credits_held != RX_DEPTH || out_cycle.size() != 0)
+      fail($sformatf("router holds %0d credits with %0d flits unanswered after the load, expected %0d and 0",
+                     credits_held, out_cycle.size(), RX_DEPTH));
+  endtask
+
+  // A write of 1 to STATUS.credit_overrun and an overrun that sets the bit
+  // `lead` cycles before the write takes effect. The write takes effect at
+  // the third clk edge after the pclk edge that samples its setup phase, and
+  // the bit is set two edges after the flit's rx_valid is sampled. A start
+  // whose setup edge lies within 100 ps of a clk edge is skipped, because
+  // the edge order there is a simulator's choice.
+  task automatic overrun_against_clear(int lead, logic [255:0] flit, logic [31:0] expected);
+    realtime setup_edge;
+    realtime first_edge;
+    realtime sample_edge;
+    realtime margin;
+
+    do begin
+      @(negedge pclk);
+      setup_edge = $realtime + PCLK_HALF;
+      first_edge = clk_rise_time + ($floor((setup_edge - clk_rise_time) / period_ns) + 1.0) * period_ns;
+      margin     = first_edge - setup_edge;
+      if (setup_edge - (first_edge - period_ns) < margin)
+        margin = setup_edge - (first_edge - period_ns);
+    end while (margin < 0.1);
+
+    sample_edge = first_edge - real'(lead) * period_ns;
+    schedule_overrun(1'b0, flit, sample_edge - period_ns / 2.0);
+    reg_write(REG_STATUS, OVERRUN_BIT, 1'b1);
+    wait_overrun();
+    if (overrun_sent_time > sample_edge || overrun_sent_time < sample_edge - period_ns)
+      fail($sformatf("bench drove the overrun flit at %0.3f ns for the edge at %0.3f ns", overrun_sent_time, sample_edge));
+    if (lead > 0)
+      overrun_expect = 1'b0;
+    reg_check(REG_STATUS, expected);
+  endtask
+
+  task automatic clear_overrun(logic [31:0] expected);
+    reg_write(REG_STATUS, OVERRUN_BIT);
+    overrun_expect = 1'b0;
+    reg_check(REG_STATUS, expected);
+  endtask
+
+  // The hold keeps step 0's first eight flits, and a ninth comes without a
+  // credit. It is dropped and must not be counted. A count that took it would
+  // be one short from then on, which shows only when the router spends all
+  // eight credits, so each of the two full steps after it gets the next load
+  // sent into its hold.
+  task automatic overrun_ninth_flit();
+    int mark;
+
+    read_rx(1);
+    preload_mark = loads_ended;
+    push_flits(0, meta_rx(1));
+    wait_loads(preload_mark);
+    read_rx(0);
+    wait_hold_empty();
+    push_flits(0, RX_DEPTH);
+    check_hold_full();
+    schedule_overrun(1'b0, {8{32'hDEAD_0009}});
+    wait_overrun();
+    repeat (10)
+      @(negedge clk);
+    reg_check(REG_STATUS, STATUS_BUSY | OVERRUN_BIT);
+
+    // writes that leave the bit, then its clear
+    reg_write(REG_STATUS, '0);
+    reg_check(REG_STATUS, STATUS_BUSY | OVERRUN_BIT);
+    reg_write(REG_STATUS, FRAMING_CLEAR | 32'h0000_000F);
+    reg_check(REG_STATUS, STATUS_BUSY | OVERRUN_BIT);
+    clear_overrun(STATUS_BUSY);
+    if (credits_held != 0)
+      fail($sformatf("%0d credits returned for a flit dropped in the hold", credits_held));
+
+    check_busy     = 1'b0;
+    step_preloaded = 1'b1;
+    run_step(1);
+    mark = loads_ended;
+    push_flits(RX_DEPTH, meta_rx(0) - RX_DEPTH);
+    wait_loads(mark);
+    read_rx(1);
+    push_flits(0, meta_rx(1));
+    preload_mark   = mark;
+    step_preloaded = 1'b1;
+    run_step(0);
+    wait_loads(mark + 1);
+    read_rx(0);
+    push_flits(0, meta_rx(0));
+    preload_mark   = mark + 1;
+    step_preloaded = 1'b1;
+    run_step(1);
+    preload_mark   = mark + 2;
+    step_preloaded = 1'b1;
+    run_step(0);
+    check_busy = 1'b1;
+    check_credits_back();
+  endtask
+
+  // Clears at an overrun's own edge, one edge after it and one before it,
+  // with flits dropped in a hold.
+  task automatic overrun_clear_timing();
+    hold_step1_head();
+    push_flits(0, RX_DEPTH);
+    check_hold_full();
+    overrun_against_clear(0, {8{32'hDEAD_000A}}, STATUS_BUSY | OVERRUN_BIT);
+    clear_overrun(STATUS_BUSY);
+    overrun_against_clear(1, {8{32'hDEAD_000B}}, STATUS_BUSY);
+    overrun_against_clear(-1, {8{32'hDEAD_000C}}, STATUS_BUSY | OVERRUN_BIT);
+    clear_overrun(STATUS_BUSY);
+    if (credits_held != 0)
+      fail($sformatf("%0d credits returned for flits dropped in the hold", credits_held));
+    release_hold_step1();
+    push_flits(RX_DEPTH, meta_rx(1) - RX_DEPTH);
+    step_preloaded = 1'b1;
+    run_step(1);
+    check_credits_back();
+  endtask
+
+  // Step 0's load opens the hold, which keeps step 1's first eight flits.
+  // Their last is the header of a list packet of five payload flits.
+  task automatic hold_step1_head();
+    read_rx(0);
+    preload_mark = loads_ended;
+    push_flits(0, meta_rx(0));
+    wait_loads(preload_mark);
+    read_rx(1);
+    if (!rx_mem[7][256] || payload_flits(rx_mem[7][255:0]) != 5 || !rx_mem[13][256])
+      fail("small case step 1 has no five-flit packet at flit 7");
+    wait_hold_empty();
+  endtask
+
+  task automatic release_hold_step1();
+    step_preloaded = 1'b1;
+    run_step(0);
+    preload_mark = loads_ended;
+  endtask
+
+  // A payload flit dropped in mid-packet. The packet's later flits move up one
+  // place and the header sent again cuts it, which counts one framing error.
+  task automatic overrun_payload();
+    hold_step1_head();
+    push_flits(0, RX_DEPTH);
+    check_hold_full();
+    schedule_overrun(rx_mem[8][256], rx_mem[8][255:0]);
+    wait_overrun();
+    release_hold_step1();
+    push_flits(9, 4);
+    push_flits(7, meta_rx(1) - 7);
+    step_preloaded = 1'b1;
+    run_step(1);
+    if (framing_expect != 1)
+      fail($sformatf("bench framed %0d cut packets around the dropped payload flit, expected 1", framing_expect));
+    reg_write(REG_STATUS, FRAMING_CLEAR);
+    framing_expect = 0;
+    clear_overrun('0);
+    check_credits_back();
+  endtask
+
+  // A header dropped while the packet before it still waits for payload:
+  // the payload completes that packet.
+  task automatic overrun_header_in_packet();
+    hold_step1_head();
+    push_flits(0, RX_DEPTH);
+    check_hold_full();
+    schedule_overrun(1'b1, header(PKT_LIST, 4'b1111, 1'b0, 0, 5));
+    wait_overrun();
+    release_hold_step1();
+    push_flits(RX_DEPTH, meta_rx(1) - RX_DEPTH);
+    step_preloaded = 1'b1;
+    run_step(1);
+    clear_overrun('0);
+    check_credits_back();
+  endtask
+
+  // A header dropped between packets: its payload flits are discarded with
+  // their credits returned, and the next header frames as usual. A count
+  // packet for no tile aligns step 1's packets with the hold.
+  task automatic overrun_header_between();
+    hold_step1_head();
+    push_flit(1'b1, header(PKT_COUNT, 4'b0000, 1'b0, 0, 0));
+    push_flits(0, RX_DEPTH - 1);
+    check_hold_full();
+    schedule_overrun(1'b1, header(PKT_LIST, 4'b1111, 1'b0, 0, 2));
+    wait_overrun();
+    release_hold_step1();
+    push_flit(1'b0, {8{32'hDEAD_0011}});
+    push_flit(1'b0, {8{32'hDEAD_0012}});
+    push_flits(RX_DEPTH - 1, meta_rx(1) - RX_DEPTH + 1);
+    step_preloaded = 1'b1;
+    run_step(1);
+    check_credits_back();
+  endtask
+
+  // rst_n alone in mid-load clears the bit, and a flit sampled at E2 is lost
+  // without status or credit. One sampled at E3 is an overrun.
+  task automatic overrun_resets();
+    logic [31:0] status;
+    longint      sent;
+
+    read_rx(0);
+    push_flits(0, meta_rx(0));
+    sent = flits_sent;
+    while (flits_sent < sent + 40)
+      @(negedge clk);
+    reset_clk_offset(10, 1, 1'b1, header(PKT_LIST, 4'b1111, 1'b0, 0, 2));
+    reg_check(REG_STATUS, '0);
+    wait_overrun();
+    check_initial_credits();
+    reg_check(REG_STATUS, '0);
+
+    reset_clk_offset(10, 2, 1'b1, header(PKT_LIST, 4'b1111, 1'b0, 0, 2));
+    reg_check(REG_CLUSTER_ID, '0);
+    wait_overrun();
+    check_initial_credits();
+    reg_check(REG_STATUS, OVERRUN_BIT);
+    configure();
+
+    // presetn alone in mid-load keeps the bit
+    gap_max     = 3;
+    post_checks = 1'b0;
+    sent        = flits_sent;
+    fork
+      run_step(0);
+      begin
+        while (flits_sent < sent + 40)
+          @(negedge clk);
+        reset_apb(3);
+        reg_read(REG_STATUS, status, 1'b1);
+        if (status[9] !== 1'b1)
+          fail("STATUS.credit_overrun cleared by presetn alone");
+      end
+    join
+    post_checks = 1'b1;
+    gap_max     = 0;
+    check_step(0);
+    clear_overrun('0);
+    run_step(1);
+  endtask
+
+  task automatic test_overrun();
+    overrun_ninth_flit();
+    overrun_clear_timing();
+    overrun_payload();
+    overrun_header_in_packet();
+    overrun_header_between();
+    overrun_resets();
+  endtask
+
   // RUNS
   task automatic test_workload();
     real    rate;
@@ -1045,6 +1397,9 @@ module tb_cluster;
     reg_check(REG_STEPS, 32'd1);
     reg_write_refused(REG_TRIPLETS, '0);
     reg_check(REG_TRIPLETS, meta_triplets(0));
+
+    // flits without a credit and STATUS.credit_overrun
+    test_overrun();
   endtask
 
   task automatic test_reset_clk();
diff --git a/tb/unit/spine/run_inbound.sh b/tb/unit/spine/run_inbound.sh
new file mode 100755
index 0000000..cd03fba
--- /dev/null
+++ b/tb/unit/spine/run_inbound.sh
@@ -0,0 +1,16 @@
+#!/bin/bash
+set -euo pipefail
+
+root=$(cd "$(dirname "$0")/../../.." && pwd)
+build=${BUILD_DIR:-$root/build/spine/inbound}
+rtl=${RTL_DIR:-$root/rtl/spine}
+mkdir -p "$build"
+
+verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
+  --top-module tb_inbound -Mdir "$build/obj" \
+  "$root/rtl/lib/fc_pkg.sv" "$rtl/fc_inbound.sv" \
+  "$root/tb/unit/spine/tb_inbound.sv" > "$build/build.log" 2>&1 \
+  || { tail -30 "$build/build.log"; exit 1; }
+
+"$build/obj/Vtb_inbound" | tee "$build/run.log"
+grep -q '^PASS' "$build/run.log"
diff --git a/tb/unit/spine/tb_inbound.sv b/tb/unit/spine/tb_inbound.sv
new file mode 100644
index 0000000..8c66b1e
--- /dev/null
+++ b/tb/unit/spine/tb_inbound.sv
@@ -0,0 +1,571 @@
+// Unit testbench of the inbound link's credit check.
+`timescale 1ps/1ps
+module tb_inbound;
+  import fc_pkg::*;
+
+  localparam int CREDIT_BOUND = 5;
+  localparam int TILES_DELAY  = 10;            // reset_n to tiles_ready, as in the cluster
+
+  // CLOCK AND PINS
+  logic         clk = 1'b0;
+  logic         reset_n = 1'b0;
+  logic         tiles_ready = 1'b0;
+  logic [255:0] rx_flit = '0;
+  logic         rx_head = 1'b0;
+  logic         rx_valid = 1'b0;
+  logic         rx_credit;
+  logic         hold_clear = 1'b0;
+  logic         hold;
+  logic         framing_error;
+  logic         credit_overrun;
+  logic [3:0]   load_request;
+  logic         write_valid;
+  logic [2:0]   write_kind;
+  logic [8:0]   write_addr;
+  logic [1:0]   write_mask;
+  logic [255:0] write_data;
+  logic [3:0]   write_tiles;
+
+  always #357 clk = ~clk;
+
+  fc_inbound dut (.*);
+
+  int errors = 0;
+  int cycle  = 0;
+  bit judge  = 1'b0;
+
+  function automatic void fail(string what);
+    errors++;
+    $display("FAIL at cycle %0d: %s", cycle, what);
+  endfunction
+
+  // REFERENCE DECODE
+  // Applied to the flits that the cluster must take, in order.
+  typedef struct {
+    logic [2:0]   kind;
+    int           addr;
+    logic [1:0]   mask;
+    logic [255:0] data;
+    logic [3:0]   tiles;
+  } write_t;
+
+  write_t      expected [$];
+  int          writes_expected  = 0;
+  int          writes_seen      = 0;
+  int          writes_at_end    = 0;           // expected writes up to the last load end
+  int          open_left        = 0;
+  logic [3:0]  open_kind        = '0;
+  logic [3:0]  open_tiles       = '0;
+  bit          open_last        = 1'b0;
+  int          open_start       = 0;
+  int          open_length      = 0;
+  int          open_index       = 0;
+  int          framing_expected = 0;
+  int          framing_seen     = 0;
+  int          loads_expected   = 0;
+  int          holds_seen       = 0;
+  bit          hold_pending     = 1'b0;        // a load has ended and hold_clear has not come
+
+  function automatic void expect_write(logic [2:0] kind, int addr, logic [1:0] mask, logic [255:0] data);
+    write_t entry;
+    if (open_tiles == 4'b0000)
+      return;
+    entry.kind  = kind;
+    entry.addr  = addr;
+    entry.mask  = mask;
+    entry.data  = data;
+    entry.tiles = open_tiles;
+    expected.push_back(entry);
+    writes_expected++;
+  endfunction
+
+  function automatic void end_load();
+    loads_expected++;
+    writes_at_end = writes_expected;
+    hold_pending  = 1'b1;
+  endfunction
+
+  function automatic void decode(logic head, logic [255:0] flit);
+    if (head) begin
+      if (open_left > 0)
+        framing_expected++;
+      open_kind   = flit[3:0];
+      open_tiles  = flit[7:4];
+      open_last   = flit[8];
+      open_start  = int'(flit[17:9]);
+      open_length = int'(flit[27:18]);
+      open_index  = 0;
+      case (open_kind)
+        PKT_LIST, PKT_TABLE: open_left = open_length;
+        PKT_COUNT:           open_left = 0;
+        default:             open_left = (open_length + 1) / 2;
+      endcase
+      if (open_kind == PKT_COUNT)
+        expect_write(WR_COUNT, 0, 2'b00, {199'b0, flit[56:48], 7'b0, flit[40:32]});
+      if (open_last && open_left == 0)
+        end_load();
+    end else if (open_left > 0) begin
+      case (open_kind)
+        PKT_POS:   expect_write(WR_POS, ((open_start & ~1) + 2 * open_index) % 512,
+                                {2 * open_index + 1 < open_length, 1'b1}, flit);
+        PKT_LIST:  expect_write(WR_LIST, open_start + open_index, 2'b11, flit);
+        PKT_TABLE: expect_write(WR_TABLE, open_start + open_index, 2'b11, flit);
+        default:   ;
+      endcase
+      open_index++;
+      open_left--;
+      if (open_last && open_left == 0)
+        end_load();
+    end
+  endfunction
+
+  function automatic void reset_decode();
+    expected.delete();
+    writes_expected  = 0;
+    writes_seen      = 0;
+    writes_at_end    = 0;
+    open_left        = 0;
+    framing_expected = 0;
+    framing_seen     = 0;
+    loads_expected   = 0;
+    holds_seen       = 0;
+    hold_pending     = 1'b0;
+  endfunction
+
+  // Count writes compare the counts only, and list and table writes have no mask.
+  function automatic void check_write();
+    write_t entry;
+    bit     same;
+    if (expected.size() == 0) begin
+      fail($sformatf("write kind %0d addr %03h tiles %b with none expected", write_kind, write_addr, write_tiles));
+      return;
+    end
+    entry = expected.pop_front();
+    writes_seen++;
+    same = write_kind == entry.kind && write_tiles == entry.tiles;
+    if (entry.kind == WR_COUNT)
+      same = same && write_data[8:0] == entry.data[8:0] && write_data[24:16] == entry.data[24:16];
+    else
+      same = same && write_addr == 9'(entry.addr) && write_data == entry.data;
+    if (entry.kind == WR_POS)
+      same = same && write_mask == entry.mask;
+    if (!same)
+      fail($sformatf("write %0d: kind %0d addr %03h mask %b tiles %b data %h, expected kind %0d addr %03h mask %b tiles %b data %h",
+                     writes_seen, write_kind, write_addr, write_mask, write_tiles, write_data,
+                     entry.kind, entry.addr, entry.mask, entry.tiles, entry.data));
+  endfunction
+
+  // ROUTER
+  // Every pin is driven and every output sampled at the falling edge. A flit
+  // driven at falling edge n is sampled at the next rising edge S. Its
+  // overrun pulse is registered at S + 1, so it is high at falling edge
+  // n + 2 and nowhere else, and STATUS bit 9 takes it at S + 2.
+  typedef enum int {CREDITED, UNCREDITED} send_t;
+
+  typedef struct {
+    send_t        mode;
+    logic         head;
+    logic [255:0] flit;
+  } send_entry_t;
+
+  send_entry_t send_queue [$];
+  int          reset_left       = 0;           // falling edges still to drive reset_n low
+  int          release_edge     = -100;        // falling edges since reset_n rose, -1 the last one low
+  int          reset_flit_edge  = -100;        // release_edge of a flit offered around the reset
+  logic        reset_flit_head  = 1'b0;
+  logic [255:0] reset_flit      = '0;
+  bit          clear_request    = 1'b0;
+  int          credits_held     = 0;
+  int          credits_received = 0;           // since reset, the eight initial ones included
+  int          flits_taken      = 0;
+  int          overruns_sent    = 0;
+  int          pulse_due [$];
+  int          out_cycle [$];
+  bit          out_bounded [$];
+  int          unbounded_out    = 0;
+  bit          hold_last        = 1'b0;
+
+  function automatic void reset_router();
+    credits_held     = 0;
+    credits_received = 0;
+    flits_taken      = 0;
+    pulse_due.delete();
+    out_cycle.delete();
+    out_bounded.delete();
+    unbounded_out = 0;
+    reset_decode();
+  endfunction
+
+  function automatic void send(send_t mode, logic head, logic [255:0] flit);
+    rx_valid = 1'b1;
+    rx_head  = head;
+    rx_flit  = flit;
+    if (mode == CREDITED) begin
+      bit bounded = credits_received >= RX_DEPTH && !hold_pending && unbounded_out == 0;
+      credits_held--;
+      flits_taken++;
+      out_cycle.push_back(cycle);
+      out_bounded.push_back(bounded);
+      if (!bounded)
+        unbounded_out++;
+      decode(head, flit);
+    end else begin
+      overruns_sent++;
+      if (credits_held != 0)
+        fail($sformatf("bench sent an uncredited flit with %0d credits held", credits_held));
+      if (release_edge >= 0)
+        pulse_due.push_back(cycle + 2);
+    end
+  endfunction
+
+  function automatic void monitor();
+    if ($isunknown({rx_credit, hold, framing_error, credit_overrun, write_valid}))
+      fail("control output unknown");
+
+    if (write_valid === 1'b1 && write_tiles != 4'b0000)
+      check_write();
+
+    if (credit_overrun === 1'b1) begin
+      if (pulse_due.size() != 0 && pulse_due[0] == cycle)
+        void'(pulse_due.pop_front());
+      else
+        fail("credit_overrun pulse with no dropped flit due");
+    end
+    if (pulse_due.size() != 0 && pulse_due[0] < cycle) begin
+      fail($sformatf("credit_overrun pulse due at cycle %0d missing", pulse_due[0]));
+      void'(pulse_due.pop_front());
+    end
+
+    if (framing_error === 1'b1)
+      framing_seen++;
+
+    if (hold === 1'b1 && !hold_last) begin
+      holds_seen++;
+      if (holds_seen > loads_expected)
+        fail("hold with no load end");
+    end
+    hold_last = hold === 1'b1;
+
+    if (rx_credit === 1'b1) begin
+      credits_received++;
+      credits_held++;
+      if (credits_received > RX_DEPTH + flits_taken)
+        fail("rx_credit with no flit outstanding");
+      else if (credits_received > RX_DEPTH) begin
+        int sent    = out_cycle.pop_front();
+        bit bounded = out_bounded.pop_front();
+        if (!bounded)
+          unbounded_out--;
+        else if (cycle - sent > CREDIT_BOUND)
+          fail($sformatf("credit %0d cycles after its flit, bound %0d", cycle - sent, CREDIT_BOUND));
+      end
+    end
+  endfunction
+
+  always @(negedge clk) begin
+    cycle++;
+    rx_valid   = 1'b0;
+    rx_head    = 1'b0;
+    rx_flit    = {8{32'hDEAD_BEEF}};
+    hold_clear = 1'b0;
+    if (judge)
+      monitor();
+
+    // reset_n as the synchronizer drives it: the last falling edge with it
+    // low drives a flit for E2, the first with it high one for E3
+    if (reset_left > 0) begin
+      reset_n      = 1'b0;
+      tiles_ready  = 1'b0;
+      reset_left--;
+      release_edge = -1 - reset_left;
+      reset_router();
+    end else begin
+      reset_n = 1'b1;
+      release_edge++;
+      if (release_edge >= TILES_DELAY)
+        tiles_ready = 1'b1;
+    end
+
+    if (clear_request) begin
+      hold_clear    = 1'b1;
+      clear_request = 1'b0;
+      hold_pending  = 1'b0;
+    end
+
+    if (reset_flit_edge == release_edge) begin
+      send(UNCREDITED, reset_flit_head, reset_flit);
+      reset_flit_edge = -100;
+    end else if (reset_n && send_queue.size() != 0) begin
+      if (send_queue[0].mode == UNCREDITED || credits_held > 0) begin
+        send(send_queue[0].mode, send_queue[0].head, send_queue[0].flit);
+        void'(send_queue.pop_front());
+      end
+    end
+  end
+
+  // STIMULUS
+  task automatic wait_cycles(int count);
+    repeat (count)
+      @(posedge clk);
+  endtask
+
+  task automatic push(logic head, logic [255:0] flit, send_t mode = CREDITED);
+    send_entry_t entry;
+    entry.mode = mode;
+    entry.head = head;
+    entry.flit = flit;
+    send_queue.push_back(entry);
+  endtask
+
+  task automatic wait_sent();
+    while (send_queue.size() != 0)
+      @(posedge clk);
+    wait_cycles(2);
+  endtask
+
+  function automatic logic [255:0] header(logic [3:0] kind, logic [3:0] tiles, bit last, int start, int length,
+                                          int home = 0, int halo = 0);
+    logic [255:0] flit = '0;
+    flit[3:0]   = kind;
+    flit[7:4]   = tiles;
+    flit[8]     = last;
+    flit[17:9]  = 9'(start);
+    flit[27:18] = 10'(length);
+    flit[40:32] = 9'(home);
+    flit[56:48] = 9'(halo);
+    return flit;
+  endfunction
+
+  int serial = 0;
+
+  function automatic logic [255:0] payload();
+    serial++;
+    return {8{16'hA000 + 16'(serial), 16'(serial)}};
+  endfunction
+
+  task automatic push_packet(logic [3:0] kind, logic [3:0] tiles, bit last, int start, int length,
+                             int flits = -1);
+    int count = kind == PKT_COUNT ? 0 : (kind == PKT_LIST || kind == PKT_TABLE) ? length : (length + 1) / 2;
+    if (flits >= 0)
+      count = flits;
+    if (kind == PKT_COUNT)
+      push(1'b1, header(kind, tiles, last, 0, 0, 3 * start + 1, start + 5));
+    else
+      push(1'b1, header(kind, tiles, last, start, length));
+    for (int n = 0; n < count; n++)
+      push(1'b0, payload());
+  endtask
+
+  task automatic push_load(int seed);
+    push_packet(PKT_COUNT, 4'b0011, 1'b0, seed, 0);
+    push_packet(PKT_POS, 4'b0101, 1'b0, 2 * seed, 7);
+    push_packet(PKT_LIST, 4'b1000, 1'b0, seed, 4);
+    push_packet(PKT_TABLE, 4'b1111, 1'b0, 10 + seed, 3);
+    push_packet(PKT_POS, 4'b0010, 1'b1, 256 + seed, 4);
+  endtask
+
+  task automatic reset(int cycles, int flit_edge = -100, logic head = 1'b0, logic [255:0] flit = '0);
+    send_queue.delete();
+    reset_flit_edge = flit_edge;
+    reset_flit_head = head;
+    reset_flit      = flit;
+    @(posedge clk);
+    reset_left = cycles;
+    while (reset_left > 0)
+      @(posedge clk);
+    judge = 1'b1;
+  endtask
+
+  task automatic end_hold();
+    if (!hold_last)
+      fail("hold_clear with no hold");
+    if (writes_seen != writes_at_end)
+      fail($sformatf("%0d writes before the hold ended, expected the %0d up to the load end", writes_seen, writes_at_end));
+    @(posedge clk);
+    clear_request = 1'b1;
+    wait_cycles(2);
+  endtask
+
+  // Send a load and wait for its hold, with every credit back.
+  task automatic open_hold(int seed);
+    push_load(seed);
+    wait_sent();
+    while (!hold_last || credits_held != RX_DEPTH)
+      @(posedge clk);
+    wait_cycles(2);
+  endtask
+
+  task automatic check_hold_full();
+    wait_sent();
+    wait_cycles(20);
+    if (credits_held != 0)
+      fail($sformatf("%0d credits back in the hold", credits_held));
+  endtask
+
+  // Every write done, every pulse seen, and the framing, hold and credit counts.
+  task automatic settle(string name, int holds_open);
+    wait_sent();
+    wait_cycles(30);
+    if (expected.size() != 0)
+      fail($sformatf("%s: %0d writes missing", name, expected.size()));
+    if (pulse_due.size() != 0)
+      fail($sformatf("%s: %0d credit_overrun pulses missing", name, pulse_due.size()));
+    if (framing_seen != framing_expected)
+      fail($sformatf("%s: %0d framing errors, expected %0d", name, framing_seen, framing_expected));
+    if (holds_seen != loads_expected)
+      fail($sformatf("%s: %0d holds for %0d load ends", name, holds_seen, loads_expected));
+    if (holds_open == 0 && credits_held != RX_DEPTH)
+      fail($sformatf("%s: router holds %0d credits, expected %0d", name, credits_held, RX_DEPTH));
+    $display("%s: %0d writes, %0d overruns sent, %0d framing errors, %0d load ends",
+             name, writes_seen, overruns_sent, framing_seen, loads_expected);
+  endtask
+
+  // TESTS
+  initial begin
+    reset(6);
+    wait_cycles(40);
+    settle("reset", 0);
+
+    // a ninth flit while the hold keeps eight, then two full loads, which
+    // must need every credit and flag nothing
+    open_hold(2);
+    push_packet(PKT_POS, 4'b0011, 1'b0, 4, 14);
+    check_hold_full();
+    push(1'b0, payload(), UNCREDITED);
+    check_hold_full();
+    end_hold();
+    push_load(3);
+    settle("first load after the ninth flit", 1);
+    end_hold();
+    push_load(4);
+    settle("second load after the ninth flit", 1);
+    end_hold();
+
+    // a count header dropped in the hold: the count packet is lost
+    open_hold(5);
+    push_packet(PKT_LIST, 4'b0110, 1'b0, 80, 7);
+    push(1'b1, header(PKT_COUNT, 4'b1111, 1'b0, 0, 0, 99, 98), UNCREDITED);
+    check_hold_full();
+    end_hold();
+    push_load(6);
+    settle("count header", 1);
+    end_hold();
+
+    // a header dropped between packets: its payload is discarded
+    open_hold(7);
+    push_packet(PKT_COUNT, 4'b0100, 1'b0, 7, 0);
+    push_packet(PKT_TABLE, 4'b0110, 1'b0, 40, 6);
+    push(1'b1, header(PKT_LIST, 4'b1111, 1'b0, 100, 3), UNCREDITED);
+    check_hold_full();
+    end_hold();
+    push(1'b0, payload());
+    push(1'b0, payload());
+    push(1'b0, payload());
+    push_load(7);
+    settle("header between packets", 1);
+    end_hold();
+
+    // a header dropped while a packet waits for payload: the payload completes it
+    open_hold(8);
+    push_packet(PKT_LIST, 4'b1001, 1'b0, 20, 10, 7);
+    push(1'b1, header(PKT_TABLE, 4'b1111, 1'b0, 60, 3), UNCREDITED);
+    check_hold_full();
+    end_hold();
+    for (int n = 0; n < 3; n++)
+      push(1'b0, payload());
+    push_load(9);
+    settle("header in a packet", 1);
+    end_hold();
+
+    // a payload flit dropped in mid-packet: the later flits move up one
+    // place and the next header cuts the packet
+    open_hold(10);
+    push_packet(PKT_LIST, 4'b0101, 1'b0, 30, 10, 7);
+    push(1'b0, payload(), UNCREDITED);
+    check_hold_full();
+    end_hold();
+    push(1'b0, payload());
+    push(1'b0, payload());
+    push_load(11);
+    settle("list payload in mid-packet", 1);
+    end_hold();
+
+    // the same in a position packet of odd length, whose last flit then
+    // carries two records
+    open_hold(12);
+    push_packet(PKT_COUNT, 4'b0001, 1'b0, 1, 0);
+    push_packet(PKT_COUNT, 4'b0010, 1'b0, 2, 0);
+    push_packet(PKT_COUNT, 4'b0100, 1'b0, 3, 0);
+    push_packet(PKT_POS, 4'b1100, 1'b0, 40, 13, 4);
+    push(1'b0, payload(), UNCREDITED);
+    check_hold_full();
+    end_hold();
+    push(1'b0, payload());
+    push(1'b0, payload());
+    push_load(13);
+    settle("position payload in mid-packet", 1);
+    end_hold();
+
+    // a dropped last-flagged header leaves the load open
+    open_hold(14);
+    push_packet(PKT_LIST, 4'b0011, 1'b0, 50, 7);
+    push(1'b1, header(PKT_COUNT, 4'b1111, 1'b1, 0, 0, 5, 6), UNCREDITED);
+    check_hold_full();
+    end_hold();
+    settle("last-flagged header", 0);
+    push_packet(PKT_COUNT, 4'b1111, 1'b1, 0, 0);
+    settle("load ended after it", 1);
+    end_hold();
+
+    // a last-flagged packet cut so does not end the load
+    open_hold(15);
+    push_packet(PKT_COUNT, 4'b0001, 1'b0, 4, 0);
+    push_packet(PKT_COUNT, 4'b0010, 1'b0, 5, 0);
+    push_packet(PKT_COUNT, 4'b0100, 1'b0, 6, 0);
+    push_packet(PKT_TABLE, 4'b1000, 1'b1, 70, 6, 4);
+    push(1'b0, payload(), UNCREDITED);
+    check_hold_full();
+    end_hold();
+    push(1'b0, payload());
+    settle("last-flagged packet cut", 0);
+    push_load(16);
+    settle("load ended after it", 1);
+    end_hold();
+
+    // a flit sampled at E2 meets the input register in reset and is lost
+    reset(6, -1, 1'b1, header(PKT_LIST, 4'b1111, 1'b0, 0, 2));
+    wait_cycles(40);
+    settle("flit at E2", 0);
+
+    // one sampled at E3 is an overrun, and the payload after it is discarded
+    reset(6, 0, 1'b1, header(PKT_LIST, 4'b1111, 1'b0, 0, 2));
+    wait_cycles(40);
+    push(1'b0, payload());
+    push(1'b0, payload());
+    push_load(1);
+    settle("flit at E3", 1);
+    end_hold();
+
+    // a reset in mid-load returns eight credits, and a flit at E3 finds none
+    push_load(17);
+    wait_cycles(6);
+    reset(3, 0, 1'b0, payload());
+    wait_cycles(40);
+    push_load(18);
+    settle("reset in mid-load", 1);
+    end_hold();
+
+    if (errors == 0)
+      $display("PASS: inbound unit tests");
+    else
+      $display("FAIL: %0d errors", errors);
+    $finish;
+  end
+
+  initial begin
+    #200000000;
+    $display("FAIL: timeout");
+    $finish;
+  end
+
+endmodule
