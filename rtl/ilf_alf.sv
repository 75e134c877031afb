// Adaptive loop filter: pass control, row window and filter lanes.
module ilf_alf
  import ilf_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n_local,
  input  logic                scan_en,

  input  logic                pass_valid,
  input  pass_t               pass_info,
  // ALF reads only the enables and the filter set of the two records.
  /* verilator lint_off UNUSEDSIGNAL */
  input  ctu_par_t            par_own,
  input  ctu_par_t            par_left,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                alf_take,

  output logic [4:0]          coef_idx,
  input  logic [67:0]         coef_data,
  output logic                alf_picture_done,

  input  logic                sao_out_valid,
  output logic                sao_out_ready,
  input  beat_tag_t           sao_out_tag,
  input  logic [LANES*10-1:0] sao_out_data,
  input  logic [LANES-1:0]    sao_out_lane_valid,

  output logic                alf_lb_req,
  output logic                alf_lb_we,
  output logic [3:0]          alf_lb_bank,
  output logic [7:0]          alf_lb_addr,
  output logic [255:0]        alf_lb_wdata,
  input  logic                alf_lb_gnt,
  input  logic                alf_lb_rvalid,
  // A context word holds seven samples from slot 0.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]        alf_lb_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [5:0]          pack_free,
  output logic                alf_out_valid,
  output beat_tag_t           alf_out_tag,
  output logic [LANES*10-1:0] alf_out_data
);

  localparam int POSITIONS = 72 / LANES;
  // The position one-hot is kept once per column read of the window, so no bit drives more than
  // forty data gates in cycle 3
  localparam int POSITION_COPIES = 3 * LANES + 8;
  localparam int GROUPS = 68 / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int PACK_ROOM = ((9 + 2) * LANES + 3) / 4;   // beats, rounded up
  localparam int LEFT_ISSUES = 8 / LANES;                 // issues of a row left of X0

  // ROW DESCRIPTOR
  typedef struct packed {
    logic        present;
    logic [1:0]  plane;
    logic [11:0] y;
    logic [6:0]  index;              // row of the ALF unit, 0 at its top
    logic [1:0]  reach_up;           // rows of the unit above, at most 3
    logic [1:0]  reach_down;
    logic [11:0] x_first;            // first output column
    logic [5:0]  count;              // issues of the row
    logic        first_col;
    logic        last_col;
    logic        enable_own;
    logic        enable_left;
    logic        first_of_pass;
    logic        last_of_pass;
    logic        last_of_picture;
  } row_t;

  // PASS TAKE
  logic        load_active;          // rows of the taken pass still to be placed
  logic        picture_ending;       // last pass of a picture taken, not yet out
  logic [3:0]  coef_loads;           // own, left, Cb, Cr sets still to be read
  logic        coef_request;
  logic        coef_arrive;
  logic        offset_update;
  logic        setup;                // cycle after the take
  logic        take;

  logic        draining;             // pass tail flushed while no next pass is offered

  logic        rows_held;            // rows of the last pass still in the window
  logic        sao_ready_row;        // a row of the next pass is waiting at the input

  assign sao_ready_row = sao_out_valid && sao_out_tag.first_of_pass;
  assign take = pass_valid && !load_active && !picture_ending && !draining && !alf_take && !setup
             && (!rows_held || sao_ready_row)
             && (coef_loads == '0) && !coef_request && !coef_arrive && !offset_update;

  // The pass set is latched at the take and the region is worked out from the latched copy a
  // cycle later, so the wires from the parameter store end in registers.
  logic [5:0] taken_cx;
  logic [5:0] taken_cy;
  logic [6:0] taken_cw;
  logic [6:0] taken_ch;
  logic       taken_first_col;
  logic       taken_last_col;
  logic       taken_first_row;
  logic       taken_last_row;

  logic [1:0][11:0] load_x_first;     // [0] luma, [1] chroma
  logic [1:0][5:0]  load_count;
  logic [1:0][5:0]  load_beats;
  logic [1:0][11:0] load_y_first;
  logic [1:0][6:0]  load_rows;
  logic             load_last_of_picture;
  logic [2:0]       load_enable_own;
  logic [2:0]       load_enable_left;
  logic             bit_depth_10;
  logic [3:0]       coef_own_set;
  logic [3:0]       coef_left_set;
  logic             chroma_sets_loaded;  // Cb and Cr sets read since the reset

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      alf_take <= 1'b0;
      setup <= 1'b0;
    end else begin
      alf_take <= take;
      setup <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      taken_cx <= pass_info.cx;
      taken_cy <= pass_info.cy;
      taken_cw <= pass_info.cw;
      taken_ch <= pass_info.ch;
      taken_first_col <= pass_info.first_col;
      taken_last_col <= pass_info.last_col;
      taken_first_row <= pass_info.first_row;
      taken_last_row <= pass_info.last_row;
      load_last_of_picture <= pass_info.last_of_picture;
      load_enable_own <= pass_info.pic.alf_pic_en & par_own.alf_en;
      load_enable_left <= pass_info.pic.alf_pic_en & par_left.alf_en;
      bit_depth_10 <= pass_info.pic.bit_depth_10;
      coef_own_set <= par_own.alf_set;
      coef_left_set <= par_left.alf_set;
    end
  end

  // Output rows run from column X0 - 8 to X0 + 56 (chroma X0 + 24), and SAO rows start and end
  // four columns later. Rows run from Y0 - 4 to Y0 + 60 (chroma Y0 + 28). Picture edges replace
  // these bounds.
  logic [11:0] luma_x0;
  logic [11:0] luma_y0;
  logic [11:0] chroma_x0;
  logic [11:0] chroma_y0;
  logic [6:0]  luma_width;
  logic [6:0]  chroma_width;
  logic [6:0]  luma_height;
  logic [6:0]  chroma_height;
  logic [6:0]  sao_extra;

  assign luma_x0 = {taken_cx, 6'd0};
  assign luma_y0 = {taken_cy, 6'd0};
  assign chroma_x0 = {1'b0, taken_cx, 5'd0};
  assign chroma_y0 = {1'b0, taken_cy, 5'd0};
  assign luma_width = (taken_first_col ? 7'd0 : 7'd8) + (taken_last_col ? taken_cw : 7'd56);
  assign chroma_width = (taken_first_col ? 7'd0 : 7'd8) + (taken_last_col ? {1'b0, taken_cw[6:1]} : 7'd24);
  assign luma_height = (taken_first_row ? 7'd0 : 7'd4) + (taken_last_row ? taken_ch : 7'd60);
  assign chroma_height = (taken_first_row ? 7'd0 : 7'd4) + (taken_last_row ? {1'b0, taken_ch[6:1]} : 7'd28);
  assign sao_extra = (taken_first_col ? 7'd4 : 7'd0) - (taken_last_col ? 7'd4 : 7'd0);

  always_ff @(posedge clk) begin
    if (setup) begin
      load_x_first[0] <= taken_first_col ? 12'd0 : luma_x0 - 12'd8;
      load_x_first[1] <= taken_first_col ? 12'd0 : chroma_x0 - 12'd8;
      load_count[0] <= 6'(luma_width / 7'(LANES));
      load_count[1] <= 6'(chroma_width / 7'(LANES));
      load_beats[0] <= 6'((luma_width + sao_extra) / 7'(LANES));
      load_beats[1] <= 6'((chroma_width + sao_extra) / 7'(LANES));
      load_y_first[0] <= taken_first_row ? 12'd0 : luma_y0 - 12'd4;
      load_y_first[1] <= taken_first_row ? 12'd0 : chroma_y0 - 12'd4;
      load_rows[0] <= luma_height;
      load_rows[1] <= chroma_height;
    end
  end

  // COEFFICIENT LOADS
  // Set indices go out one a cycle and the set comes back a cycle later. The offset row of a set
  // is summed one cycle after the set is stored, so the wires from the parameter store end in a
  // register.
  logic [1:0]             coef_request_slot;
  logic [1:0]             coef_arrive_slot;
  logic [1:0]             offset_slot;
  logic [3:0][7:0][6:0]   working_coef;
  logic [3:0][11:0]       working_centre;
  logic [3:0][22:0]       working_offset;
  logic [22:0]            new_offset;

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      coef_loads <= '0;
      coef_idx <= '0;
      chroma_sets_loaded <= 1'b0;
      coef_request <= 1'b0;
      coef_arrive <= 1'b0;
      offset_update <= 1'b0;
    end else begin
      coef_request <= 1'b0;
      if (setup) begin
        coef_loads <= {{2{(taken_first_col & taken_first_row) | !chroma_sets_loaded}}, !taken_first_col, 1'b1};
        chroma_sets_loaded <= 1'b1;
      end else if (coef_loads != '0) begin
        coef_request <= 1'b1;
        if (coef_loads[0]) begin
          coef_loads[0] <= 1'b0;
          coef_request_slot <= 2'd0;
          coef_idx <= {1'b0, coef_own_set};
        end else if (coef_loads[1]) begin
          coef_loads[1] <= 1'b0;
          coef_request_slot <= 2'd1;
          coef_idx <= {1'b0, coef_left_set};
        end else if (coef_loads[2]) begin
          coef_loads[2] <= 1'b0;
          coef_request_slot <= 2'd2;
          coef_idx <= 5'd16;
        end else begin
          coef_loads[3] <= 1'b0;
          coef_request_slot <= 2'd3;
          coef_idx <= 5'd17;
        end
      end
      coef_arrive <= coef_request;
      coef_arrive_slot <= coef_request_slot;
      offset_update <= coef_arrive;
      offset_slot <= coef_arrive_slot;
    end
  end

  logic coef_clk;

  ilf_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_arrive | offset_update | !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  ilf_alf_offset u_offset (
    .coef        (working_coef[offset_slot]),
    .coef_centre (working_centre[offset_slot]),
    .offset      (new_offset)
  );

  always_ff @(posedge coef_clk) begin
    if (coef_arrive) begin
      working_coef[coef_arrive_slot] <= coef_data[55:0];
      working_centre[coef_arrive_slot] <= coef_data[67:56];
    end
    if (offset_update) working_offset[offset_slot] <= new_offset;
  end

  // ROW LOADER
  logic [1:0] load_plane;
  logic [6:0] load_index;
  logic       load_kind;
  logic [6:0] load_rows_below;
  logic       load_last_row;
  row_t       load_row;

  assign load_kind = (load_plane != 2'd0);
  assign load_rows_below = load_rows[load_kind] - 7'd1 - load_index;
  assign load_last_row = (load_rows_below == 7'd0);

  always_comb begin
    load_row.present = 1'b1;
    load_row.plane = load_plane;
    load_row.y = load_y_first[load_kind] + 12'(load_index);
    load_row.index = load_index;
    load_row.reach_up = (load_index > 7'd2) ? 2'd3 : load_index[1:0];
    load_row.reach_down = (load_rows_below > 7'd2) ? 2'd3 : load_rows_below[1:0];
    load_row.x_first = load_x_first[load_kind];
    load_row.count = load_count[load_kind];
    load_row.first_col = taken_first_col;
    load_row.last_col = taken_last_col;
    load_row.enable_own = load_enable_own[load_plane];
    load_row.enable_left = load_enable_left[load_plane];
    load_row.first_of_pass = (load_plane == 2'd0) && (load_index == 7'd0);
    load_row.last_of_pass = (load_plane == 2'd2) && load_last_row;
    load_row.last_of_picture = load_last_of_picture;
  end

  row_t [1:0]       buffer_row;
  logic [1:0][5:0]  buffer_beats;
  logic [1:0]       buffer_assigned;
  logic [1:0]       buffer_complete;
  logic [1:0]       buffer_entered;
  logic             assign_buffer;
  logic             fill_buffer;
  logic             enter_buffer;
  logic [5:0]       fill_beat;
  logic             assign_now;
  logic             beat_accept;
  logic             beat_last;

  assign assign_now = load_active && !buffer_assigned[assign_buffer];
  assign sao_out_ready = buffer_assigned[fill_buffer] && !buffer_complete[fill_buffer];
  assign beat_accept = sao_out_valid && sao_out_ready;
  assign beat_last = (fill_beat == buffer_beats[fill_buffer] - 6'd1);

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      load_active <= 1'b0;
      load_plane <= 2'd0;
      load_index <= '0;
      assign_buffer <= 1'b0;
      fill_buffer <= 1'b0;
      fill_beat <= '0;
    end else begin
      if (setup) begin
        load_active <= 1'b1;
        load_plane <= 2'd0;
        load_index <= '0;
      end else if (assign_now) begin
        assign_buffer <= !assign_buffer;
        if (!load_last_row) begin
          load_index <= load_index + 7'd1;
        end else begin
          load_index <= '0;
          load_plane <= load_plane + 2'd1;
          if (load_plane == 2'd2) load_active <= 1'b0;
        end
      end
      if (beat_accept) begin
        if (beat_last) begin
          fill_beat <= '0;
          fill_buffer <= !fill_buffer;
        end else begin
          fill_beat <= fill_beat + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (assign_now) begin
      buffer_row[assign_buffer] <= load_row;
      buffer_beats[assign_buffer] <= load_beats[load_kind];
    end
  end

  // STEPS
  // A step enters one row into the window and issues the row four above it. Its context read is
  // in step cycle 0 and the shift of the row entered before it in cycle 2. The next step may start
  // while the last three issues of the current one are still due. These are then committed, like
  // the first issue of the new step in its cycle 2, and the room check at the start covers them.
  logic [2:0] step_cycle;            // saturates at 7
  logic       step_enter_present;
  logic       step_enter_buffer;
  logic       step_shift_present;
  logic       step_shift_buffer;
  logic       step_read;
  logic       step_output;
  logic       step_write;
  logic [7:0] step_write_addr;
  logic [3:0] step_write_bank;
  logic       step_write_luma;
  logic       step_write_first_col;
  row_t       window_row_4;
  row_t       window_row_5;
  row_t       window_row_6;
  logic [6:1] row_luma;               // window row k holds a luma row
  row_t       pending;
  // The issuing row keeps its whole descriptor, of which the issue stage reads a part.
  /* verilator lint_off UNUSEDSIGNAL */
  row_t       issue_row;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0] issue_remaining;
  logic [5:0] issue_index;

  logic enter_present;
  logic flushing;
  logic enter_virtual;
  logic previous_complete;
  logic needs_room;
  logic room;
  logic port_free;
  logic reads;
  logic go;
  logic shift_now;

  assign enter_present = buffer_assigned[enter_buffer] && !buffer_entered[enter_buffer];
  logic [4:0] starve_count;

  assign rows_held = step_enter_present || window_row_6.present || window_row_5.present || window_row_4.present;
  assign flushing = (picture_ending || draining) && !load_active && rows_held;

  // The tail of a pass leaves as the next pass's first rows push it. When
  // every row of the pass is placed and no next row arrives for 32 cycles
  // (hold, a paced stream, the end of input), the tail is flushed as at a
  // picture end, so every begun CTU leaves in full. The next take waits for
  // the flush, which costs nothing at full load, where SAO is ahead.
  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      starve_count <= '0;
      draining <= 1'b0;
    end else begin
      if (load_active || picture_ending || !rows_held || sao_out_valid)
        starve_count <= '0;
      else if (starve_count != '1)
        starve_count <= starve_count + 5'd1;

      if (draining && !rows_held)
        draining <= 1'b0;
      else if (starve_count == '1)
        draining <= 1'b1;
    end
  end
  assign enter_virtual = !enter_present && flushing;
  assign previous_complete = !step_enter_present || buffer_complete[step_enter_buffer];
  assign room = (pack_free >= 6'(PACK_ROOM));
  assign needs_room = window_row_4.present || (issue_remaining != '0);
  assign port_free = !(alf_lb_req && alf_lb_we) || alf_lb_gnt;
  assign reads = enter_present && !buffer_row[enter_buffer].first_col;
  assign shift_now = (step_cycle == 3'd2);

  assign go = (step_cycle >= 3'd3) && (issue_remaining <= 6'd3)
           && (enter_present || enter_virtual) && previous_complete && (room || !needs_room) && port_free;

  function automatic logic [7:0] context_address(input logic [1:0] plane, input logic [6:0] index);
    return (plane == 2'd2) ? 8'd218 + 8'(index) : 8'd180 + 8'(index);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      step_cycle <= 3'd7;
      step_enter_present <= 1'b0;
      step_shift_present <= 1'b0;
      step_read <= 1'b0;
      step_output <= 1'b0;
      step_write <= 1'b0;
      enter_buffer <= 1'b0;
      buffer_assigned <= '0;
      buffer_complete <= '0;
      buffer_entered <= '0;
      pending.present <= 1'b0;
    end else begin
      if (go) begin
        step_cycle <= 3'd0;
        step_shift_present <= step_enter_present;
        step_shift_buffer <= step_enter_buffer;
        step_enter_present <= enter_present;
        step_enter_buffer <= enter_buffer;
        step_read <= reads;
        step_output <= window_row_4.present;
        step_write <= step_enter_present && !buffer_row[step_enter_buffer].last_col;
        step_write_addr <= context_address(buffer_row[step_enter_buffer].plane, buffer_row[step_enter_buffer].index);
        step_write_bank <= (buffer_row[step_enter_buffer].plane == 2'd0) ? 4'd0 : 4'd1;
        step_write_luma <= (buffer_row[step_enter_buffer].plane == 2'd0);
        step_write_first_col <= buffer_row[step_enter_buffer].first_col;
        pending <= window_row_4;
        if (enter_present) begin
          enter_buffer <= !enter_buffer;
          buffer_entered[enter_buffer] <= 1'b1;
        end
      end else if (step_cycle != 3'd7) begin
        step_cycle <= step_cycle + 3'd1;
      end
      if (step_cycle == 3'd1) pending.present <= 1'b0;
      if (assign_now) buffer_assigned[assign_buffer] <= 1'b1;
      if (beat_accept && beat_last) buffer_complete[fill_buffer] <= 1'b1;
      if (shift_now && step_shift_present) begin
        buffer_assigned[step_shift_buffer] <= 1'b0;
        buffer_complete[step_shift_buffer] <= 1'b0;
        buffer_entered[step_shift_buffer] <= 1'b0;
      end
    end
  end

  // Row descriptors move with the window rows. Only rows 4 to 6 need them, row 4 being the row
  // that the next step issues.
  logic [6:0] shift_luma;

  assign shift_luma = {step_shift_present && (buffer_row[step_shift_buffer].plane == 2'd0), row_luma[6:1]};

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      window_row_4.present <= 1'b0;
      window_row_5.present <= 1'b0;
      window_row_6.present <= 1'b0;
      row_luma <= '0;
    end else if (shift_now) begin
      window_row_4 <= window_row_5;
      window_row_5 <= window_row_6;
      window_row_6 <= step_shift_present ? buffer_row[step_shift_buffer] : '0;
      row_luma <= shift_luma[6:1];
    end
  end

  // LINE-BUFFER PORT
  logic [6:0][9:0] next_context;
  logic [69:0]     context_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      alf_lb_req <= 1'b0;
      alf_lb_we <= 1'b0;
      alf_lb_bank <= '0;
      alf_lb_addr <= '0;
    end else if (go && reads) begin
      alf_lb_req <= 1'b1;
      alf_lb_we <= 1'b0;
      alf_lb_bank <= (buffer_row[enter_buffer].plane == 2'd0) ? 4'd0 : 4'd1;
      alf_lb_addr <= context_address(buffer_row[enter_buffer].plane, buffer_row[enter_buffer].index);
    end else if ((step_cycle == 3'd0) && step_write) begin
      alf_lb_req <= 1'b1;
      alf_lb_we <= 1'b1;
      alf_lb_bank <= step_write_bank;
      alf_lb_addr <= step_write_addr;
      context_wdata <= next_context;
    end else if (alf_lb_req && (!alf_lb_we || alf_lb_gnt)) begin
      alf_lb_req <= 1'b0;
    end
  end

  assign alf_lb_wdata = {186'd0, context_wdata};

  // ISSUE
  logic issue;
  logic forced;

  assign forced = (step_cycle <= 3'd2);
  assign issue = (issue_remaining != '0) && (forced || room);

  logic hand_over;

  assign hand_over = (step_cycle == 3'd1) && pending.present;

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      issue_remaining <= '0;
    end else if (hand_over) begin
      issue_remaining <= pending.count;
    end else if (issue) begin
      issue_remaining <= issue_remaining - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (hand_over) begin
      issue_row <= pending;
      issue_index <= '0;
    end else if (issue) begin
      issue_index <= issue_index + 6'd1;
    end
  end

  // ISSUE STAGE, READ IN CYCLE 3
  logic                   valid_c3;
  logic                   filter_c3;
  logic [1:0]             set_c3;
  logic [POSITION_COPIES-1:0][POSITIONS-1:0] position_c3;
  beat_tag_t              tag_c3;
  logic                   picture_end_c3;
  logic                   valid_c4, valid_c5, valid_c6, valid_c7;
  beat_tag_t              tag_c4, tag_c5, tag_c6, tag_c7;
  logic                   picture_end_c4, picture_end_c5, picture_end_c6, picture_end_c7;

  logic                   issue_left;
  logic [POSITIONS-1:0]   first_position;
  logic [LANES-1:0][1:0]  reach_left;
  logic [LANES-1:0][1:0]  reach_right;
  logic [LANES-1:0]       unit_left_edge;
  logic [LANES-1:0]       unit_right_edge;

  assign issue_left = !issue_row.first_col && (issue_index < 6'(LEFT_ISSUES));
  assign first_position = issue_row.first_col ? POSITIONS'(1) << (4 / LANES) : POSITIONS'(1);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [7:0] column;
      logic [7:0] to_edge;

      column = 8'(LANES) * 8'(issue_index) + 8'(l);
      to_edge = 8'(LANES) * 8'(issue_remaining) - 8'd1 - 8'(l);
      reach_left[l] = (issue_row.first_col && (column < 8'd3)) ? column[1:0] : 2'd3;
      reach_right[l] = (issue_row.last_col && (to_edge < 8'd3)) ? to_edge[1:0] : 2'd3;
      unit_left_edge[l] = !issue_row.first_col && (issue_index == 6'(LEFT_ISSUES)) && (l == 0);
      unit_right_edge[l] = !issue_row.first_col && (issue_index == 6'(LEFT_ISSUES - 1)) && (l == LANES - 1);
    end
  end

  logic pipe_clk;

  ilf_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (issue | valid_c3 | valid_c4 | valid_c5 | valid_c6 | !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      valid_c3 <= 1'b0;
      filter_c3 <= 1'b0;
      valid_c4 <= 1'b0;
      valid_c5 <= 1'b0;
      valid_c6 <= 1'b0;
      valid_c7 <= 1'b0;
    end else begin
      valid_c3 <= issue;
      filter_c3 <= issue && (issue_left ? issue_row.enable_left : issue_row.enable_own);
      valid_c4 <= valid_c3;
      valid_c5 <= valid_c4;
      valid_c6 <= valid_c5;
      valid_c7 <= valid_c6;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (issue) begin
      for (int c = 0; c < POSITION_COPIES; c++)
        position_c3[c] <= (issue_index == '0) ? first_position : position_c3[c] << 1;
      set_c3 <= (issue_row.plane == 2'd0) ? {1'b0, issue_left} : {1'b1, issue_row.plane == 2'd2};
      tag_c3.plane <= issue_row.plane;
      tag_c3.x <= issue_row.x_first + 12'(8'(LANES) * 8'(issue_index));
      tag_c3.y <= issue_row.y;
      tag_c3.first_of_pass <= issue_row.first_of_pass && (issue_index == '0);
      tag_c3.last_of_pass <= issue_row.last_of_pass && (issue_remaining == 6'd1);
      tag_c3.row_start <= (issue_index == '0);
      tag_c3.row_end <= (issue_remaining == 6'd1);
      picture_end_c3 <= issue_row.last_of_picture && issue_row.last_of_pass && (issue_remaining == 6'd1);
    end
    if (valid_c3) begin
      tag_c4 <= tag_c3;
      picture_end_c4 <= picture_end_c3;
    end
    if (valid_c4) begin
      tag_c5 <= tag_c4;
      picture_end_c5 <= picture_end_c4;
    end
    if (valid_c5) begin
      tag_c6 <= tag_c5;
      picture_end_c6 <= picture_end_c5;
    end
    if (valid_c6) begin
      tag_c7 <= tag_c6;
      picture_end_c7 <= picture_end_c6;
    end
  end

  // OUTPUT TO THE PACKER
  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      alf_out_valid <= 1'b0;
      alf_picture_done <= 1'b0;
      picture_ending <= 1'b0;
    end else begin
      alf_out_valid <= valid_c7;
      alf_picture_done <= valid_c7 && picture_end_c7;
      if (take && pass_info.last_of_picture) picture_ending <= 1'b1;
      if (alf_picture_done) picture_ending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_c7) alf_out_tag <= tag_c7;
  end

  // ACTIVE COEFFICIENTS
  // The set of the sample in cycle 3 is chosen here and registered for the multiplies of cycle 4,
  // so the lanes see a register and no multiplexer.
  logic                 active_ready;
  logic [1:0]           active_set;
  logic                 active_load;
  logic [7:0][3:0][3:0] active_pair_digits;
  logic [5:0][3:0]      active_centre_digits;
  logic [22:0]          active_offset;
  logic [7:0][3:0][3:0] chosen_pair_digits;
  logic [5:0][3:0]      chosen_centre_digits;
  logic                 active_clk;

  assign active_load = valid_c3 && filter_c3 && (!active_ready || (active_set != set_c3));

  ilf_alf_booth u_booth (
    .coef          (working_coef[set_c3]),
    .coef_centre   (working_centre[set_c3]),
    .pair_digits   (chosen_pair_digits),
    .centre_digits (chosen_centre_digits)
  );

  ilf_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_load | !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (active_load) begin
      active_pair_digits <= chosen_pair_digits;
      active_centre_digits <= chosen_centre_digits;
      active_offset <= working_offset[set_c3];
      active_set <= set_c3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      active_ready <= 1'b0;
    end else if ((coef_arrive && (coef_arrive_slot == active_set))
              || (offset_update && (offset_slot == active_set))) begin
      active_ready <= 1'b0;
    end else if (active_load) begin
      active_ready <= 1'b1;
    end
  end

  // WINDOW
  logic [LANES-1:0][7:0][9:0] pair_first;
  logic [LANES-1:0][7:0][9:0] pair_second;
  logic [LANES-1:0][9:0]      centre;

  ilf_alf_window #(.LANES(LANES)) u_window (
    .clk                    (clk),
    .rst_n_local            (rst_n_local),
    .scan_en                (scan_en),
    .beat_write             (beat_accept),
    .beat_buffer            (fill_buffer),
    .beat_group             (GROUP_BITS'(fill_beat)),
    .beat_data              (sao_out_data),
    .context_write          (shift_now && step_read),
    .context_buffer         (step_enter_buffer),
    .context_data           (alf_lb_rdata[69:0]),
    .shift                  (shift_now),
    .shift_buffer           (step_shift_buffer),
    .shift_luma             (shift_luma),
    .next_context_buffer    (step_shift_buffer),
    .next_context_luma      (step_write_luma),
    .next_context_first_col (step_write_first_col),
    .next_context           (next_context),
    .position               (position_c3),
    .reach_load             (issue),
    .reach_up               (issue_row.reach_up),
    .reach_down             (issue_row.reach_down),
    .reach_left             (reach_left),
    .reach_right            (reach_right),
    .unit_left_edge         (unit_left_edge),
    .unit_right_edge        (unit_right_edge),
    .pair_first             (pair_first),
    .pair_second            (pair_second),
    .centre                 (centre)
  );

  // LANES
  logic [LANES-1:0] lane_valid;

  for (genvar l = 0; l < LANES; l++) begin : lane
    ilf_alf_lane u_lane (
      .clk            (clk),
      .rst_n_local    (rst_n_local),
      .scan_en        (scan_en),
      .in_valid       (valid_c3),
      .in_filter      (filter_c3),
      .in_pair_first  (pair_first[l]),
      .in_pair_second (pair_second[l]),
      .in_centre      (centre[l]),
      .pair_digits    (active_pair_digits),
      .centre_digits  (active_centre_digits),
      .coef_offset    (active_offset),
      .bit_depth_10   (bit_depth_10),
      .out_valid      (lane_valid[l]),
      .out_sample     (alf_out_data[10*l +: 10])
    );
  end

  // ASSERTIONS
  // The context read in cycle 0 of a step with an output row is followed eight cycles later by the
  // first beat of that output row at the packer, nine cycles counting both ends.
  logic       step_read_with_output;
  logic [7:0] out_of_reset;          // rst_n_local over the last eight cycles, for the check alone

  assign step_read_with_output = alf_lb_req && !alf_lb_we && (step_cycle == 3'd0) && step_output;

  always_ff @(posedge clk) begin
    out_of_reset <= {out_of_reset[6:0], rst_n_local};
  end

  read_to_first_beat: assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
    ($past(step_read_with_output, 8) && (out_of_reset == '1)) |-> (alf_out_valid && alf_out_tag.row_start));

  first_beat_from_step: assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
    (alf_out_valid && alf_out_tag.row_start) |-> $past((step_cycle == 3'd0) && step_output, 8));

  read_data_in_time: assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
    (shift_now && step_read) |-> alf_lb_rvalid);

  reads_granted: assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
    (alf_lb_req && !alf_lb_we) |-> alf_lb_gnt);

  issues_hand_over: assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
    ((step_cycle == 3'd1) && pending.present) |-> ((issue_remaining == '0) || ((issue_remaining == 6'd1) && issue)));

  beats_in_order: assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
    beat_accept |-> ((sao_out_tag.plane == buffer_row[fill_buffer].plane)
                     && (sao_out_tag.y == buffer_row[fill_buffer].y)
                     && (sao_out_tag.x == buffer_row[fill_buffer].x_first
                                          + (buffer_row[fill_buffer].first_col ? 12'd0 : 12'd4)
                                          + 12'(8'(LANES) * 8'(fill_beat)))
                     && (sao_out_tag.row_start == (fill_beat == '0))
                     && (sao_out_tag.row_end == beat_last)
                     && (sao_out_tag.first_of_pass == (buffer_row[fill_buffer].first_of_pass && (fill_beat == '0)))
                     && (sao_out_tag.last_of_pass == (buffer_row[fill_buffer].last_of_pass && beat_last))
                     && (sao_out_lane_valid == '1)));

  lanes_in_step: assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
    lane_valid == {LANES{alf_out_valid}});

  set_not_reloaded_in_use: assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
    (coef_arrive && valid_c3 && filter_c3) |-> (coef_arrive_slot != set_c3));

endmodule
