A step waits for every window slot that it frees. Assertions off from shift until the next core reset.
--- a/rtl/ilf_dbk_output.sv
+++ b/rtl/ilf_dbk_output.sv
@@ -245,6 +245,9 @@
     if (capture_only)
       next_step.free[next_step.capture_slot] = 1'b1;
 
+    // A step frees only slots that it holds, so it waits for every slot that it frees to be loaded
+    next_step.need = next_step.need | next_step.free;
+
     next_step.pass_first = next_plane == 2'd0 && next_row == first_row_of(pass.first_row, 2'd0);
     next_step.pass_last = next_plane == 2'd2 && next_row == final_row;
   end
@@ -699,9 +702,23 @@
   assign capture_base = r_capture_base;
 
   // ASSERTIONS
-  a_lane_in_step : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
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
+  a_lane_in_step : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1 || checks_off !== 1'b0)
     filtered_valid == {LANES{c2_valid && c2_filter}});
-  a_read_in_range : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
+  a_read_in_range : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1 || checks_off !== 1'b0)
     !issue || beat < 6'(BLOCKS));
 
 endmodule
