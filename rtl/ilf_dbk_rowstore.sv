// Packs the rows that the next CTU row needs into line-buffer words and writes them.
module ilf_dbk_rowstore
  import ilf_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n_local,
  input  logic                    scan_en,

  // CAPTURED BEATS
  input  logic                    capture_valid,
  input  logic                    advance,
  input  sample_t [LANES-1:0]     capture_data,
  input  logic                    capture_first,     // first beat of the row
  input  logic                    capture_last,      // last beat of the row
  input  logic [2:0]              capture_kind,      // row kind of the segment
  input  logic [1:0]              capture_plane,
  input  logic [3:0]              capture_bank,
  input  logic [7:0]              capture_base,      // address of word 0 of the row
  output logic                    stall,

  // LINE-BUFFER WRITES
  output logic                    write,
  output logic [3:0]              write_bank,
  output logic [7:0]              write_addr,
  output logic [WORD_BITS-1:0]    write_data,
  input  logic                    write_gnt
);

  localparam int TAIL_SAMPLES = 9;        // Cb slots 25 to 33 of a segment

  // ==========================================================================
  // POSITION OF THE BEAT
  // ==========================================================================

  logic [4:0] position_next;              // word position of lane 0 of the next beat
  logic [1:0] word_next;
  logic [4:0] position;
  logic [1:0] word;
  logic       completes;                  // beat reaches position 24
  logic [4:0] spill;                      // lanes that fall into the next word
  logic       take;

  assign position = capture_first ? (capture_plane == 2'd2 ? 5'd12 : 5'd0) : position_next;
  assign word = capture_first ? (capture_plane == 2'd2 ? 2'd1 : 2'd0) : word_next;
  assign completes = 32'(position) + LANES - 1 >= 24;
  assign spill = completes ? 5'(32'(position) + LANES - 25) : 5'd0;
  assign take = capture_valid && advance;

  always_ff @(posedge clk) begin
    if (take) begin
      position_next <= completes ? spill : position + 5'(LANES);
      word_next <= word + 2'(completes);
    end
  end

  // Lanes rotated so that word position p takes lane p % LANES
  sample_t [LANES-1:0] turned;
  sample_t [LANES-1:0] turned_spill;

  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      turned[m] = capture_data[(m + 32 * LANES - 32'(position)) % LANES];
      turned_spill[m] = capture_data[(m + 32 * LANES + 25 - 32'(position)) % LANES];
    end
  end

  // ==========================================================================
  // ASSEMBLY WORD
  // ==========================================================================

  sample_t [WORD_SAMPLES-1:0] assembly;

  for (genvar p = 0; p < WORD_SAMPLES; p++) begin : g_position
    logic    position_clk;
    logic    load;
    logic    from_spill;
    sample_t held_sample;

    assign from_spill = 32'(spill) > p;
    assign load = take && ((32'(position) <= p && p < 32'(position) + LANES) || from_spill);

    ilf_clock_gate u_gate (
      .clk         (clk),
      .enable      (load || !rst_n_local),
      .test_enable (scan_en),
      .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk)
      held_sample <= from_spill ? turned_spill[p % LANES] : turned[p % LANES];

    assign assembly[p] = held_sample;
  end

  // ==========================================================================
  // ROW END
  // ==========================================================================

  // The last, partial word of a row is handed over in a later cycle, which is
  // at the latest the first beat of the next row, before that beat lands.
  logic       flush;
  logic       flush_tail;                 // Cb word 1 goes to the tail store
  logic [1:0] flush_word;
  logic [2:0] flush_kind;
  logic [1:0] flush_plane;
  logic [3:0] flush_bank;
  logic [7:0] flush_base;
  logic       flush_now;
  logic       handoff;
  logic       pending;
  logic       flush_open;
  logic [1:0] end_word;

  assign end_word = word + 2'(completes);
  assign flush_now = flush && (flush_tail || !pending);
  assign handoff = take && completes;
  assign flush_open = capture_last && !(completes && spill == 5'd0);

  assign stall = capture_valid &&
                 ((flush && !flush_now) || (completes && (pending || (flush_now && !flush_tail))));

  always_ff @(posedge clk) begin
    if (!rst_n_local)
      flush <= 1'b0;
    else if (take && flush_open)
      flush <= 1'b1;
    else if (flush_now)
      flush <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (take && flush_open) begin
      flush_tail <= capture_plane == 2'd1 && end_word == 2'd1;
      flush_word <= end_word;
      flush_kind <= capture_kind;
      flush_plane <= capture_plane;
      flush_bank <= capture_bank;
      flush_base <= capture_base;
    end
  end

  // ==========================================================================
  // CB TAILS
  // ==========================================================================

  sample_t [7:0][TAIL_SAMPLES-1:0] tails;

  assign tails[7:5] = '0;

  for (genvar k = 0; k < 5; k++) begin : g_tail
    logic                       tail_clk;
    sample_t [TAIL_SAMPLES-1:0] cells;

    ilf_clock_gate u_gate (
      .clk         (clk),
      .enable      ((flush_now && flush_tail && flush_kind == 3'(k)) || !rst_n_local),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk)
      cells <= assembly[TAIL_SAMPLES-1:0];

    assign tails[k] = cells;
  end

  // ==========================================================================
  // PENDING WRITE
  // ==========================================================================

  logic [1:0]     source_word;
  logic [2:0]     source_kind;
  logic [1:0]     source_plane;
  logic [3:0]     source_bank;
  logic [7:0]     source_base;
  logic           load_pending;
  sample_t [WORD_SAMPLES-1:0] word_data;
  logic           cr_first;
  logic           pending_clk;

  assign load_pending = handoff || (flush_now && !flush_tail);
  assign source_word = handoff ? word : flush_word;
  assign source_kind = handoff ? capture_kind : flush_kind;
  assign source_plane = handoff ? capture_plane : flush_plane;
  assign source_bank = handoff ? capture_bank : flush_bank;
  assign source_base = handoff ? capture_base : flush_base;
  assign cr_first = source_plane == 2'd2 && source_word == 2'd1;

  always_comb begin
    for (int p = 0; p < WORD_SAMPLES; p++) begin
      if (cr_first && p < 12)
        word_data[p] = p < TAIL_SAMPLES ? tails[source_kind][p % TAIL_SAMPLES] : '0;
      else if (handoff && p >= 25 - LANES && p >= 32'(position))
        word_data[p] = turned[p % LANES];
      else
        word_data[p] = assembly[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_local)
      pending <= 1'b0;
    else if (load_pending)
      pending <= 1'b1;
    else if (write_gnt)
      pending <= 1'b0;
  end

  ilf_clock_gate u_gate_pending (
    .clk         (clk),
    .enable      (load_pending || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    write_data <= WORD_BITS'(word_data);
    write_bank <= source_bank;
    write_addr <= source_base + 8'(source_word);
  end

  assign write = pending;

  // ASSERTIONS
  a_no_overwrite : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
    !load_pending || !pending);
  a_single_load : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
    !(handoff && flush_now && !flush_tail));

endmodule
