Testbench of release 1.4: halted, hold with and without output stalls, resets while halted,
CTU_COUNT and PICTURE_COUNT against the port, ID version 2.
--- a/tb/crepe_ilf_tb.sv
+++ b/tb/crepe_ilf_tb.sv
@@ -29,7 +29,9 @@
   localparam logic [7:0]  REG_CTU_COUNT = 8'h10;
   localparam logic [7:0]  REG_PICTURE_COUNT = 8'h14;
   localparam logic [7:0]  REG_SCRATCH = 8'h18;
-  localparam logic [31:0] ID_VALUE = 32'h494c_4601;
+  localparam logic [31:0] ID_VALUE = 32'h494c_4602;
+  localparam logic [31:0] STATUS_BUSY = 32'h4;
+  localparam logic [31:0] STATUS_HALTED = 32'h8;
 
   // TIMING
   localparam real RING_PERIOD_NS = 10.0;
@@ -43,6 +45,9 @@
   localparam int  STALL_LIMIT = 20000;
   localparam longint RUN_LIMIT = 3000000;
   localparam int  REPORT_LIMIT = 10;
+  localparam int  LEAD_BEATS = 10;                    // beats that a count may still have to send
+  localparam int  HALT_POLLS = 200;
+  localparam int  HALT_WATCH = 3000;                  // cycles without flt_valid once halted
   localparam int  FAIL_LIMIT = 200;
 
   // 4K60 pacing. A 3840 x 2160 picture has 60 x 34 = 2,040 CTUs (the bottom row is 48 lines tall
@@ -57,6 +62,7 @@
   localparam int READY_ALWAYS = 0;
   localparam int READY_RANDOM = 1;
   localparam int READY_HOLD = 2;
+  localparam int READY_LONG = 3;
 
   // DUT PORTS
   logic                   clk;
@@ -182,6 +188,7 @@
   int           region_y1;
   longint       samples_checked;
   longint       stall_cycles;
+  longint       last_transfer_cycle;
   int           completed_ctus;
   int           completed_pictures;
   bit           offer_pending;
@@ -201,10 +208,13 @@
   bit     rec_request;
   bit     side_busy;
   bit     rec_busy;
+  bit     rec_pause;                                  // sample driver waits before its next beat
   int     stream_first;
   int     stream_last;
   int     side_records_sent;
   int     rec_ctus_started;
+  int     rec_ctus_done;                              // CTUs whose last beat has transferred
+  int     stream_pass_base;                           // passes out before the stream started
   longint rec_beats_sent;
   longint ctu_start_cycle [MAX_CTUS];
 
@@ -212,6 +222,7 @@
   int          ring_cycle;                            // rising ring_clk edges so far
   int          ring_reset_edges;
   int          tx_edge;                               // edge that samples the first byte sent
+  longint      tx_end_cycle;                          // clk edges once the last byte sent was taken
   logic [47:0] rx_frame [64];
   int          rx_length [64];
   int          rx_edge [64];
@@ -291,7 +302,8 @@
   endfunction
 
   // ALF output region of a pass, half-open in plane coordinates
-  task automatic pass_region(input int picture, input int pass, input int plane);
+  function automatic void region_bounds(input int picture, input int pass, input int plane, output int x0,
+                                        output int x1, output int y0, output int y1);
     int columns;
     int rows;
     int cx;
@@ -302,12 +314,25 @@
     cx = pass % columns;
     cy = pass / columns;
     sub = plane == 0 ? 1 : 2;
-    region_x0 = cx == 0 ? 0 : 64 * cx / sub - 8;
-    region_x1 = cx == columns - 1 ? plane_width(picture, plane) : 64 * (cx + 1) / sub - 8;
-    region_y0 = cy == 0 ? 0 : 64 * cy / sub - 4;
-    region_y1 = cy == rows - 1 ? plane_height(picture, plane) : 64 * (cy + 1) / sub - 4;
+    x0 = cx == 0 ? 0 : 64 * cx / sub - 8;
+    x1 = cx == columns - 1 ? plane_width(picture, plane) : 64 * (cx + 1) / sub - 8;
+    y0 = cy == 0 ? 0 : 64 * cy / sub - 4;
+    y1 = cy == rows - 1 ? plane_height(picture, plane) : 64 * (cy + 1) / sub - 4;
+  endfunction
+
+  task automatic pass_region(input int picture, input int pass, input int plane);
+    region_bounds(picture, pass, plane, region_x0, region_x1, region_y0, region_y1);
   endtask
 
+  function automatic int region_beats(input int picture, input int pass, input int plane);
+    int x0;
+    int x1;
+    int y0;
+    int y1;
+    region_bounds(picture, pass, plane, x0, x1, y0, y1);
+    return (x1 - x0) / 4 * (y1 - y0);
+  endfunction
+
   task automatic order_start(input int e);
     order_entry = e;
     order_lost = 1'b0;
@@ -418,6 +443,30 @@
     return completed_ctus + (order_entry == check_entry && check_entry < entries ? order_pass : 0);
   endfunction
 
+  // No pass has begun on flt_ without all of its beats having transferred.
+  function automatic bit between_passes();
+    if (check_entry >= entries || order_entry != check_entry) return 1'b1;
+    return !order_lost && order_plane == 0 && order_x == region_x0 && order_y == region_y0;
+  endfunction
+
+  // Beats still to transfer in the pass that flt_ is in, or in the next pass between two passes
+  function automatic int pass_beats_left();
+    int picture;
+    int left;
+    if (check_entry >= entries) return 0;
+    picture = entry_picture[check_entry];
+    if (order_entry != check_entry) return region_beats(picture, 0, 0) + region_beats(picture, 0, 1) +
+                                           region_beats(picture, 0, 2);
+    left = (region_x1 - order_x) / 4 + (region_y1 - order_y - 1) * ((region_x1 - region_x0) / 4);
+    for (int plane = order_plane + 1; plane < 3; plane++) left += region_beats(picture, order_pass, plane);
+    return left;
+  endfunction
+
+  function automatic int picture_beats_left();
+    if (check_entry >= entries) return 0;
+    return (picture_samples(entry_picture[check_entry]) - entry_received[check_entry]) / 4;
+  endfunction
+
   task automatic report_missing();
     int           e;
     int           picture;
@@ -471,6 +520,7 @@
 
     if (reset_has_acted && flt_valid === 1'b1 && flt_ready === 1'b1) begin
       progress_cycle = cycle;
+      last_transfer_cycle = cycle;
       take_beat();
     end
 
@@ -493,6 +543,14 @@
   always @(negedge clk) begin
     case (ready_mode)
       READY_HOLD: flt_ready = 1'b0;
+      READY_LONG: begin
+        if (ready_run == 0) begin
+          flt_ready = !flt_ready;
+          ready_run = flt_ready ? $urandom_range(100, 400) : $urandom_range(300, 1000);
+        end else begin
+          ready_run--;
+        end
+      end
       READY_RANDOM: begin
         if (ready_run == 0) begin
           flt_ready = $urandom_range(0, 99) >= ready_low_percent;
@@ -576,6 +634,7 @@
             @(negedge clk);
         end
         while (rec_gap_percent > 0 && $urandom_range(0, 99) < rec_gap_percent) @(negedge clk);
+        while (rec_pause && !stream_abort) @(negedge clk);
 
         rec_valid = 1'b1;
         rec_plane = beat[65:64];
@@ -591,6 +650,9 @@
           ctu_start_cycle[rec_ctus_started] = cycle;
           rec_ctus_started++;
         end
+        if (b + 1 == pic_beat_end[picture] ||
+            (rec_mem[b + 1][67:64] == 0 && rec_mem[b + 1][57:52] == 0 && rec_mem[b + 1][45:40] == 0))
+          rec_ctus_done++;
         @(negedge clk);
       end
     end
@@ -614,6 +676,8 @@
     stream_abort = 1'b0;
     side_records_sent = 0;
     rec_ctus_started = 0;
+    rec_ctus_done = 0;
+    stream_pass_base = completed_ctus;
     side_busy = 1'b1;
     rec_busy = 1'b1;
     side_request = 1'b1;
@@ -871,6 +935,7 @@
       ring_in_data = frames[95 - 8*i -: 8];
     end
     @(negedge ring_clk);
+    tx_end_cycle = cycle;
     ring_in_valid = 1'b0;
     ring_in_data = 8'h00;
   endtask
@@ -999,6 +1064,81 @@
     reg_expect(REG_ID, ID_VALUE, what);
   endtask
 
+  // HALT AND COUNT CHECKS
+
+  // A count is read at one edge inside the access, so it lies between the passes (pictures) out
+  // before the request and one more than those out at the answer. One more is allowed only while
+  // at most LEAD_BEATS beats of that pass (picture) are still to transfer.
+  task automatic check_counts(input string what);
+    int          passes_before;
+    int          pictures_before;
+    logic [31:0] value;
+    passes_before = passes_output();
+    reg_read(REG_CTU_COUNT, value);
+    if (value < passes_before || value > passes_output() + 1)
+      fail($sformatf("%s: CTU_COUNT reads %0d, %0d to %0d passes had left during the read", what, value, passes_before,
+                     passes_output()));
+    else if (value == passes_output() + 1 && pass_beats_left() > LEAD_BEATS)
+      fail($sformatf("%s: CTU_COUNT reads %0d with %0d beats of that pass still to come", what, value,
+                     pass_beats_left()));
+
+    pictures_before = completed_pictures;
+    reg_read(REG_PICTURE_COUNT, value);
+    if (value < pictures_before || value > completed_pictures + 1)
+      fail($sformatf("%s: PICTURE_COUNT reads %0d, %0d to %0d pictures had left during the read", what, value,
+                     pictures_before, completed_pictures));
+    else if (value == completed_pictures + 1 && picture_beats_left() > LEAD_BEATS)
+      fail($sformatf("%s: PICTURE_COUNT reads %0d with %0d beats of that picture still to come", what, value,
+                     picture_beats_left()));
+  endtask
+
+  // Polls STATUS until halted with hold set. Then every pass begun must have left whole, at least
+  // the CTUs that were input in full before hold was written, flt_valid must stay low, and the
+  // counts must equal what left. A read that found halted low must have sampled at or before the
+  // edge of the last transfer, which lies after the end of its request.
+  task automatic wait_halted(input string what, input int begun);
+    logic [31:0] status;
+    longint      low_read_end;
+    int          polls;
+    bit          offered;
+    status = '0;
+    low_read_end = -1;
+    polls = 0;
+    while (status[3] !== 1'b1) begin
+      if (polls == HALT_POLLS) fail_now($sformatf("%s: halted not set after %0d reads of STATUS", what, polls));
+      reg_read(REG_STATUS, status);
+      if (status[3] !== 1'b1) low_read_end = tx_end_cycle;
+      polls++;
+    end
+    if (!between_passes())
+      fail($sformatf("%s: halted while pass %0d is part way out, at %s x=%0d y=%0d", what, passes_output(),
+                     plane_name(order_plane), order_x, order_y));
+    if (passes_output() < stream_pass_base + begun)
+      fail($sformatf("%s: halted with %0d passes of the stream out, %0d CTUs were input before the hold", what,
+                     passes_output() - stream_pass_base, begun));
+
+    offered = 1'b0;
+    repeat (HALT_WATCH) begin
+      @(posedge clk);
+      if (flt_valid !== 1'b0 && !offered) begin
+        fail($sformatf("%s: flt_valid high while halted", what));
+        offered = 1'b1;
+      end
+    end
+    progress_cycle = cycle;
+    if (low_read_end > last_transfer_cycle)
+      fail($sformatf("%s: halted read 0 after a request that ended at cycle %0d, the last beat left at %0d", what,
+                     low_read_end, last_transfer_cycle));
+
+    reg_read(REG_STATUS, status);
+    if (status[3] !== 1'b1 || status[2:0] !== 3'b100)
+      fail($sformatf("%s: STATUS reads %08h while halted in mid-picture", what, status));
+    reg_expect(REG_CTU_COUNT, passes_output(), {what, ", CTU_COUNT while halted"});
+    reg_expect(REG_PICTURE_COUNT, completed_pictures, {what, ", PICTURE_COUNT while halted"});
+    $display("%s: halted after %0d reads, %0d passes out, %0d CTUs input in full", what, polls, passes_output(),
+             rec_ctus_done);
+  endtask
+
   task automatic ring_pass(input logic [47:0] frame, input int count, input string what);
     logic [47:0] response;
     int          length;
@@ -1150,7 +1290,9 @@
     reg_write(REG_SCRATCH, 32'h5a3c_f069);
     reg_write(REG_CTRL, 32'hffff_fffd);
     reg_expect(REG_CTRL, 32'h1, "CTRL with hold set");
+    reg_expect(REG_STATUS, STATUS_HALTED, "STATUS with hold set and nothing begun");
     reg_write(REG_CTRL, 32'h0);
+    reg_expect(REG_STATUS, 32'h0, "STATUS with hold cleared");
     reg_write(REG_ID, 32'h0bad_0bad);
     reg_write(REG_STATUS, 32'h7);
     reg_write(REG_CTU_COUNT, 32'h1234);
@@ -1232,6 +1374,8 @@
   task automatic test_rows();
     int          last;
     int          started;
+    int          halted_passes;
+    longint      hold_cycle;
     logic [31:0] count_early;
     logic [31:0] count_late;
     load_case("rows");
@@ -1246,7 +1390,9 @@
     // The CTUs begun before the write had started in the block, so their passes must leave in full.
     started = rec_ctus_started;
     reg_write(REG_CTRL, 32'h1);
-    repeat (8000) @(posedge clk);
+    hold_cycle = cycle;
+    wait_halted("CTRL hold", rec_ctus_done);
+    while (cycle - hold_cycle < 8000) @(posedge clk);
     reg_read(REG_CTU_COUNT, count_early);
     repeat (3000) @(posedge clk);
     reg_read(REG_CTU_COUNT, count_late);
@@ -1260,10 +1406,20 @@
       fail($sformatf("CTRL hold: %0d passes have left of the %0d CTUs begun before the hold", passes_output(), started));
     if (rec_ctus_started >= ctus) fail("CTRL hold: every CTU started, so the hold was not seen");
     reg_expect(REG_CTRL, 32'h1, "CTRL while holding");
-    reg_expect(REG_STATUS, 32'h4, "STATUS while holding");
+    reg_expect(REG_STATUS, STATUS_HALTED | STATUS_BUSY, "STATUS while holding");
     $display("hold: %0d CTUs begun before the hold, %0d in all, %0d passes out", started, rec_ctus_started,
              passes_output());
+
+    // Hold cleared and set again at once: the waiting CTU starts at the clearing edge and is the
+    // only pass to leave.
+    halted_passes = passes_output();
+    reg_write(REG_CTRL, 32'h0);
+    reg_write(REG_CTRL, 32'h1);
+    wait_halted("CTRL hold set again", rec_ctus_done);
+    if (passes_output() != halted_passes + 1)
+      fail($sformatf("CTRL hold set again: %0d passes out, expected %0d", passes_output(), halted_passes + 1));
     reg_write(REG_CTRL, 32'h0);
+    reg_expect(REG_STATUS, STATUS_BUSY, "STATUS with hold cleared");
 
     wait_drivers();
     wait_outputs(last);
@@ -1302,31 +1458,76 @@
   endtask
 
   task automatic test_random();
+    int last;
     rec_gap_percent = 10;
     side_gap_percent = 10;
     ready_mode = READY_RANDOM;
     ready_low_percent = 40;
-    run_whole_case("random", 2'b00);
+    load_case("random");
+    send_case(last);
+    while (check_entry <= last) begin
+      check_counts("counts under random stalls");
+      repeat (1500) @(posedge clk);
+    end
+    wait_drivers();
+    wait_outputs(last);
+    final_status(2'b00);
   endtask
 
   task automatic test_backpressure();
-    int last;
+    int          last;
+    longint      stall_start;
+    longint      stalls_before;
+    logic [31:0] status;
     load_case("random");
+    if (pictures != 1) fail_now("backpressure: the random case must hold one picture");
     rec_gap_percent = 5;
     side_gap_percent = 5;
     send_case(last);
 
+    // hold under long output stalls, early in the picture
+    wait (rec_ctus_done >= 1);
+    ready_mode = READY_LONG;
+    repeat (1000) @(posedge clk);
+    check_counts("counts under long stalls");
+    reg_write(REG_CTRL, 32'h1);
+    wait_halted("hold under long output stalls", rec_ctus_done);
+    reg_write(REG_CTRL, 32'h0);
+    reg_expect(REG_STATUS, STATUS_BUSY, "STATUS with hold cleared");
+    ready_mode = READY_ALWAYS;
+
     while (samples_checked < picture_samples(0) / 2) @(posedge clk);
     ready_mode = READY_HOLD;
     $display("flt_ready held low at cycle %0d for %0d cycles", cycle, HOLD_CYCLES);
-    repeat (HOLD_CYCLES) @(posedge clk);
+    stall_start = cycle;
+    stalls_before = stall_cycles;
+    repeat (HOLD_CYCLES / 2) @(posedge clk);
+    check_counts("counts while flt_ready is held low");
+    while (cycle - stall_start < HOLD_CYCLES) @(posedge clk);
     progress_cycle = cycle;
-    if (stall_cycles < HOLD_CYCLES - 16) fail($sformatf("flt_valid high in only %0d cycles of the stall", stall_cycles));
+    if (stall_cycles - stalls_before < HOLD_CYCLES - 16)
+      fail($sformatf("flt_valid high in only %0d cycles of the stall", stall_cycles - stalls_before));
     ready_mode = READY_RANDOM;
     ready_low_percent = 50;
 
+    // The last beats of the picture wait at the port with hold set. Both counts have stepped, and
+    // halted waits for the port.
+    while (picture_beats_left() > 4) @(posedge clk);
+    ready_mode = READY_HOLD;
+    if (check_entry > last) fail_now("backpressure: the picture left before its last beats were held");
+    reg_write(REG_CTRL, 32'h1);
+    repeat (200) @(posedge clk);
+    reg_expect(REG_STATUS, STATUS_BUSY, "STATUS with the last beats held at the port");
+    reg_expect(REG_CTU_COUNT, passes_output() + 1, "CTU_COUNT with the last beats held at the port");
+    reg_expect(REG_PICTURE_COUNT, completed_pictures + 1, "PICTURE_COUNT with the last beats held at the port");
+    ready_mode = READY_RANDOM;
+
     wait_drivers();
     wait_outputs(last);
+    reg_read(REG_STATUS, status);
+    if (status !== STATUS_HALTED)
+      fail($sformatf("STATUS reads %08h once the picture has left with hold set", status));
+    reg_write(REG_CTRL, 32'h0);
     final_status(2'b00);
   endtask
 
@@ -1366,6 +1567,7 @@
   // between two pictures that start at the same CTU position.
   task automatic test_core_reset();
     real         phase [4] = '{0.5, 3.0, 5.5, 8.0};
+    longint      beats_before;
     int          target;
     int          last;
     int          first;
@@ -1414,6 +1616,11 @@
       end
       check_configuration($sformatf("after core reset %0d", event_index));
       reg_expect(REG_STATUS, 32'h0, "STATUS after core reset");
+
+      // nothing is begun after a core reset, so hold halts the block at once
+      reg_write(REG_CTRL, 32'h1);
+      reg_expect(REG_STATUS, STATUS_HALTED, "STATUS with hold set after core reset");
+      reg_write(REG_CTRL, 32'h0);
     end
 
     load_case("rows");
@@ -1459,6 +1666,32 @@
     wait_drivers();
     wait_outputs(e);
     final_status(2'b00);
+
+    // A started CTU whose beats stop part way keeps halted low, however long the packer is empty.
+    // Then a core reset while halted, an access in the first cycle after it, and the picture again.
+    add_entry(0, 1'b0, e);
+    start_stream(e, e);
+    wait (rec_ctus_started >= 2);
+    beats_before = rec_beats_sent;
+    wait (rec_beats_sent >= beats_before + 64);
+    rec_pause = 1'b1;
+    reg_write(REG_CTRL, 32'h1);
+    repeat (2000) @(posedge clk);
+    reg_expect(REG_STATUS, STATUS_BUSY, "STATUS with hold set and a started CTU short of beats");
+    progress_cycle = cycle;
+    rec_pause = 1'b0;
+    wait_halted("core reset while halted", rec_ctus_done);
+    @(negedge clk);
+    core_reset_pulse();
+    ring_access(1'b0, REG_STATUS, 32'h0, 0, 1'b1, value);
+    if ((value & ~STATUS_BUSY) !== 32'h0) fail($sformatf("STATUS reads %08h in the first access after the reset", value));
+    check_configuration("after a core reset while halted");
+    reg_expect(REG_STATUS, 32'h0, "STATUS after a core reset while halted");
+    add_entry(0, 1'b0, e);
+    start_stream(e, e);
+    wait_drivers();
+    wait_outputs(e);
+    final_status(2'b00);
   endtask
 
   // Ring resets while the core filters, at odd and even access counts.
@@ -1495,6 +1728,22 @@
       reg_expect(REG_STATUS, 32'h4, "STATUS after ring reset");
     end
 
+    // A ring reset while halted leaves hold set, and the block stays halted.
+    if (!rec_busy) fail_now("ring_reset: the stream ended before the hold");
+    reg_write(REG_CTRL, 32'h1);
+    wait_halted("ring reset while halted", rec_ctus_done);
+    kept = passes_output();
+    ring_align(1'b0);
+    ring_reset_pulse();
+    ring_access(1'b0, REG_STATUS, 32'h0, 0, 1'b1, value);
+    if (value !== (STATUS_HALTED | STATUS_BUSY))
+      fail($sformatf("STATUS reads %08h in the first access after a ring reset while halted", value));
+    check_configuration("after a ring reset while halted");
+    if (passes_output() != kept || !between_passes())
+      fail($sformatf("ring reset while halted: %0d passes out, %0d before the reset", passes_output(), kept));
+    reg_write(REG_CTRL, 32'h0);
+    reg_expect(REG_STATUS, STATUS_BUSY, "STATUS with hold cleared");
+
     wait_drivers();
     wait_outputs(last);
     final_status(2'b00);
@@ -1532,6 +1781,7 @@
     rec_request = 1'b0;
     side_busy = 1'b0;
     rec_busy = 1'b0;
+    rec_pause = 1'b0;
     side_records_sent = 0;
     rec_ctus_started = 0;
     rec_beats_sent = 0;
