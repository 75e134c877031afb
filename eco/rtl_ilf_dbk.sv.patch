Assertions off from shift until the next core reset.
--- a/rtl/ilf_dbk.sv
+++ b/rtl/ilf_dbk.sv
@@ -407,11 +407,26 @@
   assign context_rvalid = dbk_lb_rvalid && !read_owner[1];
 
   // ASSERTIONS
-  a_bank_range : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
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
+  a_bank_range : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1 || checks_off !== 1'b0)
     !dbk_lb_req || dbk_lb_bank < 4'(BANKS));
-  a_one_writer : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
+  a_one_writer : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1 || checks_off !== 1'b0)
     !(rows_write && vertical_write && rows_write_slot == vertical_write_slot));
-  a_writeback_alone : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
+  a_writeback_alone : assert property (@(posedge clk)
+    disable iff (rst_n_local !== 1'b1 || checks_off !== 1'b0)
     ((rows_write && writeback_mask[rows_write_slot]) || (vertical_write && writeback_mask[vertical_write_slot])) == 1'b0);
 
 endmodule
