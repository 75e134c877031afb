ctu_start out of the unpacker: a CTU starts its tag check. A tag error at a CTU's first position fills the CTU.
--- a/rtl/ilf_unpack.sv
+++ b/rtl/ilf_unpack.sv
@@ -42,7 +42,8 @@
   output logic        stat_tag_error,
   output logic        stat_side_error,
   output logic        input_pending,      // a beat or word waits in the input buffers
-  output logic        input_wake          // a beat, word or CTU descriptor can move on
+  output logic        input_wake,         // a beat, word or CTU descriptor can move on
+  output logic        ctu_start           // a CTU starts its tag check
 );
 
   localparam int BUFFER_DEPTH = 4;
@@ -385,7 +386,6 @@
   // ==========================================================================
 
   logic        ctu_active;
-  logic        first_beat;                // nothing of the CTU has gone out yet
   logic        filling;                   // rest of the CTU replaced by zero beats
   logic        resync;                    // waiting for a beat that starts a CTU
   logic [1:0]  expect_plane;
@@ -422,9 +422,9 @@
   assign tag_mismatch = ctu_active && !filling && !resync && head_valid && !head_match && beat_out_free;
   assign beat_advance = beat_emit || beat_fill;
 
-  // A stray beat ahead of a CTU costs nothing but the flag, because the CTU
-  // can still start cleanly. Any other mismatch fills the rest of the CTU.
-  assign start_fill = tag_mismatch && !(first_beat && !head_ctu_start);
+  // A mismatch fills the rest of the CTU from the expected position of the
+  // offending beat.
+  assign start_fill = tag_mismatch;
 
   // Beats that cannot start a CTU are dropped while recovering; a CTU start
   // stays at the head until the descriptor it belongs to comes up.
@@ -439,11 +439,11 @@
 
   // Wakes the root clock gate, also when hold is cleared over the ring
   assign input_wake = rec_pop | side_pop | desc_pop;
+  assign ctu_start = desc_pop;
 
   always_ff @(posedge core_clk) begin
     if (!rst_n_local) begin
       ctu_active <= 1'b0;
-      first_beat <= 1'b0;
       filling <= 1'b0;
       resync <= 1'b0;
     end else begin
@@ -452,11 +452,6 @@
       else if (beat_advance && ctu_done)
         ctu_active <= 1'b0;
 
-      if (desc_pop)
-        first_beat <= 1'b1;
-      else if (beat_advance)
-        first_beat <= 1'b0;
-
       if (start_fill)
         filling <= 1'b1;
       else if (beat_advance && ctu_done)
