--- a/rtl/zdec.sv
+++ b/rtl/zdec.sv
@@ -107,6 +107,7 @@
   zdec_ring u_ring (
     .ring_clk           (ring_group_clk),
     .ring_reset         (ring_reset),
+    .ring_rst_n         (ring_rst_n),
     .clk                (group_clk[3]),
     .core_reset         (core_reset),
     .ring_in_valid      (ring_in_valid),
--- a/rtl/zdec_ring.sv
+++ b/rtl/zdec_ring.sv
@@ -1,10 +1,13 @@
 // Register ring node and the configuration crossing into the core. Flits are taken or forwarded on ring_clk,
 // and any register write marks the configuration pending. When the four-phase handshake is idle the ring copies
 // the registers and the flush flag into a snapshot and raises its request, and the core captures the snapshot
-// on the synchronized request, so a flush can never overtake an earlier configuration write.
+// on the synchronized request, so a flush can never overtake an earlier configuration write. The core captures
+// nothing while the ring reset pin, synchronized into its clock, reads low, so it never acts on the ring's
+// handshake or snapshot before the ring's reset has acted.
 module zdec_ring (
   input  logic        ring_clk,
   input  logic        ring_reset,
+  input  logic        ring_rst_n,
   input  logic        clk,
   input  logic        core_reset,
 
@@ -169,12 +172,26 @@
   end
 
   // Core side of the handshake
-  // The refresh request resets to set and stays up until the core has captured a configuration.
+  // The refresh request resets to set and stays up until the core has captured a configuration. The ring's reset
+  // acts at its third ring_clk edge with ring_rst_n low, before the pin may rise, and the core sees the pin high
+  // two clk edges after it rises. So once ring_released is high, the ring's request has been reset, and a request
+  // that it raises carries a snapshot written after its reset. The synchronizer has no reset, like the reset
+  // synchronizers, and has settled before the core reset ends.
   logic request_seen;
+  logic ring_released;
   logic capture;
 
   zdec_sync #(
     .RESET_VALUE (1'b0)
+  ) u_ring_released_sync (
+    .clk   (clk),
+    .reset (1'b0),
+    .d     (ring_rst_n),
+    .q     (ring_released)
+  );
+
+  zdec_sync #(
+    .RESET_VALUE (1'b0)
   ) u_request_sync (
     .clk   (clk),
     .reset (core_reset),
@@ -182,7 +199,7 @@
     .q     (request_seen)
   );
 
-  assign capture = request_seen && !acknowledge;
+  assign capture = request_seen && !acknowledge && ring_released;
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
