Assertions off from shift until the next core reset, with scan_en as an input.
--- a/rtl/ilf_sao_sequencer.sv
+++ b/rtl/ilf_sao_sequencer.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic       clk,
   input  logic       rst_n_local,
+  input  logic       scan_en,
 
   input  logic       set_loaded,
   input  logic       set_id,
@@ -48,7 +49,22 @@
   // The set is free once the agent has latched its last plane
   assign released = id != set_id || (plane == 2'd2 && started);
 
-  a_finish_started : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
+  // ASSERTIONS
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
+  a_finish_started : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1 || checks_off !== 1'b0)
     finish |-> started);
 
 endmodule
