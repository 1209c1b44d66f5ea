--- a/rtl/banjul_hub.v
+++ b/rtl/banjul_hub.v
@@ -131,6 +131,8 @@
   // L is kept as the reload value of the sector counter, max(L, 256) - 1.
   reg [15:0] length_reload;
   reg [4:0]  scale_register;
+  reg        length_locked;   // a length was written since the last sector start
+  reg        scale_locked;    // a scale was written since the last sector start
 
   wire [15:0] length_written = (head_word[15:0] < LENGTH_MIN) ? LENGTH_MIN : head_word[15:0];
 
@@ -139,9 +141,9 @@
       length_reload <= LENGTH_RESET - 16'd1;
       scale_register <= SCALE_RESET;
     end else if (config_take) begin
-      if (head_length)
+      if (head_length && !length_locked)
         length_reload <= length_written - 16'd1;
-      if (head_scale)
+      if (head_scale && !scale_locked)
         scale_register <= head_word[4:0];
     end
   end
@@ -156,6 +158,25 @@
 
   wire first_step = data_step & sector_first;
 
+  // Only the first length and the first scale write between two sector
+  // starts take effect. The sector counter and the set loader read them at
+  // a sector's first step, so a second write within a sector would replace
+  // the first one before any sector used it.
+  always @(posedge clk) begin
+    if (!hub_rst_n) begin
+      length_locked <= 1'b0;
+      scale_locked <= 1'b0;
+    end else if (first_step) begin
+      length_locked <= 1'b0;
+      scale_locked <= 1'b0;
+    end else if (config_take) begin
+      if (head_length)
+        length_locked <= 1'b1;
+      if (head_scale)
+        scale_locked <= 1'b1;
+    end
+  end
+
   always @(posedge clk) begin
     if (!hub_rst_n) begin
       sector_left <= 16'd0;
