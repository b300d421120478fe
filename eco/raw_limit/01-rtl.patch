--- a/rtl/xpress_code_builder.sv
+++ b/rtl/xpress_code_builder.sv
@@ -936,13 +936,14 @@
     end
   end
 
+  // A page that would take more than seven 512-byte sectors goes raw
   always_ff @(posedge clk) begin
     if (reset_held) begin
       raw        <= 1'b0;
       coded_size <= 13'd0;
     end else if (phase[DECIDE]) begin
-      raw        <= force_raw_page || (page_size > 14'd4096);
-      coded_size <= (force_raw_page || page_size > 14'd4096) ? 13'd4096 : page_size[12:0];
+      raw        <= force_raw_page || (page_size > 14'd3584);
+      coded_size <= (force_raw_page || page_size > 14'd3584) ? 13'd4096 : page_size[12:0];
     end
   end
 
