STATUS bit 3 halted, and ID version 2.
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
@@ -511,7 +512,7 @@
     if (serve && !frame_write) begin
       case (core_index)
         INDEX_CTRL:    core_read_data <= {31'd0, cfg_hold};
-        INDEX_STATUS:  core_read_data <= {29'd0, stat_busy, stat_side_error, stat_tag_error};
+        INDEX_STATUS:  core_read_data <= {28'd0, stat_halted, stat_busy, stat_side_error, stat_tag_error};
         INDEX_STALL:   core_read_data <= stat_stall_count;
         INDEX_CTU:     core_read_data <= stat_ctu_count;
         INDEX_PICTURE: core_read_data <= {16'd0, stat_picture_count};
