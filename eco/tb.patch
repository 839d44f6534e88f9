--- a/tb/conchos_pcd_tb.sv
+++ b/tb/conchos_pcd_tb.sv
@@ -426,6 +426,7 @@
   int          sb_pending = 0;
   longint      worst_latency = 0;
   int          worst_latency_tag = -1;
+  logic [63:0] abandoned [$];
 
   typedef struct packed {
     logic [63:0] word_a;
@@ -489,6 +490,24 @@
     return tag;
   endfunction
 
+  // Every report not yet transferred at scan entry is given up, and its words are kept so that
+  // one that reaches the port later is caught.
+  function automatic int sb_abandon();
+    int count;
+    count = 0;
+    abandoned.delete();
+    for (int t = 0; t < sb_next_tag; t++) begin
+      if (sb_sent[t] && !sb_got[t]) begin
+        abandoned.push_back(sb_word_a[t]);
+        if (sb_has_b[t]) abandoned.push_back(sb_word_b[t]);
+        if (!sb_may_drop[t] && !sb_must_drop[t]) sb_pending--;
+        sb_must_drop[t] = 1'b1;
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
   function automatic void sb_take(input logic [63:0] word, input longint first_edge);
     int tag;
     logic [63:0] mask;
@@ -497,6 +516,9 @@
     reports_total++;
     if (verbose) note($sformatf("report %s at edge %0d", report_text(word), smp_cycle));
     last_report_edge = smp_cycle;
+    foreach (abandoned[i]) begin
+      if (word == abandoned[i]) fail($sformatf("report %s, abandoned at scan entry, reached the port", report_text(word)));
+    end
     if (!sb_sent[tag] || tag >= sb_next_tag) begin
       fail($sformatf("report %s carries a tag that no counted pulse has (next tag %0d)", report_text(word), sb_next_tag));
       return;
@@ -615,7 +637,7 @@
     valid_now = rpt_valid;
     data_now = rpt_data;
     if (smp_resets_applied > 0 && smp_low_edges == 0 && $isunknown(valid_now)) fail("rpt_valid is unknown after reset");
-    if (valid_seen && !transfer_at_edge && smp_low_edges == 0 && smp_resets_applied > 0) begin
+    if (valid_seen && !transfer_at_edge && smp_low_edges == 0 && smp_resets_applied > 0 && !scan_held) begin
       if (!valid_now) begin
         fail($sformatf("rpt_valid fell at edge %0d without a transfer, losing %s", smp_cycle, report_text(data_seen)));
       end else if (data_now !== data_seen) begin
@@ -667,7 +689,7 @@
       reg_acks++;
       if (!req_at_edge && reg_low_edges == 0) fail($sformatf("reg_ack rose at clk_reg edge %0d with reg_req low", reg_cycle));
     end
-    if (!ack_now && ack_seen && req_at_edge && reg_low_edges == 0 && reg_resets_applied > 0) begin
+    if (!ack_now && ack_seen && req_at_edge && reg_low_edges == 0 && reg_resets_applied > 0 && !scan_held) begin
       fail($sformatf("reg_ack fell at clk_reg edge %0d while reg_req was still high", reg_cycle));
     end
     if (reg_low_edges >= 3 && ack_now) fail($sformatf("reg_ack high %0d edges into a clk_reg reset", reg_low_edges));
@@ -1564,10 +1586,11 @@
   // ------------------------------------------------------------------
   // root muxes in scan mode
 
-  // While scan_mode is high both root muxes select scan_clk. With scan_clk stopped nothing moves,
-  // however the functional clocks run: a waiting report stays at the port with rpt_ready high
-  // and a request gets no acknowledge. With the functional clocks stopped, an access that
-  // crosses to the clk_smp side completes on scan_clk alone.
+  // While scan_mode is high both root muxes select scan_clk, and rpt_valid and reg_ack are held
+  // low. With scan_clk stopped nothing moves, however the functional clocks run: a waiting report
+  // is still there when scan_mode falls, although rpt_ready was high, and a request is
+  // acknowledged only then. With the functional clocks stopped, an access that crosses to the
+  // clk_smp side completes on scan_clk alone, which reg_rdata shows.
   task automatic scan_mode_clocks(input int p);
     int tag;
 
@@ -1592,10 +1615,17 @@
       if (reg_ack !== 1'b0) fail("reg_ack rose in scan mode with scan_clk stopped");
     end
     @(negedge clk_reg);
-    if (rpt_valid !== 1'b1) fail("the waiting report left the port in scan mode with scan_clk stopped");
-    @(negedge clk_smp);
+    if (rpt_valid !== 1'b0) fail("rpt_valid high in scan mode with scan_clk stopped");
+
+    // rpt_ready is low across the exit and rises one falling edge after it. We sample rpt_valid
+    // at falling edges, and at the edge where scan_mode falls we may still read it low, so a
+    // transfer at the next rising edge would go unrecorded.
+    ready_mode = READY_LOW;
+    repeat (2) @(negedge clk_smp);
     scan_mode = 1'b0;
     scan_held = 1'b0;
+    @(negedge clk_smp);
+    ready_mode = READY_HIGH;
     scan_reg_finish(ID_VALUE, "ID read held through scan mode");
     wait_reports(2000, "report held through scan mode");
 
@@ -1650,10 +1680,12 @@
     reg_port_busy = 1'b0;
   endtask
 
-  // one read on scan_clk edges
+  // One read on scan_clk edges. reg_ack stays low in scan mode, so we wait for reg_rdata, which
+  // is not held and must differ from the value before the read.
   task automatic scan_access(input logic [15:0] addr, input logic [31:0] value, input string what);
     int waited;
     @(negedge scan_clk);
+    if (reg_rdata === value) fail($sformatf("%s: reg_rdata reads 0x%08h before the read", what, value));
     reg_we = 1'b0;
     reg_addr = addr;
     reg_req = 1'b1;
@@ -1661,16 +1693,250 @@
     do begin
       @(negedge scan_clk);
       waited++;
-    end while (reg_ack !== 1'b1 && waited < 100);
-    if (reg_ack !== 1'b1) fail($sformatf("%s: no reg_ack within 100 scan_clk cycles", what));
-    else if (reg_rdata !== value) fail($sformatf("%s: 0x%08h, expected 0x%08h", what, reg_rdata, value));
+      if (reg_ack !== 1'b0) fail($sformatf("%s: reg_ack high in scan mode", what));
+    end while (reg_rdata !== value && waited < 100);
+    if (reg_rdata !== value) fail($sformatf("%s: 0x%08h after 100 scan_clk cycles, expected 0x%08h", what, reg_rdata, value));
     reg_req = 1'b0;
+    repeat (10) @(negedge scan_clk);
+  endtask
+
+  // ------------------------------------------------------------------
+  // Scan mode with the ports busy, and the exit procedure
+
+  // rpt_valid and reg_ack must be low at every edge of every clock while scan_mode is high, and
+  // from scan_mode's fall until traffic starts again (exit_watch).
+  bit          exit_watch = 1'b0;
+  longint      scan_edges [3] = '{0, 0, 0};
+  int          handshake_faults = 0;
+
+  function automatic void check_handshakes(input int clock);
+    string names [3];
+    string phase;
+    if (!scan_mode && !exit_watch) return;
+    if (scan_mode) scan_edges[clock]++;
+    if (rpt_valid === 1'b0 && reg_ack === 1'b0) return;
+    handshake_faults++;
+    names = '{"clk_smp", "clk_reg", "scan_clk"};
+    if (scan_mode) phase = "in scan mode";
+    else phase = "after scan mode, before new traffic";
+    if (handshake_faults <= 10) begin
+      fail($sformatf("rpt_valid %b and reg_ack %b at a %s edge %s", rpt_valid, reg_ack, names[clock], phase));
+    end
+  endfunction
+
+  // We look 1 ps after each edge, so that a change of scan_mode made at that edge has reached
+  // the ports.
+  always @(posedge clk_smp or negedge clk_smp) begin
+    #0.001;
+    check_handshakes(0);
+  end
+
+  always @(posedge clk_reg or negedge clk_reg) begin
+    #0.001;
+    check_handshakes(1);
+  end
+
+  always @(posedge scan_clk or negedge scan_clk) begin
+    #0.001;
+    check_handshakes(2);
+  end
+
+  localparam int SCAN_SHIFTS = 40;
+  localparam int SCAN_LOADS = 3;
+  localparam int LAST_LOAD_SHIFTS = 1000;
+
+  // scan_mode may change only while all three clocks are stopped low
+  task automatic stop_clocks();
+    smp_clock_on = 1'b0;
+    reg_clock_on = 1'b0;
+    scan_clock_on = 1'b0;
+    #12;
+    if (clk_smp || clk_reg || scan_clk) fail("bench timing: a clock still high after stopping");
+  endtask
+
+  function automatic int pick_other_pulse(input int c, input int p);
+    for (int q = 0; q < case_pulse_count; q++) begin
+      if (q != p && pulse_beats(q) >= 8 && pulse_beats(q) <= 64 && pulse_tlast(q) && !model_report(q, c)[47] &&
+          model_report(q, c) != model_report(p, c)) return q;
+    end
+    return -1;
+  endfunction
+
+  // three reports waiting at the port and a fourth pulse in the block
+  task automatic scan_traffic(input int p);
+    int tag;
+    logic [31:0] status;
+    ready_mode = READY_LOW;
+    for (int n = 0; n < 3; n++) begin
+      send_case_pulse(p, tag);
+      wait_smp(300);
+    end
+    reg_read(ADDR_STATUS, status);
+    if (status[6:4] != 3'd3) fail($sformatf("STATUS reads 0x%08h before scan entry, not three reports waiting", status));
+    if (!valid_seen) fail("no report waiting at the port before scan entry");
+    send_case_pulse(p, tag);
+  endtask
+
+  // Round 0 leaves a PULSE_COUNT read waiting for its acknowledge, round 1 an ID read
+  // acknowledged and not yet released.
+  task automatic scan_request(input bit acknowledged);
+    int waited;
+    while (reg_port_busy) @(negedge clk_reg);
+    reg_port_busy = 1'b1;
+    @(negedge clk_reg);
+    reg_we = 1'b0;
+    reg_addr = acknowledged ? ADDR_ID : ADDR_PULSE_COUNT;
+    reg_req = 1'b1;
+    reg_requests++;
     waited = 0;
     do begin
-      @(negedge scan_clk);
+      @(negedge clk_reg);
       waited++;
-    end while (reg_ack !== 1'b0 && waited < 10);
-    if (reg_ack !== 1'b0) fail($sformatf("%s: reg_ack stuck high", what));
+    end while (acknowledged && reg_ack !== 1'b1 && waited < 10);
+    if (reg_ack !== acknowledged) fail($sformatf("reg_ack is %b at scan entry, expected %b", reg_ack, acknowledged));
+  endtask
+
+  task automatic scan_entry();
+    int count;
+    stop_clocks();
+    count = sb_abandon();
+    note($sformatf("scan entry with %0d reports abandoned and reg_ack %b", count, reg_ack));
+    if (count != 4) fail($sformatf("%0d reports outstanding at scan entry, not four", count));
+    scan_held = 1'b1;
+    scan_mode = 1'b1;
+    #1;
+    if (rpt_valid !== 1'b0 || reg_ack !== 1'b0) fail("rpt_valid or reg_ack not low once scan_mode rose");
+    smp_clock_on = 1'b1;
+    reg_clock_on = 1'b1;
+    scan_clock_on = 1'b1;
+  endtask
+
+  // Loads of random scan_in with one capture edge after each. The functional clocks keep running,
+  // which the root muxes allow, and rpt_ready and reg_req stay as they were at entry.
+  task automatic scan_loads();
+    for (int load = 0; load < SCAN_LOADS; load++) begin
+      @(negedge scan_clk);
+      scan_en = 1'b1;
+      repeat (SCAN_SHIFTS) begin
+        @(negedge scan_clk);
+        scan_in = 16'(random_word());
+      end
+      scan_en = 1'b0;
+      @(negedge scan_clk);
+    end
+  endtask
+
+  // The last load must leave 0 behind rpt_valid and reg_ack and in both stages of each reset
+  // synchronizer, with no capture after it. The RTL has no chains, so there its shift edges stand
+  // in for the load: with rpt_ready high, reg_req low and the stream quiet they empty the report
+  // FIFO and end the access, and since both resets are already low the synchronizer stages take 0.
+  // In a netlist the same shifts are a real load of zeros, because every chain stage inverts and
+  // scan_in alternates to end on 0, over more shifts than the longest chain has flops (782).
+  task automatic scan_exit(input int round);
+    @(negedge scan_clk);
+    rst_smp_n = 1'b0;
+    rst_reg_n = 1'b0;
+    reg_req = 1'b0;
+    ready_mode = READY_HIGH;
+    scan_en = 1'b1;
+    for (int shift = 0; shift < LAST_LOAD_SHIFTS; shift++) begin
+      scan_in = {16{1'((LAST_LOAD_SHIFTS - 1 - shift) % 2)}};
+      @(negedge scan_clk);
+    end
+    scan_en = 1'b0;
+    stop_clocks();
+    scan_mode = 1'b0;
+    exit_watch = 1'b1;
+    #1;
+    if (rpt_valid !== 1'b0 || reg_ack !== 1'b0) fail("rpt_valid or reg_ack high once scan_mode fell");
+
+    // Both resets at their minimum length, counted from here with both clocks running. rst_reg_n
+    // is released first in round 0 and last in round 1.
+    smp_clock_on = 1'b1;
+    reg_clock_on = 1'b1;
+    fork
+      begin
+        repeat (RST_SMP_MIN_CYCLES) @(negedge clk_smp);
+        rst_smp_n = 1'b1;
+      end
+      begin
+        repeat (RST_REG_MIN_CYCLES + round) @(negedge clk_reg);
+        rst_reg_n = 1'b1;
+      end
+    join
+    wait_smp(100);
+    reg_port_busy = 1'b0;
+    scan_held = 1'b0;
+    exit_watch = 1'b0;
+  endtask
+
+  // The scan loads may have written anything into LIB_STAGE and the library, so we write both again.
+  task automatic scan_recovery(input int q, input int c);
+    int tag;
+    longint reports_before;
+    for (int k = 0; k < 8; k++) stage_known[k] = 1'b0;
+    for (int r = 0; r < 256; r++) library_known[r] = 1'b0;
+    check_reset_values("after scan mode and both resets");
+    apply_config(c);
+    load_library();
+    load_lengths();
+    ready_mode = READY_RANDOM;
+    ready_percent = 50;
+    reports_before = reports_total;
+    for (int n = 0; n < 3; n++) begin
+      send_case_pulse(q, tag);
+      wait_smp(random_range(20, 300));
+    end
+    wait_reports(3000, "pulses after scan mode");
+    ready_mode = READY_HIGH;
+    wait_smp(300);
+    if (reports_total - reports_before != 3) fail($sformatf("%0d transfers after scan mode for three pulses", reports_total - reports_before));
+    check_counters(sb_next_tag, 0, 0, sb_reports, "after scan mode");
+  endtask
+
+  task automatic scan_round(input int round, input int p, input int q, input int c);
+    longint edges [3];
+    edges = scan_edges;
+    scan_traffic(p);
+    scan_request(round == 1);
+    scan_entry();
+    scan_loads();
+    scan_exit(round);
+    for (int k = 0; k < 3; k++) edges[k] = scan_edges[k] - edges[k];
+    if (edges[0] < 2 || edges[1] < 2 || edges[2] < 2) begin
+      fail($sformatf("round %0d: only %0d clk_smp, %0d clk_reg and %0d scan_clk edges checked in scan mode", round,
+                     edges[0], edges[1], edges[2]));
+    end
+    scan_recovery(q, c);
+  endtask
+
+  task automatic test_scan();
+    int p;
+    int q;
+    int c;
+    int tag;
+    power_up();
+    load_case_set("codes");
+    p = pick_pulse(-1, 8, 32, -1);
+    if (p < 0) begin
+      fail("the codes set has no short pulse that matches a code");
+      finish_run();
+    end
+    c = pulse_config(p);
+    q = pick_other_pulse(c, p);
+    if (q < 0) begin
+      fail("the codes set has no second short pulse with another report under the same configuration");
+      finish_run();
+    end
+    apply_config(c);
+    load_library();
+    load_lengths();
+    ready_mode = READY_HIGH;
+    send_case_pulse(p, tag);
+    wait_reports(2000, "pulse before scan mode");
+    for (int round = 0; round < 2; round++) scan_round(round, p, q, c);
+    note($sformatf("handshakes checked in scan mode at %0d clk_smp, %0d clk_reg and %0d scan_clk edges", scan_edges[0],
+                   scan_edges[1], scan_edges[2]));
   endtask
 
   // ------------------------------------------------------------------
@@ -3008,7 +3274,7 @@
     test_name = run_queue[0];
     note("start");
     foreach (run_queue[i]) begin
-      if (!(run_queue[i] inside {"workload", "gating", "config", "codes", "regs", "capture", "backpressure", "reset_smp", "reset_reg", "reset_both", "random", "fullscale"})) begin
+      if (!(run_queue[i] inside {"workload", "gating", "config", "codes", "regs", "capture", "backpressure", "reset_smp", "reset_reg", "reset_both", "random", "fullscale", "scan"})) begin
         fail($sformatf("unknown test %s", run_queue[i]));
         finish_run();
       end
@@ -3138,5 +3404,13 @@
       end_run();
     end
   end
+
+  initial begin
+    wait_turn("scan");
+    if (test_name == "scan") begin
+      test_scan();
+      end_run();
+    end
+  end
 
 endmodule
