// SAO stage: a three-row window of deblocked samples and LANES offset lanes.
module ilf_sao
  import ilf_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n_local,
  input  logic                 scan_en,

  // PASS SET
  input  logic                 pass_valid,
  /* verilator lint_off UNUSEDSIGNAL */   // the deblocking and ALF fields are not used here
  input  pass_t                pass_info,
  input  ctu_par_t             par_own,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 sao_take,

  // DEBLOCKED STREAM
  input  logic                 dbk_out_valid,
  output logic                 dbk_out_ready,
  input  beat_tag_t            dbk_out_tag,
  input  logic [LANES*10-1:0]  dbk_out_data,
  input  logic [LANES-1:0]     dbk_out_lane_valid,

  // SAO STREAM
  output logic                 sao_out_valid,
  input  logic                 sao_out_ready,
  output beat_tag_t            sao_out_tag,
  output logic [LANES*10-1:0]  sao_out_data,
  output logic [LANES-1:0]     sao_out_lane_valid,

  // LINE-BUFFER CLIENT
  output logic                 sao_lb_req,
  output logic                 sao_lb_we,
  output logic [3:0]           sao_lb_bank,
  output logic [7:0]           sao_lb_addr,
  output logic [WORD_BITS-1:0] sao_lb_wdata,
  input  logic                 sao_lb_gnt,
  input  logic                 sao_lb_rvalid,
  /* verilator lint_off UNUSEDSIGNAL */   // the top six bits of a word are zero
  input  logic [WORD_BITS-1:0] sao_lb_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                 busy,
  output logic                 active
);

  localparam int WINDOW = 69;               // positions 0 to 68
  localparam int ROW_BEATS = 68 / LANES;    // longest output row
  localparam int LANE_BITS = $clog2(LANES);
  localparam int FIFO_DEPTH = ROW_BEATS + 6;
  localparam logic [6:0] COMPLETE = 7'd127;
  localparam logic [6:0] LAST_POSITION = 7'(WINDOW - 1);
  localparam int ROW_BITS = 9;              // row numbers wrap, compared within +-255
  localparam logic [6:0] CONTEXT_SOURCE = 7'd28;

  // Window position p holds plane column p + X0 - 5, or p - 1 in the first CTU column. Positions 0
  // to 2 take the column context (two luma columns, three chroma), so the output always starts at 1.
  typedef struct packed {
    logic [1:0]      plane;
    logic            first_col;
    logic            last_col;
    logic            first_row;
    logic            last_row;
    logic [1:0]      stream_start;      // position of the first deblocked column
    logic [5:0]      stream_beats;
    logic [1:0]      stored_rows;       // rows from the line buffer, at the top
    logic [6:0]      rows;              // window rows of the plane
    logic            surplus;           // last deblocked row, read by nobody
    logic            out_first_row;
    logic [6:0]      out_last_row;
    logic [5:0]      out_beats;
    logic [11:0]     out_x;
    logic [11:0]     top_y;             // plane row of window row 0
    logic [3:0]      context_bank;
    logic [7:0]      context_base;
    logic [3:0]      store_bank;
    logic [2:0][7:0] store_base;
    logic [1:0]      first_word;
    logic [1:0]      last_word;
  } plane_t;

  // ==========================================================================
  // FUNCTIONS
  // ==========================================================================

  /* verilator lint_off UNUSEDSIGNAL */   // the pass descriptor carries deblocking fields too
  function automatic plane_t geometry(input pass_t pass, input logic [1:0] plane,
                                      input logic [3:0] luma_bank, input logic [7:0] luma_base,
                                      input logic [3:0] chroma_bank, input logic [7:0] chroma_base);
    plane_t      result;
    logic        chroma;
    logic [6:0]  size;
    logic [6:0]  width;
    logic [6:0]  height;
    logic [6:0]  lead;
    logic [6:0]  stream_columns;
    logic [6:0]  stream_rows;
    logic [6:0]  out_columns;
    logic [11:0] x0;
    logic [11:0] y0;

    chroma = plane != 2'd0;
    size = chroma ? 7'd32 : 7'd64;
    width = chroma ? {1'b0, pass.cw[6:1]} : pass.cw;
    height = chroma ? {1'b0, pass.ch[6:1]} : pass.ch;
    lead = chroma ? 7'd2 : 7'd3;
    x0 = chroma ? {1'b0, pass.cx, 5'd0} : {pass.cx, 6'd0};
    y0 = chroma ? {1'b0, pass.cy, 5'd0} : {pass.cy, 6'd0};

    // DEBLOCKED REGION AND SAO REGION
    if (pass.first_col && pass.last_col) begin
      stream_columns = width;
      out_columns = width;
    end else if (pass.first_col) begin
      stream_columns = size - lead;
      out_columns = size - 7'd4;
    end else if (pass.last_col) begin
      stream_columns = width + lead;
      out_columns = width + 7'd4;
    end else begin
      stream_columns = size;
      out_columns = size;
    end

    if (pass.first_row && pass.last_row)
      stream_rows = height;
    else if (pass.first_row)
      stream_rows = size - lead;
    else if (pass.last_row)
      stream_rows = height + lead;
    else
      stream_rows = size;

    result.plane = plane;
    result.first_col = pass.first_col;
    result.last_col = pass.last_col;
    result.first_row = pass.first_row;
    result.last_row = pass.last_row;
    result.stream_start = pass.first_col ? 2'd1 : chroma ? 2'd3 : 2'd2;
    result.stream_beats = 6'((stream_columns + 7'(LANES - 1)) >> LANE_BITS);
    result.stored_rows = pass.first_row ? 2'd0 : chroma ? 2'd3 : 2'd2;
    result.surplus = chroma && !pass.last_row;
    result.rows = 7'(result.stored_rows) + stream_rows - 7'(result.surplus);
    result.out_first_row = !pass.first_row;
    result.out_last_row = pass.last_row ? result.rows - 7'd1 : result.rows - 7'd2;
    result.out_beats = 6'(out_columns >> LANE_BITS);
    result.out_x = pass.first_col ? 12'd0 : x0 - 12'd4;
    result.top_y = pass.first_row ? 12'd0 : y0 - 12'd5;

    // COLUMN CONTEXT AND STORED ROWS
    result.context_bank = chroma ? 4'd3 : 4'd2;
    result.context_base = plane == 2'd2 ? 8'd218 : 8'd180;
    result.store_bank = chroma ? chroma_bank : luma_bank;
    for (int r = 0; r < 3; r++)
      result.store_base[r] = chroma ? chroma_base + 8'(45 * r) : luma_base + 8'(36 * r);
    result.first_word = plane == 2'd2 ? 2'd1 : 2'd0;
    result.last_word = plane == 2'd1 ? 2'd1 : 2'd2;
    return result;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // An agent has reached row `row` + `offset` up to position `need` when its front is past them.
  // The offset is a constant, so each check takes one subtract.
  function automatic logic reached(input logic [ROW_BITS-1:0] front_row, input logic [6:0] front_high,
                                   input logic [ROW_BITS-1:0] row,
                                   input logic signed [ROW_BITS-1:0] offset,
                                   input logic [6:0] need);
    logic signed [ROW_BITS-1:0] ahead;
    ahead = $signed(front_row - row);
    return ahead > offset || (ahead == offset && front_high >= need);
  endfunction

  // A slot may take row `row` up to position `high` once the reader and the context writer are
  // done with the row three before it. The reader frees it from the left while it sweeps, and the
  // context writer reads only from position 28 on, so writes below that need not wait for it.
  function automatic logic slot_free(input logic [ROW_BITS-1:0] row, input logic [6:0] high,
                                     input logic [ROW_BITS-1:0] reader_row, input logic [6:0] reader_low,
                                     input logic reader_last, input logic reader_flush,
                                     input logic [ROW_BITS-1:0] context_row);
    logic signed [ROW_BITS-1:0] lead;      // reader row less this row
    logic signed [ROW_BITS-1:0] captured;  // context writer row less this row
    logic                passed;
    logic                sweeping;
    lead = $signed(reader_row - row);
    captured = $signed(context_row - row);
    passed = lead >= -ROW_BITS'(1);
    sweeping = lead == -ROW_BITS'(2) ||
               (reader_last && (lead == -ROW_BITS'(3) || (lead == -ROW_BITS'(4) && !reader_flush)));
    return (high < CONTEXT_SOURCE || captured >= -ROW_BITS'(2)) &&
           (passed || (sweeping && high < reader_low));
  endfunction

  // ==========================================================================
  // PASS SET
  // ==========================================================================

  logic set_loaded;
  logic set_id;
  pass_t          set_pass;
  sao_par_t [2:0] set_sao;
  logic [3:0]     set_luma_bank;
  logic [7:0]     set_luma_base;
  logic [3:0]     set_chroma_bank;
  logic [7:0]     set_chroma_base;
  logic           all_released;
  logic           repeat_pass;
  logic           new_set;
  logic           take;
  logic           set_clk;

  logic [3:0] luma_bank;
  logic [5:0] luma_index;
  logic [3:0] chroma_bank;
  logic [5:0] chroma_index;

  // Line-buffer segment of the CTU column
  always_comb begin
    luma_bank = pass_info.cx >= 6'd48 ? 4'd4 : pass_info.cx >= 6'd36 ? 4'd3 :
                pass_info.cx >= 6'd24 ? 4'd2 : pass_info.cx >= 6'd12 ? 4'd1 : 4'd0;
    chroma_bank = pass_info.cx >= 6'd45 ? 4'd3 : pass_info.cx >= 6'd30 ? 4'd2 :
                  pass_info.cx >= 6'd15 ? 4'd1 : 4'd0;
    luma_index = pass_info.cx - 6'(12 * luma_bank);
    chroma_index = pass_info.cx - 6'(15 * chroma_bank);
  end

  // A new set differs in its CTU from the one held. Two single-CTU pictures in a row show the same
  // CTU, so then the first beat of the next pass from deblocking marks the new set instead.
  assign new_set = !set_loaded || pass_info.cx != set_pass.cx || pass_info.cy != set_pass.cy ||
                   repeat_pass;
  assign take = pass_valid && new_set && all_released;

  ilf_clock_gate u_gate_set (
    .clk         (clk),
    .enable      (take || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (set_clk)
  );

  always_ff @(posedge set_clk) begin
    set_pass <= pass_info;
    set_sao <= par_own.sao;
    set_luma_bank <= luma_bank;
    set_luma_base <= 8'(3 * luma_index);
    set_chroma_bank <= 4'd5 + chroma_bank;
    set_chroma_base <= 8'(3 * chroma_index);
  end

  logic take_q;

  assign sao_take = rst_n_local && take_q;

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      set_loaded <= 1'b0;
      set_id <= 1'b1;
      take_q <= 1'b0;
    end else begin
      take_q <= take;
      if (take) begin
        set_loaded <= 1'b1;
        set_id <= !set_id;
      end
    end
  end

  // ==========================================================================
  // INPUT BUFFER
  // ==========================================================================

  typedef struct packed {
    beat_tag_t           tag;
    logic [LANES*10-1:0] data;
  } beat_t;

  beat_t      skid [2];
  logic       skid_write;
  logic       skid_read;
  logic [1:0] skid_count;
  logic       skid_push;
  logic       skid_pop;
  beat_t      head;
  logic head_valid;
  logic skid_clk;

  // No transfer is accepted while the unit is in reset
  assign dbk_out_ready = rst_n_local && skid_count != 2'd2;
  assign skid_push = dbk_out_valid && dbk_out_ready;
  assign head = skid[skid_read];
  assign head_valid = skid_count != 2'd0;

  ilf_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (skid_push || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk)
    if (skid_push)
      skid[skid_write] <= '{tag: dbk_out_tag, data: dbk_out_data};

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      skid_count <= '0;
    end else begin
      if (skid_push)
        skid_write <= !skid_write;
      if (skid_pop)
        skid_read <= !skid_read;
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
    end
  end

  // ==========================================================================
  // AGENT STATE SHARED BY THE CHECKS
  // ==========================================================================

  // Reader
  logic [ROW_BITS-1:0] rd_row;
  logic [6:0]          rd_low;
  logic                rd_last;
  logic                rd_flush;

  // Context writer
  logic [ROW_BITS-1:0] cw_row;

  // Fronts of the written rows
  logic [ROW_BITS-1:0] wr_front_row;
  logic [6:0]          wr_front_high;
  logic [ROW_BITS-1:0] ret_front_row;
  logic [6:0]          ret_front_high;

  // Window rows and line-buffer returns
  sample_t           window [3][WINDOW];
  logic              return_valid;
  logic [1:0]        return_slot;
  logic [WINDOW-1:0] return_mask;

  // ==========================================================================
  // STREAM WRITER
  // ==========================================================================

  logic       wr_started;
  logic [1:0] wr_plane;
  logic       wr_start;
  logic [1:0] wr_start_plane;
  logic       wr_released;
  logic       wr_finish;
  /* verilator lint_off UNUSEDSIGNAL */   // each agent keeps only the fields it needs
  plane_t     wr_next;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [1:0]          wr_stream_start;
  logic [5:0]          wr_end_beat;       // beats of a stream row less one
  logic [6:0]          wr_end_row;        // rows of the plane less one
  logic                wr_surplus;
  logic [6:0]          wr_row_index;
  logic [ROW_BITS-1:0] wr_row;
  logic [1:0]          wr_slot;
  logic [5:0]          wr_beat;
  logic [6:0]          wr_base;
  logic                wr_in_surplus;

  logic                wr_last_beat;
  logic [6:0]          wr_high;
  logic [WINDOW-1:0]   stream_mask;
  logic                wr_overlap;
  logic                wr_free;
  logic                wr_accept;
  logic                wr_write;
  logic                wr_row_done;
  logic                wr_last_row;
  logic [ROW_BITS-1:0] wr_row_after;
  logic [1:0]          wr_slot_after;
  logic [ROW_BITS-1:0] wr_skip_row;
  logic [ROW_BITS-1:0] wr_skip_row_after;
  logic [1:0]          wr_skip_slot;
  logic [1:0]          wr_skip_slot_after;

  assign wr_next = geometry(set_pass, wr_start_plane, set_luma_bank, set_luma_base,
                            set_chroma_bank, set_chroma_base);

  ilf_sao_sequencer u_writer_sequence (
    .clk         (clk),
    .rst_n_local (rst_n_local),
    .set_loaded  (set_loaded),
    .set_id      (set_id),
    .finish      (wr_finish),
    .started     (wr_started),
    .plane       (wr_plane),
    .start       (wr_start),
    .start_plane (wr_start_plane),
    .released    (wr_released)
  );

  always_comb begin
    for (int p = 0; p < WINDOW; p++)
      stream_mask[p] = 7'(p) - wr_base < 7'(LANES);
  end

  assign wr_last_beat = wr_beat == wr_end_beat;
  assign wr_high = wr_base + 7'(LANES - 1);
  assign wr_last_row = wr_row_index == wr_end_row;

  // A line-buffer word and a stream beat never write one position in the same cycle
  assign wr_overlap = return_valid && (stream_mask & return_mask) != '0;
  assign wr_free = wr_in_surplus ||
                   (!wr_overlap && slot_free(wr_row, wr_high, rd_row, rd_low, rd_last, rd_flush, cw_row));
  assign wr_accept = wr_started && head_valid && wr_free;
  assign wr_write = wr_accept && !wr_in_surplus;
  assign wr_row_done = wr_write && wr_last_beat;
  assign wr_finish = wr_accept && wr_last_beat && (wr_in_surplus || (wr_last_row && !wr_surplus));
  assign skid_pop = wr_accept;

  assign wr_row_after = wr_row_done ? wr_row + ROW_BITS'(1) : wr_row;
  assign wr_slot_after = !wr_row_done ? wr_slot : wr_slot == 2'd2 ? 2'd0 : wr_slot + 2'd1;

  // Start of the next plane past its stored rows, for both outcomes of the current row
  assign wr_skip_row = wr_row + ROW_BITS'(wr_next.stored_rows);
  assign wr_skip_row_after = wr_row + ROW_BITS'(wr_next.stored_rows) + ROW_BITS'(1);
  assign wr_skip_slot = 2'((3'(wr_slot) + 3'(wr_next.stored_rows)) % 3'd3);
  assign wr_skip_slot_after = 2'((3'(wr_slot == 2'd2 ? 2'd0 : wr_slot + 2'd1) + 3'(wr_next.stored_rows)) % 3'd3);

  // The next pass may show only as its first beat
  assign repeat_pass = wr_released && !wr_started && head_valid && head.tag.first_of_pass;

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      wr_row <= '0;
      wr_slot <= '0;
      wr_row_index <= '0;
      wr_beat <= '0;
      wr_base <= '0;
      wr_in_surplus <= 1'b0;
      wr_stream_start <= '0;
      wr_end_beat <= '1;
      wr_end_row <= '1;
      wr_surplus <= 1'b0;
      wr_front_row <= '0;
      wr_front_high <= '0;
    end else begin
      if (wr_write) begin
        wr_front_row <= wr_row;
        wr_front_high <= wr_last_beat ? COMPLETE : wr_high;
      end

      if (wr_accept) begin
        wr_beat <= wr_last_beat ? '0 : wr_beat + 6'd1;
        wr_base <= wr_last_beat ? 7'(wr_stream_start) : wr_base + 7'(LANES);
      end

      if (wr_row_done) begin
        wr_row_index <= wr_row_index + 7'd1;
        wr_in_surplus <= wr_last_row && wr_surplus;
      end
      wr_row <= wr_row_after;
      wr_slot <= wr_slot_after;

      if (wr_finish)
        wr_in_surplus <= 1'b0;

      // The stored rows at the top of a plane are skipped in the stream
      if (wr_start) begin
        wr_stream_start <= wr_next.stream_start;
        wr_end_beat <= wr_next.stream_beats - 6'd1;
        wr_end_row <= wr_next.rows - 7'd1;
        wr_surplus <= wr_next.surplus;
        wr_row_index <= 7'(wr_next.stored_rows);
        wr_row <= wr_row_done ? wr_skip_row_after : wr_skip_row;
        wr_slot <= wr_row_done ? wr_skip_slot_after : wr_skip_slot;
        wr_beat <= '0;
        wr_base <= 7'(wr_next.stream_start);
        wr_in_surplus <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // LINE-BUFFER LOADER
  // ==========================================================================

  // Stored rows are read word by word across the rows (all first words, then all second words),
  // so the first beats of a plane can start while the previous plane still holds the far columns
  typedef enum logic [1:0] {
    LOAD_STORED_CONTEXT,
    LOAD_STORED_WORDS,
    LOAD_STREAM_CONTEXT
  } load_phase_t;

  logic       ld_started;
  logic [1:0] ld_plane;
  logic       ld_start;
  logic [1:0] ld_start_plane;
  logic       ld_released;
  logic       ld_finish;
  /* verilator lint_off UNUSEDSIGNAL */   // each agent keeps only the fields it needs
  plane_t     ld_next;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                ld_context_read;
  logic [3:0]          ld_context_bank;
  logic [7:0]          ld_context_base;
  logic [1:0]          ld_stored;
  logic [6:0]          ld_end_row;        // rows of the plane less one
  logic [3:0]          ld_store_bank;
  logic [2:0][7:0]     ld_store_base;
  logic [1:0]          ld_last_word;
  logic [1:0]          ld_stream_start;
  load_phase_t         ld_phase;
  logic [6:0]          ld_row_index;
  logic [1:0]          ld_word;
  logic [ROW_BITS-1:0] ld_base;           // row number of window row 0
  logic [1:0]          ld_base_slot;
  logic [ROW_BITS-1:0] ld_row;            // row number of the current stream row
  logic [1:0]          ld_slot;

  logic                ld_context_item;
  logic                ld_stream_phase;
  logic                ld_last_stored;
  logic [ROW_BITS-1:0] ld_item_row;     // row of the next read
  logic [1:0]          ld_item_slot;
  logic                ld_item_last;
  logic                ld_item;
  logic [6:0]          ld_low;
  logic [6:0]          ld_high;
  logic [6:0]          word_offset;
  logic [6:0]          word_span;
  logic [7:0]          word_high;
  logic                ld_request_free;
  logic                ld_issue;
  logic                ld_skip;
  logic                ld_row_done;
  logic [ROW_BITS-1:0] ld_next_base;
  logic [1:0]          ld_next_base_slot;
  logic [ROW_BITS-1:0] ld_skip_row;
  logic [ROW_BITS-1:0] ld_skip_row_after;
  logic [1:0]          ld_skip_slot;
  logic [1:0]          ld_skip_slot_after;

  // Request register
  logic                ldq_valid;
  logic [3:0]          ldq_bank;
  logic [7:0]          ldq_addr;
  logic [1:0]          ldq_slot;
  logic [6:0]          ldq_low;
  logic [6:0]          ldq_high;
  logic                ldq_update;
  logic [ROW_BITS-1:0] ldq_row;
  logic [6:0]          ldq_front;
  logic [1:0]          ldq_rotate;
  logic                ldq_cr;
  logic                ld_granted;

  assign ld_next = geometry(set_pass, ld_start_plane, set_luma_bank, set_luma_base,
                            set_chroma_bank, set_chroma_base);

  ilf_sao_sequencer u_loader_sequence (
    .clk         (clk),
    .rst_n_local (rst_n_local),
    .set_loaded  (set_loaded),
    .set_id      (set_id),
    .finish      (ld_finish),
    .started     (ld_started),
    .plane       (ld_plane),
    .start       (ld_start),
    .start_plane (ld_start_plane),
    .released    (ld_released)
  );

  // CURRENT ITEM
  logic [7:0] ld_store_address;

  assign ld_store_address = ld_row_index[1:0] == 2'd0 ? ld_store_base[0] :
                            ld_row_index[1:0] == 2'd1 ? ld_store_base[1] : ld_store_base[2];

  assign ld_stream_phase = ld_phase == LOAD_STREAM_CONTEXT;
  assign ld_context_item = ld_phase != LOAD_STORED_WORDS;
  assign ld_last_stored = ld_row_index[1:0] == ld_stored - 2'd1;
  assign ld_item = !ld_stream_phase || ld_context_read;
  assign ld_item_last = ld_stream_phase ? 1'b1 :
                        ld_phase == LOAD_STORED_WORDS && ld_last_stored && ld_word == ld_last_word;

  // Cr sits 37 slots into the segment, so its first word reaches back 12 positions
  always_comb begin
    if (ld_plane == 2'd2) begin
      word_offset = ld_word == 2'd1 ? 7'd0 : 7'd13;
      word_span = ld_word == 2'd1 ? 7'd12 : 7'd24;
    end else begin
      word_offset = 7'(25 * ld_word);
      word_span = 7'd24;
    end
    word_high = 8'(ld_stream_start) + 8'(word_offset) + 8'(word_span);
    if (ld_context_item) begin
      ld_low = 7'd0;
      ld_high = ld_plane == 2'd0 ? 7'd1 : 7'd2;
    end else begin
      ld_low = 7'(ld_stream_start) + word_offset;
      ld_high = word_high > 8'(LAST_POSITION) ? LAST_POSITION : word_high[6:0];
    end
  end

  assign ld_request_free = !ldq_valid || ld_granted;
  assign ld_issue = ld_started && ld_item && ld_request_free &&
                    slot_free(ld_item_row, ld_high, rd_row, rd_low, rd_last, rd_flush, cw_row);
  assign ld_skip = ld_started && !ld_item;
  assign ld_row_done = ld_stream_phase && (ld_issue || ld_skip);
  assign ld_finish = ld_row_done && ld_row_index == ld_end_row;

  assign ld_next_base = ld_row + ROW_BITS'(1);
  assign ld_next_base_slot = ld_slot == 2'd2 ? 2'd0 : ld_slot + 2'd1;

  // First stream row of the next plane, with and without the finish of this one
  assign ld_skip_row = ld_row + ROW_BITS'(ld_next.stored_rows);
  assign ld_skip_row_after = ld_row + ROW_BITS'(ld_next.stored_rows) + ROW_BITS'(1);
  assign ld_skip_slot = 2'((3'(ld_slot) + 3'(ld_next.stored_rows)) % 3'd3);
  assign ld_skip_slot_after = 2'((3'(ld_next_base_slot) + 3'(ld_next.stored_rows)) % 3'd3);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      ld_phase <= LOAD_STREAM_CONTEXT;
      ld_row_index <= '0;
      ld_word <= '0;
      ld_base <= '0;
      ld_base_slot <= '0;
      ld_row <= '0;
      ld_slot <= '0;
      ld_item_row <= '0;
      ld_item_slot <= '0;
      ld_context_read <= 1'b0;
      ld_context_bank <= '0;
      ld_context_base <= '0;
      ld_stored <= '0;
      ld_end_row <= '1;
      ld_store_bank <= '0;
      ld_store_base <= '0;
      ld_last_word <= '0;
      ld_stream_start <= '0;
    end else begin
      if (ld_issue && ld_phase == LOAD_STORED_CONTEXT) begin
        if (ld_last_stored) begin
          ld_phase <= LOAD_STORED_WORDS;
          ld_row_index <= '0;
          ld_item_row <= ld_base;
          ld_item_slot <= ld_base_slot;
        end else begin
          ld_row_index <= ld_row_index + 7'd1;
          ld_item_row <= ld_item_row + ROW_BITS'(1);
          ld_item_slot <= ld_item_slot == 2'd2 ? 2'd0 : ld_item_slot + 2'd1;
        end
      end

      if (ld_issue && ld_phase == LOAD_STORED_WORDS) begin
        if (!ld_last_stored) begin
          ld_row_index <= ld_row_index + 7'd1;
          ld_item_row <= ld_item_row + ROW_BITS'(1);
          ld_item_slot <= ld_item_slot == 2'd2 ? 2'd0 : ld_item_slot + 2'd1;
        end else if (ld_word != ld_last_word) begin
          ld_row_index <= '0;
          ld_word <= ld_word + 2'd1;
          ld_item_row <= ld_base;
          ld_item_slot <= ld_base_slot;
        end else begin
          ld_phase <= LOAD_STREAM_CONTEXT;
          ld_row_index <= 7'(ld_stored);
          ld_item_row <= ld_row;
          ld_item_slot <= ld_slot;
        end
      end

      if (ld_row_done) begin
        ld_row_index <= ld_row_index + 7'd1;
        ld_row <= ld_row + ROW_BITS'(1);
        ld_slot <= ld_slot == 2'd2 ? 2'd0 : ld_slot + 2'd1;
        ld_item_row <= ld_row + ROW_BITS'(1);
        ld_item_slot <= ld_slot == 2'd2 ? 2'd0 : ld_slot + 2'd1;
      end

      // The plane starts on the row after the last stream row of the one before
      if (ld_start) begin
        ld_context_read <= !ld_next.first_col;
        ld_context_bank <= ld_next.context_bank;
        ld_context_base <= ld_next.context_base;
        ld_stored <= ld_next.stored_rows;
        ld_end_row <= ld_next.rows - 7'd1;
        ld_store_bank <= ld_next.store_bank;
        ld_store_base <= ld_next.store_base;
        ld_last_word <= ld_next.last_word;
        ld_stream_start <= ld_next.stream_start;
        ld_word <= ld_next.first_word;
        ld_base <= ld_finish ? ld_next_base : ld_row;
        ld_base_slot <= ld_finish ? ld_next_base_slot : ld_slot;
        ld_row <= ld_finish ? ld_skip_row_after : ld_skip_row;
        ld_slot <= ld_finish ? ld_skip_slot_after : ld_skip_slot;
        ld_item_row <= ld_finish ? ld_next_base : ld_row;
        ld_item_slot <= ld_finish ? ld_next_base_slot : ld_slot;
        if (ld_next.stored_rows == 2'd0) begin
          ld_phase <= LOAD_STREAM_CONTEXT;
          ld_row_index <= '0;
        end else begin
          ld_phase <= ld_next.first_col ? LOAD_STORED_WORDS : LOAD_STORED_CONTEXT;
          ld_row_index <= '0;
        end
      end
    end
  end

  // REQUEST
  // Stored rows move the front only with the words of their last row, which land last
  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      ldq_valid <= 1'b0;
      ldq_bank <= '0;
      ldq_addr <= '0;
      ldq_slot <= '0;
      ldq_low <= '0;
      ldq_high <= '0;
      ldq_update <= 1'b0;
      ldq_row <= '0;
      ldq_front <= '0;
      ldq_rotate <= '0;
      ldq_cr <= 1'b0;
    end else begin
      if (ld_request_free)
        ldq_valid <= ld_issue;
      if (ld_issue) begin
        ldq_bank <= ld_context_item ? ld_context_bank : ld_store_bank;
        ldq_addr <= ld_context_item ? ld_context_base + 8'(ld_row_index) :
                                      ld_store_address + 8'(ld_word);
        ldq_slot <= ld_item_slot;
        ldq_low <= ld_low;
        ldq_high <= ld_high;
        ldq_update <= ld_stream_phase || (ld_phase == LOAD_STORED_WORDS && ld_last_stored);
        ldq_row <= ld_item_row;
        ldq_front <= ld_item_last ? COMPLETE : ld_high;
        ldq_rotate <= ld_context_item ? 2'd0 : ld_stream_start;
        ldq_cr <= !ld_context_item && ld_plane == 2'd2;
      end
    end
  end

  // ==========================================================================
  // LINE-BUFFER RETURNS
  // ==========================================================================

  logic                return1_valid;
  logic                return1_update;
  logic [ROW_BITS-1:0] return1_row;
  logic [1:0]          return1_slot;
  logic [6:0]          return1_low;
  logic [6:0]          return1_high;
  logic [6:0]          return1_front;
  logic [1:0]          return1_rotate;
  logic                return1_cr;

  logic                return_update;
  logic [ROW_BITS-1:0] return_row;
  logic [6:0]          return_front;
  logic [1:0]          return_rotate;
  logic                return_cr;
  logic                return_idle;

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      return1_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      return1_valid <= ld_granted;
      return_valid <= return1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ld_granted) begin
      return1_update <= ldq_update;
      return1_row <= ldq_row;
      return1_slot <= ldq_slot;
      return1_low <= ldq_low;
      return1_high <= ldq_high;
      return1_front <= ldq_front;
      return1_rotate <= ldq_rotate;
      return1_cr <= ldq_cr;
    end
    if (return1_valid) begin
      return_update <= return1_update;
      return_row <= return1_row;
      return_slot <= return1_slot;
      return_front <= return1_front;
      return_rotate <= return1_rotate;
      return_cr <= return1_cr;
      for (int p = 0; p < WINDOW; p++)
        return_mask[p] <= 7'(p) >= return1_low && 7'(p) <= return1_high;
    end
  end

  // Rows without reads move the front only when nothing is in flight, so it never runs ahead
  assign return_idle = !ldq_valid && !return1_valid && !return_valid;

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      ret_front_row <= '0;
      ret_front_high <= '0;
    end else if (return_valid && return_update) begin
      ret_front_row <= return_row;
      ret_front_high <= return_front;
    end else if (ld_skip && return_idle) begin
      ret_front_row <= ld_row;
      ret_front_high <= COMPLETE;
    end
  end

  // Word samples rotated so that position p takes sample p mod 25
  sample_t word [WORD_SAMPLES];
  sample_t word_shifted [WORD_SAMPLES];
  sample_t word_rotated [WORD_SAMPLES];

  always_comb begin
    for (int s = 0; s < WORD_SAMPLES; s++)
      word[s] = sao_lb_rdata[SAMPLE_BITS*s +: SAMPLE_BITS];
    for (int s = 0; s < WORD_SAMPLES; s++)
      case (return_rotate)
        2'd0: word_shifted[s] = word[s];
        2'd1: word_shifted[s] = word[(s + WORD_SAMPLES - 1) % WORD_SAMPLES];
        2'd2: word_shifted[s] = word[(s + WORD_SAMPLES - 2) % WORD_SAMPLES];
        default: word_shifted[s] = word[(s + WORD_SAMPLES - 3) % WORD_SAMPLES];
      endcase
    for (int s = 0; s < WORD_SAMPLES; s++)
      word_rotated[s] = return_cr ? word_shifted[(s + 12) % WORD_SAMPLES] : word_shifted[s];
  end

  // ==========================================================================
  // CONTEXT WRITER
  // ==========================================================================

  logic       cw_started;
  logic [1:0] cw_plane;
  logic       cw_start;
  logic [1:0] cw_start_plane;
  logic       cw_released;
  logic       cw_finish;
  /* verilator lint_off UNUSEDSIGNAL */   // each agent keeps only the fields it needs
  plane_t     cw_next;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                cw_write;
  logic [3:0]          cw_context_bank;
  logic [7:0]          cw_context_base;
  logic [1:0]          cw_stored;
  logic [6:0]          cw_end_row;        // rows of the plane less one
  logic                cw_first_col;
  logic [6:0]          cw_source;
  logic [6:0]          cw_row_index;
  logic [1:0]          cw_slot;
  logic [ROW_BITS-1:0] cw_last_stored;

  logic    cw_complete;
  logic    cw_request_free;
  logic    cw_issue;
  logic    cw_row_done;
  sample_t cw_sample [3];

  // Request register
  logic        cwq_valid;
  logic [3:0]  cwq_bank;
  logic [7:0]  cwq_addr;
  logic [29:0] cwq_data;
  logic        cw_granted;

  assign cw_next = geometry(set_pass, cw_start_plane, set_luma_bank, set_luma_base,
                            set_chroma_bank, set_chroma_base);

  ilf_sao_sequencer #(
    .CHAINED (1'b0)
  ) u_context_sequence (
    .clk         (clk),
    .rst_n_local (rst_n_local),
    .set_loaded  (set_loaded),
    .set_id      (set_id),
    .finish      (cw_finish),
    .started     (cw_started),
    .plane       (cw_plane),
    .start       (cw_start),
    .start_plane (cw_start_plane),
    .released    (cw_released)
  );

  // Stored rows of a plane complete together, with the last word of the last of them. A stream
  // row also waits for its own context word to come back, so the new word never overtakes the read.
  assign cw_complete = cw_row_index < 7'(cw_stored) ?
                       reached(ret_front_row, ret_front_high, cw_last_stored, '0, COMPLETE) :
                       reached(wr_front_row, wr_front_high, cw_row, '0, COMPLETE) &&
                       (cw_first_col || reached(ret_front_row, ret_front_high, cw_row, '0, COMPLETE));
  assign cw_request_free = !cwq_valid || cw_granted;
  assign cw_issue = cw_started && cw_write && cw_complete && cw_request_free;

  // Rows are passed only once complete, also in the last column, so the row stays near the others
  assign cw_row_done = cw_issue || (cw_started && !cw_write && cw_complete);
  assign cw_finish = cw_row_done && cw_row_index == cw_end_row;

  // The next pass takes the last two luma or three chroma deblocked columns
  assign cw_source = cw_plane == 2'd0 ? (cw_first_col ? 7'd60 : 7'd64) :
                                        (cw_first_col ? 7'd28 : 7'd32);

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      cw_sample[n] = '0;
      for (int s = 0; s < 3; s++)
        if (cw_slot == 2'(s))
          cw_sample[n] = window[s][cw_source + 7'(n)];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      cw_row <= '0;
      cw_slot <= '0;
      cw_row_index <= '0;
      cw_last_stored <= '0;
      cw_write <= 1'b0;
      cw_context_bank <= '0;
      cw_context_base <= '0;
      cw_stored <= '0;
      cw_end_row <= '1;
      cw_first_col <= 1'b0;
    end else begin
      if (cw_row_done) begin
        cw_row <= cw_row + ROW_BITS'(1);
        cw_slot <= cw_slot == 2'd2 ? 2'd0 : cw_slot + 2'd1;
        cw_row_index <= cw_row_index + 7'd1;
      end
      if (cw_start) begin
        cw_last_stored <= cw_row + ROW_BITS'(cw_next.stored_rows) - ROW_BITS'(1);
        cw_write <= !cw_next.last_col;
        cw_context_bank <= cw_next.context_bank;
        cw_context_base <= cw_next.context_base;
        cw_stored <= cw_next.stored_rows;
        cw_end_row <= cw_next.rows - 7'd1;
        cw_first_col <= cw_next.first_col;
        cw_row_index <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      cwq_valid <= 1'b0;
      cwq_bank <= '0;
      cwq_addr <= '0;
      cwq_data <= '0;
    end else begin
      if (cw_request_free)
        cwq_valid <= cw_issue;
      if (cw_issue) begin
        cwq_bank <= cw_context_bank;
        cwq_addr <= cw_context_base + 8'(cw_row_index);
        cwq_data <= {cw_sample[2], cw_sample[1], cw_sample[0]};
      end
    end
  end

  // ==========================================================================
  // LINE-BUFFER PORT
  // ==========================================================================

  // Context writes go first, so a later read of the same word never overtakes them
  assign sao_lb_req = rst_n_local && (cwq_valid || ldq_valid);
  assign sao_lb_we = cwq_valid;
  assign sao_lb_bank = cwq_valid ? cwq_bank : ldq_bank;
  assign sao_lb_addr = cwq_valid ? cwq_addr : ldq_addr;
  assign sao_lb_wdata = {(WORD_BITS - 30)'(0), cwq_data};
  assign cw_granted = sao_lb_gnt && cwq_valid;
  assign ld_granted = sao_lb_gnt && !cwq_valid && ldq_valid;

  // ==========================================================================
  // WINDOW
  // ==========================================================================

  sample_t           write_data [WINDOW];
  logic [WINDOW-1:0] slot_mask [3];
  logic [2:0]        slot_write;
  logic [2:0]        slot_clk;
  sample_t           lane_rotated [LANES];
  sample_t           beat_lane [LANES];

  always_comb
    for (int j = 0; j < LANES; j++)
      beat_lane[j] = head.data[SAMPLE_BITS*j +: SAMPLE_BITS];

  always_comb begin
    for (int j = 0; j < LANES; j++)
      case (wr_stream_start)
        2'd1: lane_rotated[j] = beat_lane[(j + 4 * LANES - 1) % LANES];
        2'd2: lane_rotated[j] = beat_lane[(j + 4 * LANES - 2) % LANES];
        default: lane_rotated[j] = beat_lane[(j + 4 * LANES - 3) % LANES];
      endcase
    for (int p = 0; p < WINDOW; p++)
      write_data[p] = wr_write && stream_mask[p] ? lane_rotated[p % LANES] : word_rotated[p % WORD_SAMPLES];
    for (int s = 0; s < 3; s++) begin
      slot_mask[s] = ((wr_write && wr_slot == 2'(s)) ? stream_mask : '0) |
                     ((return_valid && return_slot == 2'(s)) ? return_mask : '0);
      slot_write[s] = (wr_write && wr_slot == 2'(s)) || (return_valid && return_slot == 2'(s));
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_slot
    ilf_clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (slot_write[s] || !rst_n_local),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );

    sample_t row [WINDOW];

    always_ff @(posedge slot_clk[s])
      for (int p = 0; p < WINDOW; p++)
        if (slot_mask[s][p])
          row[p] <= write_data[p];

    for (genvar p = 0; p < WINDOW; p++) begin : g_position
      assign window[s][p] = row[p];
    end
  end

  // ==========================================================================
  // READER
  // ==========================================================================

  logic       rd_started;
  logic [1:0] rd_plane;
  logic       rd_start;
  logic [1:0] rd_start_plane;
  logic       rd_released;
  logic       rd_finish;
  plane_t     rd_next;
  /* verilator lint_off UNUSEDSIGNAL */   // each agent keeps only the fields it needs
  plane_t     rd_geo;
  /* verilator lint_on UNUSEDSIGNAL */
  sao_par_t rd_par;
  logic     rd_bit_depth_10;

  logic [6:0]           rd_row_index;
  logic [ROW_BITS-1:0]  rd_last_stored;
  logic [1:0]           rd_slot;
  logic [ROW_BITS-1:0]  rd_base;
  logic [1:0]           rd_base_slot;
  logic [5:0]           rd_beat;
  logic [5:0]           rd_end_beat;      // output beats of a row less one
  logic [ROW_BEATS-1:0] rd_onehot;
  logic [11:0]          rd_x;
  logic [11:0]          rd_y;
  logic                 rd_up;
  logic                 rd_down;

  logic                rd_ready;
  logic                rd_issue;
  logic                rd_row_end;
  logic                rd_row_step;
  logic [6:0]          rd_need;
  logic                rd_first_beat;
  logic                row_room;
  logic                advance;
  logic [ROW_BITS-1:0] rd_base_next;
  logic [1:0]          rd_base_slot_next;
  logic [ROW_BITS-1:0] rd_start_last_stored;
  logic [ROW_BITS-1:0] rd_start_row;
  logic [1:0]          rd_start_slot;
  logic [6:0]          rd_next_index;

  assign rd_next = geometry(set_pass, rd_start_plane, set_luma_bank, set_luma_base,
                            set_chroma_bank, set_chroma_base);

  ilf_sao_sequencer u_reader_sequence (
    .clk         (clk),
    .rst_n_local (rst_n_local),
    .set_loaded  (set_loaded),
    .set_id      (set_id),
    .finish      (rd_finish),
    .started     (rd_started),
    .plane       (rd_plane),
    .start       (rd_start),
    .start_plane (rd_start_plane),
    .released    (rd_released)
  );

  // ROWS IN THE WINDOW
  logic [2:0] role_stored;
  logic [2:0] role_ready;

  assign rd_first_beat = rd_beat == '0;

  always_comb begin
    role_stored[0] = rd_row_index <= 7'(rd_geo.stored_rows);
    role_stored[1] = rd_row_index < 7'(rd_geo.stored_rows);
    role_stored[2] = rd_row_index + 7'd1 < 7'(rd_geo.stored_rows);
    for (int r = 0; r < 3; r++)
      role_ready[r] = role_stored[r] ?
                      reached(ret_front_row, ret_front_high, rd_last_stored, '0, rd_need) :
                      reached(wr_front_row, wr_front_high, rd_row, ROW_BITS'(r - 1), rd_need) &&
                      (!rd_first_beat || rd_geo.first_col ||
                       reached(ret_front_row, ret_front_high, rd_row, ROW_BITS'(r - 1), COMPLETE));
  end

  assign rd_ready = (!rd_up || role_ready[0]) && role_ready[1] && (!rd_down || role_ready[2]);
  assign rd_issue = rd_started && rd_ready && advance && (!rd_first_beat || row_room);
  assign rd_row_end = rd_beat == rd_end_beat;
  assign rd_finish = rd_issue && rd_row_end && rd_last;
  assign rd_row_step = rd_issue && rd_row_end && !rd_last;

  // The next plane starts right after the last window row of this one
  assign rd_base_next = rd_row + (rd_flush ? ROW_BITS'(1) : ROW_BITS'(2));
  assign rd_base_slot_next = 2'((3'(rd_slot) + (rd_flush ? 3'd1 : 3'd2)) % 3'd3);

  // The rows of the next plane are summed from both bases, and the finish only picks one
  assign rd_start_last_stored = rd_finish ? rd_base_next + ROW_BITS'(rd_next.stored_rows) - ROW_BITS'(1) :
                                            rd_base + ROW_BITS'(rd_next.stored_rows) - ROW_BITS'(1);
  assign rd_start_row = rd_finish ? rd_base_next + ROW_BITS'(rd_next.out_first_row) :
                                    rd_base + ROW_BITS'(rd_next.out_first_row);
  assign rd_start_slot = rd_finish ? 2'((3'(rd_base_slot_next) + 3'(rd_next.out_first_row)) % 3'd3) :
                                     2'((3'(rd_base_slot) + 3'(rd_next.out_first_row)) % 3'd3);
  assign rd_next_index = rd_row_index + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      rd_row <= ROW_BITS'(1);
      rd_slot <= 2'd1;
      rd_base <= '0;
      rd_base_slot <= '0;
      rd_row_index <= '0;
      rd_last_stored <= '0;
      rd_beat <= '0;
      rd_end_beat <= '1;
      rd_onehot <= ROW_BEATS'(1);
      rd_low <= '0;
      rd_need <= 7'(LANES + 1);
      rd_x <= '0;
      rd_y <= '0;
      rd_last <= 1'b0;
      rd_flush <= 1'b0;
      rd_up <= 1'b0;
      rd_down <= 1'b0;
      rd_geo <= '0;
      rd_par <= '0;
      rd_bit_depth_10 <= 1'b0;
    end else begin
      if (rd_issue) begin
        rd_beat <= rd_row_end ? '0 : rd_beat + 6'd1;
        rd_onehot <= rd_row_end ? ROW_BEATS'(1) : rd_onehot << 1;
        rd_low <= rd_row_end ? '0 : rd_low + 7'(LANES);
        rd_need <= rd_row_end ? 7'(LANES + 1) : rd_need + 7'(LANES);
        rd_x <= rd_row_end ? rd_geo.out_x : rd_x + 12'(LANES);
      end

      if (rd_row_step) begin
        rd_row <= rd_row + ROW_BITS'(1);
        rd_slot <= rd_slot == 2'd2 ? 2'd0 : rd_slot + 2'd1;
        rd_row_index <= rd_next_index;
        rd_y <= rd_y + 12'd1;
        rd_last <= rd_next_index == rd_geo.out_last_row;
        rd_flush <= rd_next_index == rd_geo.out_last_row && rd_geo.last_row;
        rd_up <= 1'b1;
        rd_down <= !(rd_next_index == rd_geo.out_last_row && rd_geo.last_row);
      end

      // Between passes the reader holds no row, so everything up to the next plane is free
      if (rd_finish) begin
        rd_base <= rd_base_next;
        rd_base_slot <= rd_base_slot_next;
        rd_row <= rd_base_next + ROW_BITS'(1);
        rd_slot <= 2'((3'(rd_base_slot_next) + 3'd1) % 3'd3);
        rd_last <= 1'b0;
        rd_flush <= 1'b0;
      end

      if (rd_start) begin
        rd_geo <= rd_next;
        rd_end_beat <= rd_next.out_beats - 6'd1;
        rd_par <= rd_start_plane == 2'd0 ? set_sao[0] : rd_start_plane == 2'd1 ? set_sao[1] : set_sao[2];
        rd_bit_depth_10 <= set_pass.pic.bit_depth_10;
        rd_base <= rd_finish ? rd_base_next : rd_base;
        rd_base_slot <= rd_finish ? rd_base_slot_next : rd_base_slot;
        rd_last_stored <= rd_start_last_stored;
        rd_row <= rd_start_row;
        rd_slot <= rd_start_slot;
        rd_row_index <= 7'(rd_next.out_first_row);
        rd_beat <= '0;
        rd_onehot <= ROW_BEATS'(1);
        rd_low <= '0;
        rd_need <= 7'(LANES + 1);
        rd_x <= rd_next.out_x;
        rd_y <= rd_next.top_y + 12'(rd_next.out_first_row);
        rd_last <= 7'(rd_next.out_first_row) == rd_next.out_last_row;
        rd_flush <= 7'(rd_next.out_first_row) == rd_next.out_last_row && rd_next.last_row;
        rd_up <= rd_next.out_first_row;
        rd_down <= !(7'(rd_next.out_first_row) == rd_next.out_last_row && rd_next.last_row);
      end
    end
  end

  // NEIGHBOURHOOD OF THE BEAT
  // Each beat reads LANES new columns of the three rows; the two columns left of them are kept
  sample_t    column_new [3][LANES];
  sample_t    role_new [3][LANES];
  sample_t    role_start [3][2];
  sample_t    carry [3][2];
  sample_t    around [3][LANES+2];
  logic [1:0] role_slot [3];

  always_comb begin
    role_slot[0] = rd_slot == 2'd0 ? 2'd2 : rd_slot - 2'd1;
    role_slot[1] = rd_slot;
    role_slot[2] = rd_slot == 2'd2 ? 2'd0 : rd_slot + 2'd1;

    for (int s = 0; s < 3; s++)
      for (int m = 0; m < LANES; m++) begin
        column_new[s][m] = '0;
        for (int k = 0; k < ROW_BEATS; k++)
          if (LANES * k + 2 + m < WINDOW)
            column_new[s][m] = column_new[s][m] | (window[s][LANES*k+2+m] & {SAMPLE_BITS{rd_onehot[k]}});
      end

    for (int r = 0; r < 3; r++) begin
      for (int m = 0; m < LANES; m++) begin
        role_new[r][m] = '0;
        for (int s = 0; s < 3; s++)
          if (role_slot[r] == 2'(s))
            role_new[r][m] = column_new[s][m];
      end
      for (int n = 0; n < 2; n++) begin
        role_start[r][n] = '0;
        for (int s = 0; s < 3; s++)
          if (role_slot[r] == 2'(s))
            role_start[r][n] = window[s][n];
      end
      for (int n = 0; n < 2; n++)
        around[r][n] = rd_first_beat ? role_start[r][n] : carry[r][n];
      for (int m = 0; m < LANES; m++)
        around[r][m+2] = role_new[r][m];
    end
  end

  // OPERANDS OF THE LANES
  sample_t lane_first [LANES];
  sample_t lane_centre [LANES];
  sample_t lane_second [LANES];
  logic    lane_edge_ok [LANES];

  sample_t operand_first [LANES];
  sample_t operand_centre [LANES];
  sample_t operand_second [LANES];
  logic    operand_edge_ok [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic left_ok;
      logic right_ok;
      left_ok = !(rd_geo.first_col && rd_first_beat && i == 0);
      right_ok = !(rd_geo.last_col && rd_row_end && i == LANES - 1);
      lane_centre[i] = around[1][i+1];
      case (rd_par.eo_class)
        2'd0: begin
          lane_first[i] = around[1][i];
          lane_second[i] = around[1][i+2];
          lane_edge_ok[i] = left_ok && right_ok;
        end
        2'd1: begin
          lane_first[i] = around[0][i+1];
          lane_second[i] = around[2][i+1];
          lane_edge_ok[i] = rd_up && rd_down;
        end
        2'd2: begin
          lane_first[i] = around[0][i];
          lane_second[i] = around[2][i+2];
          lane_edge_ok[i] = rd_up && rd_down && left_ok && right_ok;
        end
        default: begin
          lane_first[i] = around[0][i+2];
          lane_second[i] = around[2][i];
          lane_edge_ok[i] = rd_up && rd_down && left_ok && right_ok;
        end
      endcase
    end
  end

  logic operand_clk;

  ilf_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (rd_issue || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int r = 0; r < 3; r++)
      for (int n = 0; n < 2; n++)
        carry[r][n] <= around[r][LANES+n];
    for (int i = 0; i < LANES; i++) begin
      operand_first[i] <= lane_first[i];
      operand_centre[i] <= lane_centre[i];
      operand_second[i] <= lane_second[i];
      operand_edge_ok[i] <= lane_edge_ok[i];
    end
  end

  // SEGMENT PARAMETERS
  // Taken at the start of each row with SAO on, a cycle before the lanes use them, and held
  // otherwise
  logic            segment_on;
  logic            segment_band;
  logic [4:0]      segment_bands [4];
  logic [3:0][7:0] segment_offset;
  logic            segment_bit_depth_10;
  logic            segment_clk;

  assign segment_on = rd_par.kind == 2'd1 || rd_par.kind == 2'd2;

  ilf_clock_gate u_gate_segment (
    .clk         (clk),
    .enable      ((rd_issue && rd_first_beat && segment_on) || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    segment_band <= rd_par.kind == 2'd1;
    segment_bands[0] <= rd_par.band_pos;
    segment_bands[1] <= rd_par.band_pos + 5'd1;
    segment_bands[2] <= rd_par.band_pos2;
    segment_bands[3] <= rd_par.band_pos2 + 5'd1;
    segment_offset <= rd_par.offset;
    segment_bit_depth_10 <= rd_bit_depth_10;
  end

  // ==========================================================================
  // LANES AND OUTPUT STAGE
  // ==========================================================================

  logic    operand_valid;
  logic    operand_row_end;
  logic    lane_valid;
  logic    lane_row_end;
  logic    out_valid;
  logic    out_row_end;
  sample_t bypass [LANES];
  sample_t out_sample [LANES];
  logic    lane_active [LANES];
  sample_t lane_result [LANES];
  logic    beat_room;
  logic    output_busy;
  logic    output_valid;
  logic    stage_clk;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    ilf_sao_lane u_lane (
      .clk          (clk),
      .rst_n_local  (rst_n_local),
      .scan_en      (scan_en),
      .advance      (advance),
      .enable_next  (rd_issue && segment_on),
      .first        (operand_first[i]),
      .centre       (operand_centre[i]),
      .second       (operand_second[i]),
      .edge_ok      (operand_edge_ok[i]),
      .band_offset  (segment_band),
      .band         (segment_bands),
      .offset       (segment_offset),
      .bit_depth_10 (segment_bit_depth_10),
      .active       (lane_active[i]),
      .result       (lane_result[i])
    );
  end

  // The pipeline stops only when the output FIFO is full
  assign advance = !(out_valid && !beat_room);

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      operand_valid <= 1'b0;
      operand_row_end <= 1'b0;
      lane_valid <= 1'b0;
      lane_row_end <= 1'b0;
      out_valid <= 1'b0;
      out_row_end <= 1'b0;
    end else if (advance) begin
      operand_valid <= rd_issue;
      operand_row_end <= rd_issue && rd_row_end;
      lane_valid <= operand_valid;
      lane_row_end <= operand_row_end;
      out_valid <= lane_valid;
      out_row_end <= lane_row_end;
    end
  end

  ilf_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      ((advance && (operand_valid || lane_valid)) || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // A lane with SAO off passes the deblocked sample
  always_ff @(posedge stage_clk)
    for (int i = 0; i < LANES; i++) begin
      bypass[i] <= operand_centre[i];
      out_sample[i] <= lane_active[i] ? lane_result[i] : bypass[i];
    end

  logic [LANES*10-1:0] out_data;

  always_comb
    for (int i = 0; i < LANES; i++)
      out_data[SAMPLE_BITS*i +: SAMPLE_BITS] = out_sample[i];

  ilf_sao_output #(
    .LANES (LANES),
    .DEPTH (FIFO_DEPTH)
  ) u_output (
    .clk               (clk),
    .rst_n_local       (rst_n_local),
    .scan_en           (scan_en),
    .row_push          (rd_issue && rd_first_beat),
    .row_plane         (rd_plane),
    .row_x             (rd_x),
    .row_y             (rd_y),
    .row_beats         (rd_geo.out_beats),
    .row_first_of_pass (rd_plane == 2'd0 && rd_row_index == 7'(rd_geo.out_first_row)),
    .row_last_of_pass  (rd_plane == 2'd2 && rd_last),
    .row_room          (row_room),
    .beat_push         (out_valid && beat_room),
    .beat_row_end      (out_row_end),
    .beat_data         (out_data),
    .beat_room         (beat_room),
    .out_valid         (output_valid),
    .out_ready         (sao_out_ready && rst_n_local),
    .out_tag           (sao_out_tag),
    .out_data          (sao_out_data),
    .busy              (output_busy)
  );

  assign sao_out_valid = rst_n_local && output_valid;

  // SAO rows are whole multiples of four samples
  assign sao_out_lane_valid = '1;

  // ==========================================================================
  // STATUS
  // ==========================================================================

  assign all_released = wr_released && ld_released && cw_released && rd_released;

  assign busy = wr_started || ld_started || cw_started || rd_started || active;

  // An agent that has started a plane and waits for rows needs no clock
  assign active = skid_count != '0 || ldq_valid || cwq_valid || return1_valid || return_valid ||
                  operand_valid || lane_valid || out_valid || output_busy;

  // ==========================================================================
  // ASSERTIONS
  // ==========================================================================

  a_return_in_time : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
    sao_lb_rvalid == return_valid);

  a_full_beats : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
    dbk_out_valid && dbk_out_ready && !dbk_out_tag.row_end |-> &dbk_out_lane_valid);

  a_stream_plane : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
    wr_accept |-> head.tag.plane == wr_plane);

  a_stream_row_start : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
    wr_accept |-> head.tag.row_start == (wr_beat == '0));

  a_stream_row_end : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
    wr_accept |-> head.tag.row_end == wr_last_beat);

  a_no_slot_clash : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
    !(wr_write && return_valid && (stream_mask & return_mask) != '0));

endmodule
