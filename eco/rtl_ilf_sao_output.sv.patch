Assertions off from shift until the next core reset.
--- a/rtl/ilf_sao_output.sv
+++ b/rtl/ilf_sao_output.sv
@@ -191,13 +191,27 @@
   assign busy = head_valid || count != '0 || row_count != '0;
 
   // ASSERTIONS
-  a_beat_overflow : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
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
+  a_beat_overflow : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1 || checks_off !== 1'b0)
     !(beat_push && !beat_room));
 
-  a_row_overflow : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
+  a_row_overflow : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1 || checks_off !== 1'b0)
     !(row_push && !row_room));
 
-  a_beat_has_row : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
+  a_beat_has_row : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1 || checks_off !== 1'b0)
     !head_load || row_count != '0);
 
 endmodule
