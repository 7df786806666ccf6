--- a/rtl/lkc_sram_delay.sv
+++ b/rtl/lkc_sram_delay.sv
@@ -91,10 +91,22 @@
   // Read-ahead slots
   // =========================================================================
 
+  logic             armed;
   logic             landing;
   logic [SLOTS-1:0] fill_slot;
   logic [SLOTS-1:0] drain_slot;
 
+  // A core reset that no clock edge sees leaves the pin registers holding
+  // the read of the last step. Nothing lands from the first edge after a
+  // reset, so that read never fills a slot.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      armed <= 1'b0;
+    end else begin
+      armed <= 1'b1;
+    end
+  end
+
   // One-hot slot pointers. Both start at the slot of word 1, the first that
   // the head register takes.
   always_ff @(posedge clk or negedge rst_n) begin
@@ -103,7 +115,7 @@
       fill_slot  <= 3'b010;
       drain_slot <= 3'b010;
     end else begin
-      landing <= read_enable;
+      landing <= read_enable && armed;
       if (landing) begin
         fill_slot <= {fill_slot[1:0], fill_slot[2]};
       end
