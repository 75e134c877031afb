// Output FIFO that packs ALF lanes into four-sample beats and drives the flt_ port.
module ilf_pack
  import ilf_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n_local,
  input  logic                   scan_en,

  // ALF OUTPUT, NO READY
  input  logic                   alf_out_valid,
  /* verilator lint_off UNUSEDSIGNAL */   // only the position and pass end are used here
  input  beat_tag_t              alf_out_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES*10-1:0]    alf_out_data,
  output logic [5:0]             pack_free,

  // SAMPLES OUT
  output logic                   flt_valid,
  input  logic                   flt_ready,
  output logic [39:0]            flt_data,
  output logic [1:0]             flt_plane,
  output logic [11:0]            flt_x,
  output logic [11:0]            flt_y,

  output logic                   flt_ready_q,    // flt_ready as sampled, for status
  output logic                   pass_done,      // last beat of a pass entered the FIFO
  output logic                   busy
);

  // Room for every ALF step in flight (9 cycles) plus two cycles of pack_free delay
  localparam int STEP_ROOM = ((9 + 2) * LANES + 3) / 4;
  localparam int DEPTH = STEP_ROOM > 8 ? 16 : 8;
  localparam int POINTER_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic [1:0]  plane;
    logic [11:0] x;
    logic [11:0] y;
    logic [39:0] data;
  } out_beat_t;

  // ==========================================================================
  // LANE PACKING
  // ==========================================================================

  logic      push;
  out_beat_t push_beat;
  logic      half_valid;

  if (LANES == 4) begin : g_full
    assign push = alf_out_valid;
    assign push_beat = '{plane: alf_out_tag.plane, x: alf_out_tag.x, y: alf_out_tag.y,
                         data: alf_out_data};
    assign half_valid = 1'b0;
  end else begin : g_half
    logic      first_half;
    logic        half_clk;
    logic [1:0]  half_plane;
    logic [11:0] half_x;
    logic [11:0] half_y;
    logic [19:0] half_data;

    // Rows start on a multiple of 4 and hold a multiple of 4 samples
    assign first_half = alf_out_valid && !alf_out_tag.x[1];

    ilf_clock_gate u_gate_half (
      .clk         (clk),
      .enable      (first_half || !rst_n_local),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      half_plane <= alf_out_tag.plane;
      half_x <= alf_out_tag.x;
      half_y <= alf_out_tag.y;
      half_data <= alf_out_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n_local)
        half_valid <= 1'b0;
      else if (alf_out_valid)
        half_valid <= first_half;
    end

    assign push = alf_out_valid && alf_out_tag.x[1];
    assign push_beat = '{plane: half_plane, x: half_x, y: half_y,
                         data: {alf_out_data, half_data}};
  end

  // ==========================================================================
  // FIFO
  // ==========================================================================

  logic [POINTER_BITS-1:0] write_ptr;
  logic [POINTER_BITS-1:0] read_ptr;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   count_next;
  logic                    pop;
  out_beat_t               entry [DEPTH];
  out_beat_t               head;

  assign count_next = count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
  assign head = entry[read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      pack_free <= 6'(DEPTH);
    end else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
      count <= count_next;
      pack_free <= 6'(DEPTH) - 6'(count_next);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic      entry_clk;
    out_beat_t beat;

    ilf_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && write_ptr == POINTER_BITS'(i)) || !rst_n_local),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      beat <= push_beat;

    assign entry[i] = beat;
  end

  // ==========================================================================
  // OUTPUT STAGE
  // ==========================================================================

  // The port register must change at the very edge that the writer takes its
  // beat, so flt_ready drives the load selects directly (its one exception to
  // input capture). A spare entry keeps the FIFO pop independent of flt_ready,
  // so the port path is only the 2:1 selects of these two registers.
  out_beat_t out_beat;
  out_beat_t spare_beat;
  logic      spare_valid;
  logic      advance;

  assign pop = count != '0 && !(flt_valid && spare_valid);
  assign advance = !flt_valid || flt_ready;

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      flt_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (advance) begin
      flt_valid <= spare_valid || pop;
      spare_valid <= 1'b0;
    end else if (pop) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (spare_valid)
        out_beat <= spare_beat;
      else if (pop)
        out_beat <= head;
    end
  end

  always_ff @(posedge clk) begin
    if (!advance && pop)
      spare_beat <= head;
  end

  always_ff @(posedge clk)
    flt_ready_q <= flt_ready;

  assign flt_data = out_beat.data;
  assign flt_plane = out_beat.plane;
  assign flt_x = out_beat.x;
  assign flt_y = out_beat.y;

  always_ff @(posedge clk) begin
    if (!rst_n_local)
      pass_done <= 1'b0;
    else
      pass_done <= alf_out_valid && alf_out_tag.last_of_pass;
  end

  assign busy = count != '0 || flt_valid || half_valid;

  // ==========================================================================
  // ASSERTIONS
  // ==========================================================================

  // Disabled until the reset is known, so a four-state start does not fire it
  overflow_check: assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
    !(push && count == (POINTER_BITS + 1)'(DEPTH)));

endmodule
