// Edge thresholds alpha and beta from the QPs of both sides, in three pipeline stages.
module ilf_dbk_threshold (
  input  logic       clk,
  input  logic       rst_n_local,
  input  logic       scan_en,
  input  logic       load,
  input  logic [6:0] qp_p,
  input  logic [6:0] qp_q,
  input  logic [4:0] alpha_offset,         // signed
  input  logic [4:0] beta_offset,          // signed
  input  logic       bit_depth_10,
  output logic [8:0] alpha,
  output logic [6:0] beta
);

  // TABLES
  function automatic logic [7:0] alpha_table(input logic [5:0] index);
    case (index)
      6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5: alpha_table = 8'd0;
      6'd6, 6'd7, 6'd8, 6'd9, 6'd10: alpha_table = 8'd1;
      6'd11, 6'd12, 6'd13: alpha_table = 8'd2;
      6'd14, 6'd15: alpha_table = 8'd3;
      6'd16, 6'd17: alpha_table = 8'd4;
      6'd18, 6'd19: alpha_table = 8'd5;
      6'd20: alpha_table = 8'd6;
      6'd21: alpha_table = 8'd7;
      6'd22: alpha_table = 8'd8;
      6'd23: alpha_table = 8'd9;
      6'd24: alpha_table = 8'd10;
      6'd25: alpha_table = 8'd11;
      6'd26: alpha_table = 8'd12;
      6'd27: alpha_table = 8'd13;
      6'd28: alpha_table = 8'd15;
      6'd29: alpha_table = 8'd16;
      6'd30: alpha_table = 8'd18;
      6'd31: alpha_table = 8'd20;
      6'd32: alpha_table = 8'd22;
      6'd33: alpha_table = 8'd24;
      6'd34: alpha_table = 8'd26;
      6'd35: alpha_table = 8'd28;
      6'd36: alpha_table = 8'd30;
      6'd37, 6'd38: alpha_table = 8'd33;
      6'd39, 6'd40: alpha_table = 8'd35;
      6'd41: alpha_table = 8'd36;
      6'd42, 6'd43: alpha_table = 8'd37;
      6'd44, 6'd45: alpha_table = 8'd39;
      6'd46: alpha_table = 8'd42;
      6'd47: alpha_table = 8'd44;
      6'd48: alpha_table = 8'd46;
      6'd49: alpha_table = 8'd48;
      6'd50: alpha_table = 8'd50;
      6'd51: alpha_table = 8'd52;
      default: alpha_table = 8'(index) + 8'd1;   // 52..63 -> 53..64
    endcase
  endfunction

  function automatic logic [4:0] beta_table(input logic [5:0] index);
    case (index)
      6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5: beta_table = 5'd0;
      6'd6, 6'd7, 6'd8, 6'd9, 6'd10, 6'd11, 6'd12: beta_table = 5'd1;
      6'd13, 6'd14, 6'd15, 6'd16, 6'd17: beta_table = 5'd2;
      6'd18, 6'd19, 6'd20, 6'd21: beta_table = 5'd3;
      6'd22, 6'd23, 6'd24, 6'd25: beta_table = 5'd4;
      6'd26, 6'd27, 6'd28, 6'd29: beta_table = 5'd5;
      6'd30, 6'd31, 6'd32: beta_table = 5'd6;
      6'd33, 6'd34, 6'd35: beta_table = 5'd7;
      6'd36, 6'd37, 6'd38: beta_table = 5'd8;
      6'd39, 6'd40: beta_table = 5'd9;
      6'd41, 6'd42: beta_table = 5'd10;
      6'd43, 6'd44: beta_table = 5'd11;
      6'd45: beta_table = 5'd12;
      6'd46: beta_table = 5'd13;
      6'd47: beta_table = 5'd14;
      6'd48: beta_table = 5'd15;
      6'd49: beta_table = 5'd16;
      6'd50: beta_table = 5'd17;
      6'd51: beta_table = 5'd18;
      6'd52: beta_table = 5'd19;
      6'd53: beta_table = 5'd20;
      6'd54: beta_table = 5'd21;
      6'd55: beta_table = 5'd22;
      6'd56, 6'd57: beta_table = 5'd23;
      6'd58, 6'd59: beta_table = 5'd24;
      6'd60, 6'd61: beta_table = 5'd25;
      6'd62: beta_table = 5'd26;
      default: beta_table = 5'd27;
    endcase
  endfunction

  function automatic logic [5:0] clip_index(input logic signed [9:0] value);
    if (value < 0)
      clip_index = 6'd0;
    else if (value > 63)
      clip_index = 6'd63;
    else
      clip_index = value[5:0];
  endfunction

  // STAGE 1 AVERAGE
  logic [6:0]        qp_average;
  logic signed [5:0] alpha_shift;        // offset less the bit-depth offset of the QP
  logic signed [5:0] beta_shift;
  logic              depth_1;
  logic              load_1;
  logic              load_2;
  logic              average_clk;

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      load_1 <= 1'b0;
      load_2 <= 1'b0;
    end else begin
      load_1 <= load;
      load_2 <= load_1;
    end
  end

  ilf_clock_gate u_gate_average (
    .clk         (clk),
    .enable      (load || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (average_clk)
  );

  always_ff @(posedge average_clk) begin
    qp_average <= 7'((8'(qp_p) + 8'(qp_q) + 8'd1) >> 1);
    alpha_shift <= 6'(signed'(alpha_offset)) - (bit_depth_10 ? 6'sd16 : 6'sd0);
    beta_shift <= 6'(signed'(beta_offset)) - (bit_depth_10 ? 6'sd16 : 6'sd0);
    depth_1 <= bit_depth_10;
  end

  // STAGE 2 INDEX
  logic [5:0] index_a;
  logic [5:0] index_b;
  logic       depth_2;
  logic       index_clk;

  ilf_clock_gate u_gate_index (
    .clk         (clk),
    .enable      (load_1 || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    index_a <= clip_index(10'(qp_average) + 10'(alpha_shift));
    index_b <= clip_index(10'(qp_average) + 10'(beta_shift));
    depth_2 <= depth_1;
  end

  // STAGE 3 TABLE
  logic [7:0] alpha_entry;
  logic [4:0] beta_entry;
  logic       table_clk;

  assign alpha_entry = alpha_table(index_a);
  assign beta_entry = beta_table(index_b);

  ilf_clock_gate u_gate_table (
    .clk         (clk),
    .enable      (load_2 || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    alpha <= depth_2 ? {alpha_entry[6:0], 2'b0} : {1'b0, alpha_entry};
    beta <= depth_2 ? {beta_entry, 2'b0} : {2'b0, beta_entry};
  end

endmodule
