--- a/rtl/imr_mbist.sv
+++ b/rtl/imr_mbist.sv
@@ -118,6 +118,11 @@
   assign test_wbit = write_value;
 
   // read pipeline to the collars
+  // A read reaches the macros only in a cycle with mbist_en at 1, since the
+  // collars hand the macros to the functional ports as soon as mbist_en is 0.
+  // A stop in a read's cycle therefore sends no compare strobe down the
+  // pipeline: the collar would compare the macro's held output (release 1.1,
+  // design review R31).
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       read_d1 <= 1'b0;
@@ -128,8 +133,8 @@
       value_d2 <= 1'b0;
       clear <= 1'b0;
     end else begin
-      read_d1 <= running && is_read;
-      read_tpl_d1 <= running && is_read && in_tpl;
+      read_d1 <= running && is_read && mbist_en;
+      read_tpl_d1 <= running && is_read && in_tpl && mbist_en;
       value_d1 <= read_value;
       read_d2 <= read_d1;
       read_tpl_d2 <= read_tpl_d1;
