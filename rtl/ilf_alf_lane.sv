// One filter lane of the ALF, one output sample a cycle.
module ilf_alf_lane (
  input  logic                 clk,
  input  logic                 rst_n_local,
  input  logic                 scan_en,

  input  logic                 in_valid,          // cycle 3
  input  logic                 in_filter,         // registered segment enable
  input  logic [7:0][9:0]      in_pair_first,
  input  logic [7:0][9:0]      in_pair_second,
  input  logic [9:0]           in_centre,

  input  logic [7:0][3:0][3:0] pair_digits,       // cycle 4, from ilf_alf_booth
  input  logic [5:0][3:0]      centre_digits,
  input  logic [22:0]          coef_offset,       // cycle 4, from ilf_alf_offset
  input  logic                 bit_depth_10,

  output logic                 out_valid,         // cycle 8
  output logic [9:0]           out_sample
);

  localparam int WIDTH = 23;
  localparam int PRODUCT_ROWS = 8 * 4 + 6 + 1;
  localparam int ROWS_1 = 2 * (PRODUCT_ROWS / 3) + PRODUCT_ROWS % 3;
  localparam int ROWS_2 = 2 * (ROWS_1 / 3) + ROWS_1 % 3;
  localparam int ROWS_3 = 2 * (ROWS_2 / 3) + ROWS_2 % 3;
  localparam int ROWS_4 = 2 * (ROWS_3 / 3) + ROWS_3 % 3;
  localparam int ROWS_5 = 2 * (ROWS_4 / 3) + ROWS_4 % 3;
  localparam int ROWS_6 = 2 * (ROWS_5 / 3) + ROWS_5 % 3;
  localparam int ROWS_7 = 2 * (ROWS_6 / 3) + ROWS_6 % 3;
  localparam int ROWS_8 = 2 * (ROWS_7 / 3) + ROWS_7 % 3;

  // CONTROL AND BYPASS PIPELINE
  logic       valid_c4, valid_c5, valid_c6, valid_c7;
  logic       filter_c4, filter_c5, filter_c6, filter_c7;
  logic [9:0] bypass_c4, bypass_c5, bypass_c6, bypass_c7;

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      valid_c4 <= 1'b0;
      valid_c5 <= 1'b0;
      valid_c6 <= 1'b0;
      valid_c7 <= 1'b0;
      filter_c4 <= 1'b0;
      filter_c5 <= 1'b0;
      filter_c6 <= 1'b0;
      filter_c7 <= 1'b0;
    end else begin
      valid_c4 <= in_valid;
      valid_c5 <= valid_c4;
      valid_c6 <= valid_c5;
      valid_c7 <= valid_c6;
      filter_c4 <= in_valid & in_filter;
      filter_c5 <= filter_c4;
      filter_c6 <= filter_c5;
      filter_c7 <= filter_c6;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) bypass_c4 <= in_centre;
    if (valid_c4) bypass_c5 <= bypass_c4;
    if (valid_c5) bypass_c6 <= bypass_c5;
    if (valid_c6) bypass_c7 <= bypass_c6;
  end

  // LANE CLOCK GATE
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = (in_valid & in_filter) | filter_c4 | filter_c5 | filter_c6 | !rst_n_local;

  ilf_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // CYCLE 3 ISOLATION AND PRE-ADDS
  logic [7:0][9:0]  isolated_first;
  logic [7:0][9:0]  isolated_second;
  logic [9:0]       isolated_centre;
  logic [7:0][10:0] pair_sum;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      isolated_first[i] = in_pair_first[i] & {10{in_filter}};
      isolated_second[i] = in_pair_second[i] & {10{in_filter}};
      pair_sum[i] = {1'b0, isolated_first[i]} + {1'b0, isolated_second[i]};
    end
    isolated_centre = in_centre & {10{in_filter}};
  end

  logic [7:0][10:0] pair_c4;
  logic [9:0]       centre_c4;

  always_ff @(posedge gated_clk) begin
    pair_c4 <= pair_sum;
    centre_c4 <= isolated_centre;
  end

  // CYCLE 4 RADIX-4 PARTIAL PRODUCTS
  // A digit selects x, 2x, their inverse or nothing. Only the magnitude, inverted for a negative
  // digit, enters the tree. The sign and the +1 of each negation depend on the coefficients alone
  // and are summed into coef_offset.
  logic [PRODUCT_ROWS-1:0][WIDTH-1:0] product_rows;

  for (genvar j = 0; j < 4; j++) begin : pair_digit
    for (genvar i = 0; i < 8; i++) begin : pair
      logic [3:0]  digit;
      logic [11:0] once;
      logic [11:0] twice;
      logic [11:0] term;

      assign digit = pair_digits[i][j];
      assign once = {1'b0, pair_c4[i]};
      assign twice = {pair_c4[i], 1'b0};
      assign term = (once & {12{digit[0]}}) | (twice & {12{digit[1]}})
                  | (~once & {12{digit[2]}}) | (~twice & {12{digit[3]}});
      assign product_rows[9*j+i] = WIDTH'({11'd0, term}) << (2 * j);
    end
  end

  for (genvar j = 0; j < 6; j++) begin : centre_digit
    localparam int ROW = (j < 4) ? 9 * j + 8 : 32 + j;
    logic [3:0]  digit;
    logic [10:0] once;
    logic [10:0] twice;
    logic [10:0] term;

    assign digit = centre_digits[j];
    assign once = {1'b0, centre_c4};
    assign twice = {centre_c4, 1'b0};
    assign term = (once & {11{digit[0]}}) | (twice & {11{digit[1]}})
                | (~once & {11{digit[2]}}) | (~twice & {11{digit[3]}});
    assign product_rows[ROW] = WIDTH'({12'd0, term}) << (2 * j);
  end

  assign product_rows[PRODUCT_ROWS-1] = coef_offset;

  // CYCLE 4 THREE TREE LEVELS
  logic [ROWS_1-1:0][WIDTH-1:0] level_1;
  logic [ROWS_2-1:0][WIDTH-1:0] level_2;
  logic [ROWS_3-1:0][WIDTH-1:0] level_3;

  ilf_alf_csa #(.ROWS(PRODUCT_ROWS), .WIDTH(WIDTH)) u_level_1 (.in_rows(product_rows), .out_rows(level_1));
  ilf_alf_csa #(.ROWS(ROWS_1), .WIDTH(WIDTH)) u_level_2 (.in_rows(level_1), .out_rows(level_2));
  ilf_alf_csa #(.ROWS(ROWS_2), .WIDTH(WIDTH)) u_level_3 (.in_rows(level_2), .out_rows(level_3));

  logic [ROWS_3-1:0][WIDTH-1:0] tree_c5;

  always_ff @(posedge gated_clk) begin
    tree_c5 <= level_3;
  end

  // CYCLE 5 FOUR TREE LEVELS
  logic [ROWS_4-1:0][WIDTH-1:0] level_4;
  logic [ROWS_5-1:0][WIDTH-1:0] level_5;
  logic [ROWS_6-1:0][WIDTH-1:0] level_6;
  logic [ROWS_7-1:0][WIDTH-1:0] level_7;

  ilf_alf_csa #(.ROWS(ROWS_3), .WIDTH(WIDTH)) u_level_4 (.in_rows(tree_c5), .out_rows(level_4));
  ilf_alf_csa #(.ROWS(ROWS_4), .WIDTH(WIDTH)) u_level_5 (.in_rows(level_4), .out_rows(level_5));
  ilf_alf_csa #(.ROWS(ROWS_5), .WIDTH(WIDTH)) u_level_6 (.in_rows(level_5), .out_rows(level_6));
  ilf_alf_csa #(.ROWS(ROWS_6), .WIDTH(WIDTH)) u_level_7 (.in_rows(level_6), .out_rows(level_7));

  logic [ROWS_7-1:0][WIDTH-1:0] tree_c6;

  always_ff @(posedge gated_clk) begin
    tree_c6 <= level_7;
  end

  // CYCLE 6 LAST TREE LEVEL AND FINAL ADD
  logic [ROWS_8-1:0][WIDTH-1:0] level_8;
  logic [16:0]                  scaled;

  ilf_alf_csa #(.ROWS(ROWS_7), .WIDTH(WIDTH)) u_level_8 (.in_rows(tree_c6), .out_rows(level_8));

  always_ff @(posedge gated_clk) begin
    scaled <= 17'((level_8[0] + level_8[1]) >> 6);
  end

  // CYCLE 7 SHIFT, CLIP AND BYPASS
  // The rounding constant is already in the sum, so the shift above is a plain cut of six bits.
  logic [9:0] clipped;

  always_comb begin
    if (scaled[16]) begin
      clipped = '0;
    end else if (bit_depth_10) begin
      clipped = (|scaled[15:10]) ? 10'd1023 : scaled[9:0];
    end else begin
      clipped = (|scaled[15:8]) ? 10'd255 : {2'b00, scaled[7:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_c7;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_c7) out_sample <= filter_c7 ? clipped : bypass_c7;
  end

  // ASSERTIONS
  logic [169:0] isolated_inputs;

  assign isolated_inputs = {isolated_first, isolated_second, isolated_centre};

  isolated_inputs_still: assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
    (!in_filter && $past(!in_filter)) |-> $stable(isolated_inputs));

endmodule
