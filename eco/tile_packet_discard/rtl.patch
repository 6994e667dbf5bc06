--- a/rtl/cgra_config.sv
+++ b/rtl/cgra_config.sv
@@ -58,11 +58,25 @@
   logic [PORTS-1:0]                expect_mask;
   logic [COUNT_W-1:0]              word_count;
   logic [PAYLOAD_TOKENS-1:0][31:0] payload;
+  logic                            discard;
+  logic                            flit_valid;
   logic                            header_taken;
   logic                            payload_taken;
 
-  assign header_taken  = cfg_valid && state == WAIT_HEADER;
-  assign payload_taken = cfg_valid && state == RECEIVE;
+  // A packet that arrives while another is held is dropped up to its last
+  // flit, even after the held packet is applied, so that none of its
+  // flits is taken as a header.
+  always_ff @(posedge core_clk) begin
+    if (!rst_n) begin
+      discard <= 1'b0;
+    end else if (cfg_valid) begin
+      discard <= !cfg_flit[LAST_BIT] && (discard || state == DRAIN || state == WRITE || state == APPLY);
+    end
+  end
+
+  assign flit_valid    = cfg_valid && !discard;
+  assign header_taken  = flit_valid && state == WAIT_HEADER;
+  assign payload_taken = flit_valid && state == RECEIVE;
 
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
@@ -288,7 +302,7 @@
       reload_done <= state == APPLY || (header_last && !hold_target);
 
       // A flit while a packet is held, or a packet of the wrong length
-      error <= (cfg_valid && (state == DRAIN || state == WRITE || state == APPLY))
+      error <= (flit_valid && (state == DRAIN || state == WRITE || state == APPLY))
             || (header_last && hold_target)
             || (payload_last && !length_ok);
     end
