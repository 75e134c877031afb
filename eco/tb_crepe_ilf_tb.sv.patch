Testbench of the released block: halted, hold with and without output stalls, resets while halted,
CTU_COUNT and PICTURE_COUNT against the port, ID version 2, deblocking off at a paced input, tag
errors at a CTU's first position, ring framing after partial frames and at the end of a ring reset,
late core resets in an access, core resets in each cycle around the takes of a picture's first pass,
and shift mode.
--- a/tb/crepe_ilf_tb.sv
+++ b/tb/crepe_ilf_tb.sv
@@ -20,6 +20,7 @@
   localparam int          RING_PASS_EDGES = 9;        // ring edges from sending a byte to taking it back
   localparam int          RING_RESPONSE_EDGES = 17;   // ring edges from the last request byte to the answer, at most
   localparam int          RING_TIMEOUT = 200;         // ring cycles
+  localparam int          RING_SPOIL_CYCLES = 4;      // a core reset this far ahead of an answer makes it an error
 
   // REGISTERS
   localparam logic [7:0]  REG_ID = 8'h00;
@@ -29,7 +30,9 @@
   localparam logic [7:0]  REG_CTU_COUNT = 8'h10;
   localparam logic [7:0]  REG_PICTURE_COUNT = 8'h14;
   localparam logic [7:0]  REG_SCRATCH = 8'h18;
-  localparam logic [31:0] ID_VALUE = 32'h494c_4601;
+  localparam logic [31:0] ID_VALUE = 32'h494c_4602;
+  localparam logic [31:0] STATUS_BUSY = 32'h4;
+  localparam logic [31:0] STATUS_HALTED = 32'h8;
 
   // TIMING
   localparam real RING_PERIOD_NS = 10.0;
@@ -37,13 +40,21 @@
   localparam int  RESET_CYCLES = 8;                   // least reset pulse of either domain
   localparam int  RESET_ACT_CYCLES = 6;               // edges from assertion until the ports close
   localparam int  READY_AFTER_RESET = 8;              // cycles from release until rec_ready and side_ready
+  localparam int  PASS_RESET_CYCLES = 12;             // resets, one a cycle, from a picture's first CTU record on
   localparam int  CTU_CYCLE_LIMIT = 3300;
   localparam int  IDLE_CYCLES = 40000;
   localparam int  HOLD_CYCLES = 5000;
   localparam int  STALL_LIMIT = 20000;
   localparam longint RUN_LIMIT = 3000000;
   localparam int  REPORT_LIMIT = 10;
+  localparam int  LEAD_BEATS = 10;                    // beats that a count may still have to send
+  localparam int  HALT_POLLS = 200;
+  localparam int  HALT_WATCH = 3000;                  // cycles without flt_valid once halted
   localparam int  FAIL_LIMIT = 200;
+  localparam real SHIFT_PERIOD_NS = 10.0;             // both clocks in shift
+  localparam int  SHIFT_CYCLES = 600;
+  localparam int  SHIFT_RESET_CYCLES = 12;            // ring cycles of both resets after shift
+  localparam int  LATE_RESETS = 96;
 
   // 4K60 pacing. A 3840 x 2160 picture has 60 x 34 = 2,040 CTUs (the bottom row is 48 lines tall
   // but starts like any other), so at 1.06 GHz a CTU may start every 1.06e9 / (60 x 2,040) = 8,660 cycles.
@@ -57,6 +68,12 @@
   localparam int READY_ALWAYS = 0;
   localparam int READY_RANDOM = 1;
   localparam int READY_HOLD = 2;
+  localparam int READY_LONG = 3;
+  localparam int DAMAGE_NONE = 0;
+  localparam int DAMAGE_PLANE = 1;                    // rec_plane 3
+  localparam int DAMAGE_SHIFT = 2;                    // rec_x + 4
+  localparam int DAMAGE_SKIP = 3;                     // beat left out
+  localparam int DAMAGE_EXTRA = 4;                    // a copy with rec_plane 3 follows the beat
 
   // DUT PORTS
   logic                   clk;
@@ -132,6 +149,7 @@
   int     core_release_edges;                         // clk edges since rst_n last rose
   bit     reset_has_acted;
   bit     core_in_long_reset;
+  bit     outputs_undefined;                          // from the rise of scan_en until the resets after it act
 
   // CASE DATA
   logic [31:0] size_mem [6];
@@ -162,6 +180,8 @@
   // PICTURES SENT, IN ORDER
   int entry_picture [MAX_ENTRIES];
   bit entry_broken [MAX_ENTRIES];
+  int entry_damage [MAX_ENTRIES];
+  int entry_damage_beat [MAX_ENTRIES];                // offset in the picture's beats
   int entry_received [MAX_ENTRIES];
   int entries;
 
@@ -182,6 +202,7 @@
   int           region_y1;
   longint       samples_checked;
   longint       stall_cycles;
+  longint       last_transfer_cycle;
   int           completed_ctus;
   int           completed_pictures;
   bit           offer_pending;
@@ -201,10 +222,13 @@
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
 
@@ -212,6 +236,7 @@
   int          ring_cycle;                            // rising ring_clk edges so far
   int          ring_reset_edges;
   int          tx_edge;                               // edge that samples the first byte sent
+  longint      tx_end_cycle;                          // clk edges once the last byte sent was taken
   logic [47:0] rx_frame [64];
   int          rx_length [64];
   int          rx_edge [64];
@@ -291,7 +316,8 @@
   endfunction
 
   // ALF output region of a pass, half-open in plane coordinates
-  task automatic pass_region(input int picture, input int pass, input int plane);
+  function automatic void region_bounds(input int picture, input int pass, input int plane, output int x0,
+                                        output int x1, output int y0, output int y1);
     int columns;
     int rows;
     int cx;
@@ -302,12 +328,25 @@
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
@@ -418,6 +457,30 @@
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
@@ -455,7 +518,7 @@
     if (cycle > RUN_LIMIT) fail_now("watchdog: run limit reached");
 
     // ports after reset
-    if (core_reset_edges >= RESET_ACT_CYCLES) begin
+    if (core_reset_edges >= RESET_ACT_CYCLES && !outputs_undefined) begin
       reset_has_acted = 1'b1;
       if ($isunknown({rec_ready, side_ready, flt_valid, scan_out}))
         fail($sformatf("unknown control output: rec_ready %b side_ready %b flt_valid %b scan_out %h", rec_ready,
@@ -469,13 +532,14 @@
     if (core_release_edges == READY_AFTER_RESET && (rec_ready !== 1'b1 || side_ready !== 1'b1))
       fail($sformatf("%0d cycles after core reset: rec_ready %b side_ready %b", READY_AFTER_RESET, rec_ready, side_ready));
 
-    if (reset_has_acted && flt_valid === 1'b1 && flt_ready === 1'b1) begin
+    if (reset_has_acted && !outputs_undefined && flt_valid === 1'b1 && flt_ready === 1'b1) begin
       progress_cycle = cycle;
+      last_transfer_cycle = cycle;
       take_beat();
     end
 
     // a waiting beat stays put, unless a core reset withdraws it
-    if (rst_n === 1'b1) begin
+    if (rst_n === 1'b1 && !outputs_undefined) begin
       if (offer_pending && flt_valid !== 1'b1)
         fail("flt_valid fell before the waiting beat was taken");
       else if (offer_pending && {flt_plane, flt_x, flt_y, flt_data} !== offer_beat)
@@ -493,6 +557,14 @@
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
@@ -552,6 +624,29 @@
 
   // SAMPLE DRIVER
 
+  function automatic string damage_name(input int damage);
+    case (damage)
+      DAMAGE_PLANE: return "sent with plane 3";
+      DAMAGE_SHIFT: return "sent with x + 4";
+      DAMAGE_SKIP: return "left out";
+      DAMAGE_EXTRA: return "followed by a copy with plane 3";
+      default: return "sent whole";
+    endcase
+  endfunction
+
+  task automatic rec_offer(input logic [67:0] beat);
+    rec_valid = 1'b1;
+    rec_plane = beat[65:64];
+    rec_x = beat[63:52];
+    rec_y = beat[51:40];
+    rec_data = beat[39:0];
+    @(posedge clk);
+    while (rec_ready !== 1'b1 && !stream_abort) @(posedge clk);
+    if (stream_abort) return;
+    progress_cycle = cycle;
+    rec_beats_sent++;
+  endtask
+
   task automatic drive_rec(input int first, input int last);
     @(negedge clk);
     for (int e = first; e <= last && !stream_abort; e++) begin
@@ -560,6 +655,7 @@
       for (int b = pic_beat_first[picture]; b < pic_beat_end[picture] && !stream_abort; b++) begin
         logic [67:0] beat;
         bit          ctu_start;
+        int          damage;
         rec_valid = 1'b0;
         beat = rec_mem[b];
         ctu_start = beat[67:64] == 0 && beat[57:52] == 0 && beat[45:40] == 0;
@@ -568,6 +664,12 @@
           $display("tag error injected: beat of x=%0d y=%0d sent with x=%0d", rec_mem[b][63:52], beat[51:40],
                    beat[63:52]);
         end
+        damage = b == pic_beat_first[picture] + entry_damage_beat[e] ? entry_damage[e] : DAMAGE_NONE;
+        if (damage == DAMAGE_PLANE) beat[65:64] = 2'd3;
+        if (damage == DAMAGE_SHIFT) beat[63:52] = beat[63:52] + 12'd4;
+        if (damage != DAMAGE_NONE)
+          $display("tag error injected: picture %0d beat %s x=%0d y=%0d %s", e, plane_name(int'(rec_mem[b][67:64])),
+                   rec_mem[b][63:52], rec_mem[b][51:40], damage_name(damage));
 
         if (ctu_start) begin
           while (side_records_sent <= rec_ctus_started && !stream_abort) @(negedge clk);
@@ -576,22 +678,27 @@
             @(negedge clk);
         end
         while (rec_gap_percent > 0 && $urandom_range(0, 99) < rec_gap_percent) @(negedge clk);
+        while (rec_pause && !stream_abort) @(negedge clk);
 
-        rec_valid = 1'b1;
-        rec_plane = beat[65:64];
-        rec_x = beat[63:52];
-        rec_y = beat[51:40];
-        rec_data = beat[39:0];
-        @(posedge clk);
-        while (rec_ready !== 1'b1 && !stream_abort) @(posedge clk);
-        if (stream_abort) break;
-        progress_cycle = cycle;
-        rec_beats_sent++;
+        if (damage != DAMAGE_SKIP) begin
+          rec_offer(beat);
+          if (stream_abort) break;
+        end
         if (ctu_start) begin
           ctu_start_cycle[rec_ctus_started] = cycle;
           rec_ctus_started++;
         end
+        if (b + 1 == pic_beat_end[picture] ||
+            (rec_mem[b + 1][67:64] == 0 && rec_mem[b + 1][57:52] == 0 && rec_mem[b + 1][45:40] == 0))
+          rec_ctus_done++;
         @(negedge clk);
+
+        if (damage == DAMAGE_EXTRA) begin
+          beat[65:64] = 2'd3;
+          rec_offer(beat);
+          if (stream_abort) break;
+          @(negedge clk);
+        end
       end
     end
     rec_valid = 1'b0;
@@ -614,6 +721,8 @@
     stream_abort = 1'b0;
     side_records_sent = 0;
     rec_ctus_started = 0;
+    rec_ctus_done = 0;
+    stream_pass_base = completed_ctus;
     side_busy = 1'b1;
     rec_busy = 1'b1;
     side_request = 1'b1;
@@ -633,10 +742,29 @@
     e = entries;
     entry_picture[e] = picture;
     entry_broken[e] = broken;
+    entry_damage[e] = DAMAGE_NONE;
+    entry_damage_beat[e] = 0;
     entry_received[e] = 0;
     entries++;
   endtask
 
+  task automatic damage_entry(input int e, input int damage, input int beat);
+    entry_damage[e] = damage;
+    entry_damage_beat[e] = beat;
+  endtask
+
+  // Offset of the first beat of CTU k in the picture's beats
+  function automatic int ctu_beat_offset(input int picture, input int k);
+    int found;
+    found = -1;
+    for (int b = pic_beat_first[picture]; b < pic_beat_end[picture]; b++)
+      if (rec_mem[b][67:64] == 0 && rec_mem[b][57:52] == 0 && rec_mem[b][45:40] == 0) begin
+        found++;
+        if (found == k) return b - pic_beat_first[picture];
+      end
+    return -1;
+  endfunction
+
   task automatic send_case(output int last);
     int first;
     int e;
@@ -819,13 +947,13 @@
   always @(posedge ring_clk) begin
     ring_cycle <= ring_cycle + 1;
     if (ring_reset_edges < 1000000) ring_reset_edges <= ring_reset_edges + 1;
-    if (ring_reset_edges >= RESET_ACT_CYCLES) begin
+    if (ring_reset_edges >= RESET_ACT_CYCLES && !outputs_undefined) begin
       if ($isunknown(ring_out_valid)) fail("unknown ring_out_valid");
       if (ring_rst_n === 1'b0 && ring_out_valid !== 1'b0) fail("ring_out_valid set during ring reset");
     end
 
     // frames end after six bytes or at a cycle without one
-    if (ring_rst_n !== 1'b1) begin
+    if (ring_rst_n !== 1'b1 || outputs_undefined) begin
       rx_count = 0;
     end else if (ring_out_valid === 1'b1) begin
       if ($isunknown(ring_out_data)) fail("unknown ring_out_data in a valid byte");
@@ -871,6 +999,7 @@
       ring_in_data = frames[95 - 8*i -: 8];
     end
     @(negedge ring_clk);
+    tx_end_cycle = cycle;
     ring_in_valid = 1'b0;
     ring_in_data = 8'h00;
   endtask
@@ -999,6 +1128,81 @@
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
@@ -1049,6 +1253,40 @@
     core_reset_release();
   endtask
 
+  // Sends an access and starts a core reset offset_ns after the edge that takes its last byte.
+  // lead_ns is the time from the fall of rst_n to the edge that drives the answer onto ring_out_.
+  task automatic access_with_core_reset(input bit write, input logic [7:0] address, input logic [31:0] data,
+                                        input real offset_ns, input int reset_cycles, output logic [47:0] request,
+                                        output logic [47:0] response, output int length, output int latency,
+                                        output bit got, output real delay_ns, output real lead_ns);
+    real last_edge;
+    real fall;
+    int  edge_id;
+    request = make_frame(write, NODE_ID, address, data);
+    ring_expect_nothing(0, "nothing was asked");
+    ring_align(1'b0);
+    last_edge = next_ring_posedge + 5 * RING_PERIOD_NS;
+    fork
+      begin
+        ring_send({request, 48'h0}, 6);
+        ring_receive(request, response, length, edge_id, got);
+      end
+      begin
+        #(last_edge + offset_ns - $realtime);
+        @(negedge clk);
+        fall = $realtime;
+        core_reset_assert();
+        repeat (reset_cycles) @(negedge clk);
+        core_reset_release();
+      end
+    join
+    latency = edge_id - (tx_edge + 5);
+    delay_ns = fall - last_edge;
+
+    // The receiver dates a frame by the edge that samples its first byte, one after the edge that drives it.
+    lead_ns = RING_PHASE_NS + (edge_id - 1) * RING_PERIOD_NS - fall;
+  endtask
+
   task automatic ring_reset_pulse();
     $display("ring reset at %0.3f ns, after %0d core-register accesses", $realtime, crossings);
     ring_rst_n = 1'b0;
@@ -1150,7 +1388,9 @@
     reg_write(REG_SCRATCH, 32'h5a3c_f069);
     reg_write(REG_CTRL, 32'hffff_fffd);
     reg_expect(REG_CTRL, 32'h1, "CTRL with hold set");
+    reg_expect(REG_STATUS, STATUS_HALTED, "STATUS with hold set and nothing begun");
     reg_write(REG_CTRL, 32'h0);
+    reg_expect(REG_STATUS, 32'h0, "STATUS with hold cleared");
     reg_write(REG_ID, 32'h0bad_0bad);
     reg_write(REG_STATUS, 32'h7);
     reg_write(REG_CTU_COUNT, 32'h1234);
@@ -1211,6 +1451,29 @@
     while (cycle - start < IDLE_CYCLES) @(posedge clk);
     reg_expect(REG_CTU_COUNT, 32'h0, "CTU_COUNT after idle");
     $display("idle: %0d cycles", cycle - start);
+
+    // partial frames behind a read
+    request = make_frame(1'b0, NODE_ID, REG_SCRATCH, 32'h0);
+    for (int count = 1; count < 6; count++) begin
+      for (int gap = 0; gap < 6; gap++) begin
+        logic [47:0] mask;
+        pass = make_frame(1'b0, OTHER_NODE ^ 6'(count), 8'(16 * gap + count), 32'h2e5a_c3e1);
+        mask = 48'hffff_ffff_ffff << 8 * (6 - count);
+        ring_align(1'b0);
+        ring_send({request, 48'h0}, 6);
+        repeat (gap) @(negedge ring_clk);
+        ring_send({pass, 48'h0}, count);
+        ring_receive(pass, response, length, edge_id, got);
+        if (got && (length != count || (response & mask) !== (pass & mask) || edge_id - tx_edge != RING_PASS_EDGES))
+          fail($sformatf("ring: %0d-byte frame %012h sent %0d cycles after a read came back as %012h (%0d bytes) after %0d cycles",
+                         count, pass & mask, gap, response, length, edge_id - tx_edge));
+        ring_receive(request, response, length, edge_id, got);
+        if (got) ring_check_response(request, response, length, 0, 0, normal);
+        if (got && normal && frame_data(response) !== scratch_model)
+          fail($sformatf("ring: read behind a %0d-byte frame answered %012h", count, response));
+        ring_expect_nothing(20, "a read and a partial frame came back");
+      end
+    end
   endtask
 
   task automatic test_pace();
@@ -1232,6 +1495,8 @@
   task automatic test_rows();
     int          last;
     int          started;
+    int          halted_passes;
+    longint      hold_cycle;
     logic [31:0] count_early;
     logic [31:0] count_late;
     load_case("rows");
@@ -1246,7 +1511,9 @@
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
@@ -1260,10 +1527,20 @@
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
     reg_write(REG_CTRL, 32'h0);
+    reg_write(REG_CTRL, 32'h1);
+    wait_halted("CTRL hold set again", rec_ctus_done);
+    if (passes_output() != halted_passes + 1)
+      fail($sformatf("CTRL hold set again: %0d passes out, expected %0d", passes_output(), halted_passes + 1));
+    reg_write(REG_CTRL, 32'h0);
+    reg_expect(REG_STATUS, STATUS_BUSY, "STATUS with hold cleared");
 
     wait_drivers();
     wait_outputs(last);
@@ -1285,6 +1562,12 @@
     ready_mode = READY_RANDOM;
     ready_low_percent = 30;
     run_whole_case("edges", 2'b00);
+
+    // deblocking off, one sample beat in about ten cycles
+    rec_gap_percent = 90;
+    side_gap_percent = 0;
+    ready_mode = READY_ALWAYS;
+    run_whole_case("dbk_off", 2'b00);
   endtask
 
   task automatic test_corner();
@@ -1302,37 +1585,96 @@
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
 
-  // Two pictures, a copy of the first with a bad tag in its first CTU, then the first again.
+  // A stream with a tag error is ended by a least core reset, because beats that no CTU will take
+  // may be left waiting at the input, holding the sample driver.
+  task automatic tag_error_reset(input string what);
+    logic [31:0] status;
+    reg_read(REG_STATUS, status);
+    if (status[1:0] !== 2'b01) fail($sformatf("%s: STATUS reads %08h, expected the tag error alone", what, status));
+    @(negedge clk);
+    core_reset_pulse();
+    reg_expect(REG_STATUS, 32'h0, {what, ", STATUS after core reset"});
+  endtask
+
+  // Two pictures, a copy of the first with a bad tag in its first CTU, then the first again. Then
+  // pictures of the tag_start case with the first beat of a CTU damaged, against the model's output
+  // with that CTU's samples at 0.
   task automatic test_pictures();
     int          e;
+    int          first;
     int          broken;
     logic [31:0] status;
     load_case("pictures");
@@ -1359,13 +1701,55 @@
     wait_drivers();
     wait_outputs(e);
     final_status(2'b00);
+
+    load_case("tag_start");
+    if (pictures != 5) fail_now("pictures: the tag_start case must hold five pictures");
+    ready_mode = READY_ALWAYS;
+
+    // single-CTU pictures, first beat with plane 3 or left out, each followed by a whole one
+    first = entries;
+    add_entry(0, 1'b0, e);
+    damage_entry(e, DAMAGE_PLANE, 0);
+    add_entry(1, 1'b0, e);
+    add_entry(0, 1'b0, e);
+    damage_entry(e, DAMAGE_SKIP, 0);
+    add_entry(1, 1'b0, e);
+    start_stream(first, e);
+    wait_drivers();
+    wait_outputs(e);
+    final_status(2'b01);
+    reg_expect(REG_CTRL, 32'h0, "CTRL after clearing the tag error");
+
+    // last CTU's first beat with x + 4 and nothing after the picture
+    add_entry(2, 1'b0, e);
+    damage_entry(e, DAMAGE_SHIFT, ctu_beat_offset(2, 2));
+    start_stream(e, e);
+    wait_outputs(e);
+    tag_error_reset("first beat of the last CTU with x + 4");
+
+    // A plane-3 copy of CTU (0, 0)'s last beat ends CTU (0, 1) at its first sample, and the real
+    // first beat of (0, 1) then ends (0, 2) as well and stays at the input.
+    add_entry(3, 1'b0, e);
+    damage_entry(e, DAMAGE_EXTRA, ctu_beat_offset(3, 1) - 1);
+    start_stream(e, e);
+    wait_outputs(e);
+    tag_error_reset("extra beat after CTU (0, 0)");
+
+    add_entry(4, 1'b0, e);
+    start_stream(e, e);
+    wait_drivers();
+    wait_outputs(e);
+    final_status(2'b00);
   endtask
 
   // Least core resets in a CTU with ALF off, at odd and even access counts and several ring phases,
   // then a long one, then the rows case whole, then a reset while an access crosses, then a reset
-  // between two pictures that start at the same CTU position.
+  // between two pictures that start at the same CTU position, then resets in each cycle around the
+  // filters' takes of a picture's first pass, a reset while halted, resets late in a ring access,
+  // and shift with a picture in the block.
   task automatic test_core_reset();
     real         phase [4] = '{0.5, 3.0, 5.5, 8.0};
+    longint      beats_before;
     int          target;
     int          last;
     int          first;
@@ -1414,6 +1798,11 @@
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
@@ -1459,10 +1848,200 @@
     wait_drivers();
     wait_outputs(e);
     final_status(2'b00);
+
+    // A core reset in each of the PASS_RESET_CYCLES cycles from the take of the first CTU record
+    // of picture 0 of the bit8 case. The resets act on the units 3 to 14 cycles after the record,
+    // and the filters take the picture's first pass 7 to 8 cycles after it in the released
+    // block's RTL, so a reset falls in each cycle around these takes. After each reset the
+    // single-CTU picture 2 must come out whole and exact: a register that kept a take through the
+    // reset would start the cut pass of picture 0 once the reset ends.
+    for (int k = 0; k < PASS_RESET_CYCLES; k++) begin
+      load_case("bit8");
+      add_entry(0, 1'b0, e);
+      start_stream(e, e);
+      wait (side_records_sent >= 1);
+      repeat (k) @(negedge clk);
+      core_reset_pulse();
+      add_entry(2, 1'b0, e);
+      start_stream(e, e);
+      wait_drivers();
+      wait_outputs(e);
+    end
+    final_status(2'b00);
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
+
+    // A reset 52 ns after the last byte of a read comes 38 ns ahead of a normal answer, and the
+    // read must still end with the error code. After a reset late in a write, a later read is served.
+    begin
+      logic [47:0] request;
+      logic [47:0] response;
+      int          length;
+      int          latency;
+      bit          got;
+      bit          normal;
+      real         delay;
+      real         lead;
+      reg_write(REG_SCRATCH, 32'h2ff5_7a52);
+      access_with_core_reset(1'b0, REG_SCRATCH, 32'h0, 52.0, 15, request, response, length, latency, got, delay, lead);
+      $display("core reset %0.3f ns after a read of SCRATCH, %0.3f ns ahead of the answer", delay, lead);
+      if (got) ring_check_response(request, response, length, latency, 1, normal);
+      access_with_core_reset(1'b1, REG_SCRATCH, 32'h2ff5_7a53, 71.0, 9, request, response, length, latency, got, delay,
+                             lead);
+      $display("core reset %0.3f ns after a write of SCRATCH, %0.3f ns ahead of the answer", delay, lead);
+      if (got) ring_check_response(request, response, length, latency, 2, normal);
+      repeat (26) @(negedge ring_clk);
+      reg_expect(REG_SCRATCH, scratch_model, "SCRATCH well after a core reset late in a write");
+    end
+
+    // late core resets, read and write
+    begin
+      logic [47:0] request;
+      logic [47:0] response;
+      logic [31:0] kept;
+      int          length;
+      int          latency;
+      bit          got;
+      bit          normal;
+      int          answer;
+      int          early;
+      int          answered_error;
+      int          failed;
+      int          failures_before;
+      real         delay;
+      real         lead;
+      early = 0;
+      answered_error = 0;
+      failed = 0;
+      for (int k = 0; k < LATE_RESETS; k++) begin
+        failures_before = failures;
+        reg_write(REG_SCRATCH, 32'h2ff5_7a00 + k);
+        kept = scratch_model;
+        access_with_core_reset(k % 2 == 1, REG_SCRATCH, 32'h7a52_0000 + k, -48.0 + 2.2 * k, RESET_CYCLES + k % 8, request,
+                               response, length, latency, got, delay, lead);
+        answer = lead >= RING_SPOIL_CYCLES * RING_PERIOD_NS ? 1 : 2;
+        if (answer == 1) early++;
+        if (got) begin
+          ring_check_response(request, response, length, latency, answer, normal);
+          if ((response & RING_ERROR_FLAG) != 48'h0) answered_error++;
+          if (normal && !request[47] && frame_data(response) !== kept)
+            fail($sformatf("ring read of 18 answered %012h around a core reset, SCRATCH held %08h", response, kept));
+        end
+
+        if (k % 4 < 2) begin
+          reg_expect(REG_SCRATCH, scratch_model, "SCRATCH after a late core reset");
+        end else begin
+          reg_write(REG_SCRATCH, 32'h3d00_0000 + k);
+          reg_expect(REG_SCRATCH, scratch_model, "SCRATCH written after a late core reset");
+        end
+        if (failures > failures_before) begin
+          failed++;
+          $display("late core reset %0d: %s of SCRATCH, reset %0.3f ns after its last byte and %0.3f ns ahead of the answer",
+                   k, request[47] ? string'("write") : string'("read"), delay, lead);
+        end
+      end
+      $display("late core resets: %0d cases, %0d at least %0d ring cycles ahead of the answer, %0d answered with the error code, %0d failed",
+               LATE_RESETS, early, RING_SPOIL_CYCLES, answered_error, failed);
+    end
+
+    // shift with a picture in the block
+    begin
+      real func_high;
+      real func_low;
+      add_entry(0, 1'b0, e);
+      start_stream(e, e);
+      wait (rec_ctus_started >= 2);
+      stream_abort = 1'b1;
+      wait_drivers();
+
+      // scan_en changes 0.1 ns after a rising edge of clk, and no rising edge may follow within ten
+      // core periods. The first low phase in shift is stretched to 15 ns for this.
+      func_high = clk_high_ns;
+      func_low = clk_low_ns;
+      @(posedge clk);
+      #0.1;
+      $display("shift from %0.3f ns", $realtime);
+      scan_en = 1'b1;
+      outputs_undefined = 1'b1;
+      clk_high_ns = SHIFT_PERIOD_NS / 2.0;
+      clk_low_ns = 1.5 * SHIFT_PERIOD_NS;
+      @(negedge clk);
+      clk_low_ns = SHIFT_PERIOD_NS / 2.0;
+      fork
+        repeat (SHIFT_CYCLES) begin
+          @(negedge clk);
+          scan_in[SCAN_CHAINS-2:0] = (SCAN_CHAINS - 1)'($urandom());
+        end
+        repeat (SHIFT_CYCLES) begin
+          @(negedge ring_clk);
+          scan_in[SCAN_CHAINS-1] = 1'($urandom());
+        end
+      join
+      @(posedge clk);
+      #0.1;
+      scan_en = 1'b0;
+      scan_in = '0;
+
+      // both resets, with the checks back on once the ports have closed
+      repeat (2) @(negedge clk);
+      core_reset_assert();
+      @(negedge ring_clk);
+      ring_rst_n = 1'b0;
+      ring_reset_edges = 0;
+      fork
+        begin
+          wait (core_reset_edges >= RESET_ACT_CYCLES && ring_reset_edges >= RESET_ACT_CYCLES);
+          outputs_undefined = 1'b0;
+          clk_high_ns = func_high;
+          clk_low_ns = func_low;
+        end
+        repeat (SHIFT_RESET_CYCLES) @(negedge ring_clk);
+      join
+      ring_rst_n = 1'b1;
+      @(negedge clk);
+      core_reset_release();
+      progress_cycle = cycle;
+
+      reg_expect(REG_STATUS, 32'h0, "STATUS after shift");
+      reg_expect(REG_STALL_COUNT, 32'h0, "STALL_COUNT after shift");
+      reg_expect(REG_CTU_COUNT, 32'h0, "CTU_COUNT after shift");
+      reg_expect(REG_PICTURE_COUNT, 32'h0, "PICTURE_COUNT after shift");
+      check_configuration("after shift");
+      add_entry(0, 1'b0, e);
+      start_stream(e, e);
+      wait_drivers();
+      wait_outputs(e);
+      final_status(2'b00);
+    end
   endtask
 
   // Ring resets while the core filters, at odd and even access counts.
   task automatic test_ring_reset();
+    real         release_ns [4] = '{0.001, 3.5, 6.0, 9.99};
     int          last;
     logic [31:0] value;
     logic [31:0] kept;
@@ -1495,9 +2074,73 @@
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
+
+    // byte at the last edge of a ring reset
+    for (int k = 0; k < 12; k++) begin
+      $display("ring reset released %0.3f ns after a byte at its last edge", release_ns[k % 4]);
+      ring_align(1'b0);
+      ring_rst_n = 1'b0;
+      ring_reset_edges = 0;
+      ring_in_valid = 1'b0;
+      crossings = 0;
+      repeat (RESET_CYCLES) @(negedge ring_clk);
+      ring_in_valid = 1'b1;
+      ring_in_data = 8'h44;
+      @(posedge ring_clk);
+
+      // The release comes off the falling edge, anywhere between this edge and the next.
+      fork
+        begin
+          #(release_ns[k % 4]);
+          ring_rst_n = 1'b1;
+        end
+        begin
+          logic [47:0] frame;
+          logic [47:0] response;
+          int          length;
+          int          edge_id;
+          bit          got;
+          @(negedge ring_clk);
+          case (k / 4)
+            0: begin
+              frame = 48'h4d_cc_55_f7_67_00;
+              ring_send({frame, 48'h0}, 5);
+              ring_receive(frame, response, length, edge_id, got);
+              if (got && (length != 5 || response !== frame || edge_id - tx_edge != RING_PASS_EDGES))
+                fail($sformatf("ring: frame %010h at the first edge after a ring reset came back as %012h (%0d bytes) after %0d cycles",
+                               frame[47:8], response, length, edge_id - tx_edge));
+            end
+            1: begin
+              ring_access(1'b0, REG_SCRATCH, 32'h0, 0, 1'b1, value);
+              if (value !== scratch_model)
+                fail($sformatf("SCRATCH reads %08h at the first edge after a ring reset, expected %08h", value, scratch_model));
+            end
+            default: ring_access(1'b1, REG_SCRATCH, 32'h6400_0000 + k, 0, 1'b1, value);
+          endcase
+        end
+      join
+      ring_expect_nothing(20, "one frame was sent after the ring reset");
+    end
+    check_configuration("after a byte at the last edge of a ring reset");
   endtask
 
   // MAIN
@@ -1511,6 +2154,7 @@
     core_release_edges = 1000000;
     reset_has_acted = 1'b0;
     core_in_long_reset = 1'b0;
+    outputs_undefined = 1'b0;
     entries = 0;
     check_entry = 0;
     order_entry = -1;
@@ -1532,6 +2176,7 @@
     rec_request = 1'b0;
     side_busy = 1'b0;
     rec_busy = 1'b0;
+    rec_pause = 1'b0;
     side_records_sent = 0;
     rec_ctus_started = 0;
     rec_beats_sent = 0;
