STATUS halted: count of the passes started and not yet in the output FIFO, and the halted term for the ring slave. Assertions off from shift until the next core reset.
--- a/rtl/crepe_ilf.sv
+++ b/rtl/crepe_ilf.sv
@@ -181,12 +181,14 @@
   logic                    stat_tag_error;
   logic                    stat_side_error;
   logic                    stat_busy;
+  logic                    stat_halted;
   logic [31:0]             stat_stall_count;
   logic [31:0]             stat_ctu_count;
   logic [15:0]             stat_picture_count;
 
   logic                    input_pending;
   logic                    input_wake;
+  logic                    ctu_start;
   logic                    param_busy;
   logic                    param_active;
   logic                    sao_busy;
@@ -289,7 +291,8 @@
     .stat_tag_error   (stat_tag_error),
     .stat_side_error  (stat_side_error),
     .input_pending    (input_pending),
-    .input_wake       (input_wake)
+    .input_wake       (input_wake),
+    .ctu_start        (ctu_start)
   );
 
   ilf_param u_param (
@@ -494,6 +497,7 @@
     .stat_tag_error     (stat_tag_error),
     .stat_side_error    (stat_side_error),
     .stat_busy          (stat_busy),
+    .stat_halted        (stat_halted),
     .stat_stall_count   (stat_stall_count),
     .stat_ctu_count     (stat_ctu_count),
     .stat_picture_count (stat_picture_count),
@@ -540,4 +544,58 @@
     end
   end
 
+  // STATUS HALTED
+  // pass_done marks the entry of a pass's last beat into the output FIFO, so
+  // every started pass has left on flt_ once the count is zero and the
+  // packer is empty. The start is registered first, because the unpacker
+  // decodes it late in the cycle and the count stands far from it. A start
+  // still in that register keeps halted low.
+  logic [2:0] open_passes;      // passes started and not yet in the output FIFO
+  logic       passes_clk;
+  logic       ctu_start_q;
+
+  always_ff @(posedge core_clk) begin
+    ctu_start_q <= ctu_start;
+  end
+
+  ilf_clock_gate u_gate_passes (
+    .clk         (core_clk),
+    .enable      (ctu_start_q || pass_done || !rst_n_root),
+    .test_enable (scan_en),
+    .gated_clk   (passes_clk)
+  );
+
+  always_ff @(posedge passes_clk) begin
+    if (!rst_n_root)
+      open_passes <= '0;
+    else
+      open_passes <= open_passes + 3'(ctu_start_q) - 3'(pass_done);
+  end
+
+  assign stat_halted = cfg_hold && open_passes == 3'd0 && !ctu_start_q && !pack_busy;
+
+  // ==========================================================================
+  // ASSERTIONS
+  // ==========================================================================
+
+  // The checks describe functional operation. Shift loads every register, so
+  // they are off from the rise of scan_en until a core reset after it.
+  logic shifted;
+  logic checks_off;
+
+  always_ff @(posedge core_clk) begin
+    if (scan_en)
+      shifted <= 1'b1;
+    else if (!rst_n_root)
+      shifted <= 1'b0;
+  end
+
+  assign checks_off = scan_en || shifted;
+
+  open_passes_overflow: assert property (@(posedge core_clk) disable iff (rst_n_root !== 1'b1 || checks_off !== 1'b0)
+    !(ctu_start_q && !pass_done && open_passes == 3'd7));
+
+  open_passes_underflow: assert property (@(posedge core_clk) disable iff (rst_n_root !== 1'b1 || checks_off !== 1'b0)
+    !(pass_done && !ctu_start_q && open_passes == 3'd0));
+
 endmodule
