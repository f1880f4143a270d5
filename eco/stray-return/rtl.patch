--- a/rtl/zdec_reorder.sv
+++ b/rtl/zdec_reorder.sv
@@ -1,7 +1,9 @@
 // Miss issue and reorder buffer. Misses allocate consecutive slots of a 64-entry ring, and their reads go out
-// in slot order with the slot as the read ID. A return writes its slot of the register files straight from the
-// port and sets the slot's arrival bit. The head slot is released in one cycle when it has arrived, its owner is
-// at the queue head or next to it (a metadata slot has no owner), and the decoder has room for the beat.
+// in slot order with the slot as the read ID. A return is registered at the port, and in the next cycle it writes
+// its slot of the register files and sets the slot's arrival bit if the slot's read has transferred and its beat
+// has not returned yet. Any other return is dropped. The head slot is released in one cycle when it has arrived,
+// its owner is at the queue head or next to it (a metadata slot has no owner), and the decoder has room for the
+// beat.
 module zdec_reorder (
   input  logic         clk,
   input  logic         reset,
@@ -291,15 +293,23 @@
   end
 
   // Returns and arrival bits
-  // A return sets an arrival bit only for an outstanding slot, but writes the buffer in any case.
+  // A stray return writes no buffer entry and sets no arrival. The outstanding bit is set when a read issues, so
+  // the reads still in the skid buffer and the read port register are taken out. They are the last pending_count
+  // slots before issue_slot.
   logic        buffer_write;
   logic [63:0] outstanding;
   logic [63:0] arrived;
   logic [63:0] return_hit;
   logic [63:0] issue_mask;
   logic [63:0] release_mask;
-
-  assign buffer_write = return_valid;
+  logic [1:0]  pending_count;
+  logic [5:0]  return_distance;
+  logic        return_pending;
+
+  assign pending_count = skid_count + 2'(mem_req_valid);
+  assign return_distance = issue_slot - 6'd1 - return_id;
+  assign return_pending = return_distance < 6'(pending_count);
+  assign buffer_write = return_valid && outstanding[return_id] && !return_pending;
 
   // Return decode
   logic [7:0] return_upper;
