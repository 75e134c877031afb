Assertions off from shift until the next core reset, and scan_en to the sequencers.
--- a/rtl/ilf_sao.sv
+++ b/rtl/ilf_sao.sv
@@ -387,6 +387,7 @@
   ilf_sao_sequencer u_writer_sequence (
     .clk         (clk),
     .rst_n_local (rst_n_local),
+    .scan_en     (scan_en),
     .set_loaded  (set_loaded),
     .set_id      (set_id),
     .finish      (wr_finish),
@@ -561,6 +562,7 @@
   ilf_sao_sequencer u_loader_sequence (
     .clk         (clk),
     .rst_n_local (rst_n_local),
+    .scan_en     (scan_en),
     .set_loaded  (set_loaded),
     .set_id      (set_id),
     .finish      (ld_finish),
@@ -878,6 +880,7 @@
   ) u_context_sequence (
     .clk         (clk),
     .rst_n_local (rst_n_local),
+    .scan_en     (scan_en),
     .set_loaded  (set_loaded),
     .set_id      (set_id),
     .finish      (cw_finish),
@@ -1077,6 +1080,7 @@
   ilf_sao_sequencer u_reader_sequence (
     .clk         (clk),
     .rst_n_local (rst_n_local),
+    .scan_en     (scan_en),
     .set_loaded  (set_loaded),
     .set_id      (set_id),
     .finish      (rd_finish),
@@ -1463,22 +1467,36 @@
   // ASSERTIONS
   // ==========================================================================
 
-  a_return_in_time : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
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
+  a_return_in_time : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1 || checks_off !== 1'b0)
     sao_lb_rvalid == return_valid);
 
-  a_full_beats : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
+  a_full_beats : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1 || checks_off !== 1'b0)
     dbk_out_valid && dbk_out_ready && !dbk_out_tag.row_end |-> &dbk_out_lane_valid);
 
-  a_stream_plane : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
+  a_stream_plane : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1 || checks_off !== 1'b0)
     wr_accept |-> head.tag.plane == wr_plane);
 
-  a_stream_row_start : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
+  a_stream_row_start : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1 || checks_off !== 1'b0)
     wr_accept |-> head.tag.row_start == (wr_beat == '0));
 
-  a_stream_row_end : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
+  a_stream_row_end : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1 || checks_off !== 1'b0)
     wr_accept |-> head.tag.row_end == wr_last_beat);
 
-  a_no_slot_clash : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
+  a_no_slot_clash : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1 || checks_off !== 1'b0)
     !(wr_write && return_valid && (stream_mask & return_mask) != '0));
 
 endmodule
