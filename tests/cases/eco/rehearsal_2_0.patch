--- a/rtl/banjul_llr_combiner.v
+++ b/rtl/banjul_llr_combiner.v
@@ -152,6 +152,13 @@
   reg        negative_3;
   reg [9:0]  magnitude_3;
   reg [4:0]  scale_3;
+  reg        saturated_5;  // the LLR before the last one was at full scale
+
+  // Two LLRs in a row at full scale halve the scale of the next step, so
+  // that a long run of confident steps does not pin the output at the clamp.
+  wire [5:0] llr_last;
+  wire       saturated = llr_last == 6'd31 || llr_last == 6'd0 - 6'd31;
+  wire       backoff = saturated && saturated_5;
 
   // |delta| is at most 1023, so ten bits hold it
   wire [9:0] delta_magnitude = delta[10] ? 10'd0 - delta[9:0] : delta[9:0];
@@ -159,7 +166,8 @@
   always @(posedge gated_clk) begin
     negative_3 <= delta[10];
     magnitude_3 <= delta_magnitude;
-    scale_3 <= scale_2;
+    scale_3 <= backoff ? scale_2 >> 1 : scale_2;
+    saturated_5 <= saturated;
   end
 
   // STAGE 4: SCALE, ROUND AND CLAMP
@@ -173,5 +181,6 @@
     llr_4 <= negative_3 ? 6'd0 - {1'b0, clamped} : {1'b0, clamped};
 
   assign llr = llr_4;
+  assign llr_last = llr_4;
 
 endmodule
--- a/rtl/banjul_hub.v
+++ b/rtl/banjul_hub.v
@@ -135,6 +135,7 @@
   reg [15:0] length_reload;
   reg [4:0]  scale_register;
   reg        weight_register;
+  reg        scale_locked;    // a scale was written since the last sector start
 
   wire [15:0] length_written = (head_word[15:0] < LENGTH_MIN) ? LENGTH_MIN : head_word[15:0];
 
@@ -146,7 +147,7 @@
     end else if (config_take) begin
       if (head_length)
         length_reload <= length_written - 16'd1;
-      if (head_scale)
+      if (head_scale && !scale_locked)
         scale_register <= head_word[4:0];
       if (head_weight)
         weight_register <= head_word[0];
@@ -164,6 +165,18 @@
 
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
