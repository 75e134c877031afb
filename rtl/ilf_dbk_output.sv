// Horizontal edges and the output stream of the deblocking unit, one row of its region after another.
module ilf_dbk_output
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

  // PASS SET
  input  logic                          pass_valid,
  input  logic                          pass_seq,
  input  pass_t                         pass_info,
  // Only the QPs and the horizontal edge flags of the records are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  ctu_par_t                      par_own,
  input  ctu_par_t                      par_left,
  input  ctu_par_t                      par_above,
  input  ctu_par_t                      par_above_left,
  input  ctu_edge_t                     edge_own,
  input  ctu_edge_t                     edge_left,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          take,
  input  logic                          vertical_seq,

  // WINDOW
  output logic [BLOCK_BITS-1:0]         read_block,
  input  sample_t [7:0][LANES-1:0]      read_data,
  input  logic [7:0][1:0]               held,
  input  logic [7:0][BLOCK_BITS-1:0]    written,
  input  logic [7:0]                    complete,
  output logic [7:0]                    releasing,
  output logic [BLOCK_BITS-1:0]         release_block,
  output logic [7:0]                    release_mask,
  output logic [7:0]                    writeback_mask,
  output logic [7:0]                    writeback_pending,
  output logic [BLOCK_BITS-1:0]         writeback_block,
  output sample_t [7:0][LANES-1:0]      writeback_data,

  // ROWS FOR THE LINE BUFFER
  output logic                          capture_valid,
  output logic                          advance,
  output sample_t [LANES-1:0]           capture_data,
  output logic                          capture_first,
  output logic                          capture_last,
  output logic [2:0]                    capture_kind,
  output logic [1:0]                    capture_plane,
  output logic [3:0]                    capture_bank,
  output logic [7:0]                    capture_base,
  input  logic                          capture_stall,

  // STREAM TO SAO
  output logic                          out_valid,
  input  logic                          out_ready,
  output beat_tag_t                     out_tag,
  output logic [LANES*SAMPLE_BITS-1:0]  out_data,
  output logic [LANES-1:0]              out_lane_valid
);

  // ==========================================================================
  // PASS COPY
  // ==========================================================================

  logic             running;
  logic             seq;
  // The copy keeps the whole descriptor, whose picture-end flag is not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  pass_t            pass;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][3:0][6:0] qp;               // own, left, above, above-left by plane
  logic [63:0][1:0] edge_h;
  logic [7:0][1:0]  left_flags;           // right block column of the left CTU
  logic [3:0]       luma_bank;
  logic [3:0]       luma_segment;
  logic [3:0]       chroma_bank;
  logic [3:0]       chroma_segment;
  logic             copy_clk;
  logic             pass_done;

  assign take = rst_n_local && !running && pass_valid && pass_seq != seq && pass_seq == vertical_seq;

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      running <= 1'b0;
      seq <= 1'b0;
    end else if (take) begin
      running <= 1'b1;
      seq <= pass_seq;
    end else if (pass_done) begin
      running <= 1'b0;
    end
  end

  ilf_clock_gate u_gate_copy (
    .clk         (clk),
    .enable      (take || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    pass <= pass_info;
    qp[0] <= {7'd0, par_own.qp_cr, par_own.qp_cb, par_own.qp_y};
    qp[1] <= {7'd0, par_left.qp_cr, par_left.qp_cb, par_left.qp_y};
    qp[2] <= {7'd0, par_above.qp_cr, par_above.qp_cb, par_above.qp_y};
    qp[3] <= {7'd0, par_above_left.qp_cr, par_above_left.qp_cb, par_above_left.qp_y};
    luma_bank <= 4'(32'(pass_info.cx) / 12);
    luma_segment <= 4'(32'(pass_info.cx) % 12);
    chroma_bank <= 4'(LUMA_BANKS) + 4'(32'(pass_info.cx) / 15);
    chroma_segment <= 4'(32'(pass_info.cx) % 15);
    edge_h <= edge_own.edge_h;
    for (int b = 0; b < 8; b++)
      left_flags[b] <= edge_left.edge_h[b * 8 + 7];
  end

  // ==========================================================================
  // STEP ATTRIBUTES
  // ==========================================================================

  // A step outputs one row of the region. Luma rows at slot 5 and chroma rows
  // at slot 6 also filter their edge and write the changed rows back.
  typedef struct packed {
    logic [1:0]  plane;
    logic [11:0] y;
    logic [11:0] x_start;
    logic [6:0]  width;
    logic [5:0]  last_beat;
    logic [1:0]  x0_column;
    logic        filter;
    logic        first_edge;
    logic [7:0]  need;
    logic [7:0]  free;
    logic        capture;
    logic [2:0]  capture_slot;
    logic [2:0]  capture_kind;
    logic [3:0]  capture_bank;
    logic [7:0]  capture_base;            // first word of the row in the segment
    logic [2:0]  slot;
    logic [15:0] flags;
    logic [1:0]  left_flag;
    logic [7:0]  writeback;
    logic        pass_first;
    logic        pass_last;
  } step_t;

  function automatic logic signed [7:0] first_row_of(input logic first_row, input logic [1:0] plane);
    if (first_row)
      return 8'sd0;
    return plane == 2'd0 ? -8'sd3 : -8'sd2;
  endfunction

  function automatic logic signed [7:0] last_row_of(input logic last_row, input logic [6:0] height,
                                                    input logic [1:0] plane);
    if (last_row)
      return 8'(plane == 2'd0 ? height : {1'b0, height[6:1]}) - 8'sd1;
    return plane == 2'd0 ? 8'sd60 : 8'sd29;
  endfunction

  logic              next_valid;
  logic [1:0]        next_plane;
  logic signed [7:0] next_row;
  step_t             next_step;

  always_comb begin
    logic        chroma;
    logic [11:0] x0;
    logic [11:0] y0;
    logic [6:0]  plane_width;
    logic [6:0]  plane_height;
    logic [1:0]  margin;
    logic signed [7:0] edge_row;
    logic signed [7:0] final_row;
    logic [2:0]  block_row;
    logic        edge_on;
    logic        capture_only;

    chroma = next_plane != 2'd0;
    x0 = chroma ? {1'b0, pass.cx, 5'd0} : {pass.cx, 6'd0};
    y0 = chroma ? {1'b0, pass.cy, 5'd0} : {pass.cy, 6'd0};
    plane_width = chroma ? {1'b0, pass.cw[6:1]} : pass.cw;
    plane_height = chroma ? {1'b0, pass.ch[6:1]} : pass.ch;
    margin = chroma ? 2'd2 : 2'd3;
    final_row = last_row_of(pass.last_row, pass.ch, next_plane);

    next_step.plane = next_plane;
    next_step.y = y0 + 12'(signed'(next_row));
    next_step.x_start = pass.first_col ? '0 : x0 - 12'(margin);
    next_step.x0_column = pass.first_col ? 2'd0 : margin;
    next_step.width = 7'(next_step.x0_column) + (pass.last_col ? plane_width : (chroma ? 7'd30 : 7'd61));
    next_step.last_beat = 6'((32'(next_step.width) + LANES - 1) / LANES - 1);
    next_step.slot = next_row[2:0];

    edge_row = next_row + (chroma ? 8'sd2 : 8'sd3);
    edge_on = pass.pic.dbk_en && edge_row < 8'(plane_height) && (edge_row != 8'sd0 || !pass.first_row);
    next_step.filter = next_row[2:0] == (chroma ? 3'd6 : 3'd5) && edge_on;
    next_step.first_edge = edge_row == 8'sd0;
    block_row = chroma ? edge_row[4:2] : edge_row[5:3];
    next_step.flags = edge_h[block_row * 8 +: 8];
    next_step.left_flag = left_flags[block_row];
    next_step.writeback = next_step.filter ? (chroma ? 8'b1000_0011 : 8'b1100_0111) : 8'd0;

    next_step.capture = 1'b0;
    next_step.capture_slot = 3'd0;
    capture_only = 1'b0;
    if (!pass.last_row) begin
      if (chroma) begin
        case (next_row)
          8'sd24: begin next_step.capture = 1'b1; next_step.capture_slot = 3'd6; capture_only = 1'b1; end
          8'sd25: begin next_step.capture = 1'b1; next_step.capture_slot = 3'd7; capture_only = 1'b1; end
          8'sd27: begin next_step.capture = 1'b1; next_step.capture_slot = 3'd3; end
          8'sd28: begin next_step.capture = 1'b1; next_step.capture_slot = 3'd4; end
          8'sd29: begin next_step.capture = 1'b1; next_step.capture_slot = 3'd5; end
          default: ;
        endcase
      end else begin
        case (next_row)
          8'sd56: begin next_step.capture = 1'b1; next_step.capture_slot = 3'd6; capture_only = 1'b1; end
          8'sd57: begin next_step.capture = 1'b1; next_step.capture_slot = 3'd7; capture_only = 1'b1; end
          8'sd58: begin next_step.capture = 1'b1; next_step.capture_slot = 3'd5; capture_only = 1'b1; end
          8'sd59: begin next_step.capture = 1'b1; next_step.capture_slot = 3'd3; end
          8'sd60: begin next_step.capture = 1'b1; next_step.capture_slot = 3'd4; end
          default: ;
        endcase
      end
    end
    next_step.capture_kind = next_step.capture_slot - 3'd3;
    next_step.capture_bank = chroma ? chroma_bank : luma_bank;
    next_step.capture_base = chroma ? 8'(({5'd0, next_step.capture_kind} * 8'd15 + {4'd0, chroma_segment}) * 8'd3) :
                                      8'(({5'd0, next_step.capture_kind} * 8'd12 + {4'd0, luma_segment}) * 8'd3);

    next_step.need = next_step.filter ? 8'b1110_0111 : 8'd1 << next_row[2:0];
    if (next_step.capture)
      next_step.need[next_step.capture_slot] = 1'b1;

    // A chroma row at slot 5 is also read by the edge of the next row
    next_step.free = 8'd1 << next_row[2:0];
    if (chroma && next_row[2:0] == 3'd5 && next_row != final_row)
      next_step.free = '0;
    if (chroma && next_row[2:0] == 3'd6)
      next_step.free[5] = 1'b1;
    if (capture_only)
      next_step.free[next_step.capture_slot] = 1'b1;

    next_step.pass_first = next_plane == 2'd0 && next_row == first_row_of(pass.first_row, 2'd0);
    next_step.pass_last = next_plane == 2'd2 && next_row == final_row;
  end

  // ==========================================================================
  // STEP SEQUENCE
  // ==========================================================================

  logic        step_valid;
  step_t       step;
  logic        step_load;
  logic        step_end;
  logic [5:0]  beat;
  logic        issue;
  logic        step_clk;

  assign step_load = next_valid && (!step_valid || step_end);
  assign pass_done = !next_valid && step_valid && step_end;

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      next_valid <= 1'b0;
      next_plane <= '0;
      next_row <= '0;
      step_valid <= 1'b0;
      beat <= '0;
    end else begin
      if (take) begin
        next_valid <= 1'b1;
        next_plane <= '0;
        next_row <= first_row_of(pass_info.first_row, 2'd0);
      end else if (step_load) begin
        if (next_row != last_row_of(pass.last_row, pass.ch, next_plane)) begin
          next_row <= next_row + 8'sd1;
        end else if (next_plane != 2'd2) begin
          next_plane <= next_plane + 2'd1;
          next_row <= first_row_of(pass.first_row, next_plane + 2'd1);
        end else begin
          next_valid <= 1'b0;
        end
      end

      if (step_load)
        step_valid <= 1'b1;
      else if (step_end)
        step_valid <= 1'b0;

      if (step_load || step_end)
        beat <= '0;
      else if (issue)
        beat <= beat + 6'd1;
    end
  end

  ilf_clock_gate u_gate_step (
    .clk         (clk),
    .enable      (step_load || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk)
    step <= next_step;

  assign step_end = issue && beat == step.last_beat;
  assign release_mask = step_end ? step.free : 8'd0;
  assign releasing = step_valid ? step.free : 8'd0;
  assign release_block = BLOCK_BITS'(beat);

  // ==========================================================================
  // THRESHOLDS OF THE PLANE
  // ==========================================================================

  // Both units first take the edge at the CTU-row boundary (above QPs on the
  // p side), then the inner edges. The first pair is kept in registers.
  logic [2:0] threshold_count;
  logic       threshold_ready;
  logic       threshold_start;
  logic [1:0] threshold_plane;
  logic       unit_load;
  logic       unit_first;
  logic [6:0] own_qp_p;
  logic [6:0] left_qp_p;
  logic [8:0] own_alpha;
  logic [6:0] own_beta;
  logic [8:0] left_alpha;
  logic [6:0] left_beta;
  logic [8:0] first_own_alpha;
  logic [6:0] first_own_beta;
  logic [8:0] first_left_alpha;
  logic [6:0] first_left_beta;
  logic       first_clk;

  assign threshold_start = step_load && (next_step.pass_first || next_plane != step.plane);
  assign threshold_ready = threshold_count == 3'd0;
  assign unit_load = threshold_count == 3'd4 || threshold_count == 3'd3;
  assign unit_first = threshold_count == 3'd4;
  assign threshold_plane = step.plane;

  always_ff @(posedge clk) begin
    if (!rst_n_local)
      threshold_count <= '0;
    else if (threshold_start)
      threshold_count <= 3'd4;
    else if (threshold_count != 3'd0)
      threshold_count <= threshold_count - 3'd1;
  end

  assign own_qp_p = unit_first ? qp[2][threshold_plane] : qp[0][threshold_plane];
  assign left_qp_p = unit_first ? qp[3][threshold_plane] : qp[1][threshold_plane];

  ilf_dbk_threshold u_threshold_own (
    .clk          (clk),
    .rst_n_local  (rst_n_local),
    .scan_en      (scan_en),
    .load         (unit_load),
    .qp_p         (own_qp_p),
    .qp_q         (qp[0][threshold_plane]),
    .alpha_offset (pass.pic.alpha_offset),
    .beta_offset  (pass.pic.beta_offset),
    .bit_depth_10 (pass.pic.bit_depth_10),
    .alpha        (own_alpha),
    .beta         (own_beta)
  );

  ilf_dbk_threshold u_threshold_left (
    .clk          (clk),
    .rst_n_local  (rst_n_local),
    .scan_en      (scan_en),
    .load         (unit_load),
    .qp_p         (left_qp_p),
    .qp_q         (qp[1][threshold_plane]),
    .alpha_offset (pass.pic.alpha_offset),
    .beta_offset  (pass.pic.beta_offset),
    .bit_depth_10 (pass.pic.bit_depth_10),
    .alpha        (left_alpha),
    .beta         (left_beta)
  );

  ilf_clock_gate u_gate_first (
    .clk         (clk),
    .enable      (threshold_count == 3'd1 || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_own_alpha <= own_alpha;
    first_own_beta <= own_beta;
    first_left_alpha <= left_alpha;
    first_left_beta <= left_beta;
  end

  // ==========================================================================
  // ISSUE
  // ==========================================================================

  logic [7:0] readable;
  logic       hazard;
  logic       r_valid;
  logic       r_filter;
  logic [5:0] r_beat;
  logic       c1_valid;
  logic       c1_filter;
  logic [5:0] c1_beat;
  logic       c2_valid;
  logic       c2_filter;
  logic [5:0] c2_beat;

  // An edge reads the rows it writes back only once they are complete, since
  // a slot takes one writer a cycle.
  always_comb begin
    for (int s = 0; s < 8; s++)
      readable[s] = held[s] != 2'd0 &&
                    (held[s] == 2'd2 || complete[s] ||
                     (!step.writeback[s] && written[s] > BLOCK_BITS'(beat)));
  end

  // Rows written back by an edge are read again only after the write
  assign hazard = !step.filter &&
                  ((r_valid && r_filter && r_beat <= beat) ||
                   (c1_valid && c1_filter && c1_beat <= beat) ||
                   (c2_valid && c2_filter && c2_beat <= beat));

  assign issue = step_valid && threshold_ready && advance && (&(readable | ~step.need)) && !hazard;
  assign read_block = BLOCK_BITS'(beat);

  // Lane parameters
  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0]        lane_active;
  logic [LANES-1:0][8:0]   lane_alpha;
  logic [LANES-1:0][6:0]   lane_beta;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [6:0] column;
      logic [6:0] inner;
      logic [2:0] block_column;
      logic       left;
      logic [1:0] flag;

      column = 7'(beat) * 7'(LANES) + 7'(l);
      inner = column - 7'(step.x0_column);
      left = column < 7'(step.x0_column);
      block_column = 3'(step.plane == 2'd0 ? inner >> 3 : inner >> 2);
      flag = left ? step.left_flag : step.flags[block_column * 2 +: 2];
      lane_valid[l] = column < step.width;
      lane_active[l] = step.filter && lane_valid[l] && (step.plane == 2'd0 ? flag != 2'd0 : flag == 2'd2);
      if (left) begin
        lane_alpha[l] = step.first_edge ? first_left_alpha : left_alpha;
        lane_beta[l] = step.first_edge ? first_left_beta : left_beta;
      end else begin
        lane_alpha[l] = step.first_edge ? first_own_alpha : own_alpha;
        lane_beta[l] = step.first_edge ? first_own_beta : own_beta;
      end
    end
  end

  // ==========================================================================
  // READ STAGE
  // ==========================================================================

  typedef struct packed {
    logic [1:0]       plane;
    logic [11:0]      x;
    logic [11:0]      y;
    logic             filter;
    logic             pass_first;
    logic             pass_last;
    logic             row_start;
    logic             row_end;
    logic [LANES-1:0] lane_valid;
    logic [7:0]       writeback;
    logic [5:0]       beat;
  } control_t;

  control_t              r_control;
  control_t              c1_control;
  control_t              c2_control;
  sample_t [5:0][LANES-1:0] r_support;  // slots 5, 6, 7, 0, 1, 2
  sample_t [LANES-1:0]   r_raw;
  sample_t [LANES-1:0]   c1_raw;
  sample_t [LANES-1:0]   c2_raw;
  logic                  r_capture;
  sample_t [LANES-1:0]   r_capture_data;
  logic [2:0]            r_capture_kind;
  logic [3:0]            r_capture_bank;
  logic [7:0]            r_capture_base;
  logic [LANES-1:0]      r_active;
  logic [LANES-1:0][8:0] r_alpha;
  logic [LANES-1:0][6:0] r_beta;
  control_t              issue_control;
  logic                  read_clk;
  logic                  support_clk;

  assign issue_control = '{
    plane:      step.plane,
    x:          step.x_start + 12'(beat) * 12'(LANES),
    y:          step.y,
    filter:     step.filter,
    pass_first: step.pass_first && beat == 6'd0,
    pass_last:  step.pass_last && beat == step.last_beat,
    row_start:  beat == 6'd0,
    row_end:    beat == step.last_beat,
    lane_valid: lane_valid,
    writeback:  step.writeback,
    beat:       beat
  };

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      r_valid <= 1'b0;
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
    end else if (advance) begin
      r_valid <= issue;
      c1_valid <= r_valid;
      c2_valid <= c1_valid;
    end
  end

  ilf_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (issue || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    r_control <= issue_control;
    r_raw <= read_data[step.slot];
    r_capture <= step.capture;
    r_capture_data <= read_data[step.capture_slot];
    r_capture_kind <= step.capture_kind;
    r_capture_bank <= step.capture_bank;
    r_capture_base <= step.capture_base;
    r_active <= lane_active;
    r_alpha <= lane_alpha;
    r_beta <= lane_beta;
  end

  ilf_clock_gate u_gate_support (
    .clk         (clk),
    .enable      ((issue && step.filter) || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (support_clk)
  );

  always_ff @(posedge support_clk)
    r_support <= {read_data[2], read_data[1], read_data[0], read_data[7], read_data[6], read_data[5]};

  assign r_filter = r_control.filter;
  assign r_beat = r_control.beat;

  // ==========================================================================
  // FILTER LANES
  // ==========================================================================

  sample_t [LANES-1:0][2:0] filtered_p;
  sample_t [LANES-1:0][2:0] filtered_q;
  logic [LANES-1:0]         filtered_valid;

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    ilf_dbk_filter u_filter (
      .clk         (clk),
      .rst_n_local (rst_n_local),
      .scan_en     (scan_en),
      .enable      (advance),
      .in_valid    (r_valid && r_filter),
      .in_active   (r_active[l]),
      .in_chroma   (r_control.plane != 2'd0),
      .in_alpha    (r_alpha[l]),
      .in_beta     (r_beta[l]),
      .in_p        ({r_support[0][l], r_support[1][l], r_support[2][l]}),
      .in_q        ({r_support[5][l], r_support[4][l], r_support[3][l]}),
      .out_valid   (filtered_valid[l]),
      .out_p       (filtered_p[l]),
      .out_q       (filtered_q[l])
    );
  end

  logic pipe_clk;

  ilf_clock_gate u_gate_pipe (
    .clk         (clk),
    .enable      ((advance && (r_valid || c1_valid)) || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    c1_control <= r_control;
    c1_raw <= r_raw;
    c2_control <= c1_control;
    c2_raw <= c1_raw;
  end

  assign c1_filter = c1_control.filter;
  assign c1_beat = c1_control.beat;
  assign c2_filter = c2_control.filter;
  assign c2_beat = c2_control.beat;

  // ==========================================================================
  // WRITE-BACK
  // ==========================================================================

  always_comb begin
    writeback_data = '0;
    for (int l = 0; l < LANES; l++) begin
      if (c2_control.plane == 2'd0) begin
        writeback_data[6][l] = filtered_p[l][1];
        writeback_data[7][l] = filtered_p[l][0];
        writeback_data[0][l] = filtered_q[l][0];
        writeback_data[1][l] = filtered_q[l][1];
        writeback_data[2][l] = filtered_q[l][2];
      end else begin
        writeback_data[7][l] = filtered_p[l][0];
        writeback_data[0][l] = filtered_q[l][0];
        writeback_data[1][l] = filtered_q[l][1];
      end
    end
  end

  assign writeback_mask = c2_valid && c2_filter ? c2_control.writeback : 8'd0;
  assign writeback_pending = (r_valid && r_filter ? r_control.writeback : 8'd0) |
                             (c1_valid && c1_filter ? c1_control.writeback : 8'd0) |
                             writeback_mask;
  assign writeback_block = BLOCK_BITS'(c2_beat);

  // ==========================================================================
  // OUTPUT REGISTER
  // ==========================================================================

  sample_t [LANES-1:0] result;
  logic                out_clk;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (!c2_filter)
        result[l] = c2_raw[l];
      else if (c2_control.plane == 2'd0)
        result[l] = filtered_p[l][2];
      else
        result[l] = filtered_p[l][1];
    end
  end

  assign advance = !(out_valid && !out_ready) && !capture_stall;

  always_ff @(posedge clk) begin
    if (!rst_n_local)
      out_valid <= 1'b0;
    else if (advance)
      out_valid <= c2_valid;
    else if (out_ready)
      out_valid <= 1'b0;
  end

  ilf_clock_gate u_gate_out (
    .clk         (clk),
    .enable      ((advance && c2_valid) || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= result;
    out_lane_valid <= c2_control.lane_valid;
    out_tag <= '{
      plane:         c2_control.plane,
      x:             c2_control.x,
      y:             c2_control.y,
      first_of_pass: c2_control.pass_first,
      last_of_pass:  c2_control.pass_last,
      row_start:     c2_control.row_start,
      row_end:       c2_control.row_end
    };
  end

  // ==========================================================================
  // CAPTURE
  // ==========================================================================

  assign capture_valid = r_valid && r_capture;
  assign capture_data = r_capture_data;
  assign capture_first = r_control.row_start;
  assign capture_last = r_control.row_end;
  assign capture_kind = r_capture_kind;
  assign capture_plane = r_control.plane;
  assign capture_bank = r_capture_bank;
  assign capture_base = r_capture_base;

  // ASSERTIONS
  a_lane_in_step : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
    filtered_valid == {LANES{c2_valid && c2_filter}});
  a_read_in_range : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
    !issue || beat < 6'(BLOCKS));

endmodule
