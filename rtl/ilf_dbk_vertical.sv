// Vertical edges of the deblocking unit, filtered on each input row as it arrives.
module ilf_dbk_vertical
  import ilf_pkg::*;
#(
  parameter int LANES = 2,
  parameter int COLUMNS = 68,
  localparam int BLOCKS = COLUMNS / LANES,
  localparam int BLOCK_BITS = $clog2(BLOCKS + 1)
) (
  input  logic                          clk,
  input  logic                          rst_n_local,
  input  logic                          scan_en,

  // SAMPLES FROM THE UNPACKER
  input  logic                          in_valid,
  output logic                          in_ready,
  input  logic [39:0]                   in_data,

  // PASS SET, READ WITHOUT TAKING IT
  input  logic                          pass_valid,
  input  logic                          pass_seq,
  input  pass_t                         pass_info,
  // Only the QPs and the vertical edge flags of the records are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  ctu_par_t                      par_own,
  input  ctu_par_t                      par_left,
  input  ctu_edge_t                     edge_own,
  /* verilator lint_on UNUSEDSIGNAL */

  // PROGRESS SEEN BY THE OTHER PARTS
  output logic                          running,
  output logic                          seq,          // pass_seq of the pass in work
  output logic [1:0]                    plane,
  output pass_t                         pass,
  input  logic                          rows_claimed, // stored rows of this plane claimed

  // WINDOW
  input  logic [7:0][1:0]               held,
  input  logic [7:0]                    releasing,
  input  logic [7:0]                    complete,
  input  logic [BLOCK_BITS-1:0]         release_block,
  input  logic [7:0]                    writeback_pending,
  output logic                          claim,
  output logic [2:0]                    claim_slot,
  output logic                          write,
  output logic [2:0]                    write_slot,
  output logic [BLOCKS-1:0]             write_blocks,
  output sample_t [7:0]                 write_bus,
  output logic [BLOCK_BITS-1:0]         write_progress,
  output logic                          write_done,

  // COLUMN CONTEXT WORDS
  output logic                          context_read,
  output logic [3:0]                    context_read_bank,
  output logic [7:0]                    context_read_addr,
  input  logic                          context_read_gnt,
  input  logic                          context_rvalid,
  input  logic [39:0]                   context_rdata,
  output logic                          context_write,
  output logic [3:0]                    context_write_bank,
  output logic [7:0]                    context_write_addr,
  output logic [39:0]                   context_wdata,
  input  logic                          context_write_gnt
);

  localparam int FILTER_LATENCY = 2;

  typedef logic signed [8:0] column_t;

  // ==========================================================================
  // INPUT QUEUE
  // ==========================================================================

  logic [39:0] queue [2];
  logic [1:0]  queue_count;
  logic        queue_valid;
  logic        queue_write;
  logic        queue_head;
  logic        queue_tail;
  logic        pop;
  logic [39:0] head;

  assign in_ready = rst_n_local && queue_count != 2'd2;
  assign queue_write = in_valid && in_ready;
  assign head = queue[queue_head];

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      queue_count <= '0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(queue_write) - 2'(pop);
      if (queue_write)
        queue_tail <= !queue_tail;
      if (pop)
        queue_head <= !queue_head;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_write)
      queue[queue_tail] <= in_data;
  end

  assign queue_valid = queue_count != 2'd0;

  // ==========================================================================
  // PASS COPY
  // ==========================================================================

  logic [63:0][1:0] edge_v;
  logic [3:0][6:0]  qp_own;               // by plane, entry 3 unused
  logic [3:0][6:0]  qp_left;
  logic             start;
  logic             pass_end;
  logic             copy_clk;

  assign start = rst_n_local && !running && pass_valid && pass_seq != seq;

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      running <= 1'b0;
      seq <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      seq <= pass_seq;
    end else if (pass_end) begin
      running <= 1'b0;
    end
  end

  ilf_clock_gate u_gate_copy (
    .clk         (clk),
    .enable      (start || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    pass <= pass_info;
    edge_v <= edge_own.edge_v;
    qp_own <= {7'd0, par_own.qp_cr, par_own.qp_cb, par_own.qp_y};
    qp_left <= {7'd0, par_left.qp_cr, par_left.qp_cb, par_left.qp_y};
  end

  // ==========================================================================
  // PLANE GEOMETRY
  // ==========================================================================

  logic       chroma;
  logic [6:0] plane_height;
  logic [3:0] last_beat;                  // beats in a row, minus one
  logic [3:0] offset;                     // column of x0 - 4 below the region start
  logic [1:0] carry_count;

  assign chroma = plane != 2'd0;
  assign plane_height = chroma ? {1'b0, pass.ch[6:1]} : pass.ch;
  assign last_beat = 4'((chroma ? {1'b0, pass.cw[6:3]} : pass.cw[6:2]) - 5'd1);
  assign offset = pass.first_col ? 4'd4 : (chroma ? 4'd2 : 4'd1);
  assign carry_count = 2'((LANES - 32'(offset) % LANES) % LANES);

  // ==========================================================================
  // THRESHOLDS OF THE PLANE
  // ==========================================================================

  logic       threshold_load;
  logic [1:0] threshold_wait;
  logic       threshold_ready;
  logic [8:0] alpha_left;
  logic [6:0] beta_left;
  logic [8:0] alpha_own;
  logic [6:0] beta_own;
  logic       plane_end;

  assign threshold_ready = threshold_wait == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      threshold_load <= 1'b0;
      threshold_wait <= '0;
    end else begin
      threshold_load <= start || (plane_end && !pass_end);
      if (start || (plane_end && !pass_end))
        threshold_wait <= 2'd3;
      else if (threshold_wait != 2'd0)
        threshold_wait <= threshold_wait - 2'd1;
    end
  end

  ilf_dbk_threshold u_threshold_left (
    .clk          (clk),
    .rst_n_local  (rst_n_local),
    .scan_en      (scan_en),
    .load         (threshold_load),
    .qp_p         (qp_left[plane]),
    .qp_q         (qp_own[plane]),
    .alpha_offset (pass.pic.alpha_offset),
    .beta_offset  (pass.pic.beta_offset),
    .bit_depth_10 (pass.pic.bit_depth_10),
    .alpha        (alpha_left),
    .beta         (beta_left)
  );

  ilf_dbk_threshold u_threshold_own (
    .clk          (clk),
    .rst_n_local  (rst_n_local),
    .scan_en      (scan_en),
    .load         (threshold_load),
    .qp_p         (qp_own[plane]),
    .qp_q         (qp_own[plane]),
    .alpha_offset (pass.pic.alpha_offset),
    .beta_offset  (pass.pic.beta_offset),
    .bit_depth_10 (pass.pic.bit_depth_10),
    .alpha        (alpha_own),
    .beta         (beta_own)
  );

  // ==========================================================================
  // CONTEXT PREFETCH
  // ==========================================================================

  // The word of the next row is fetched while the current row streams in. The
  // addresses do not depend on the CTU, so the first row of the next pass is
  // fetched before its set is known and simply unused in a first column.
  logic [1:0]  fetch_plane;
  logic [5:0]  fetch_row;
  logic        fetch_issue;
  logic        fetch_primed;              // first word asked for after reset
  logic        fetch_wait;
  logic        context_valid;
  sample_t [3:0] context_samples;
  logic        context_used;
  logic [5:0]  fetch_index;

  assign fetch_index = {fetch_plane == 2'd2, fetch_row[4:0]};
  assign context_read = fetch_issue;
  assign context_read_bank = fetch_plane == 2'd0 ? 4'd4 : 4'(LUMA_BANKS) + 4'(fetch_index[5:4]);
  assign context_read_addr = fetch_plane == 2'd0 ? 8'd180 + 8'(fetch_row) : 8'd240 + 8'(fetch_index[3:0]);

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      fetch_plane <= '0;
      fetch_row <= '0;
      fetch_issue <= 1'b0;
      fetch_wait <= 1'b0;
      context_valid <= 1'b0;
      fetch_primed <= 1'b0;
    end else begin
      fetch_primed <= 1'b1;
      if (!fetch_primed)
        fetch_issue <= 1'b1;
      if (fetch_issue && context_read_gnt) begin
        fetch_issue <= 1'b0;
        fetch_wait <= 1'b1;
      end
      if (context_rvalid && fetch_wait) begin
        fetch_wait <= 1'b0;
        context_valid <= 1'b1;
      end
      if (context_used) begin
        context_valid <= 1'b0;
        fetch_issue <= 1'b1;
        if (32'(fetch_row) + 1 < 32'(plane_height)) begin
          fetch_row <= fetch_row + 6'd1;
        end else begin
          fetch_row <= '0;
          fetch_plane <= fetch_plane == 2'd2 ? 2'd0 : fetch_plane + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (context_rvalid && fetch_wait)
      context_samples <= context_rdata;
  end

  // ==========================================================================
  // ROW WALK
  // ==========================================================================

  logic [5:0] row;
  logic [3:0] beat;
  logic       flush;                      // carry left after a final group
  logic       even;
  logic       final_beat;
  logic       row_first_beat;
  logic [2:0] slot;
  logic [2:0] group;

  assign even = !beat[0];
  assign final_beat = beat == last_beat;
  assign row_first_beat = beat == 4'd0 && !flush;
  assign slot = row[2:0];
  assign group = beat[3:1];

  // Event of the head beat
  logic       event_group;
  logic       event_tail;
  logic       event_half;
  logic       event_write;
  logic [3:0] chunk_columns;
  column_t    chunk_start;
  column_t    chunk_end;
  logic [BLOCK_BITS-1:0] first_block;
  logic [BLOCK_BITS-1:0] last_block;

  assign event_group = !flush && even;
  assign event_tail = !flush && !even && final_beat;
  assign event_half = !flush && !even && !final_beat;
  assign event_write = !event_half;

  always_comb begin
    if (flush) begin
      chunk_start = column_t'({group, 3'b0}) + column_t'(8) - column_t'(offset) - column_t'(carry_count);
      chunk_columns = 4'(carry_count);
    end else if (even) begin
      chunk_start = column_t'({group, 3'b0}) - column_t'(offset) - column_t'(carry_count);
      chunk_columns = 4'd8;
    end else begin
      chunk_start = column_t'({group, 3'b0}) + column_t'(8) - column_t'(offset) - column_t'(carry_count);
      chunk_columns = 4'(carry_count) + 4'd4;
    end
    chunk_end = chunk_start + column_t'(chunk_columns) - column_t'(1);
    first_block = chunk_start < 0 ? '0 : BLOCK_BITS'(chunk_start / LANES);
    last_block = BLOCK_BITS'(chunk_end / LANES);
  end

  // Acceptance
  logic exclusive;
  logic permitted;
  logic claim_ok;
  logic order_ok;
  logic context_ok;
  logic write_port_ok;
  logic take_event;
  logic row_end;

  assign claim_ok = held[slot] == 2'd0 || (held[slot] == 2'd1 && releasing[slot] && complete[slot]);
  assign order_ok = pass.first_row || row < 6'd5 || rows_claimed;
  assign context_ok = context_valid;
  assign exclusive = row_first_beat ? held[slot] == 2'd0 : held[slot] == 2'd1;
  assign permitted = (exclusive || (releasing[slot] && last_block < release_block)) && !writeback_pending[slot];
  assign write_port_ok = pass.last_col || !context_write;

  assign take_event = running && threshold_ready && (flush || queue_valid) &&
                      (!row_first_beat || (claim_ok && order_ok && context_ok)) &&
                      (!event_write || permitted) &&
                      (!event_tail || write_port_ok);
  assign pop = take_event && !flush;
  assign context_used = take_event && row_first_beat;
  assign claim = take_event && row_first_beat;
  assign claim_slot = slot;

  assign row_end = take_event && (flush || (final_beat && (!even || carry_count == 2'd0)));
  assign plane_end = row_end && 32'(row) + 1 == 32'(plane_height);
  assign pass_end = plane_end && plane == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      plane <= '0;
      row <= '0;
      beat <= '0;
      flush <= 1'b0;
    end else if (start) begin
      plane <= '0;
      row <= '0;
      beat <= '0;
      flush <= 1'b0;
    end else if (take_event) begin
      flush <= !flush && even && final_beat && carry_count != 2'd0;
      if (row_end) begin
        beat <= '0;
        if (plane_end) begin
          row <= '0;
          plane <= plane + 2'd1;
        end else begin
          row <= row + 6'd1;
        end
      end else if (!flush) begin
        beat <= beat + 4'd1;
      end
    end
  end

  // ==========================================================================
  // GROUP ASSEMBLY
  // ==========================================================================

  sample_t [3:0] half;
  sample_t [3:0] beat_samples;
  sample_t [3:0] first_half;
  sample_t [7:0] lanes;

  assign beat_samples = head;

  always_ff @(posedge clk) begin
    if (take_event && event_half)
      half <= beat_samples;
  end

  always_comb begin
    if (group != 3'd0)
      first_half = half;
    else if (chroma)
      first_half = {context_samples[2:0], context_samples[3]};
    else
      first_half = context_samples;

    if (even)
      lanes = {beat_samples, first_half};
    else
      lanes = {beat_samples, beat_samples};
  end

  // Edge of this group
  logic [2:0] flag_row;
  logic [2:0] flag_column;
  logic [1:0] flag;
  logic       edge_on;

  assign flag_row = chroma ? row[4:2] : row[5:3];
  assign flag_column = chroma ? {group[1:0], 1'b0} : group;
  assign flag = edge_v[{flag_row, flag_column}];
  assign edge_on = event_group && pass.pic.dbk_en && !(pass.first_col && group == 3'd0) &&
                   (chroma ? flag == 2'd2 : flag != 2'd0);

  // ==========================================================================
  // FILTER AND SIDE PIPELINE
  // ==========================================================================

  typedef struct packed {
    logic                  group;
    logic [2:0]            slot;
    logic [1:0]            kind;          // offset case: 0 for 1, 1 for 2, 2 for 4
    logic [BLOCK_BITS-1:0] first_block;
    logic [BLOCK_BITS-1:0] last_block;
    logic                  done;
    sample_t               outer_p;
    sample_t               outer_q;
  } side_t;

  // The group is registered ahead of the filter, away from the queue read
  logic          group_valid;
  sample_t [2:0] group_p;
  sample_t [2:0] group_q;
  logic          group_active;
  logic          group_chroma;
  logic [8:0]    group_alpha;
  logic [6:0]    group_beta;
  side_t         group_side;
  logic          group_clk;

  always_ff @(posedge clk) begin
    if (!rst_n_local)
      group_valid <= 1'b0;
    else
      group_valid <= take_event && event_write;
  end

  ilf_clock_gate u_gate_group (
    .clk         (clk),
    .enable      ((take_event && event_write) || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_p <= {lanes[1], lanes[2], lanes[3]};
    group_q <= {lanes[6], lanes[5], lanes[4]};
    group_active <= edge_on;
    group_chroma <= chroma;
    group_alpha <= group == 3'd0 ? alpha_left : alpha_own;
    group_beta <= group == 3'd0 ? beta_left : beta_own;
    group_side <= '{
      group:       event_group,
      slot:        slot,
      kind:        offset == 4'd1 ? 2'd0 : (offset == 4'd2 ? 2'd1 : 2'd2),
      first_block: first_block,
      last_block:  last_block,
      done:        row_end,
      outer_p:     lanes[0],
      outer_q:     lanes[7]
    };
  end

  sample_t [2:0] filter_p;
  sample_t [2:0] filter_q;
  logic          filter_valid;

  ilf_dbk_filter u_filter (
    .clk         (clk),
    .rst_n_local (rst_n_local),
    .scan_en     (scan_en),
    .enable      (1'b1),
    .in_valid    (group_valid),
    .in_active   (group_active),
    .in_chroma   (group_chroma),
    .in_alpha    (group_alpha),
    .in_beta     (group_beta),
    .in_p        (group_p),
    .in_q        (group_q),
    .out_valid   (filter_valid),
    .out_p       (filter_p),
    .out_q       (filter_q)
  );

  side_t side [FILTER_LATENCY];
  logic [FILTER_LATENCY-1:0] side_valid;
  logic  side_clk;

  always_ff @(posedge clk) begin
    if (!rst_n_local)
      side_valid <= '0;
    else
      side_valid <= {side_valid[FILTER_LATENCY-2:0], group_valid};
  end

  ilf_clock_gate u_gate_side (
    .clk         (clk),
    .enable      (group_valid || |side_valid || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  always_ff @(posedge side_clk) begin
    side[0] <= group_side;
    for (int i = 1; i < FILTER_LATENCY; i++)
      side[i] <= side[i - 1];
  end

  // ==========================================================================
  // CHUNK TO THE WINDOW
  // ==========================================================================

  // The region of a plane starts 1, 2 or 4 columns right of the first group,
  // so each case has its own fixed carry and lane rotation onto the bus.
  side_t         last;
  sample_t [7:0] fresh;
  sample_t [2:0] carry;
  sample_t [3:0][7:0] chunk;
  sample_t [3:0][7:0] bus;
  sample_t [3:0][2:0] carry_next;

  assign last = side[FILTER_LATENCY - 1];
  assign fresh = {last.outer_q, filter_q, filter_p[0], filter_p[1], filter_p[2], last.outer_p};

  for (genvar k = 0; k < 4; k++) begin : g_case
    localparam int STEP = k == 0 ? 1 : (k == 1 ? 2 : 4);
    localparam int PENDING = (LANES - STEP % LANES) % LANES;
    localparam int TURN = (64 - STEP - PENDING) % 8;

    always_comb begin
      for (int i = 0; i < 8; i++)
        chunk[k][i] = i < PENDING ? carry[i % 3] : fresh[(i + 8 - PENDING) % 8];
      for (int j = 0; j < 8; j++)
        bus[k][j] = chunk[k][(j + 8 - TURN) % 8];
      for (int i = 0; i < 3; i++)
        carry_next[k][i] = fresh[(8 - PENDING + i) % 8];
    end
  end

  always_ff @(posedge clk) begin
    if (filter_valid && last.group)
      carry <= carry_next[last.kind];
  end

  assign write = filter_valid;
  assign write_slot = last.slot;
  assign write_bus = bus[last.kind];
  assign write_progress = last.last_block + 1'b1;
  assign write_done = last.done;

  always_comb begin
    for (int b = 0; b < BLOCKS; b++)
      write_blocks[b] = filter_valid && BLOCK_BITS'(b) >= last.first_block && BLOCK_BITS'(b) <= last.last_block;
  end

  // ==========================================================================
  // CONTEXT WRITE
  // ==========================================================================

  logic [5:0] save_index;
  logic       save;

  assign save = take_event && event_tail && !pass.last_col;
  assign save_index = {plane == 2'd2, row[4:0]};

  always_ff @(posedge clk) begin
    if (!rst_n_local)
      context_write <= 1'b0;
    else if (save)
      context_write <= 1'b1;
    else if (context_write_gnt)
      context_write <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (save) begin
      context_write_bank <= chroma ? 4'(LUMA_BANKS) + 4'(save_index[5:4]) : 4'd4;
      context_write_addr <= chroma ? 8'd240 + 8'(save_index[3:0]) : 8'd180 + 8'(row);
      context_wdata <= chroma ? {10'd0, beat_samples[3:1]} : beat_samples;
    end
  end

  // ASSERTIONS
  a_context_row : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
    !context_used || (fetch_plane == plane && fetch_row == row));

endmodule
