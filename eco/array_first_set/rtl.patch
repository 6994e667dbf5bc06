--- a/rtl/epoch_controller.sv
+++ b/rtl/epoch_controller.sv
@@ -32,6 +32,7 @@
 
   logic       set_pending;
   logic       release_fire;
+  logic       array_loaded;
   logic [3:0] ingress_live_q;
   logic [3:0] egress_live_q;
   logic [3:0] live_next;
@@ -77,6 +78,18 @@
 
   assign set_released = release_out;
 
+  // Every packet makes its tile busy for a cycle at least. A set released
+  // before any tile has taken a packet since reset leaves the array with no
+  // route, so the epochs after it would block at the west buffers without a
+  // sign at the ports. That release sets the array error.
+  always_ff @(posedge core_clk) begin
+    if (!rst_n) begin
+      array_loaded <= 1'b0;
+    end else if (|tile_busy) begin
+      array_loaded <= 1'b1;
+    end
+  end
+
   // ==========================================================================
   // Live tags and error
   // ==========================================================================
@@ -106,7 +119,7 @@
       ingress_live_q <= ingress_live;
       egress_live_q  <= egress_live;
       array_live     <= live_next;
-      array_error    <= array_error | three_live | (|row_error);
+      array_error    <= array_error | three_live | (|row_error) | (release_out & ~array_loaded);
     end
   end
 
