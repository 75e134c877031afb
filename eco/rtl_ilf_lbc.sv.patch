Assertions off from shift until the next core reset.
--- a/rtl/ilf_lbc.sv
+++ b/rtl/ilf_lbc.sv
@@ -391,16 +391,30 @@
   assign param_lb_rdata = chroma_capture_q[PARAM] ? chroma_bus : luma_bus;
 
   // ASSERTIONS
-  a_alf_granted : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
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
+  a_alf_granted : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1 || checks_off !== 1'b0)
     !alf_lb_req || alf_lb_gnt);
 
   for (genvar c = 0; c < CLIENTS; c++) begin : g_client_check
-    a_bank_range : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
+    a_bank_range : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1 || checks_off !== 1'b0)
       !req[c] || bank[c] < 4'(BANKS));
   end
 
   for (genvar b = 0; b < BANKS; b++) begin : g_bank_check
-    a_no_stale_read : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
+    a_no_stale_read : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1 || checks_off !== 1'b0)
       !(macro_ce[b] && !macro_we[b] && slot_valid[b] && slot_addr[b] == macro_addr[b]));
   end
 
