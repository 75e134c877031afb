// Seven-row window of the ALF, its two row buffers and the padded lane taps.
module ilf_alf_window #(
  parameter int  LANES = 2,
  localparam int POSITIONS = 72 / LANES,
  localparam int GROUPS = 68 / LANES,
  localparam int GROUP_BITS = $clog2(GROUPS)
) (
  input  logic                       clk,
  input  logic                       rst_n_local,
  input  logic                       scan_en,

  input  logic                       beat_write,
  input  logic                       beat_buffer,
  input  logic [GROUP_BITS-1:0]      beat_group,
  input  logic [LANES-1:0][9:0]      beat_data,
  input  logic                       context_write,
  input  logic                       context_buffer,
  input  logic [6:0][9:0]            context_data,

  input  logic                       shift,
  input  logic                       shift_buffer,
  input  logic [6:0]                 shift_luma,         // the row moving into row k is luma

  input  logic                       next_context_buffer,
  input  logic                       next_context_luma,
  input  logic                       next_context_first_col,
  output logic [6:0][9:0]            next_context,

  input  logic [3*LANES+7:0][POSITIONS-1:0] position,   // cycle 3, one-hot, a copy per column read
  input  logic                       reach_load,         // cycle 2, takes the reaches below
  input  logic [1:0]                 reach_up,
  input  logic [1:0]                 reach_down,
  input  logic [LANES-1:0][1:0]      reach_left,
  input  logic [LANES-1:0][1:0]      reach_right,
  input  logic [LANES-1:0]           unit_left_edge,
  input  logic [LANES-1:0]           unit_right_edge,
  output logic [LANES-1:0][7:0][9:0] pair_first,
  output logic [LANES-1:0][7:0][9:0] pair_second,
  output logic [LANES-1:0][9:0]      centre
);

  // Slot s of a row holds plane column X0 - 11 + s, or column s - 7 in the first CTU column.
  // Slots 0 to 6 take the column context, slots 7 on the beats from SAO. Chroma rows use slots
  // 0 to 42 only, so the upper part of a window row is clocked for luma rows alone.
  localparam int SLOTS = 75;
  localparam int LOW_SLOTS = 43;
  localparam int FIRST_BEAT_SLOT = 7;

  // ROW BUFFERS
  logic [1:0][SLOTS-1:0][9:0] buffer;

  for (genvar b = 0; b < 2; b++) begin : row_buffer
    logic beat_here;
    logic context_here;
    logic gated_clk;

    assign beat_here = beat_write && (beat_buffer == 1'(b));
    assign context_here = context_write && (context_buffer == 1'(b));

    ilf_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_here | context_here | !rst_n_local),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [SLOTS-1:0][9:0] storage;

    always_ff @(posedge gated_clk) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (beat_here && (beat_group == GROUP_BITS'(g))) begin
          storage[FIRST_BEAT_SLOT+LANES*g +: LANES] <= beat_data;
        end
      end
      if (context_here) storage[6:0] <= context_data;
    end

    assign buffer[b] = storage;
  end

  // WINDOW ROWS
  // Row 3 holds the output row, rows 0 to 2 the three above it and rows 4 to 6 the three below.
  logic [6:0][SLOTS-1:0][9:0] row;
  logic [SLOTS-1:0][9:0]      incoming;

  assign incoming = buffer[shift_buffer];

  for (genvar k = 0; k < 7; k++) begin : window_row
    logic low_clk;
    logic high_clk;
    logic [SLOTS-1:0][9:0] source;

    if (k == 6) begin : from_buffer
      assign source = incoming;
    end else begin : from_row
      assign source = row[k+1];
    end

    ilf_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (shift | !rst_n_local),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    ilf_clock_gate u_high_gate (
      .clk         (clk),
      .enable      ((shift & shift_luma[k]) | !rst_n_local),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    logic [LOW_SLOTS-1:0][9:0]       low;
    logic [SLOTS-LOW_SLOTS-1:0][9:0] high;

    always_ff @(posedge low_clk) begin
      low <= source[LOW_SLOTS-1:0];
    end

    always_ff @(posedge high_clk) begin
      high <= source[SLOTS-1:LOW_SLOTS];
    end

    assign row[k] = {high, low};
  end

  // CONTEXT FOR THE NEXT PASS
  // These are the last seven SAO columns of a row, from slot 64 for luma and slot 32 for chroma,
  // four slots lower in the first CTU column.
  always_comb begin
    case ({next_context_luma, next_context_first_col})
      2'b10:   next_context = buffer[next_context_buffer][70:64];
      2'b11:   next_context = buffer[next_context_buffer][66:60];
      2'b00:   next_context = buffer[next_context_buffer][38:32];
      default: next_context = buffer[next_context_buffer][34:28];
    endcase
  end

  // COLUMN READS
  // For position p the lanes sit at slots 3 + LANES * p + lane. The centre row is read seven
  // columns wide around them, the rows next to it three wide and the outer rows at the lanes only.
  logic [LANES+5:0][9:0] centre_row;
  logic [LANES+1:0][9:0] row_above;
  logic [LANES+1:0][9:0] row_below;
  logic [3:0][LANES-1:0][9:0] outer;        // rows 0, 1, 5 and 6

  for (genvar i = 0; i < LANES + 6; i++) begin : centre_column
    logic [POSITIONS-1:0][9:0] choice;

    for (genvar p = 0; p < POSITIONS; p++) begin : at
      if (LANES * p + i < SLOTS) begin : in_row
        assign choice[p] = row[3][LANES*p+i] & {10{position[i][p]}};
      end else begin : past_row
        assign choice[p] = '0;
      end
    end

    always_comb begin
      centre_row[i] = '0;
      for (int p = 0; p < POSITIONS; p++) centre_row[i] = centre_row[i] | choice[p];
    end
  end

  for (genvar i = 0; i < LANES + 2; i++) begin : near_column
    logic [POSITIONS-1:0][9:0] choice_above;
    logic [POSITIONS-1:0][9:0] choice_below;

    for (genvar p = 0; p < POSITIONS; p++) begin : at
      if (LANES * p + 2 + i < SLOTS) begin : in_row
        assign choice_above[p] = row[2][LANES*p+2+i] & {10{position[LANES+6+i][p]}};
        assign choice_below[p] = row[4][LANES*p+2+i] & {10{position[LANES+6+i][p]}};
      end else begin : past_row
        assign choice_above[p] = '0;
        assign choice_below[p] = '0;
      end
    end

    always_comb begin
      row_above[i] = '0;
      row_below[i] = '0;
      for (int p = 0; p < POSITIONS; p++) begin
        row_above[i] = row_above[i] | choice_above[p];
        row_below[i] = row_below[i] | choice_below[p];
      end
    end
  end

  for (genvar r = 0; r < 4; r++) begin : outer_row
    localparam int Q = (r < 2) ? r : r + 3;

    for (genvar i = 0; i < LANES; i++) begin : column
      logic [POSITIONS-1:0][9:0] choice;

      for (genvar p = 0; p < POSITIONS; p++) begin : at
        assign choice[p] = row[Q][LANES*p+3+i] & {10{position[2*LANES+8+i][p]}};
      end

      always_comb begin
        outer[r][i] = '0;
        for (int p = 0; p < POSITIONS; p++) outer[r][i] = outer[r][i] | choice[p];
      end
    end
  end

  // PADDING AND TAP PAIRS
  // Rows are clamped into the ALF unit and columns into the picture. On the first and last row of
  // a unit the diagonal taps that would leave the unit vertically also keep to the unit's own
  // columns, which matters only next to column X0.
  // The padding is decoded in cycle 2 into one-hot selects of up to four candidates per tap, so in
  // cycle 3 each tap is one AND-OR level behind the column reads.
  function automatic logic [9:0] pick(input logic [3:0] select, input logic [3:0][9:0] candidate);
    logic [9:0] result;
    result = '0;
    for (int n = 0; n < 4; n++) result = result | (candidate[n] & {10{select[n]}});
    return result;
  endfunction

  function automatic logic [3:0] one_hot(input logic [1:0] value);
    return 4'(1) << value;
  endfunction

  logic [LANES-1:0][7:0][3:0] first_select;
  logic [LANES-1:0][7:0][3:0] second_select;
  logic [LANES-1:0][7:0][3:0] first_select_c3;
  logic [LANES-1:0][7:0][3:0] second_select_c3;

  // CYCLE 2 DECODE
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [1:0] left;
      logic [1:0] right;
      logic       up_any;
      logic       down_any;
      logic       left_inside;
      logic       right_inside;
      logic       upper_left;
      logic       upper_right;
      logic       lower_left;
      logic       lower_right;

      left = reach_left[l];
      right = reach_right[l];
      up_any = reach_up != 2'd0;
      down_any = reach_down != 2'd0;
      left_inside = (left != 2'd0) && !unit_left_edge[l];
      right_inside = (right != 2'd0) && !unit_right_edge[l];
      upper_left = up_any ? (left != 2'd0) : left_inside;
      upper_right = up_any ? (right != 2'd0) : right_inside;
      lower_left = down_any ? (left != 2'd0) : left_inside;
      lower_right = down_any ? (right != 2'd0) : right_inside;

      // c0 and c1: three and two rows away
      first_select[l][0] = one_hot(reach_up);
      second_select[l][0] = one_hot(reach_down);
      first_select[l][1] = one_hot(reach_up == 2'd3 ? 2'd2 : reach_up);
      second_select[l][1] = one_hot(reach_down == 2'd3 ? 2'd2 : reach_down);

      // c2 and c4: the diagonals
      first_select[l][2] = one_hot({up_any, upper_left});
      second_select[l][2] = one_hot({down_any, lower_right});
      first_select[l][4] = one_hot({up_any, upper_right});
      second_select[l][4] = one_hot({down_any, lower_left});

      // c3: one row away
      first_select[l][3] = one_hot({1'b0, up_any});
      second_select[l][3] = one_hot({1'b0, down_any});

      // c5 to c7: the centre row, three to one columns away
      first_select[l][5] = one_hot(left);
      second_select[l][5] = one_hot(right);
      first_select[l][6] = one_hot(left == 2'd3 ? 2'd2 : left);
      second_select[l][6] = one_hot(right == 2'd3 ? 2'd2 : right);
      first_select[l][7] = one_hot({1'b0, left != 2'd0});
      second_select[l][7] = one_hot({1'b0, right != 2'd0});
    end
  end

  always_ff @(posedge clk) begin
    if (reach_load) begin
      first_select_c3 <= first_select;
      second_select_c3 <= second_select;
    end
  end

  // CYCLE 3 TAPS
  // Candidates are listed from select bit 3 down to bit 0.
  for (genvar l = 0; l < LANES; l++) begin : lane
    always_comb begin
      pair_first[l][0] = pick(first_select_c3[l][0],
                              {outer[0][l], outer[1][l], row_above[l+1], centre_row[l+3]});
      pair_second[l][0] = pick(second_select_c3[l][0],
                               {outer[3][l], outer[2][l], row_below[l+1], centre_row[l+3]});
      pair_first[l][1] = pick(first_select_c3[l][1],
                              {10'd0, outer[1][l], row_above[l+1], centre_row[l+3]});
      pair_second[l][1] = pick(second_select_c3[l][1],
                               {10'd0, outer[2][l], row_below[l+1], centre_row[l+3]});

      pair_first[l][2] = pick(first_select_c3[l][2],
                              {row_above[l], row_above[l+1], centre_row[l+2], centre_row[l+3]});
      pair_second[l][2] = pick(second_select_c3[l][2],
                               {row_below[l+2], row_below[l+1], centre_row[l+4], centre_row[l+3]});

      pair_first[l][3] = pick(first_select_c3[l][3], {20'd0, row_above[l+1], centre_row[l+3]});
      pair_second[l][3] = pick(second_select_c3[l][3], {20'd0, row_below[l+1], centre_row[l+3]});

      pair_first[l][4] = pick(first_select_c3[l][4],
                              {row_above[l+2], row_above[l+1], centre_row[l+4], centre_row[l+3]});
      pair_second[l][4] = pick(second_select_c3[l][4],
                               {row_below[l], row_below[l+1], centre_row[l+2], centre_row[l+3]});

      pair_first[l][5] = pick(first_select_c3[l][5],
                              {centre_row[l], centre_row[l+1], centre_row[l+2], centre_row[l+3]});
      pair_second[l][5] = pick(second_select_c3[l][5],
                               {centre_row[l+6], centre_row[l+5], centre_row[l+4], centre_row[l+3]});
      pair_first[l][6] = pick(first_select_c3[l][6],
                              {10'd0, centre_row[l+1], centre_row[l+2], centre_row[l+3]});
      pair_second[l][6] = pick(second_select_c3[l][6],
                               {10'd0, centre_row[l+5], centre_row[l+4], centre_row[l+3]});
      pair_first[l][7] = pick(first_select_c3[l][7], {20'd0, centre_row[l+2], centre_row[l+3]});
      pair_second[l][7] = pick(second_select_c3[l][7], {20'd0, centre_row[l+4], centre_row[l+3]});
    end

    assign centre[l] = centre_row[l+3];
  end

endmodule
