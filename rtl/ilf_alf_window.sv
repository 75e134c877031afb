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

  input  logic [POSITIONS-1:0]       position,           // cycle 3, one-hot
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
        assign choice[p] = row[3][LANES*p+i] & {10{position[p]}};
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
        assign choice_above[p] = row[2][LANES*p+2+i] & {10{position[p]}};
        assign choice_below[p] = row[4][LANES*p+2+i] & {10{position[p]}};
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
        assign choice[p] = row[Q][LANES*p+3+i] & {10{position[p]}};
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
  for (genvar l = 0; l < LANES; l++) begin : lane
    logic [1:0] up;
    logic [1:0] down;
    logic [1:0] left;
    logic [1:0] right;
    logic       left_inside;
    logic       right_inside;
    logic       upper_left;
    logic       upper_right;
    logic       lower_left;
    logic       lower_right;

    assign up = reach_up;
    assign down = reach_down;
    assign left = reach_left[l];
    assign right = reach_right[l];
    assign left_inside = (left != 2'd0) && !unit_left_edge[l];
    assign right_inside = (right != 2'd0) && !unit_right_edge[l];
    assign upper_left = (up != 2'd0) ? (left != 2'd0) : left_inside;
    assign upper_right = (up != 2'd0) ? (right != 2'd0) : right_inside;
    assign lower_left = (down != 2'd0) ? (left != 2'd0) : left_inside;
    assign lower_right = (down != 2'd0) ? (right != 2'd0) : right_inside;

    // c0 and c1: three and two rows away
    always_comb begin
      case (up)
        2'd0:    pair_first[l][0] = centre_row[l+3];
        2'd1:    pair_first[l][0] = row_above[l+1];
        2'd2:    pair_first[l][0] = outer[1][l];
        default: pair_first[l][0] = outer[0][l];
      endcase
      case (down)
        2'd0:    pair_second[l][0] = centre_row[l+3];
        2'd1:    pair_second[l][0] = row_below[l+1];
        2'd2:    pair_second[l][0] = outer[2][l];
        default: pair_second[l][0] = outer[3][l];
      endcase
      case (up)
        2'd0:    pair_first[l][1] = centre_row[l+3];
        2'd1:    pair_first[l][1] = row_above[l+1];
        default: pair_first[l][1] = outer[1][l];
      endcase
      case (down)
        2'd0:    pair_second[l][1] = centre_row[l+3];
        2'd1:    pair_second[l][1] = row_below[l+1];
        default: pair_second[l][1] = outer[2][l];
      endcase
    end

    // c2: upper left and lower right
    always_comb begin
      case ({up != 2'd0, upper_left})
        2'b11:   pair_first[l][2] = row_above[l];
        2'b10:   pair_first[l][2] = row_above[l+1];
        2'b01:   pair_first[l][2] = centre_row[l+2];
        default: pair_first[l][2] = centre_row[l+3];
      endcase
      case ({down != 2'd0, lower_right})
        2'b11:   pair_second[l][2] = row_below[l+2];
        2'b10:   pair_second[l][2] = row_below[l+1];
        2'b01:   pair_second[l][2] = centre_row[l+4];
        default: pair_second[l][2] = centre_row[l+3];
      endcase
    end

    // c3: one row away
    assign pair_first[l][3] = (up != 2'd0) ? row_above[l+1] : centre_row[l+3];
    assign pair_second[l][3] = (down != 2'd0) ? row_below[l+1] : centre_row[l+3];

    // c4: upper right and lower left
    always_comb begin
      case ({up != 2'd0, upper_right})
        2'b11:   pair_first[l][4] = row_above[l+2];
        2'b10:   pair_first[l][4] = row_above[l+1];
        2'b01:   pair_first[l][4] = centre_row[l+4];
        default: pair_first[l][4] = centre_row[l+3];
      endcase
      case ({down != 2'd0, lower_left})
        2'b11:   pair_second[l][4] = row_below[l];
        2'b10:   pair_second[l][4] = row_below[l+1];
        2'b01:   pair_second[l][4] = centre_row[l+2];
        default: pair_second[l][4] = centre_row[l+3];
      endcase
    end

    // c5 to c7: the centre row, three to one columns away
    always_comb begin
      case (left)
        2'd0:    pair_first[l][5] = centre_row[l+3];
        2'd1:    pair_first[l][5] = centre_row[l+2];
        2'd2:    pair_first[l][5] = centre_row[l+1];
        default: pair_first[l][5] = centre_row[l];
      endcase
      case (right)
        2'd0:    pair_second[l][5] = centre_row[l+3];
        2'd1:    pair_second[l][5] = centre_row[l+4];
        2'd2:    pair_second[l][5] = centre_row[l+5];
        default: pair_second[l][5] = centre_row[l+6];
      endcase
      case (left)
        2'd0:    pair_first[l][6] = centre_row[l+3];
        2'd1:    pair_first[l][6] = centre_row[l+2];
        default: pair_first[l][6] = centre_row[l+1];
      endcase
      case (right)
        2'd0:    pair_second[l][6] = centre_row[l+3];
        2'd1:    pair_second[l][6] = centre_row[l+4];
        default: pair_second[l][6] = centre_row[l+5];
      endcase
      pair_first[l][7] = (left != 2'd0) ? centre_row[l+2] : centre_row[l+3];
      pair_second[l][7] = (right != 2'd0) ? centre_row[l+4] : centre_row[l+3];
    end

    assign centre[l] = centre_row[l+3];
  end

endmodule
