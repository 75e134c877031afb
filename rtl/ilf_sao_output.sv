// SAO output FIFO that offers a row to ALF only once the whole row is in.
module ilf_sao_output
  import ilf_pkg::*;
#(
  parameter int LANES = 2,
  parameter int DEPTH = 40
) (
  input  logic                    clk,
  input  logic                    rst_n_local,
  input  logic                    scan_en,

  // ROWS FROM THE READER
  input  logic                    row_push,
  input  logic [1:0]              row_plane,
  input  logic [11:0]             row_x,
  input  logic [11:0]             row_y,
  input  logic [5:0]              row_beats,
  input  logic                    row_first_of_pass,
  input  logic                    row_last_of_pass,
  output logic                    row_room,

  // BEATS FROM THE LANES
  input  logic                    beat_push,
  input  logic                    beat_row_end,
  input  logic [LANES*10-1:0]     beat_data,
  output logic                    beat_room,

  // TO ALF
  output logic                    out_valid,
  input  logic                    out_ready,
  output beat_tag_t               out_tag,
  output logic [LANES*10-1:0]     out_data,

  output logic                    busy
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int ROWS = 4;

  typedef struct packed {
    logic [1:0]  plane;
    logic [11:0] x;
    logic [11:0] y;
    logic [5:0]  beats;
    logic        first_of_pass;
    logic        last_of_pass;
  } row_t;

  // ==========================================================================
  // ROW DESCRIPTORS
  // ==========================================================================

  row_t       rows [ROWS];
  logic [1:0] row_write;
  logic [1:0] row_read;
  logic [2:0] row_count;
  logic       row_pop;
  logic       rows_clk;

  assign row_room = row_count != 3'(ROWS);

  ilf_clock_gate u_gate_rows (
    .clk         (clk),
    .enable      (row_push || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (rows_clk)
  );

  always_ff @(posedge rows_clk)
    if (row_push)
      rows[row_write] <= '{plane: row_plane, x: row_x, y: row_y, beats: row_beats,
                           first_of_pass: row_first_of_pass, last_of_pass: row_last_of_pass};

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      row_write <= '0;
      row_read <= '0;
      row_count <= '0;
    end else begin
      if (row_push)
        row_write <= row_write + 2'd1;
      if (row_pop)
        row_read <= row_read + 2'd1;
      row_count <= row_count + 3'(row_push) - 3'(row_pop);
    end
  end

  // ==========================================================================
  // BEAT STORAGE
  // ==========================================================================

  logic [LANES*10-1:0]     storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    head_load;
  logic                    storage_clk;

  assign beat_room = count != COUNT_BITS'(DEPTH);

  ilf_clock_gate u_gate_storage (
    .clk         (clk),
    .enable      (beat_push || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk)
    if (beat_push)
      storage[write_pointer] <= beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (beat_push)
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      if (head_load)
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      count <= count + COUNT_BITS'(beat_push) - COUNT_BITS'(head_load);
    end
  end

  // ==========================================================================
  // HEAD AND TAG
  // ==========================================================================

  logic       head_valid;
  logic       head_taken;
  logic [5:0] head_beat;
  logic [11:0] head_x;
  row_t       head_row;
  logic       head_last_beat;
  logic [5:0] complete_rows;
  logic       head_clk;

  assign head_row = rows[row_read];
  assign head_taken = out_valid && out_ready;
  assign head_load = count != '0 && (!head_valid || head_taken);
  assign head_last_beat = head_beat == head_row.beats - 6'd1;
  assign row_pop = head_load && head_last_beat;

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      head_valid <= 1'b0;
      head_beat <= '0;
      complete_rows <= '0;
    end else begin
      if (head_load)
        head_valid <= 1'b1;
      else if (head_taken)
        head_valid <= 1'b0;
      if (head_load)
        head_beat <= head_last_beat ? '0 : head_beat + 6'd1;
      complete_rows <= complete_rows + 6'(beat_push && beat_row_end) - 6'(head_taken && out_tag.row_end);
    end
  end

  ilf_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_load || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  logic [LANES*10-1:0] head_data;

  assign head_x = head_beat == '0 ? head_row.x : out_tag.x + 12'(LANES);

  always_comb begin
    head_data = '0;
    for (int e = 0; e < DEPTH; e++)
      if (read_pointer == POINTER_BITS'(e))
        head_data = storage[e];
  end

  always_ff @(posedge head_clk) begin
    out_data <= head_data;
    out_tag <= '{plane: head_row.plane, x: head_x, y: head_row.y,
                 first_of_pass: head_row.first_of_pass && head_beat == '0,
                 last_of_pass: head_row.last_of_pass && head_last_beat,
                 row_start: head_beat == '0, row_end: head_last_beat};
  end

  // A row is offered only once its last beat is stored, so ALF never waits inside a row
  assign out_valid = head_valid && complete_rows != '0;

  assign busy = head_valid || count != '0 || row_count != '0;

  // ASSERTIONS
  a_beat_overflow : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
    !(beat_push && !beat_room));

  a_row_overflow : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
    !(row_push && !row_room));

  a_beat_has_row : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
    !head_load || row_count != '0);

endmodule
