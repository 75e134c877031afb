Assertions off from shift until the next core reset.
--- a/rtl/ilf_dbk_window.sv
+++ b/rtl/ilf_dbk_window.sv
@@ -101,12 +101,26 @@
   end
 
   // ASSERTIONS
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
   for (genvar s = 0; s < 8; s++) begin : g_check
-    a_no_overclaim : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
+    a_no_overclaim : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1 || checks_off !== 1'b0)
       held[s] != 2'd3);
-    a_single_claim : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
+    a_single_claim : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1 || checks_off !== 1'b0)
       !(vertical_claim && rows_claim && vertical_claim_slot == 3'(s) && rows_claim_slot == 3'(s)));
-    a_release_held : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
+    a_release_held : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1 || checks_off !== 1'b0)
       !release_mask[s] || held[s] != 2'd0);
   end
 
