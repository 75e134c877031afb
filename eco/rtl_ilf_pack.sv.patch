Assertions off from shift until the next core reset.
--- a/rtl/ilf_pack.sv
+++ b/rtl/ilf_pack.sv
@@ -202,8 +202,22 @@
   // ASSERTIONS
   // ==========================================================================
 
+  // The checks describe functional operation. Shift loads every register, so
+  // they are off from the rise of scan_en until a core reset after it.
+  logic shifted;
+  logic checks_off;
+
+  always_ff @(posedge clk) begin
+    if (scan_en)
+      shifted <= 1'b1;
+    else if (!rst_n_local)
+      shifted <= 1'b0;
+  end
+
+  assign checks_off = scan_en || shifted;
+
   // Disabled until the reset is known, so a four-state start does not fire it
-  overflow_check: assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
+  overflow_check: assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1 || checks_off !== 1'b0)
     !(push && count == (POINTER_BITS + 1)'(DEPTH)));
 
 endmodule
