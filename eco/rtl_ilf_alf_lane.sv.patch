Assertions off from shift until the next core reset.
--- a/rtl/ilf_alf_lane.sv
+++ b/rtl/ilf_alf_lane.sv
@@ -208,11 +208,25 @@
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
   logic [169:0] isolated_inputs;
 
   assign isolated_inputs = {isolated_first, isolated_second, isolated_centre};
 
-  isolated_inputs_still: assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
+  isolated_inputs_still: assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1 || checks_off !== 1'b0)
     (!in_filter && $past(!in_filter)) |-> $stable(isolated_inputs));
 
 endmodule
