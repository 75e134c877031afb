Assertions off from shift until the next core reset.
--- a/rtl/ilf_dbk_vertical.sv
+++ b/rtl/ilf_dbk_vertical.sv
@@ -605,7 +605,21 @@
   end
 
   // ASSERTIONS
-  a_context_row : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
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
+  a_context_row : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1 || checks_off !== 1'b0)
     !context_used || (fetch_plane == plane && fetch_row == row));
 
 endmodule
