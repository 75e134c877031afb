Assertions off from shift until the next core reset.
--- a/rtl/ilf_alf.sv
+++ b/rtl/ilf_alf.sv
@@ -774,6 +774,20 @@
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
   // The context read in cycle 0 of a step with an output row is followed eight cycles later by the
   // first beat of that output row at the packer, nine cycles counting both ends.
   logic       step_read_with_output;
@@ -785,22 +799,22 @@
     out_of_reset <= {out_of_reset[6:0], rst_n_local};
   end
 
-  read_to_first_beat: assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
+  read_to_first_beat: assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1 || checks_off !== 1'b0)
     ($past(step_read_with_output, 8) && (out_of_reset == '1)) |-> (alf_out_valid && alf_out_tag.row_start));
 
-  first_beat_from_step: assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
+  first_beat_from_step: assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1 || checks_off !== 1'b0)
     (alf_out_valid && alf_out_tag.row_start) |-> $past((step_cycle == 3'd0) && step_output, 8));
 
-  read_data_in_time: assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
+  read_data_in_time: assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1 || checks_off !== 1'b0)
     (shift_now && step_read) |-> alf_lb_rvalid);
 
-  reads_granted: assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
+  reads_granted: assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1 || checks_off !== 1'b0)
     (alf_lb_req && !alf_lb_we) |-> alf_lb_gnt);
 
-  issues_hand_over: assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
+  issues_hand_over: assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1 || checks_off !== 1'b0)
     ((step_cycle == 3'd1) && pending.present) |-> ((issue_remaining == '0) || ((issue_remaining == 6'd1) && issue)));
 
-  beats_in_order: assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
+  beats_in_order: assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1 || checks_off !== 1'b0)
     beat_accept |-> ((sao_out_tag.plane == buffer_row[fill_buffer].plane)
                      && (sao_out_tag.y == buffer_row[fill_buffer].y)
                      && (sao_out_tag.x == buffer_row[fill_buffer].x_first
@@ -812,10 +826,10 @@
                      && (sao_out_tag.last_of_pass == (buffer_row[fill_buffer].last_of_pass && beat_last))
                      && (sao_out_lane_valid == '1)));
 
-  lanes_in_step: assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
+  lanes_in_step: assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1 || checks_off !== 1'b0)
     lane_valid == {LANES{alf_out_valid}});
 
-  set_not_reloaded_in_use: assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
+  set_not_reloaded_in_use: assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1 || checks_off !== 1'b0)
     (coef_arrive && valid_c3 && filter_c3) |-> (coef_arrive_slot != set_c3));
 
 endmodule
