STATUS bit 3 halted, and ID version 2. A byte sampled while ring_rst_n was low is dropped, a response waits for an idle output register, and a core reset that starts as the core answers or while the response waits ends the access with the error code.
--- a/rtl/ilf_ring.sv
+++ b/rtl/ilf_ring.sv
@@ -17,6 +17,7 @@
   input  logic        stat_tag_error,
   input  logic        stat_side_error,
   input  logic        stat_busy,
+  input  logic        stat_halted,
   input  logic [31:0] stat_stall_count,
   input  logic [31:0] stat_ctu_count,
   input  logic [15:0] stat_picture_count,
@@ -24,7 +25,7 @@
   output logic        cfg_clear_errors
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h494C_4601;   // "ILF", version 1
+  localparam logic [31:0] ID_VALUE = 32'h494C_4602;   // "ILF", version 2
 
   localparam logic [7:0] ADDR_ID      = 8'h00;
   localparam logic [7:0] ADDR_CTRL    = 8'h04;
@@ -47,7 +48,8 @@
     WAIT_LINK,
     WAIT_ACK,
     RESPOND,
-    SEND
+    SEND,
+    RESPOND_WAIT
   } state_t;
 
   // RING RESET
@@ -61,9 +63,11 @@
   );
 
   // INPUT REGISTERS
-  // Two more stages hold the bytes back by the longest time the reset takes
-  // through its synchronizer, so a frame that starts in the first cycle after
-  // ring_rst_n rises is taken however the synchronizer resolves.
+  // Two more stages hold the bytes back by the time the reset takes through
+  // its synchronizer, so a frame that starts in the first cycle after
+  // ring_rst_n rises is taken. A byte meets in ring_rst_n_local the level
+  // that ring_rst_n had at the edge that sampled it, and is dropped if that
+  // level was low.
   logic       pin_valid_q;
   logic [7:0] pin_data_q;
   logic       align_valid_q;
@@ -76,7 +80,7 @@
     pin_data_q    <= ring_in_data;
     align_valid_q <= pin_valid_q;
     align_data_q  <= pin_data_q;
-    in_valid_q    <= align_valid_q;
+    in_valid_q    <= align_valid_q && ring_rst_n_local;
     in_data_q     <= align_data_q;
   end
 
@@ -200,6 +204,8 @@
   // ACCESS STATE MACHINE
   logic        spoiled;                 // a core reset started while the access was open
   logic        core_hold_seen;
+  logic        core_hold_rise;
+  logic        access_open;             // from the header byte until the response leaves
   state_t      state_next;
   logic        issue;
   logic        respond;
@@ -231,6 +237,9 @@
     endcase
   end
 
+  assign core_hold_rise = core_hold_sync && !core_hold_seen;
+  assign access_open    = (state != IDLE && state != SEND) || in_take || (is_header && byte_take);
+
   always_comb begin
     state_next     = state;
     issue          = 1'b0;
@@ -289,6 +298,11 @@
       RESPOND:
         if (out_free)
           state_next = SEND;
+        else if (delay_valid[5])
+          state_next = RESPOND_WAIT;
+      RESPOND_WAIT:
+        if (!delay_valid[5])
+          state_next = RESPOND;
       SEND:
         if (send_index == 3'd5)
           state_next = IDLE;
@@ -296,7 +310,14 @@
         state_next = IDLE;
     endcase
     if (respond)
-      state_next = RESPOND;
+      state_next = delay_valid[5] ? RESPOND_WAIT : RESPOND;
+
+    // A core reset that starts as the core answers, or while the response
+    // waits for the output, takes the access back to WAIT_ACK, which answers
+    // it with the error code in the next cycle.
+    if (core_hold_rise && core_register &&
+        (state == WAIT_ACK || state == RESPOND_WAIT || (state == RESPOND && !out_free)))
+      state_next = WAIT_ACK;
   end
 
   always_ff @(posedge ring_clk) begin
@@ -341,16 +362,19 @@
       resp_error <= respond_error;
   end
 
-  // A core reset seen while an access is open, from its header byte to its
-  // response, ends the access with the error code. Without this a request
-  // that arrived before a short reset could be served after it, and the
-  // master could not tell that from a repeat.
+  // A core reset seen while an access is open, from its header byte until its
+  // response leaves, ends the access with the error code. Without this a
+  // request that arrived before a short reset could be served after it, and
+  // the master could not tell that from a repeat. The mark never outlives
+  // the access.
   always_ff @(posedge ring_clk) begin
     core_hold_seen <= core_hold_sync;
-    if (!ring_rst_n_local || respond)
+    if (!ring_rst_n_local || !access_open)
       spoiled <= 1'b0;
-    else if ((state != IDLE || in_take || (is_header && byte_take)) && core_hold_sync && !core_hold_seen)
+    else if (core_hold_rise)
       spoiled <= 1'b1;
+    else if (respond)
+      spoiled <= 1'b0;
   end
 
   // RING HALF OF THE HANDSHAKE
@@ -511,7 +535,7 @@
     if (serve && !frame_write) begin
       case (core_index)
         INDEX_CTRL:    core_read_data <= {31'd0, cfg_hold};
-        INDEX_STATUS:  core_read_data <= {29'd0, stat_busy, stat_side_error, stat_tag_error};
+        INDEX_STATUS:  core_read_data <= {28'd0, stat_halted, stat_busy, stat_side_error, stat_tag_error};
         INDEX_STALL:   core_read_data <= stat_stall_count;
         INDEX_CTU:     core_read_data <= stat_ctu_count;
         INDEX_PICTURE: core_read_data <= {16'd0, stat_picture_count};
