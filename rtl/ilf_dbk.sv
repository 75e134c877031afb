// Deblocking unit: vertical then horizontal edges on the 8x8 grid, LANES sample lines per cycle.
module ilf_dbk
  import ilf_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst_n_local,
  input  logic                          scan_en,

  // SAMPLES FROM THE UNPACKER
  input  logic                          in_valid,
  output logic                          in_ready,
  input  logic [39:0]                   in_data,
  // The unpacker hands over whole CTUs in the fixed order, filling a broken
  // one with zero beats, so positions are counted here and the tags unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                    in_plane,
  input  logic [11:0]                   in_x,
  input  logic [11:0]                   in_y,
  /* verilator lint_on UNUSEDSIGNAL */

  // PASS SET
  input  logic                          pass_valid,
  input  logic                          pass_seq,     // toggles with every new set
  input  pass_t                         pass_info,
  input  ctu_par_t                      par_own,
  input  ctu_par_t                      par_left,
  input  ctu_par_t                      par_above,
  input  ctu_par_t                      par_above_left,
  input  ctu_edge_t                     edge_own,
  input  ctu_edge_t                     edge_left,
  output logic                          dbk_take,

  // LINE-BUFFER CLIENT
  output logic                          dbk_lb_req,
  output logic                          dbk_lb_we,
  output logic [3:0]                    dbk_lb_bank,
  output logic [7:0]                    dbk_lb_addr,
  output logic [WORD_BITS-1:0]          dbk_lb_wdata,
  input  logic                          dbk_lb_gnt,
  input  logic                          dbk_lb_rvalid,
  // Bits above the 25 samples of a word are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WORD_BITS-1:0]          dbk_lb_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // STREAM TO SAO
  output logic                          dbk_out_valid,
  input  logic                          dbk_out_ready,
  output beat_tag_t                     dbk_out_tag,
  output logic [LANES*SAMPLE_BITS-1:0]  dbk_out_data,
  output logic [LANES-1:0]              dbk_out_lane_valid
);

  localparam int COLUMNS = 68;
  localparam int BLOCKS = COLUMNS / LANES;
  localparam int BLOCK_BITS = $clog2(BLOCKS + 1);

  // ==========================================================================
  // PARTS
  // ==========================================================================

  // Window
  logic [7:0][BLOCKS-1:0]          write_blocks;
  sample_t [7:0][7:0]              write_bus;
  logic [BLOCK_BITS-1:0]           read_block;
  sample_t [7:0][LANES-1:0]        read_data;
  logic [7:0][1:0]                 held;
  logic [7:0][BLOCK_BITS-1:0]      written;
  logic [7:0]                      complete;
  logic [7:0]                      releasing;
  logic [BLOCK_BITS-1:0]           release_block;
  logic [7:0]                      release_mask;

  // Vertical stage
  logic                            vertical_running;
  logic                            vertical_seq;
  logic [1:0]                      vertical_plane;
  pass_t                           vertical_pass;
  logic                            vertical_claim;
  logic [2:0]                      vertical_claim_slot;
  logic                            vertical_write;
  logic [2:0]                      vertical_write_slot;
  logic [BLOCKS-1:0]               vertical_write_blocks;
  sample_t [7:0]                   vertical_write_bus;
  logic [BLOCK_BITS-1:0]           vertical_progress;
  logic                            vertical_done;
  logic                            context_read;
  logic [3:0]                      context_read_bank;
  logic [7:0]                      context_read_addr;
  logic                            context_read_gnt;
  logic                            context_rvalid;
  logic                            context_write;
  logic [3:0]                      context_write_bank;
  logic [7:0]                      context_write_addr;
  logic [39:0]                     context_wdata;
  logic                            context_write_gnt;

  // Row loader
  logic                            rows_claimed;
  logic                            rows_claimed_hold;
  logic [1:0]                      rows_claimed_plane;
  logic                            rows_claim;
  logic [2:0]                      rows_claim_slot;
  logic                            rows_write;
  logic [2:0]                      rows_write_slot;
  logic [BLOCKS-1:0]               rows_write_blocks;
  sample_t [7:0]                   rows_write_bus;
  logic [BLOCK_BITS-1:0]           rows_progress;
  logic                            rows_done;
  logic                            rows_read;
  logic [3:0]                      rows_read_bank;
  logic [7:0]                      rows_read_addr;
  logic                            rows_read_gnt;
  logic                            rows_rvalid;

  // Output side
  logic [7:0]                      writeback_mask;
  logic [7:0]                      writeback_pending;
  logic [BLOCK_BITS-1:0]           writeback_block;
  sample_t [7:0][LANES-1:0]        writeback_data;
  logic                            capture_valid;
  logic                            advance;
  sample_t [LANES-1:0]             capture_data;
  logic                            capture_first;
  logic                            capture_last;
  logic [2:0]                      capture_kind;
  logic [1:0]                      capture_plane;
  logic [3:0]                      capture_bank;
  logic [7:0]                      capture_base;
  logic                            capture_stall;

  // Row store
  logic                            store_write;
  logic [3:0]                      store_bank;
  logic [7:0]                      store_addr;
  logic [WORD_BITS-1:0]            store_data;
  logic                            store_gnt;

  ilf_dbk_vertical #(
    .LANES   (LANES),
    .COLUMNS (COLUMNS)
  ) u_vertical (
    .clk                (clk),
    .rst_n_local        (rst_n_local),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_data            (in_data),
    .pass_valid         (pass_valid),
    .pass_seq           (pass_seq),
    .pass_info          (pass_info),
    .par_own            (par_own),
    .par_left           (par_left),
    .edge_own           (edge_own),
    .running            (vertical_running),
    .seq                (vertical_seq),
    .plane              (vertical_plane),
    .pass               (vertical_pass),
    .rows_claimed       (rows_claimed_hold),
    .held               (held),
    .releasing          (releasing),
    .complete           (complete),
    .release_block      (release_block),
    .writeback_pending  (writeback_pending),
    .claim              (vertical_claim),
    .claim_slot         (vertical_claim_slot),
    .write              (vertical_write),
    .write_slot         (vertical_write_slot),
    .write_blocks       (vertical_write_blocks),
    .write_bus          (vertical_write_bus),
    .write_progress     (vertical_progress),
    .write_done         (vertical_done),
    .context_read       (context_read),
    .context_read_bank  (context_read_bank),
    .context_read_addr  (context_read_addr),
    .context_read_gnt   (context_read_gnt),
    .context_rvalid     (context_rvalid),
    .context_rdata      (dbk_lb_rdata[39:0]),
    .context_write      (context_write),
    .context_write_bank (context_write_bank),
    .context_write_addr (context_write_addr),
    .context_wdata      (context_wdata),
    .context_write_gnt  (context_write_gnt)
  );

  // The loader reports the claims of a plane once. The vertical stage sees
  // them as a level until it leaves that plane.
  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      rows_claimed_hold <= 1'b0;
      rows_claimed_plane <= '0;
    end else if (rows_claimed) begin
      rows_claimed_hold <= 1'b1;
      rows_claimed_plane <= vertical_plane;
    end else if (rows_claimed_plane != vertical_plane) begin
      rows_claimed_hold <= 1'b0;
    end
  end

  ilf_dbk_rowload #(
    .LANES   (LANES),
    .COLUMNS (COLUMNS)
  ) u_rowload (
    .clk              (clk),
    .rst_n_local      (rst_n_local),
    .scan_en          (scan_en),
    .vertical_running (vertical_running),
    .vertical_seq     (vertical_seq),
    .vertical_plane   (vertical_plane),
    .pass             (vertical_pass),
    .rows_claimed     (rows_claimed),
    .held             (held),
    .releasing        (releasing),
    .complete         (complete),
    .release_block    (release_block),
    .writeback_pending (writeback_pending),
    .claim            (rows_claim),
    .claim_slot       (rows_claim_slot),
    .write            (rows_write),
    .write_slot       (rows_write_slot),
    .write_blocks     (rows_write_blocks),
    .write_bus        (rows_write_bus),
    .write_progress   (rows_progress),
    .write_done       (rows_done),
    .read             (rows_read),
    .read_bank        (rows_read_bank),
    .read_addr        (rows_read_addr),
    .read_gnt         (rows_read_gnt),
    .rvalid           (rows_rvalid),
    .rdata            (dbk_lb_rdata[WORD_SAMPLES*SAMPLE_BITS-1:0])
  );

  ilf_dbk_window #(
    .LANES   (LANES),
    .COLUMNS (COLUMNS)
  ) u_window (
    .clk                      (clk),
    .rst_n_local              (rst_n_local),
    .scan_en                  (scan_en),
    .write_blocks             (write_blocks),
    .write_bus                (write_bus),
    .read_block               (read_block),
    .read_data                (read_data),
    .vertical_claim           (vertical_claim),
    .vertical_claim_slot      (vertical_claim_slot),
    .rows_claim               (rows_claim),
    .rows_claim_slot          (rows_claim_slot),
    .vertical_progress        (vertical_write),
    .vertical_progress_slot   (vertical_write_slot),
    .vertical_progress_blocks (vertical_progress),
    .vertical_progress_done   (vertical_done),
    .rows_progress            (rows_write),
    .rows_progress_slot       (rows_write_slot),
    .rows_progress_blocks     (rows_progress),
    .rows_progress_done       (rows_done),
    .release_mask             (release_mask),
    .held                     (held),
    .written                  (written),
    .complete                 (complete)
  );

  ilf_dbk_output #(
    .LANES   (LANES),
    .COLUMNS (COLUMNS)
  ) u_output (
    .clk             (clk),
    .rst_n_local     (rst_n_local),
    .scan_en         (scan_en),
    .pass_valid      (pass_valid),
    .pass_seq        (pass_seq),
    .pass_info       (pass_info),
    .par_own         (par_own),
    .par_left        (par_left),
    .par_above       (par_above),
    .par_above_left  (par_above_left),
    .edge_own        (edge_own),
    .edge_left       (edge_left),
    .take            (dbk_take),
    .vertical_seq    (vertical_seq),
    .read_block      (read_block),
    .read_data       (read_data),
    .held            (held),
    .written         (written),
    .complete        (complete),
    .releasing       (releasing),
    .release_block   (release_block),
    .release_mask    (release_mask),
    .writeback_mask  (writeback_mask),
    .writeback_pending (writeback_pending),
    .writeback_block (writeback_block),
    .writeback_data  (writeback_data),
    .capture_valid   (capture_valid),
    .advance         (advance),
    .capture_data    (capture_data),
    .capture_first   (capture_first),
    .capture_last    (capture_last),
    .capture_kind    (capture_kind),
    .capture_plane   (capture_plane),
    .capture_bank    (capture_bank),
    .capture_base    (capture_base),
    .capture_stall   (capture_stall),
    .out_valid       (dbk_out_valid),
    .out_ready       (dbk_out_ready),
    .out_tag         (dbk_out_tag),
    .out_data        (dbk_out_data),
    .out_lane_valid  (dbk_out_lane_valid)
  );

  ilf_dbk_rowstore #(
    .LANES (LANES)
  ) u_rowstore (
    .clk           (clk),
    .rst_n_local   (rst_n_local),
    .scan_en       (scan_en),
    .capture_valid (capture_valid),
    .advance       (advance),
    .capture_data  (capture_data),
    .capture_first (capture_first),
    .capture_last  (capture_last),
    .capture_kind  (capture_kind),
    .capture_plane (capture_plane),
    .capture_bank  (capture_bank),
    .capture_base  (capture_base),
    .stall         (capture_stall),
    .write         (store_write),
    .write_bank    (store_bank),
    .write_addr    (store_addr),
    .write_data    (store_data),
    .write_gnt     (store_gnt)
  );

  // ==========================================================================
  // WINDOW WRITE PORTS
  // ==========================================================================

  // Each slot takes at most one writer a cycle. The vertical stage and the
  // row loader fill rows they have claimed, and edges rewrite rows still held.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      write_blocks[s] = '0;
      write_bus[s] = '0;
      if (writeback_mask[s]) begin
        write_blocks[s][writeback_block] = 1'b1;
        for (int j = 0; j < 8; j++)
          write_bus[s][j] = writeback_data[s][j % LANES];
      end else if (rows_write && rows_write_slot == 3'(s)) begin
        write_blocks[s] = rows_write_blocks;
        write_bus[s] = rows_write_bus;
      end else if (vertical_write && vertical_write_slot == 3'(s)) begin
        write_blocks[s] = vertical_write_blocks;
        write_bus[s] = vertical_write_bus;
      end
    end
  end

  // ==========================================================================
  // LINE-BUFFER PORT
  // ==========================================================================

  // Fixed priority: context reads, stored-row reads, row writes, context writes
  logic pick_context_read;
  logic pick_rows_read;
  logic pick_store;
  logic pick_context_write;
  logic [1:0] read_owner;                 // 1 for the row loader, per cycle in flight

  assign pick_context_read = context_read;
  assign pick_rows_read = !context_read && rows_read;
  assign pick_store = !context_read && !rows_read && store_write;
  assign pick_context_write = !context_read && !rows_read && !store_write && context_write;

  assign dbk_lb_req = context_read || rows_read || store_write || context_write;
  assign dbk_lb_we = pick_store || pick_context_write;

  always_comb begin
    dbk_lb_bank = context_write_bank;
    dbk_lb_addr = context_write_addr;
    dbk_lb_wdata = {216'd0, context_wdata};
    if (pick_context_read) begin
      dbk_lb_bank = context_read_bank;
      dbk_lb_addr = context_read_addr;
    end else if (pick_rows_read) begin
      dbk_lb_bank = rows_read_bank;
      dbk_lb_addr = rows_read_addr;
    end else if (pick_store) begin
      dbk_lb_bank = store_bank;
      dbk_lb_addr = store_addr;
      dbk_lb_wdata = store_data;
    end
  end

  assign context_read_gnt = pick_context_read && dbk_lb_gnt;
  assign rows_read_gnt = pick_rows_read && dbk_lb_gnt;
  assign store_gnt = pick_store && dbk_lb_gnt;
  assign context_write_gnt = pick_context_write && dbk_lb_gnt;

  always_ff @(posedge clk) begin
    if (!rst_n_local)
      read_owner <= '0;
    else
      read_owner <= {read_owner[0], rows_read_gnt};
  end

  assign rows_rvalid = dbk_lb_rvalid && read_owner[1];
  assign context_rvalid = dbk_lb_rvalid && !read_owner[1];

  // ASSERTIONS
  a_bank_range : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
    !dbk_lb_req || dbk_lb_bank < 4'(BANKS));
  a_one_writer : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
    !(rows_write && vertical_write && rows_write_slot == vertical_write_slot));
  a_writeback_alone : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
    ((rows_write && writeback_mask[rows_write_slot]) || (vertical_write && writeback_mask[vertical_write_slot])) == 1'b0);

endmodule
