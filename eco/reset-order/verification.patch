--- a/tb/zdec_tb.sv
+++ b/tb/zdec_tb.sv
@@ -41,6 +41,7 @@
   localparam bit [7:0] OP_MARK = 8'h11;
   localparam bit [7:0] OP_SCAN_CLOCKS = 8'h12;
   localparam bit [7:0] OP_STRAY = 8'h13;
+  localparam bit [7:0] OP_POWER_UP = 8'h14;
 
   localparam int STRAY_NEXT = 0;
   localparam int STRAY_RETURNED = 1;
@@ -219,6 +220,10 @@
   bit ring_reset_request = '0;
   longint ring_release_cycle = 8;
   int ring_low_edges = 0;
+  int ring_high_edges = 0;
+  bit ring_has_run = '0;
+  int ring_idle_periods = 0;
+  bit power_up = '0;
   bit expect_ring_valid = '0;
   bit [47:0] expect_ring_data = '0;
   bit ring_expect_known = '0;
@@ -264,8 +269,10 @@
     end
   end
 
+  // A power-up program sets the idle periods at time 0, before this block reads them
   initial begin
     #(RING_PHASE_NS);
+    #(ring_idle_periods * RING_PERIOD_NS);
     forever begin
       #(RING_PERIOD_NS / 2.0);
       ring_clk = clocks_run ? ~ring_clk : 1'b0;
@@ -500,6 +507,10 @@
     if (tex_req_valid && tex_req_ready) begin
       if (!rst_n && core_reset_low_edges >= RESET_EFFECT_EDGE)
         error("request accepted during core reset");
+      // Until the ring has left its power-up reset it has sent no configuration for the core to hold
+      if (!ring_has_run)
+        error($sformatf("request %0d (tile %06h block %0d) accepted before the ring's power-up reset ended",
+                        driven_request.index, driven_request.word[25:2], driven_request.word[1:0]));
       accepted.push_back(driven_request);
       accept_cycle[driven_request.index] = cycle;
       request_taken = 1'b1;
@@ -537,12 +548,15 @@
 
   function automatic void check_sample(request_t request, bit [511:0] samples);
     bit matched;
+    bit [31:0] reads_seen[$];
     requests_delivered++;
     sample_cycle[request.index] = cycle;
     if (request.flags[FLAG_DROPPED]) begin
       error($sformatf("request %0d delivered, but its reads were held across a core reset", request.index));
       return;
     end
+    // The check drops the reads that it has judged, so the message lists them from a copy
+    reads_seen = scoreboard.read_log;
     matched = scoreboard.check(request.index, request.word, samples);
     if (!matched) begin
       $display("request %0d (tile %06h block %0d) at cycle %0d:", request.index, request.word[25:2],
@@ -553,9 +567,9 @@
       foreach (scoreboard.last_reads[i])
         $write(" %08h", scoreboard.last_reads[i]);
       $write("\n  reads seen:");
-      foreach (scoreboard.read_log[i])
+      foreach (reads_seen[i])
         if (i < 24)
-          $write(" %08h", scoreboard.read_log[i]);
+          $write(" %08h", reads_seen[i]);
       $write("\n");
       error($sformatf("request %0d (tile %06h block %0d): samples or reads differ from the model",
                       request.index, request.word[25:2], request.word[1:0]));
@@ -658,6 +672,9 @@
       ring_low_edges++;
     else
       ring_low_edges = 0;
+    ring_high_edges = ring_rst_n ? ring_high_edges + 1 : 0;
+    if (ring_high_edges >= RESET_EFFECT_EDGE)
+      ring_has_run = 1'b1;
     if (ring_checks_on && !done) begin
       if (ring_expect_known && ring_out_valid !== expect_ring_valid)
         error($sformatf("ring_out_valid %b, expected %b", ring_out_valid, expect_ring_valid));
@@ -1018,6 +1035,9 @@
           repeat (int'(a[7:0])) @(posedge ring_clk);
         OP_SCAN_CLOCKS:
           scan_clocks(a[0]);
+        // Taken at time 0
+        OP_POWER_UP:
+          ;
         OP_MARK:
           if (a[0])
             $display("FIGURE workload_start_ns %0d", int'($realtime));
@@ -1093,8 +1113,28 @@
       end
     join_none
 
+    // Power-up program
+    // rst_n is released first and the program starts while ring_rst_n is still low. The run starts every
+    // register at one (+verilator+rand+reset+1), so the ring's handshake asks for a capture, and ring_out_valid
+    // shows that the start took. Gate-level random starts add +verilator+rand+reset+2 and are not checked here.
+    // Assertions stay off until the core reset has acted, since the core runs two clk edges on its power-up state.
+    if (program_words[0][127:120] == OP_POWER_UP) begin
+      power_up = 1'b1;
+      core_reset_release_cycle = longint'(program_words[0][79:64]);
+      ring_release_cycle = longint'(program_words[0][95:80]);
+      ring_idle_periods = int'(program_words[0][103:96]);
+      $assertoff;
+      #(period_ns / 4.0);
+      $display("power-up: ring_out_valid %b tex_req_ready %b smp_valid %b mem_req_valid %b", ring_out_valid,
+               tex_req_ready, smp_valid, mem_req_valid);
+      if (ring_out_valid !== 1'b1 && !$test$plusargs("verilator+rand+reset+2"))
+        error("the registers did not start at one, so the ring asks for no capture at power-up");
+      repeat (RESET_EFFECT_EDGE) @(posedge clk);
+      $asserton;
+    end
+
     // Both resets from time zero, released on the falling edges
-    while (!rst_n || !ring_rst_n)
+    while (!rst_n || (!ring_rst_n && !power_up))
       @(posedge clk);
     last_progress_cycle = cycle;
     checks_on = 1'b1;
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -34,6 +34,7 @@
 MARK = 0x11
 SCAN_CLOCKS = 0x12
 STRAY = 0x13
+POWER_UP = 0x14
 
 # Stray return modes
 STRAY_NEXT = 0
@@ -238,6 +239,17 @@
             file.write("\n".join(self.lines) + "\n")
 
 
+def power_up(stream, core_cycles=4, ring_cycles=8, ring_idle=1):
+    # ring_clk idles for its first period, so the core's reset ends while the ring still holds its power-up
+    # handshake. The requests wait from the start, and every read must use the reset configuration.
+    assert len(stream.lines) == 1, "the power-up operation must open the program"
+    stream.op(POWER_UP, (ring_idle << 32) | (ring_cycles << 16) | core_cycles)
+    stream.comment("requests from the first cycle of tex_req_ready, the interface's example first")
+    for tile, block in ((291, 2), (291, 0), (40, 1), (1000, 3), (291, 3), (2047, 0)):
+        stream.request(tile, block)
+    stream.quiet()
+
+
 def prologue(stream, surface, meta, control, latency=(41, 48)):
     stream.ready()
     stream.latency(*latency)
@@ -424,6 +436,7 @@
 
 def reset_ring(memory):
     stream = Stream("reset_ring", memory, 15)
+    power_up(stream)
     prologue(stream, SURFACE_A, META_COMPRESSED, 3, latency=(5, 40))
     # Traffic around each reset uses lines 0 to 31, the later checks use tiles 32 to 63.
     traffic = [64 * k + j for k in range(4) for j in range(32)]
--- a/design.json
+++ b/design.json
@@ -44,7 +44,7 @@
       "+test=throughput",
       "+test=shift",
       "+test=reset_core",
-      "+test=reset_ring",
+      "+test=reset_ring +verilator+rand+reset+1",
       "+test=flush",
       "+test=stalls",
       "+test=backpressure",
