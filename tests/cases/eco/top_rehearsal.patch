--- a/rtl/banjul_hub.v
+++ b/rtl/banjul_hub.v
@@ -131,6 +131,7 @@
   // L is kept as the reload value of the sector counter, max(L, 256) - 1.
   reg [15:0] length_reload;
   reg [4:0]  scale_register;
+  reg        scale_locked;    // a scale was written since the last sector start
 
   wire [15:0] length_written = (head_word[15:0] < LENGTH_MIN) ? LENGTH_MIN : head_word[15:0];
 
@@ -141,7 +142,7 @@
     end else if (config_take) begin
       if (head_length)
         length_reload <= length_written - 16'd1;
-      if (head_scale)
+      if (head_scale && !scale_locked)
         scale_register <= head_word[4:0];
     end
   end
@@ -156,6 +157,18 @@
 
   wire first_step = data_step & sector_first;
 
+  // Only the first scale write between two sector starts takes effect. The
+  // set loader reads the scale at a sector's first step, so a second write
+  // within a sector would replace the first one before any sector used it.
+  always @(posedge clk) begin
+    if (!hub_rst_n)
+      scale_locked <= 1'b0;
+    else if (first_step)
+      scale_locked <= 1'b0;
+    else if (config_take && head_scale)
+      scale_locked <= 1'b1;
+  end
+
   always @(posedge clk) begin
     if (!hub_rst_n) begin
       sector_left <= 16'd0;
