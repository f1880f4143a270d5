--- a/tb/zdec_tb.sv
+++ b/tb/zdec_tb.sv
@@ -1,4 +1,4 @@
-// Self-checking testbench of zdec: runs one program of tests/cases per +test=NAME
+// Self-checking testbench of zdec: runs one program per +test=NAME from tests/cases, or from the folder +cases=DIR
 `timescale 1ns / 1ps
 
 module zdec_tb;
@@ -40,6 +40,12 @@
   localparam bit [7:0] OP_WAIT_RING = 8'h10;
   localparam bit [7:0] OP_MARK = 8'h11;
   localparam bit [7:0] OP_SCAN_CLOCKS = 8'h12;
+  localparam bit [7:0] OP_STRAY = 8'h13;
+
+  localparam int STRAY_NEXT = 0;
+  localparam int STRAY_RETURNED = 1;
+  localparam int STRAY_PORT = 2;
+  localparam int STRAY_BURST = 3;
 
   localparam int FLAG_KNOWN = 0;
   localparam int FLAG_DROPPED = 1;
@@ -196,6 +202,12 @@
   bit [5:0] next_read_id = '0;
   bit spurious_pending = '0;
   bit [5:0] spurious_id = '0;
+  bit [5:0] stray_ids[$];
+  bit [255:0] stray_beats[$];
+  int stray_percent = 0;
+  longint strays_sent = 0;
+  bit [5:0] recent_returns[$];
+  longint quiet_read_count = 0;
 
   // Ring
   bit [47:0] flits[$];
@@ -350,6 +362,25 @@
       mem_rsp_id = spurious_id;
       return;
     end
+
+    // Planned strays, then the random burst
+    if (stray_ids.size() > 0) begin
+      bit [5:0] id = stray_ids.pop_front();
+      bit [255:0] beat = stray_beats.pop_front();
+      if (!stray_allowed(id)) begin
+        error($sformatf("the program planned a stray return for read %0d, which is outstanding", id));
+      end else begin
+        drive_stray(id, beat);
+        return;
+      end
+    end else if (stray_percent > 0 && $urandom_range(99) < stray_percent) begin
+      int id = stray_target();
+      if (id >= 0) begin
+        drive_stray(6'(id), ~read_beat(read_address[id]));
+        return;
+      end
+    end
+
     for (int id = 0; id < 64; id++)
       if (read_outstanding[id] && !read_held[id] && read_due[id] <= cycle
           && (best < 0 || read_due[id] < read_due[best]))
@@ -362,9 +393,36 @@
     mem_rsp_id = 6'(best);
     mem_rsp_data = read_beat(read_address[best]);
     read_outstanding[best] = 1'b0;
+    recent_returns.push_back(6'(best));
+    if (recent_returns.size() > 16)
+      void'(recent_returns.pop_front());
     last_progress_cycle = cycle;
   endfunction
 
+  function automatic void drive_stray(bit [5:0] id, bit [255:0] beat);
+    mem_rsp_valid = 1'b1;
+    mem_rsp_id = id;
+    mem_rsp_data = beat;
+    strays_sent++;
+  endfunction
+
+  // A return at the edge that transfers the read it names cannot be told from that read's own return, so no
+  // stray is sent there.
+  function automatic bit stray_allowed(bit [5:0] id);
+    return !read_outstanding[id] && !(mem_req_valid === 1'b1 && mem_req_ready && mem_req_id == id);
+  endfunction
+
+  // The read waiting in the port, a slot that returned lately and may still wait for release, or any slot
+  function automatic int stray_target();
+    int id = $urandom_range(63);
+    int pick = $urandom_range(3);
+    if (pick == 0 && mem_req_valid === 1'b1 && !mem_req_ready)
+      id = mem_req_id;
+    else if (pick < 3 && recent_returns.size() > 0)
+      id = recent_returns[$urandom_range(recent_returns.size() - 1)];
+    return stray_allowed(6'(id)) ? id : -1;
+  endfunction
+
   function automatic int held_reads();
     int count = 0;
     foreach (read_outstanding[id])
@@ -642,6 +700,7 @@
   task automatic quiet();
     int unexplained;
     wait_until_quiet();
+    quiet_read_count = read_count;
     unexplained = scoreboard.settle();
     if (unexplained > 0)
       error($sformatf("%0d read requests that no request needs", unexplained));
@@ -702,6 +761,56 @@
     @(posedge clk);
   endtask
 
+  // Each stray carries the inverse of a beat, so that a beat it overwrites is sure to change.
+  // Returned strays wait until the reads since the quiet point have all come back, and port strays until a read
+  // has waited four cycles in the port, where the program holds mem_req_ready low.
+  task automatic stray(int mode, int count, int offset, int percent, int reads);
+    longint start = cycle;
+    int held = 0;
+    case (mode)
+      STRAY_NEXT:
+        for (int k = 0; k < count; k++) begin
+          bit [5:0] id = next_read_id + 6'(offset + k);
+          stray_ids.push_back(id);
+          stray_beats.push_back(~read_beat(read_address[id]));
+        end
+      STRAY_RETURNED: begin
+        while (read_count < quiet_read_count + reads || outstanding_reads() > 0) begin
+          @(posedge clk);
+          if (cycle - start > PROGRESS_LIMIT) begin
+            error($sformatf("waited for %0d returned reads, %0d seen", reads, read_count - quiet_read_count));
+            break;
+          end
+        end
+        for (int k = 1; k <= count; k++) begin
+          bit [5:0] id = next_read_id - 6'(k);
+          stray_ids.push_back(id);
+          stray_beats.push_back(~read_beat(read_address[id]));
+        end
+      end
+      STRAY_PORT: begin
+        while (held < 4) begin
+          @(posedge clk);
+          held = (mem_req_valid === 1'b1 && !mem_req_ready) ? held + 1 : 0;
+          if (cycle - start > PROGRESS_LIMIT) begin
+            error("no read waited in the port");
+            break;
+          end
+        end
+        for (int k = 0; k < count; k++) begin
+          stray_ids.push_back(mem_req_id + 6'(k));
+          stray_beats.push_back(~read_beat(mem_req_addr + k));
+        end
+      end
+      STRAY_BURST:
+        stray_percent = percent;
+      default:
+        error($sformatf("unknown stray mode %0d", mode));
+    endcase
+    while (stray_ids.size() > 0)
+      @(posedge clk);
+  endtask
+
   // Shift with the four staggered scan clocks, then both resets. The unstitched RTL ties scan_out
   // low, so the only check here is that no scan output is unknown; the chain simulation checks the
   // chains on the netlist.
@@ -896,6 +1005,8 @@
           wait_reads(int'(a[15:0]));
         OP_SPURIOUS:
           spurious(a[8], a[5:0]);
+        OP_STRAY:
+          stray(int'(a[7:0]), int'(a[15:8]), int'(a[23:16]), int'(a[31:24]), int'(a[47:32]));
         OP_MEASURE: begin
           measure_kind.push_back(int'(a[55:48]));
           measure_first.push_back(int'(a[47:24]));
@@ -924,9 +1035,11 @@
     automatic int seed = 1;
     automatic int raw_share = 0;
     automatic string program_name;
+    automatic string cases = "tests/cases";
     automatic real limit_ns = 2000000.0;
     scoreboard = new;
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", cases));
     trace = $test$plusargs("trace");
     if ($value$plusargs("trace_from=%d", trace_from))
       trace_to = trace_from + 200;
@@ -955,7 +1068,7 @@
       read_serial[id] = 0;
     end
     driven_request = '{default: 0};
-    $readmemh("tests/cases/memory.hex", image_words);
+    $readmemh({cases, "/memory.hex"}, image_words);
     foreach (image_words[i])
       if (image_words[i][291:288] != 4'd0)
         image[image_words[i][287:256]] = image_words[i][255:0];
@@ -963,7 +1076,7 @@
     program_name = test_name;
     if ($value$plusargs("raw_share=%d", raw_share))
       program_name = $sformatf("%s_share_%0d", test_name, raw_share);
-    $readmemh({"tests/cases/", program_name, ".hex"}, program_words);
+    $readmemh({cases, "/", program_name, ".hex"}, program_words);
     if (image.num() == 0 || program_words[0] == '0) begin
       $display("BENCH FAIL: no memory image or no program %s", program_name);
       $finish;
@@ -995,8 +1108,8 @@
       $display("note: up to %0d model states were open at once", scoreboard.most_candidates);
     report_figures();
     $display("FIGURE cycles %0d", cycle);
-    $display("%0d requests, %0d samples checked, %0d dropped by resets, %0d reads", requests_accepted,
-             requests_delivered, requests_dropped, read_count);
+    $display("%0d requests, %0d samples checked, %0d dropped by resets, %0d reads, %0d stray returns",
+             requests_accepted, requests_delivered, requests_dropped, read_count, strays_sent);
     done = 1'b1;
     if (errors == 0)
       $display("BENCH PASS");
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -33,6 +33,13 @@
 WAIT_RING = 0x10
 MARK = 0x11
 SCAN_CLOCKS = 0x12
+STRAY = 0x13
+
+# Stray return modes
+STRAY_NEXT = 0
+STRAY_RETURNED = 1
+STRAY_PORT = 2
+STRAY_BURST = 3
 
 # Request flags in a[51:48]
 KNOWN = 1
@@ -63,7 +70,7 @@
 # those we measured. The other mixes are written as workload_share_N programs, which the bench runs for
 # +test=workload +raw_share=N.
 WORKLOAD_SHARE = 16
-WORKLOAD_MIXES = (4, 8)
+WORKLOAD_MIXES = (4, 8, 32, 64)
 
 
 def metadata_table(base, format_of, rng):
@@ -103,6 +110,7 @@
         self.poisoned_lines = set()
         self.poisoned_meta = set()
         self.ring_writes = 0
+        self.reads_since_quiet = 0
 
     def comment(self, text):
         self.lines.append("// " + text)
@@ -136,6 +144,7 @@
                 self.poisoned_meta.add(meta)
             return self.request_op(word, 0)
         samples, reads = self.model.request(word)
+        self.reads_since_quiet += len(reads)
         return self.request_op(word, KNOWN, samples, reads)
 
     def resolve(self):
@@ -173,6 +182,7 @@
             self.poisoned_meta.clear()
         self.unsettled = False
         self.since_quiet = []
+        self.reads_since_quiet = 0
 
     def begin_unsettled(self):
         self.unsettled = True
@@ -213,6 +223,10 @@
         # With wait, smp_ready and mem_req_ready rise only after their valid has been seen
         self.op(READY, (int(wait) << 25) | (int(wait) << 24) | (request << 16) | (sample << 8) | memory)
 
+    def stray(self, mode, count=0, offset=0, percent=0, reads=0):
+        self.model.stray_return()
+        self.op(STRAY, (reads << 32) | (percent << 24) | (offset << 16) | (count << 8) | mode)
+
     def measure(self, kind, first, last):
         self.op(MEASURE, (kind << 48) | (first << 24) | last)
 
@@ -240,7 +254,9 @@
     stream.comment(f"one raw miss to {share - 1} hits")
     stream.op(MARK, 1)
     fresh = [64 * k + j for k in range(1, 40) for j in range(32)]
-    for tile in fresh[:300]:
+    # The bench takes at most 8192 requests, so the sparser mixes have fewer misses
+    misses = min(300, 7680 // share)
+    for tile in fresh[:misses]:
         stream.request(tile)
         for _ in range(share - 1):
             stream.request(stream.random.randrange(32, 64))
@@ -823,8 +839,119 @@
     return stream
 
 
+def strays_to_waiting_beats(stream, cached, fresh, cold):
+    # Twelve hits fill the stalled sample path and keep the misses behind them away from the queue head, so
+    # their beats arrive and wait. The metadata read comes last and waits behind them in slot order.
+    metadata_tiles = []
+    for control, label in ((3, "compressed"), (0, "raw")):
+        stream.write(zm.CONTROL, control)
+        stream.quiet()
+        for misses in range(1, 4):
+            fills = f"{misses} {label} fills" if misses > 1 else f"one {label} fill"
+            stream.comment(f"strays to the waiting beats of {fills} and a metadata read")
+            stream.op(SAMPLE_STALL, 300)
+            for _ in range(12):
+                stream.request(stream.random.choice(cached))
+            tiles = [next(fresh) for _ in range(misses)]
+            for tile in tiles:
+                stream.request(tile)
+            waiting = stream.reads_since_quiet + 1
+            tiles.append(next(cold))
+            metadata_tiles.append(tiles[-1])
+            stream.request(tiles[-1])
+            stream.stray(STRAY_RETURNED, count=waiting, reads=waiting)
+            for tile in tiles:
+                for block in range(4):
+                    stream.request(tile, block)
+            stream.quiet()
+
+    # A raw fill ignores format and count, so the entries are checked again with both formats enabled
+    stream.comment("tiles beside the metadata reads, which use the entries written from them")
+    stream.write(zm.CONTROL, 3)
+    stream.quiet()
+    for tile in metadata_tiles:
+        stream.request(tile + 1)
+    stream.quiet()
+
+
+def strays_to_idle_slots(stream, cached, fresh):
+    stream.comment("strays to idle slots between hits, the last one released and the next one to take")
+    for _ in range(4):
+        for _ in range(10):
+            stream.request(stream.random.choice(cached))
+        stream.stray(STRAY_NEXT, count=2, offset=63)
+        for _ in range(10):
+            stream.request(stream.random.choice(cached))
+        tile = next(fresh)
+        for block in range(4):
+            stream.request(tile, block)
+        stream.quiet()
+
+
+def strays_to_held_reads(stream, cached, fresh):
+    # The first read waits in the port and the next ones in the skid buffer behind it
+    for control, label in ((3, "compressed"), (0, "raw")):
+        stream.write(zm.CONTROL, control)
+        stream.quiet()
+        for _ in range(2):
+            stream.comment(f"strays to {label} reads that wait with mem_req_ready low")
+            stream.ready(memory=0)
+            for _ in range(2):
+                stream.request(stream.random.choice(cached))
+            tile = next(fresh)
+            stream.request(tile)
+            stream.stray(STRAY_PORT, count=3)
+            stream.ready()
+            for block in range(4):
+                stream.request(tile, block)
+            stream.quiet()
+
+
+def stray_bursts(stream):
+    stream.configure(SURFACE_B, META_HASH, 3, flush=True)
+    tiles = list(range(64, 192))
+    for wait in (False, True):
+        receivers = ", readies after valid" if wait else ""
+        stream.comment(f"stray bursts with smp_ready low in stretches and a flush in mid-traffic{receivers}")
+        stream.begin_unsettled()
+        stream.ready(memory=80, sample=60, request=90, wait=wait)
+        stream.stray(STRAY_BURST, percent=30)
+        for burst in range(4):
+            for _ in range(25):
+                stream.request(stream.random.choice(tiles))
+            stream.op(SAMPLE_STALL, 40)
+            if burst == 1:
+                stream.write(zm.FLUSH, 0)
+        stream.quiet()
+        stream.stray(STRAY_BURST, percent=0)
+        stream.ready()
+        stream.comment("caches after the bursts")
+        stream.write(zm.FLUSH, 0)
+        stream.quiet()
+        mixed_requests(stream, 60, tiles)
+        stream.quiet()
+
+
+def stray_returns(memory):
+    stream = Stream("stray", memory, 22)
+    prologue(stream, SURFACE_A, META_COMPRESSED, 3, latency=(5, 20))
+    # Tiles 32, 40, 48 and 56 bring the metadata of the fresh tiles, so a fresh miss reads only its tile
+    cached = list(range(32))
+    for tile in cached + [32, 40, 48, 56]:
+        stream.request(tile, 0)
+    stream.quiet()
+    fresh = iter(tile for tile in range(33, 64) if tile % 8)
+    # Each of these misses its metadata, in a group of its own, and takes the line of tile 32, 40, 48 or 56
+    cold = iter(64 * k + 32 + 8 * j for k in range(1, 8) for j in range(4))
+    strays_to_waiting_beats(stream, cached, fresh, cold)
+    strays_to_idle_slots(stream, cached, fresh)
+    strays_to_held_reads(stream, cached, fresh)
+    stray_bursts(stream)
+    return stream
+
+
 TESTS = (workload, throughput, shift, reset_core, reset_ring, flush, stalls, backpressure, ordering,
-         random_mix, protocol)
+         random_mix, protocol, stray_returns)
 
 
 def main():
--- a/model/zdec_model.py
+++ b/model/zdec_model.py
@@ -199,6 +199,10 @@
             self.meta[index] = entry
         return entry[1][tile & 7]
 
+    def stray_return(self):
+        """A return whose ID names no outstanding read is dropped. It writes no buffer entry and sets no
+        arrival, so the caches and the samples of every request stay as they were."""
+
     def request(self, word):
         """Returns the 16 samples of one request and the beat addresses that it reads."""
         tile, block = request_fields(word)
@@ -369,6 +373,18 @@
     check("hops", zdec.ring.surface_base, 0)
     check("broadcast", zdec.ring.meta_base, 0x888)
 
+    # Stray returns between a miss and its hits change nothing
+    plain = Zdec(Memory(image))
+    strayed = Zdec(Memory(image))
+    for model in (plain, strayed):
+        model.write(META_BASE, meta_base)
+        model.write(SURFACE_BASE, surface)
+        model.capture()
+    for block in range(4):
+        strayed.stray_return()
+        check(f"stray before block {block}", strayed.request(request_word(tile, block)),
+              plain.request(request_word(tile, block)))
+
     for line in failures:
         print("FAIL", line)
     print("self-test", "failed" if failures else "passed")
--- a/design.json
+++ b/design.json
@@ -50,7 +50,8 @@
       "+test=backpressure",
       "+test=ordering",
       "+test=random",
-      "+test=protocol"
+      "+test=protocol",
+      "+test=stray"
     ]
   },
   "spec": "doc/plan.rst",
