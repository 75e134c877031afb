// One SAO lane: isolated inputs, edge or band class, offset and clip.
module ilf_sao_lane
  import ilf_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n_local,
  input  logic            scan_en,

  input  logic            advance,          // the lane pipeline moves this cycle
  input  logic            enable_next,      // SAO on for the beat entering the lane

  // OPERANDS, VALID WITH THE ENABLE
  input  sample_t         first,            // neighbour a of the edge class
  input  sample_t         centre,
  input  sample_t         second,           // neighbour b of the edge class
  input  logic            edge_ok,          // a and b lie inside the picture

  // SEGMENT PARAMETERS, REGISTERED A CYCLE AHEAD
  input  logic            band_offset,      // 1 band offset, 0 edge offset
  input  logic [4:0]      band [4],         // the four matched bands
  input  logic [3:0][7:0] offset,
  input  logic            bit_depth_10,

  output logic            active,           // result applies to the beat in the output stage
  output sample_t         result
);

  logic enable;
  logic lane_clk;

  // REGISTERED ENABLE
  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      enable <= 1'b0;
      active <= 1'b0;
    end else if (advance) begin
      enable <= enable_next;
      active <= enable;
    end
  end

  // OPERAND ISOLATION
  sample_t first_isolated;
  sample_t centre_isolated;
  sample_t second_isolated;
  logic    edge_ok_isolated;

  assign first_isolated = first & {SAMPLE_BITS{enable}};
  assign centre_isolated = centre & {SAMPLE_BITS{enable}};
  assign second_isolated = second & {SAMPLE_BITS{enable}};
  assign edge_ok_isolated = edge_ok & enable;

  // EDGE CLASS
  logic above_first;
  logic below_first;
  logic above_second;
  logic below_second;
  logic [3:0] edge_pick;

  assign above_first = centre_isolated > first_isolated;
  assign below_first = centre_isolated < first_isolated;
  assign above_second = centre_isolated > second_isolated;
  assign below_second = centre_isolated < second_isolated;

  // Categories -2, -1, +1 and +2 take offsets 0 to 3
  always_comb begin
    edge_pick[0] = below_first && below_second;
    edge_pick[1] = (below_first && !above_second && !below_second) ||
                   (below_second && !above_first && !below_first);
    edge_pick[2] = (above_first && !above_second && !below_second) ||
                   (above_second && !above_first && !below_first);
    edge_pick[3] = above_first && above_second;
    if (!edge_ok_isolated)
      edge_pick = '0;
  end

  // BAND CLASS
  logic [4:0] centre_band;
  logic [3:0] band_match;
  logic [3:0] band_pick;

  assign centre_band = bit_depth_10 ? centre_isolated[9:5] : centre_isolated[7:3];

  always_comb begin
    for (int i = 0; i < 4; i++)
      band_match[i] = centre_band == band[i];
  end

  // The first matching band wins where two pairs overlap
  assign band_pick[0] = band_match[0];
  assign band_pick[1] = band_match[1] && !band_match[0];
  assign band_pick[2] = band_match[2] && band_match[1:0] == 2'b00;
  assign band_pick[3] = band_match[3] && band_match[2:0] == 3'b000;

  // OFFSET
  logic [3:0] pick;
  logic [7:0] offset_picked;

  assign pick = band_offset ? band_pick : edge_pick;

  always_comb begin
    offset_picked = '0;
    for (int i = 0; i < 4; i++)
      offset_picked = offset_picked | (offset[i] & {8{pick[i]}});
  end

  // LANE PIPELINE REGISTERS
  logic [7:0] offset_q;
  sample_t    centre_q;
  logic       bit_depth_10_q;

  ilf_clock_gate u_gate_lane (
    .clk         (clk),
    .enable      ((advance && enable) || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    offset_q <= offset_picked;
    centre_q <= centre_isolated;
    bit_depth_10_q <= bit_depth_10;
  end

  // ADD AND CLIP
  logic signed [11:0] sum;
  logic [9:0]         maximum;

  assign sum = $signed({2'b00, centre_q}) + $signed({{4{offset_q[7]}}, offset_q});
  assign maximum = bit_depth_10_q ? 10'd1023 : 10'd255;

  always_comb begin
    if (sum < 0)
      result = '0;
    else if (sum[10:0] > {1'b0, maximum})
      result = maximum;
    else
      result = sum[9:0];
  end

  // ASSERTIONS
  logic [3*SAMPLE_BITS:0] isolated;

  assign isolated = {first_isolated, centre_isolated, second_isolated, edge_ok_isolated};

  a_isolated_still : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
    !enable && $past(!enable) |-> $stable(isolated));

endmodule
