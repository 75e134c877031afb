// Input capture, side-information parsing and tag checking of the sample stream.
module ilf_unpack
  import ilf_pkg::*;
(
  input  logic        clk,                // free-running, input buffers
  input  logic        core_clk,           // behind the root gate
  input  logic        rst_n_ahead,        // the same reset, one cycle earlier
  input  logic        rst_n_local,
  input  logic        scan_en,

  // SAMPLES IN
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [39:0] rec_data,
  input  logic [1:0]  rec_plane,
  input  logic [11:0] rec_x,
  input  logic [11:0] rec_y,

  // SIDE INFORMATION IN
  input  logic        side_valid,
  output logic        side_ready,
  input  logic [63:0] side_data,

  // SAMPLES TO DEBLOCKING
  output logic        in_valid,
  input  logic        in_ready,
  output logic [39:0] in_data,
  output logic [1:0]  in_plane,
  output logic [11:0] in_x,
  output logic [11:0] in_y,

  // SIDE WORDS TO THE PARAMETER STORE
  output logic        side_word_valid,
  input  logic        side_word_ready,
  output logic [63:0] side_word_data,
  output logic        side_word_header,   // 1 picture header, 0 CTU record
  output logic [5:0]  side_word_index,

  // CONFIGURATION AND STATUS
  input  logic        cfg_hold,
  input  logic        cfg_clear_errors,
  output logic        stat_tag_error,
  output logic        stat_side_error,
  output logic        input_pending,      // a beat or word waits in the input buffers
  output logic        input_wake          // a beat, word or CTU descriptor can move on
);

  localparam int BUFFER_DEPTH = 4;
  localparam int DESC_DEPTH = 4;
  localparam int HEADER_WORDS = 38;
  localparam int RECORD_WORDS = 8;

  typedef struct packed {
    logic [1:0]  plane;
    logic [11:0] x;
    logic [11:0] y;
    logic [39:0] data;
  } rec_beat_t;

  typedef struct packed {
    logic [5:0] cx;
    logic [5:0] cy;
    logic [6:0] cw;
    logic [6:0] ch;
  } ctu_desc_t;

  // ==========================================================================
  // SAMPLE INPUT BUFFER (free clock)
  // ==========================================================================

  // Capture registers take the ports with no logic ahead of them.
  logic      rec_valid_q;
  rec_beat_t rec_capture;

  always_ff @(posedge clk) begin
    rec_valid_q <= rec_valid;
    rec_capture <= '{plane: rec_plane, x: rec_x, y: rec_y, data: rec_data};
  end

  logic       rec_ready_sent;             // rec_ready as the sender saw it at the capture edge
  logic       rec_write;
  logic       rec_pop;
  logic [1:0] rec_write_ptr;
  logic [1:0] rec_read_ptr;
  logic [2:0] rec_count;
  logic [2:0] rec_count_next;
  rec_beat_t  rec_entry [BUFFER_DEPTH];

  assign rec_write = rec_valid_q & rec_ready_sent;
  assign rec_count_next = rec_count + 3'(rec_write) - 3'(rec_pop);

  // Ready goes out registered, so a beat can still arrive at the next edge
  // and another is captured already: keep room for both. Ready falls a cycle
  // before the local reset so that no beat is taken while the buffer resets.
  always_ff @(posedge clk) begin
    if (!rst_n_ahead || !rst_n_local)
      rec_ready <= 1'b0;
    else
      rec_ready <= (rec_count_next + 3'(rec_ready) + 3'd1) <= 3'(BUFFER_DEPTH);
  end

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      rec_ready_sent <= 1'b0;
      rec_count <= '0;
      rec_write_ptr <= '0;
      rec_read_ptr <= '0;
    end else begin
      rec_ready_sent <= rec_ready;
      rec_count <= rec_count_next;
      if (rec_write)
        rec_write_ptr <= rec_write_ptr + 2'd1;
      if (rec_pop)
        rec_read_ptr <= rec_read_ptr + 2'd1;
    end
  end

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_rec_entry
    logic entry_clk;

    ilf_clock_gate u_gate (
      .clk         (clk),
      .enable      ((rec_write && rec_write_ptr == 2'(i)) || !rst_n_local),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    rec_beat_t entry;

    always_ff @(posedge entry_clk)
      entry <= rec_capture;

    assign rec_entry[i] = entry;
  end

  logic      rec_head_valid;
  rec_beat_t rec_head;

  assign rec_head_valid = rec_count != 3'd0;
  assign rec_head = rec_entry[rec_read_ptr];

  // ==========================================================================
  // SIDE-INFORMATION INPUT BUFFER (free clock)
  // ==========================================================================

  logic        side_valid_q;
  logic [63:0] side_capture;

  always_ff @(posedge clk) begin
    side_valid_q <= side_valid;
    side_capture <= side_data;
  end

  logic        side_ready_sent;
  logic        side_write;
  logic        side_pop;
  logic [1:0]  side_write_ptr;
  logic [1:0]  side_read_ptr;
  logic [2:0]  side_count;
  logic [2:0]  side_count_next;
  logic [63:0] side_entry [BUFFER_DEPTH];

  assign side_write = side_valid_q & side_ready_sent;
  assign side_count_next = side_count + 3'(side_write) - 3'(side_pop);

  always_ff @(posedge clk) begin
    if (!rst_n_ahead || !rst_n_local)
      side_ready <= 1'b0;
    else
      side_ready <= (side_count_next + 3'(side_ready) + 3'd1) <= 3'(BUFFER_DEPTH);
  end

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      side_ready_sent <= 1'b0;
      side_count <= '0;
      side_write_ptr <= '0;
      side_read_ptr <= '0;
    end else begin
      side_ready_sent <= side_ready;
      side_count <= side_count_next;
      if (side_write)
        side_write_ptr <= side_write_ptr + 2'd1;
      if (side_pop)
        side_read_ptr <= side_read_ptr + 2'd1;
    end
  end

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_side_entry
    logic entry_clk;

    ilf_clock_gate u_gate (
      .clk         (clk),
      .enable      ((side_write && side_write_ptr == 2'(i)) || !rst_n_local),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [63:0] entry;

    always_ff @(posedge entry_clk)
      entry <= side_capture;

    assign side_entry[i] = entry;
  end

  logic        side_head_valid;
  logic [63:0] side_head;

  assign side_head_valid = side_count != 3'd0;
  assign side_head = side_entry[side_read_ptr];

  // The root gate opens whenever a buffer holds something, so the core side
  // below never pops while its clock is stopped.
  assign input_pending = rec_head_valid | side_head_valid;

  // ==========================================================================
  // RECORD PARSER (core clock)
  // ==========================================================================

  logic        in_record;
  logic        record_header;
  logic [5:0]  record_index;
  logic        word_out_free;
  logic        desc_full;
  logic        side_type_bad;
  logic        record_start;
  logic        word_forward;
  logic        word_is_header;
  logic        word_is_last;

  // picture geometry of the header being parsed
  logic [11:0] picture_width;
  logic [11:0] picture_height;

  // CTU of the record being parsed
  logic [5:0]  record_cx;
  logic [5:0]  record_cy;
  logic [6:0]  record_cw;
  logic [6:0]  record_ch;
  logic [11:0] columns_left;
  logic [11:0] rows_left;

  assign word_out_free = !side_word_valid || side_word_ready;
  assign record_start = !in_record && side_head_valid;
  assign side_type_bad = record_start && side_head[63:60] != 4'h1 && side_head[63:60] != 4'h2;
  assign word_is_header = in_record ? record_header : side_head[63:60] == 4'h1;

  // A new CTU record waits while the descriptor queue is full.
  assign word_forward = side_head_valid && !side_type_bad && word_out_free &&
                        !(record_start && !word_is_header && desc_full);
  assign word_is_last = in_record &&
                        (record_header ? record_index == 6'(HEADER_WORDS - 1)
                                       : record_index == 6'(RECORD_WORDS - 1));
  assign side_pop = word_forward || side_type_bad;

  always_ff @(posedge core_clk) begin
    if (!rst_n_local) begin
      in_record <= 1'b0;
      record_header <= 1'b0;
      record_index <= '0;
    end else if (word_forward) begin
      if (!in_record) begin
        in_record <= 1'b1;
        record_header <= word_is_header;
        record_index <= 6'd1;
      end else if (word_is_last) begin
        in_record <= 1'b0;
        record_index <= '0;
      end else begin
        record_index <= record_index + 6'd1;
      end
    end
  end

  // Word register to the parameter store
  always_ff @(posedge core_clk) begin
    if (!rst_n_local)
      side_word_valid <= 1'b0;
    else if (word_out_free)
      side_word_valid <= word_forward;
  end

  always_ff @(posedge core_clk) begin
    if (word_forward) begin
      side_word_data <= side_head;
      side_word_header <= word_is_header;
      side_word_index <= in_record ? record_index : 6'd0;
    end
  end

  // Geometry of headers and records
  logic header_first;
  logic record_first;

  assign header_first = word_forward && record_start && word_is_header;
  assign record_first = word_forward && record_start && !word_is_header;

  always_ff @(posedge core_clk) begin
    if (header_first) begin
      picture_width <= side_head[11:0];
      picture_height <= side_head[23:12];
    end
  end

  always_ff @(posedge core_clk) begin
    if (record_first) begin
      record_cx <= side_head[5:0];
      record_cy <= side_head[11:6];
    end
  end

  // CTU size, used seven words later
  assign columns_left = picture_width - {record_cx, 6'd0};
  assign rows_left = picture_height - {record_cy, 6'd0};

  always_comb begin
    record_cw = columns_left >= 12'd64 ? 7'd64 : columns_left[6:0];
    record_ch = rows_left >= 12'd64 ? 7'd64 : rows_left[6:0];
  end

  // ==========================================================================
  // CTU DESCRIPTOR QUEUE (core clock)
  // ==========================================================================

  logic      desc_push;
  logic      desc_pop;
  logic [1:0] desc_write_ptr;
  logic [1:0] desc_read_ptr;
  logic [2:0] desc_count;
  ctu_desc_t desc_entry [DESC_DEPTH];
  ctu_desc_t desc_head;
  logic      desc_valid;

  assign desc_push = word_forward && word_is_last && !record_header;
  assign desc_full = desc_count == 3'(DESC_DEPTH);
  assign desc_valid = desc_count != 3'd0;
  assign desc_head = desc_entry[desc_read_ptr];

  always_ff @(posedge core_clk) begin
    if (!rst_n_local) begin
      desc_count <= '0;
      desc_write_ptr <= '0;
      desc_read_ptr <= '0;
    end else begin
      desc_count <= desc_count + 3'(desc_push) - 3'(desc_pop);
      if (desc_push)
        desc_write_ptr <= desc_write_ptr + 2'd1;
      if (desc_pop)
        desc_read_ptr <= desc_read_ptr + 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (desc_push)
      desc_entry[desc_write_ptr] <= '{cx: record_cx, cy: record_cy, cw: record_cw, ch: record_ch};
  end

  // ==========================================================================
  // HEAD REGISTER (core clock)
  // ==========================================================================

  // The beat under check sits in a register, so the tag compare does not
  // follow the buffer's read mux in the same cycle.
  logic      head_valid;
  rec_beat_t head_beat;
  logic      head_consume;

  assign rec_pop = rec_head_valid && (!head_valid || head_consume);

  always_ff @(posedge core_clk) begin
    if (!rst_n_local)
      head_valid <= 1'b0;
    else if (!head_valid || head_consume)
      head_valid <= rec_head_valid;
  end

  always_ff @(posedge core_clk) begin
    if (rec_pop)
      head_beat <= rec_head;
  end

  // ==========================================================================
  // TAG CHECK (core clock)
  // ==========================================================================

  logic        ctu_active;
  logic        first_beat;                // nothing of the CTU has gone out yet
  logic        filling;                   // rest of the CTU replaced by zero beats
  logic        resync;                    // waiting for a beat that starts a CTU
  logic [1:0]  expect_plane;
  logic [11:0] expect_x;
  logic [11:0] expect_y;
  logic [11:0] row_start_x;
  logic [3:0]  row_beat;                  // beats left in the row, minus one
  logic [6:0]  plane_row;                 // rows left in the plane, minus one
  logic [3:0]  luma_row_beats;            // beats in a row, minus one
  logic [3:0]  chroma_row_beats;
  logic [6:0]  chroma_rows;               // rows in a chroma plane, minus one
  logic [11:0] chroma_x0;
  logic [11:0] chroma_y0;

  logic        head_match;
  logic        head_ctu_start;
  logic        beat_out_free;
  logic        beat_emit;
  logic        beat_fill;
  logic        beat_advance;
  logic        tag_mismatch;
  logic        start_fill;
  logic        head_drop;
  logic        row_done;
  logic        plane_done;
  logic        ctu_done;

  assign head_match = head_beat.plane == expect_plane && head_beat.x == expect_x && head_beat.y == expect_y;
  assign head_ctu_start = head_beat.plane == 2'd0 && head_beat.x[5:0] == 6'd0 && head_beat.y[5:0] == 6'd0;

  // Normal beats and fill beats share the output skid
  assign beat_fill = ctu_active && filling && beat_out_free;
  assign beat_emit = ctu_active && !filling && !resync && head_valid && head_match && beat_out_free;
  assign tag_mismatch = ctu_active && !filling && !resync && head_valid && !head_match && beat_out_free;
  assign beat_advance = beat_emit || beat_fill;

  // A stray beat ahead of a CTU costs nothing but the flag, because the CTU
  // can still start cleanly. Any other mismatch fills the rest of the CTU.
  assign start_fill = tag_mismatch && !(first_beat && !head_ctu_start);

  // Beats that cannot start a CTU are dropped while recovering; a CTU start
  // stays at the head until the descriptor it belongs to comes up.
  assign head_drop = head_valid && !head_ctu_start &&
                     (tag_mismatch || (ctu_active && (filling || resync)));
  assign head_consume = beat_emit || head_drop;

  assign row_done = row_beat == 4'd0;
  assign plane_done = row_done && plane_row == 7'd0;
  assign ctu_done = plane_done && expect_plane == 2'd2;
  assign desc_pop = !ctu_active && desc_valid && !cfg_hold;

  // Wakes the root clock gate, also when hold is cleared over the ring
  assign input_wake = rec_pop | side_pop | desc_pop;

  always_ff @(posedge core_clk) begin
    if (!rst_n_local) begin
      ctu_active <= 1'b0;
      first_beat <= 1'b0;
      filling <= 1'b0;
      resync <= 1'b0;
    end else begin
      if (desc_pop)
        ctu_active <= 1'b1;
      else if (beat_advance && ctu_done)
        ctu_active <= 1'b0;

      if (desc_pop)
        first_beat <= 1'b1;
      else if (beat_advance)
        first_beat <= 1'b0;

      if (start_fill)
        filling <= 1'b1;
      else if (beat_advance && ctu_done)
        filling <= 1'b0;

      if (tag_mismatch)
        resync <= 1'b1;
      else if (ctu_active && !filling && resync && head_valid && head_ctu_start)
        resync <= 1'b0;
    end
  end

  // Expected position
  always_ff @(posedge core_clk) begin
    if (desc_pop) begin
      expect_plane <= 2'd0;
      expect_x <= {desc_head.cx, 6'd0};
      expect_y <= {desc_head.cy, 6'd0};
      row_start_x <= {desc_head.cx, 6'd0};
      luma_row_beats <= 4'(desc_head.cw[6:2] - 5'd1);
      chroma_row_beats <= 4'(desc_head.cw[6:3] - 4'd1);
      chroma_rows <= 7'(desc_head.ch[6:1] - 6'd1);
      chroma_x0 <= {1'b0, desc_head.cx, 5'd0};
      chroma_y0 <= {1'b0, desc_head.cy, 5'd0};
      row_beat <= 4'(desc_head.cw[6:2] - 5'd1);
      plane_row <= desc_head.ch - 7'd1;
    end else if (beat_advance) begin
      if (!row_done) begin
        expect_x <= expect_x + 12'd4;
        row_beat <= row_beat - 4'd1;
      end else if (!plane_done) begin
        expect_x <= row_start_x;
        expect_y <= expect_y + 12'd1;
        row_beat <= expect_plane == 2'd0 ? luma_row_beats : chroma_row_beats;
        plane_row <= plane_row - 7'd1;
      end else begin
        expect_plane <= expect_plane + 2'd1;
        expect_x <= chroma_x0;
        expect_y <= chroma_y0;
        row_start_x <= chroma_x0;
        row_beat <= chroma_row_beats;
        plane_row <= chroma_rows;
      end
    end
  end

  // ==========================================================================
  // OUTPUT SKID TO DEBLOCKING (core clock)
  // ==========================================================================

  rec_beat_t beat_in;
  rec_beat_t beat_out;
  rec_beat_t beat_spare;
  logic      spare_valid;

  assign beat_in = '{plane: expect_plane, x: expect_x, y: expect_y,
                     data: beat_fill ? 40'd0 : head_beat.data};
  assign beat_out_free = !spare_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n_local) begin
      in_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!in_valid || in_ready) begin
      in_valid <= spare_valid || beat_advance;
      spare_valid <= 1'b0;
    end else if (beat_advance) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!in_valid || in_ready) begin
      if (spare_valid)
        beat_out <= beat_spare;
      else if (beat_advance)
        beat_out <= beat_in;
    end
  end

  always_ff @(posedge core_clk) begin
    if (in_valid && !in_ready && !spare_valid && beat_advance)
      beat_spare <= beat_in;
  end

  assign in_data = beat_out.data;
  assign in_plane = beat_out.plane;
  assign in_x = beat_out.x;
  assign in_y = beat_out.y;

  // ==========================================================================
  // STICKY ERRORS
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n_local) begin
      stat_tag_error <= 1'b0;
      stat_side_error <= 1'b0;
    end else begin
      if (tag_mismatch)
        stat_tag_error <= 1'b1;
      else if (cfg_clear_errors)
        stat_tag_error <= 1'b0;

      if (side_type_bad)
        stat_side_error <= 1'b1;
      else if (cfg_clear_errors)
        stat_side_error <= 1'b0;
    end
  end

endmodule
