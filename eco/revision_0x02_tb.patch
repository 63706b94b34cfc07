--- a/tb/edm_model.sv
+++ b/tb/edm_model.sv
@@ -289,6 +289,7 @@
     int lanes;
     int nfit;
     longint now;               // last adc_clk rising edge seen
+    bit check_revision;        // the revision field of ID is compared
 
     // Core reset
     bit rst_low;
@@ -324,8 +325,9 @@
     bit shot_first_of_frame;
     longint busy_from[$];
     longint busy_to[$];
-    longint last_ignored_edge;
+    longint last_ignored_edge; // last trigger counted in TRIG_IGNORED
     longint last_overrun_edge;
+    bit counts_unsure;         // TRIG_IGNORED is left unchecked while the bench measures the access lag
 
     // Frame in progress
     bit frame_open;
@@ -399,6 +401,8 @@
     logic [13:0] pend_addr;
     logic [31:0] pend_data;
     longint pend_cycle;
+    longint pend_edge;         // last adc_clk edge before the strobe
+    longint write_lag;         // edges from that edge to a clear of TRIG_IGNORED, -1 while unknown
     realtime pend_time;
     bit pend_may_done;
     bit pend_may_error;
@@ -441,6 +445,8 @@
       lanes = 0;
       nfit = 0;
       now = 0;
+      check_revision = 0;
+      write_lag = -1;
       for (i = 0; i < 256; i++) begin
         tmpl_known[i] = 0;
         tmpl[i] = '0;
@@ -521,6 +527,7 @@
       reg_gate = 16'd640;
       reg_gains = 16'h2080;
       trig_ignored = 0;
+      counts_unsure = 0;
       overruns = 0;
       frames_sent = 0;
       fit_cycles_value = 0;
@@ -639,8 +646,9 @@
       v = 0;
       case (addr)
         REG_ID: begin
-          v = {24'hED0A01, 8'(lanes)};
+          v = {24'hED0A02, 8'(lanes)};
           if (lanes == 0) care = 32'hFFFF_FF00;
+          if (!check_revision) care[15:8] = 8'h00;
         end
         REG_CTRL: v = {31'b0, ctrl_enable};
         REG_STATUS: begin
@@ -675,7 +683,7 @@
         REG_GAINS: v = {16'b0, reg_gains};
         REG_TRIG_IGNORED: begin
           v = 32'(trig_ignored);
-          if (n - last_ignored_edge <= 3) care = 32'hFFFF_0000;
+          if (n - last_ignored_edge <= 3 || counts_unsure) care = 32'hFFFF_0000;
         end
         REG_OVERRUNS: begin
           v = 32'(overruns);
@@ -874,8 +882,9 @@
         REG_THRESHOLD: reg_threshold = d;
         REG_GATE: reg_gate = d[15:0];
         REG_GAINS: reg_gains = d[15:0];
-        REG_TRIG_IGNORED: trig_ignored = 0;
-        REG_OVERRUNS: overruns = 0;
+        // An event at the edge of the clear is counted after it
+        REG_TRIG_IGNORED: trig_ignored = (last_ignored_edge == now) ? 1 : 0;
+        REG_OVERRUNS: overruns = (last_overrun_edge == now) ? 1 : 0;
         default: begin
           if (addr >= TEMPLATE_BASE && addr < TEMPLATE_BASE + 256) begin
             tmpl[addr - TEMPLATE_BASE] = d[15:0];
@@ -1071,6 +1080,7 @@
         pend_addr = cmd[45:32];
         pend_data = cmd[31:0];
         pend_cycle = ring_cycle;
+        pend_edge = now;
         pend_time = t;
         pend_may_done = 0;
         pend_may_error = 0;
@@ -1093,7 +1103,7 @@
       if (may_error) pend_may_error = 1;
       if (may_done) begin
         pend_may_done = 1;
-        if (pend_op == OP_WRITE && !pend_applied) begin
+        if (pend_op == OP_WRITE && !pend_applied && (!write_timed(pend_addr) || n >= pend_edge + write_lag)) begin
           pend_undo = current_value(pend_addr);
           pend_undo_known = value_known(pend_addr);
           apply_write(pend_addr, pend_data);
@@ -1251,12 +1261,17 @@
 
     // FLUX CHECKS
     function void check_flux(int addr, string what);
-      if (flux_active && pend_valid && pend_op == OP_WRITE && pend_addr == addr)
+      if (flux_active && pend_valid && pend_op == OP_WRITE && pend_addr == addr && !write_timed(addr))
         race($sformatf("write to 0x%04h still in flight when %s", addr, what));
       if (unsure_valid && unsure_addr == addr)
         race($sformatf("address 0x%04h unsettled after a ring reset when %s", addr, what));
     endfunction
 
+    // A write whose edge the bench has measured is carried out on that edge
+    function bit write_timed(int addr);
+      return write_lag >= 0 && addr == REG_TRIG_IGNORED;
+    endfunction
+
     // EDGE
     function void step(longint n, bit rst_pin_low, bit trig, logic [11:0] meas_sample, logic [11:0] ref_sample, realtime t);
       int i;
@@ -1317,10 +1332,15 @@
       bist_at(n, b_cert, b_poss);
       if (b_poss && !b_cert) race("trigger at the edge of a BIST run");
       busy = shot_active && n <= shot_l;
+
+      // Revision 0x02 counts only what is ignored while enabled
       if (!ctrl_enable || b_cert || busy) begin
         if (verbose) $display("model: trigger at edge %0d ignored (enable %b, BIST %b, busy %b)", e, ctrl_enable, b_cert, busy);
-        if (trig_ignored < 65535) trig_ignored++;
-        last_ignored_edge = n;
+        if (ctrl_enable) begin
+          check_flux(REG_TRIG_IGNORED, "an ignored trigger is counted");
+          if (trig_ignored < 65535) trig_ignored++;
+          last_ignored_edge = n;
+        end
         return;
       end
 
--- a/tb/edm_tb.sv
+++ b/tb/edm_tb.sv
@@ -706,7 +706,7 @@
     host_clk_from = cycle - host_clk_edges;
 
     ring_read(REG_ID, d, st);
-    if (st != ST_DONE || d[31:8] != 24'hED0A01 || d[7:0] < 7 || d[7:0] > 12)
+    if (st != ST_DONE || d[31:16] != 16'hED0A || d[7:0] < 7 || d[7:0] > 12)
       error($sformatf("ID reads %08h status %0d", d, st));
     model.set_lanes((d[7:0] >= 7 && d[7:0] <= 12) ? int'(d[7:0]) : 8);
     ring_read(REG_LATENCY, d, st);
@@ -1602,10 +1602,14 @@
     int dm;
     int dr;
 
-    // Reset values
+    // Reset values, ID with its revision
+    model.check_revision = 1;
     addrs.delete();
     for (a = 0; a <= REG_FIT_CYCLES; a++) addrs.push_back(a);
     ring_read_list(addrs);
+    ring_read_values('{REG_ID});
+    if (read_values[0] != {24'hED0A02, 8'(model.lanes)})
+      error($sformatf("ID reads %08h, expected %08h", read_values[0], {24'hED0A02, 8'(model.lanes)}));
 
     // Read and write patterns
     addrs = '{REG_SHOTS, REG_MEAS_DELAY, REG_REF_DELAY, REG_MEAS_OFFSET, REG_REF_OFFSET, REG_THRESHOLD, REG_GATE, REG_GAINS};
@@ -1741,11 +1745,16 @@
     dr = 200;
     load_templates();
     configure(2, dm, dr, 30);
-    set_enable(1'b1);
     clear_scene();
     reference_pulse(dr, 90.5);
     meas_echo(dm, 900.3, 1000.0, 1.2);
 
+    // Two triggers while disabled are ignored and not counted
+    e = cycle + 50;
+    add_shots(e, 2, 40);
+    wait_cycle(e + 60);
+    set_enable(1'b1);
+
     // Triggers in the window delay and inside the window are ignored; the
     // shortest period is taken, one cycle less is not.
     e0 = cycle + 300;
@@ -1758,20 +1767,22 @@
     add_trigger(e + dm + 2048, 2);
     add_trigger(e + dm + 2060);
     wait_cycle(e0 + 6000);
-    ring_read_list('{REG_TRIG_IGNORED, REG_STATUS});
+    ring_read_list('{REG_STATUS});
+    expect_ignored(2, "two triggers while capture is busy, after two while disabled");
     wait_cycle(e + 2000);
     ring_read_list('{REG_STATUS, REG_OVERRUNS});
     wait_report_built(fr);
     wait_report_built(fr);
     ring_read_list('{REG_TRIG_IGNORED});
 
-    // Disabled triggers are counted
+    // Disabled triggers are not counted
     drain_reports(50);
     set_enable(1'b0);
     e = cycle + 100;
     add_shots(e, 3, 300);
     wait_cycle(e + 1000);
-    ring_read_list('{REG_TRIG_IGNORED, REG_STATUS});
+    ring_read_list('{REG_STATUS});
+    expect_ignored(3, "three triggers while disabled, after three while busy");
     ring_write(REG_TRIG_IGNORED, 32'h0);
     ring_read_list('{REG_TRIG_IGNORED});
 
@@ -1823,6 +1834,13 @@
     ring_read_list('{REG_STATUS, REG_FRAMES, REG_TRIG_IGNORED, REG_OVERRUNS});
 
     longer_reference_delay();
+    bist_trigger_counts();
+  endtask
+
+  task automatic expect_ignored(int expected, string what);
+    ring_read_values('{REG_TRIG_IGNORED});
+    if (read_values[0] != 32'(expected))
+      error($sformatf("%s: TRIG_IGNORED reads %0d, expected %0d", what, read_values[0], expected));
   endtask
 
   // With Dm = 0 the measurement window closes last even behind a reference
@@ -1875,6 +1893,146 @@
     set_enable(1'b0);
   endtask
 
+  // IGNORED TRIGGERS DURING BIST
+  // Here ring_clk is exactly five adc_clk periods, so an access strobed on a
+  // ring_clk edge is carried out a fixed number of adc_clk edges later. A read
+  // of TRIG_IGNORED among a train of counted triggers shows that edge. A clear
+  // is taken to land on the same edge and must keep the trigger counted
+  // there, so that a read and a clear on one edge neither lose nor repeat a
+  // trigger.
+  localparam int TRAIN_LENGTH = 13;
+
+  // Triggers every four cycles, decided at edges from + first + 4 i
+  function automatic void add_trigger_train(longint from, int first);
+    int i;
+    for (i = 0; i < TRAIN_LENGTH; i++) add_trigger(from + first + 4 * i - 2, 2);
+  endfunction
+
+  // Last adc_clk edge before ring_clk edge k
+  function automatic longint edge_before_ring(longint k);
+    return longint'($floor((ring_edge_time(k) + period_ns / 2.0) / period_ns));
+  endfunction
+
+  // Posts the commands, the one at index strobed at ring cycle k, and gives
+  // the response loaded by the strobe after the last one
+  task automatic ring_timed_list(logic [47:0] commands[$], int index, longint k, output logic [47:0] response);
+    int ids[$];
+    int id;
+    int s;
+    foreach (commands[i]) ids.push_back(ring_post(commands[i], 48, 0, (i == index) ? k : 0));
+    id = ring_post(48'h0);
+    ring_wait_strobe(id, s);
+    ring_wait_response(s);
+    response = resp_of_strobe[s];
+    ring_wait_strobe(ids[index], s);
+    if (s == 0 || cycle_of_strobe[s] != k) error($sformatf("timed command %012h missed ring cycle %0d", commands[index], k));
+  endtask
+
+  task automatic ring_bist_start();
+    ring_write(REG_CTRL, 32'h4);
+  endtask
+
+  task automatic ring_bist_wait();
+    int polls;
+    logic [31:0] d;
+    logic [1:0] st;
+    polls = 0;
+    d = 0;
+    while (d[16] !== 1'b1 && polls < 40) begin
+      wait_cycles(1000);
+      ring_read(REG_BIST_RESULT, d, st);
+      polls++;
+    end
+    if (d[16] !== 1'b1) error("BIST from the ring did not finish");
+    model.bist_finished(cycle);
+  endtask
+
+  // Reads strobed at ring cycle k among counted triggers, in trains at the
+  // four phases. Gives the first edge, counted from the last edge before the
+  // strobe, whose trigger the read no longer sees.
+  task automatic measure_access_lag(output int lag);
+    int p;
+    int first;
+    int seen;
+    int low;
+    int high;
+    longint k;
+    logic [47:0] r;
+    low = -100;
+    high = 100;
+    model.counts_unsure = 1;
+    for (p = 0; p < 4; p++) begin
+      ring_write(REG_TRIG_IGNORED, 32'h0);
+      k = ring_cycle + 49 + 12;
+      first = p - 8;
+      add_trigger_train(edge_before_ring(k), first);
+      ring_timed_list('{ring_command(OP_READ, REG_TRIG_IGNORED, 32'h0)}, 0, k, r);
+      seen = int'(r[15:0]);
+      if (r[47:46] != ST_DONE || seen < 1 || seen >= TRAIN_LENGTH) begin
+        error($sformatf("access lag: read among triggers at offsets %0d to %0d saw %0d of %0d",
+                        first, first + 4 * (TRAIN_LENGTH - 1), seen, TRAIN_LENGTH));
+      end else begin
+        if (first + 4 * (seen - 1) + 1 > low) low = first + 4 * (seen - 1) + 1;
+        if (first + 4 * seen < high) high = first + 4 * seen;
+      end
+    end
+    ring_write(REG_TRIG_IGNORED, 32'h0);
+    model.counts_unsure = 0;
+    lag = -1;
+    if (low == high) begin
+      lag = low;
+      model.write_lag = lag;
+      $display("a register access is carried out %0d adc_clk edges after the last edge before its strobe", lag);
+    end else error($sformatf("access lag between %0d and %0d edges, not one value", low, high));
+  endtask
+
+  // A clear strobed at ring cycle k among triggers every four cycles, one of
+  // them decided at offset. Those from the clear's own edge on stay counted.
+  task automatic clear_meets_trigger(int lag, bit enable, int offset);
+    int first;
+    int expected;
+    int i;
+    longint k;
+    logic [47:0] r;
+    k = ring_cycle + 49 + 12;
+    first = offset - 12;
+    expected = 0;
+    for (i = 0; i < TRAIN_LENGTH; i++) if (enable && first + 4 * i >= lag) expected++;
+    add_trigger_train(edge_before_ring(k), first);
+    ring_timed_list('{ring_command(OP_WRITE, REG_TRIG_IGNORED, 32'h0), ring_command(OP_READ, REG_TRIG_IGNORED, 32'h0)}, 0, k, r);
+    if (r[47:46] != ST_DONE || r[31:0] != 32'(expected))
+      error($sformatf("clear at edge %0d after its strobe, trigger at %0d, enable %b: TRIG_IGNORED reads %0d, expected %0d",
+                      lag, offset, enable, r[31:0], expected));
+  endtask
+
+  task automatic bist_trigger_counts();
+    int lag;
+    longint e;
+    ring_bist_start();
+    ring_write(REG_TRIG_IGNORED, 32'h0);
+    e = cycle + 50;
+    add_shots(e, 3, 40);
+    wait_cycle(e + 100);
+    expect_ignored(0, "three triggers during BIST with enable 0");
+    set_enable(1'b1);
+    e = cycle + 50;
+    add_shots(e, 3, 40);
+    wait_cycle(e + 100);
+    expect_ignored(3, "three triggers during BIST with enable 1");
+    measure_access_lag(lag);
+    ring_bist_wait();
+
+    ring_bist_start();
+    if (lag >= 0) begin
+      set_enable(1'b1);
+      clear_meets_trigger(lag, 1'b1, lag);
+      clear_meets_trigger(lag, 1'b1, lag - 1);
+      set_enable(1'b0);
+      clear_meets_trigger(lag, 1'b0, lag);
+    end else error("no clear was checked against a trigger at its edge, as the access lag is unknown");
+    ring_bist_wait();
+  endtask
+
   // MEMORY BIST
   // Follows the BIST view of the host pins from edge `from` until done rises,
   // or until edge `stop` when it is not 0. Gives the cycles to done, or 0.
