// Eight-row sample window of the deblocking unit and the occupancy of its row slots.
module ilf_dbk_window
  import ilf_pkg::*;
#(
  parameter int LANES = 2,
  parameter int COLUMNS = 68,
  localparam int BLOCKS = COLUMNS / LANES,
  localparam int BLOCK_BITS = $clog2(BLOCKS + 1)
) (
  input  logic                                clk,
  input  logic                                rst_n_local,
  input  logic                                scan_en,

  // WRITES
  // Lane j of a bus feeds the columns c with c % 8 == j.
  input  logic [7:0][BLOCKS-1:0]              write_blocks,
  input  sample_t [7:0][7:0]                  write_bus,

  // READ
  input  logic [BLOCK_BITS-1:0]               read_block,
  output sample_t [7:0][LANES-1:0]            read_data,

  // OCCUPANCY
  input  logic                                vertical_claim,
  input  logic [2:0]                          vertical_claim_slot,
  input  logic                                rows_claim,
  input  logic [2:0]                          rows_claim_slot,
  input  logic                                vertical_progress,
  input  logic [2:0]                          vertical_progress_slot,
  input  logic [BLOCK_BITS-1:0]               vertical_progress_blocks,
  input  logic                                vertical_progress_done,
  input  logic                                rows_progress,
  input  logic [2:0]                          rows_progress_slot,
  input  logic [BLOCK_BITS-1:0]               rows_progress_blocks,
  input  logic                                rows_progress_done,
  input  logic [7:0]                          release_mask,
  output logic [7:0][1:0]                     held,       // rows claimed and not released
  output logic [7:0][BLOCK_BITS-1:0]          written,    // blocks written of the newest row
  output logic [7:0]                          complete    // newest row fully written
);

  // STORAGE
  sample_t [7:0][BLOCKS-1:0][LANES-1:0] store;

  for (genvar s = 0; s < 8; s++) begin : g_slot
    for (genvar b = 0; b < BLOCKS; b++) begin : g_block
      logic                block_clk;
      sample_t [LANES-1:0] cells;

      ilf_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_blocks[s][b] || !rst_n_local),
        .test_enable (scan_en),
        .gated_clk   (block_clk)
      );

      always_ff @(posedge block_clk) begin
        for (int l = 0; l < LANES; l++)
          cells[l] <= write_bus[s][(b * LANES + l) % 8];
      end

      assign store[s][b] = cells;
    end

    assign read_data[s] = read_block < BLOCK_BITS'(BLOCKS) ? store[s][read_block] : '0;
  end

  // CLAIM AND RELEASE COUNTS
  logic [7:0][1:0] claims;
  logic [7:0][1:0] releases;

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      claims <= '0;
      releases <= '0;
      written <= '0;
      complete <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if ((vertical_claim && vertical_claim_slot == 3'(s)) || (rows_claim && rows_claim_slot == 3'(s))) begin
          claims[s] <= claims[s] + 2'd1;
          written[s] <= '0;
          complete[s] <= 1'b0;
        end else if (vertical_progress && vertical_progress_slot == 3'(s)) begin
          written[s] <= vertical_progress_blocks;
          complete[s] <= vertical_progress_done;
        end else if (rows_progress && rows_progress_slot == 3'(s)) begin
          written[s] <= rows_progress_blocks;
          complete[s] <= rows_progress_done;
        end

        if (release_mask[s])
          releases[s] <= releases[s] + 2'd1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++)
      held[s] = claims[s] - releases[s];
  end

  // ASSERTIONS
  for (genvar s = 0; s < 8; s++) begin : g_check
    a_no_overclaim : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
      held[s] != 2'd3);
    a_single_claim : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
      !(vertical_claim && rows_claim && vertical_claim_slot == 3'(s) && rows_claim_slot == 3'(s)));
    a_release_held : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
      !release_mask[s] || held[s] != 2'd0);
  end

endmodule
