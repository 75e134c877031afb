Assertions off from shift until the next core reset.
--- a/rtl/ilf_sao_lane.sv
+++ b/rtl/ilf_sao_lane.sv
@@ -139,11 +139,25 @@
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
   logic [3*SAMPLE_BITS:0] isolated;
 
   assign isolated = {first_isolated, centre_isolated, second_isolated, edge_ok_isolated};
 
-  a_isolated_still : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
+  a_isolated_still : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1 || checks_off !== 1'b0)
     !enable && $past(!enable) |-> $stable(isolated));
 
 endmodule
