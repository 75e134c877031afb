// Picture header, CTU records, pass sets and the double-buffered ALF coefficients.
module ilf_param
  import ilf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n_local,
  input  logic         scan_en,

  // SIDE WORDS FROM THE UNPACKER
  input  logic         side_word_valid,
  output logic         side_word_ready,
  input  logic [63:0]  side_word_data,
  input  logic         side_word_header,
  input  logic [5:0]   side_word_index,

  // PASS SET
  output logic         pass_valid,
  output logic         pass_seq,          // toggles with every new set
  output pass_t        pass_info,
  output ctu_par_t     par_own,
  output ctu_par_t     par_left,
  output ctu_par_t     par_above,
  output ctu_par_t     par_above_left,
  output ctu_edge_t    edge_own,
  output ctu_edge_t    edge_left,
  input  logic         dbk_take,
  input  logic         sao_take,
  input  logic         alf_take,

  // ALF COEFFICIENTS
  input  logic [4:0]   coef_idx,
  output logic [67:0]  coef_data,
  input  logic         alf_picture_done,

  // PARAMETER LINE
  output logic         param_lb_req,
  output logic         param_lb_we,
  output logic [3:0]   param_lb_bank,
  output logic [7:0]   param_lb_addr,
  output logic [255:0] param_lb_wdata,
  input  logic         param_lb_gnt,
  input  logic         param_lb_rvalid,
  /* verilator lint_off UNUSEDSIGNAL */   // the record fills the low 166 bits of the word
  input  logic [255:0] param_lb_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         busy,
  output logic         active
);

  localparam int COEF_SETS = 18;
  localparam int HEADER_LAST = 37;
  localparam int RECORD_LAST = 7;
  localparam logic [7:0] PARAM_LINE_BASE = 8'd225;
  localparam logic [3:0] CHROMA_BANK_BASE = 4'd5;

  typedef enum logic [2:0] {
    RECORD_EMPTY,
    RECORD_FILL,
    RECORD_SIZE,
    RECORD_READ,
    RECORD_WAIT,
    RECORD_WRITE,
    RECORD_READY
  } record_state_t;

  record_state_t record_state;

  logic        reset_active;
  logic        header_word;
  logic        record_word;
  logic        header_accept;
  logic        record_accept;
  logic [1:0]  pictures_open;
  logic        write_bank;
  logic        present;                   // the staged record becomes the pass set

  assign reset_active = !rst_n_local;

  // A header's first word waits until the bank it fills is no longer read by
  // an unfinished picture. It may follow a record at once, because the record
  // is sized in the cycle after its last word, before the new size lands.
  assign header_accept = side_word_index != 6'd0 || pictures_open != 2'd2;
  assign record_accept = record_state == RECORD_EMPTY || record_state == RECORD_FILL;
  assign side_word_ready = side_word_header ? header_accept : record_accept;
  assign header_word = side_word_valid && side_word_ready && side_word_header;
  assign record_word = side_word_valid && side_word_ready && !side_word_header;

  // ==========================================================================
  // PICTURE HEADER
  // ==========================================================================

  pic_t        picture;
  logic [63:0] region_map;
  logic        header_w0;
  logic        header_w1;
  logic        header_clk_w0;
  logic        header_clk_w1;

  assign header_w0 = header_word && side_word_index == 6'd0;
  assign header_w1 = header_word && side_word_index == 6'd1;

  ilf_clock_gate u_gate_header_w0 (
    .clk         (clk),
    .enable      (header_w0 || reset_active),
    .test_enable (scan_en),
    .gated_clk   (header_clk_w0)
  );

  ilf_clock_gate u_gate_header_w1 (
    .clk         (clk),
    .enable      (header_w1 || reset_active),
    .test_enable (scan_en),
    .gated_clk   (header_clk_w1)
  );

  always_ff @(posedge header_clk_w0) begin
    picture.width <= side_word_data[11:0];
    picture.height <= side_word_data[23:12];
    picture.bit_depth_10 <= side_word_data[24];
    picture.dbk_en <= side_word_data[25];
    picture.alpha_offset <= side_word_data[30:26];
    picture.beta_offset <= side_word_data[35:31];
    picture.alf_pic_en <= side_word_data[38:36];
  end

  always_ff @(posedge header_clk_w1)
    region_map <= side_word_data;

  // Region borders, one cycle after the size arrives
  logic [6:0] ctu_columns;
  logic [6:0] ctu_rows;
  logic [5:0] column_interval;
  logic [5:0] row_interval;
  logic [7:0] column_border [3];
  logic [7:0] row_border [3];

  assign ctu_columns = 7'((picture.width + 12'd63) >> 6);
  assign ctu_rows = 7'((picture.height + 12'd63) >> 6);
  assign column_interval = 6'((ctu_columns + 7'd1) >> 2);
  assign row_interval = 6'((ctu_rows + 7'd1) >> 2);

  always_ff @(posedge clk) begin
    column_border[0] <= {2'd0, column_interval};
    column_border[1] <= {1'b0, column_interval, 1'b0};
    column_border[2] <= {1'b0, column_interval, 1'b0} + {2'd0, column_interval};
    row_border[0] <= {2'd0, row_interval};
    row_border[1] <= {1'b0, row_interval, 1'b0};
    row_border[2] <= {1'b0, row_interval, 1'b0} + {2'd0, row_interval};
  end

  // Header counting and the coefficient bank written next
  always_ff @(posedge clk) begin
    if (reset_active) begin
      pictures_open <= '0;
      write_bank <= 1'b0;
    end else begin
      pictures_open <= pictures_open + 2'(header_w0) - 2'(alf_picture_done && pictures_open != 2'd0);
      if (header_word && side_word_index == 6'(HEADER_LAST))
        write_bank <= !write_bank;
    end
  end

  // ==========================================================================
  // ALF COEFFICIENT BANKS
  // ==========================================================================

  logic [55:0] coef_taps [2][COEF_SETS];
  logic [11:0] coef_centre [2][COEF_SETS];
  logic        coef_word;
  logic [4:0]  coef_set;

  assign coef_word = header_word && side_word_index >= 6'd2;
  assign coef_set = 5'((side_word_index - 6'd2) >> 1);

  // One gate per half set, so the stores load the side word with no hold mux
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar s = 0; s < COEF_SETS; s++) begin : g_set
      logic taps_clk;
      logic centre_clk;
      logic set_hit;

      assign set_hit = coef_word && write_bank == 1'(b) && coef_set == 5'(s);

      ilf_clock_gate u_gate_taps (
        .clk         (clk),
        .enable      ((set_hit && !side_word_index[0]) || reset_active),
        .test_enable (scan_en),
        .gated_clk   (taps_clk)
      );

      ilf_clock_gate u_gate_centre (
        .clk         (clk),
        .enable      ((set_hit && side_word_index[0]) || reset_active),
        .test_enable (scan_en),
        .gated_clk   (centre_clk)
      );

      logic [55:0] taps;
      logic [11:0] centre;

      always_ff @(posedge taps_clk)
        for (int i = 0; i < 8; i++)
          taps[7*i +: 7] <= side_word_data[8*i +: 7];

      always_ff @(posedge centre_clk)
        centre <= side_word_data[11:0];

      assign coef_taps[b][s] = taps;
      assign coef_centre[b][s] = centre;
    end
  end

  // The bank swaps at the edge that ends the done pulse. ALF takes no pass
  // in the cycle of that pulse, so its next reads see the new bank.
  logic coef_bank;

  always_ff @(posedge clk) begin
    if (reset_active)
      coef_bank <= 1'b0;
    else if (alf_picture_done)
      coef_bank <= !coef_bank;
  end

  // Indexes past the last set read zero
  always_ff @(posedge clk) begin
    if (coef_idx < 5'(COEF_SETS))
      coef_data <= {coef_centre[coef_bank][coef_idx], coef_taps[coef_bank][coef_idx]};
    else
      coef_data <= '0;
  end

  // ==========================================================================
  // RECORD ASSEMBLY
  // ==========================================================================

  logic [5:0]  record_cx;
  logic [5:0]  record_cy;
  logic [6:0]  record_qp_y;
  logic [6:0]  record_qp_cb;
  logic [6:0]  record_qp_cr;
  logic [2:0]  record_alf_en;
  sao_par_t    record_sao [3];
  logic [63:0] record_edge_word [4];      // edge_v low, edge_v high, edge_h low, edge_h high

  for (genvar w = 0; w <= RECORD_LAST; w++) begin : g_record_word
    logic word_clk;

    ilf_clock_gate u_gate (
      .clk         (clk),
      .enable      ((record_word && side_word_index == 6'(w)) || reset_active),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    if (w == 0) begin : g_first
      always_ff @(posedge word_clk) begin
        record_cx <= side_word_data[5:0];
        record_cy <= side_word_data[11:6];
        record_qp_y <= side_word_data[18:12];
        record_qp_cb <= side_word_data[25:19];
        record_qp_cr <= side_word_data[32:26];
        record_alf_en <= side_word_data[35:33];
      end
    end else if (w <= 3) begin : g_sao
      sao_par_t sao;

      always_ff @(posedge word_clk)
        sao <= side_word_data[45:0];

      assign record_sao[w - 1] = sao;
    end else begin : g_edge
      logic [63:0] edge_word;

      always_ff @(posedge word_clk)
        edge_word <= side_word_data;

      assign record_edge_word[w - 4] = edge_word;
    end
  end

  // ==========================================================================
  // RECORD SIZING AND THE PARAMETER LINE
  // ==========================================================================

  logic [11:0] columns_left;
  logic [11:0] rows_left;
  logic [1:0]  column_index;
  logic [1:0]  row_index;
  logic [3:0]  region;
  logic [3:0]  record_region;
  pass_t       record_pass;
  logic [3:0]  record_alf_set;
  ctu_par_t    record_above;
  logic [1:0]  line_bank;
  logic [3:0]  line_slot;

  assign columns_left = picture.width - {record_cx, 6'd0};
  assign rows_left = picture.height - {record_cy, 6'd0};
  assign column_index = 2'(({2'd0, record_cx} >= column_border[0]) +
                           ({2'd0, record_cx} >= column_border[1]) +
                           ({2'd0, record_cx} >= column_border[2]));
  assign row_index = 2'(({2'd0, record_cy} >= row_border[0]) +
                        ({2'd0, record_cy} >= row_border[1]) +
                        ({2'd0, record_cy} >= row_border[2]));

  // Standard's region order over the 4 x 4 grid
  always_comb begin
    case ({row_index, column_index})
      4'd0:  region = 4'd0;
      4'd1:  region = 4'd1;
      4'd2:  region = 4'd4;
      4'd3:  region = 4'd5;
      4'd4:  region = 4'd15;
      4'd5:  region = 4'd2;
      4'd6:  region = 4'd3;
      4'd7:  region = 4'd6;
      4'd8:  region = 4'd14;
      4'd9:  region = 4'd11;
      4'd10: region = 4'd10;
      4'd11: region = 4'd7;
      4'd12: region = 4'd13;
      4'd13: region = 4'd12;
      4'd14: region = 4'd9;
      default: region = 4'd8;
    endcase
  end

  // The position is held from the first word on, so the region settles long
  // before the record is sized.
  always_ff @(posedge clk)
    record_region <= region;

  // Parameter-line slot: chroma bank cx / 15, word 225 + cx mod 15
  always_comb begin
    if (record_cx >= 6'd45) begin
      line_bank = 2'd3;
      line_slot = 4'(record_cx - 6'd45);
    end else if (record_cx >= 6'd30) begin
      line_bank = 2'd2;
      line_slot = 4'(record_cx - 6'd30);
    end else if (record_cx >= 6'd15) begin
      line_bank = 2'd1;
      line_slot = 4'(record_cx - 6'd15);
    end else begin
      line_bank = 2'd0;
      line_slot = 4'(record_cx);
    end
  end

  logic size_step;
  logic above_load;

  assign size_step = record_state == RECORD_SIZE;
  assign above_load = record_state == RECORD_WAIT && param_lb_rvalid;

  always_ff @(posedge clk) begin
    if (size_step) begin
      record_pass.pic <= picture;
      record_pass.cx <= record_cx;
      record_pass.cy <= record_cy;
      record_pass.cw <= columns_left > 12'd64 ? 7'd64 : columns_left[6:0];
      record_pass.ch <= rows_left > 12'd64 ? 7'd64 : rows_left[6:0];
      record_pass.first_col <= record_cx == 6'd0;
      record_pass.first_row <= record_cy == 6'd0;
      record_pass.last_col <= columns_left <= 12'd64;
      record_pass.last_row <= rows_left <= 12'd64;
      record_pass.last_of_picture <= columns_left <= 12'd64 && rows_left <= 12'd64;
      record_alf_set <= region_map[4*record_region +: 4];
    end
  end

  // The row above's record is read from the slot before this CTU's record
  // replaces it there.
  logic record_needs_read;
  logic record_needs_write;

  assign record_needs_read = !record_pass.first_row;
  assign record_needs_write = !record_pass.last_row;

  always_ff @(posedge clk) begin
    if (above_load || (record_state == RECORD_SIZE))
      record_above <= above_load ? param_lb_rdata[$bits(ctu_par_t)-1:0] : '0;
  end

  ctu_par_t  record_full;
  ctu_edge_t record_edge;

  always_comb begin
    record_full.qp_y = record_qp_y;
    record_full.qp_cb = record_qp_cb;
    record_full.qp_cr = record_qp_cr;
    record_full.alf_en = record_alf_en;
    record_full.alf_set = record_alf_set;
    for (int c = 0; c < 3; c++)
      record_full.sao[c] = record_sao[c];
  end

  assign record_edge.edge_v = {record_edge_word[1], record_edge_word[0]};
  assign record_edge.edge_h = {record_edge_word[3], record_edge_word[2]};

  always_ff @(posedge clk) begin
    if (reset_active) begin
      record_state <= RECORD_EMPTY;
    end else begin
      case (record_state)
        RECORD_EMPTY, RECORD_FILL:
          if (record_word)
            record_state <= side_word_index == 6'(RECORD_LAST) ? RECORD_SIZE : RECORD_FILL;
        RECORD_SIZE:
          record_state <= RECORD_READ;
        RECORD_READ:
          if (!record_needs_read)
            record_state <= record_needs_write ? RECORD_WRITE : RECORD_READY;
          else if (param_lb_gnt)
            record_state <= RECORD_WAIT;
        RECORD_WAIT:
          if (param_lb_rvalid)
            record_state <= record_needs_write ? RECORD_WRITE : RECORD_READY;
        RECORD_WRITE:
          if (param_lb_gnt)
            record_state <= RECORD_READY;
        RECORD_READY:
          if (present)
            record_state <= RECORD_EMPTY;
        default:
          record_state <= RECORD_EMPTY;
      endcase
    end
  end

  assign param_lb_req = (record_state == RECORD_READ && record_needs_read) ||
                        record_state == RECORD_WRITE;
  assign param_lb_we = record_state == RECORD_WRITE;
  assign param_lb_bank = CHROMA_BANK_BASE + 4'(line_bank);
  assign param_lb_addr = PARAM_LINE_BASE + 8'(line_slot);
  assign param_lb_wdata = 256'(record_full);

  // ==========================================================================
  // PASS SET
  // ==========================================================================

  logic taken_dbk;
  logic taken_sao;
  logic taken_alf;
  logic all_taken;
  logic pass_clk;

  // The set changes at the edge that ends the last take pulse, so no stage
  // sees the old set after its own pulse.
  assign all_taken = (taken_dbk || dbk_take) && (taken_sao || sao_take) && (taken_alf || alf_take);
  assign present = record_state == RECORD_READY && (!pass_valid || all_taken);

  always_ff @(posedge clk) begin
    if (reset_active) begin
      pass_valid <= 1'b0;
      pass_seq <= 1'b0;
      taken_dbk <= 1'b0;
      taken_sao <= 1'b0;
      taken_alf <= 1'b0;
    end else if (present || (pass_valid && all_taken)) begin
      pass_valid <= present;
      pass_seq <= pass_seq ^ present;
      taken_dbk <= 1'b0;
      taken_sao <= 1'b0;
      taken_alf <= 1'b0;
    end else if (pass_valid) begin
      taken_dbk <= taken_dbk || dbk_take;
      taken_sao <= taken_sao || sao_take;
      taken_alf <= taken_alf || alf_take;
    end
  end

  ilf_clock_gate u_gate_pass (
    .clk         (clk),
    .enable      (present || reset_active),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  // Left and above-left come from the set that went before in the same row
  always_ff @(posedge pass_clk) begin
    pass_info <= record_pass;
    par_own <= record_full;
    par_above <= record_above;
    edge_own <= record_edge;
    par_left <= record_pass.first_col ? '0 : par_own;
    par_above_left <= record_pass.first_col ? '0 : par_above;
    edge_left <= record_pass.first_col ? '0 : edge_own;
  end

  assign busy = record_state != RECORD_EMPTY || pass_valid;

  // A record that waits for words or for the stages' takes needs no clock
  assign active = !(record_state inside {RECORD_EMPTY, RECORD_FILL}) &&
                  !(record_state == RECORD_READY && pass_valid);

endmodule
