ctu_start out of the unpacker: a CTU starts its tag check.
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
@@ -439,6 +440,7 @@
 
   // Wakes the root clock gate, also when hold is cleared over the ring
   assign input_wake = rec_pop | side_pop | desc_pop;
+  assign ctu_start = desc_pop;
 
   always_ff @(posedge core_clk) begin
     if (!rst_n_local) begin
