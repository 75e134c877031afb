// Top of the in-loop filter: resets, root clock gate, units and status counters.
module crepe_ilf
  import ilf_pkg::*;
#(
  parameter int LANES = 2,
  parameter int SCAN_CHAINS = 32
) (
  // CLOCKS AND RESETS
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  // SAMPLES IN
  input  logic                   rec_valid,
  output logic                   rec_ready,
  input  logic [39:0]            rec_data,
  input  logic [1:0]             rec_plane,
  input  logic [11:0]            rec_x,
  input  logic [11:0]            rec_y,

  // SIDE INFORMATION IN
  input  logic                   side_valid,
  output logic                   side_ready,
  input  logic [63:0]            side_data,

  // SAMPLES OUT
  output logic                   flt_valid,
  input  logic                   flt_ready,
  output logic [39:0]            flt_data,
  output logic [1:0]             flt_plane,
  output logic [11:0]            flt_x,
  output logic [11:0]            flt_y,

  // REGISTER RING
  input  logic                   ring_in_valid,
  input  logic [7:0]             ring_in_data,
  output logic                   ring_out_valid,
  output logic [7:0]             ring_out_data,

  // TEST
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */   // the chains are stitched after placement
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int IDLE_CYCLES = 63;

  assign scan_out = '0;

  // ==========================================================================
  // RESETS
  // ==========================================================================

  logic core_rst_n_sync;

  // The raw reset is the data, so its release passes both stages
  ilf_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_rst_n_sync)
  );

  // Local copies, placed beside each unit
  logic rst_n_root;
  logic rst_n_unpack;
  logic rst_n_param;
  logic rst_n_dbk;
  logic rst_n_sao;
  logic rst_n_alf;
  logic rst_n_lbc;
  logic rst_n_pack;
  logic rst_n_ring;

  always_ff @(posedge clk) begin
    rst_n_root <= core_rst_n_sync;
    rst_n_unpack <= core_rst_n_sync;
    rst_n_param <= core_rst_n_sync;
    rst_n_dbk <= core_rst_n_sync;
    rst_n_sao <= core_rst_n_sync;
    rst_n_alf <= core_rst_n_sync;
    rst_n_lbc <= core_rst_n_sync;
    rst_n_pack <= core_rst_n_sync;
    rst_n_ring <= core_rst_n_sync;
  end

  // ==========================================================================
  // INTER-UNIT SIGNALS
  // ==========================================================================

  logic                    core_clk;

  logic                    in_valid;
  logic                    in_ready;
  logic [39:0]             in_data;
  logic [1:0]              in_plane;
  logic [11:0]             in_x;
  logic [11:0]             in_y;

  logic                    side_word_valid;
  logic                    side_word_ready;
  logic [63:0]             side_word_data;
  logic                    side_word_header;
  logic [5:0]              side_word_index;

  logic                    pass_valid;
  logic                    pass_seq;
  pass_t                   pass_info;
  ctu_par_t                par_own;
  ctu_par_t                par_left;
  ctu_par_t                par_above;
  ctu_par_t                par_above_left;
  ctu_edge_t               edge_own;
  ctu_edge_t               edge_left;
  logic                    dbk_take;
  logic                    sao_take;
  logic                    alf_take;

  logic [4:0]              coef_idx;
  logic [67:0]             coef_data;
  logic                    alf_picture_done;

  logic                    dbk_out_valid;
  logic                    dbk_out_ready;
  beat_tag_t               dbk_out_tag;
  logic [LANES*10-1:0]     dbk_out_data;
  logic [LANES-1:0]        dbk_out_lane_valid;

  logic                    sao_out_valid;
  logic                    sao_out_ready;
  beat_tag_t               sao_out_tag;
  logic [LANES*10-1:0]     sao_out_data;
  logic [LANES-1:0]        sao_out_lane_valid;

  logic                    alf_out_valid;
  beat_tag_t               alf_out_tag;
  logic [LANES*10-1:0]     alf_out_data;
  logic [5:0]              pack_free;

  logic                    dbk_lb_req;
  logic                    dbk_lb_we;
  logic [3:0]              dbk_lb_bank;
  logic [7:0]              dbk_lb_addr;
  logic [WORD_BITS-1:0]    dbk_lb_wdata;
  logic                    dbk_lb_gnt;
  logic                    dbk_lb_rvalid;
  logic [WORD_BITS-1:0]    dbk_lb_rdata;

  logic                    sao_lb_req;
  logic                    sao_lb_we;
  logic [3:0]              sao_lb_bank;
  logic [7:0]              sao_lb_addr;
  logic [WORD_BITS-1:0]    sao_lb_wdata;
  logic                    sao_lb_gnt;
  logic                    sao_lb_rvalid;
  logic [WORD_BITS-1:0]    sao_lb_rdata;

  logic                    alf_lb_req;
  logic                    alf_lb_we;
  logic [3:0]              alf_lb_bank;
  logic [7:0]              alf_lb_addr;
  logic [WORD_BITS-1:0]    alf_lb_wdata;
  logic                    alf_lb_gnt;
  logic                    alf_lb_rvalid;
  logic [WORD_BITS-1:0]    alf_lb_rdata;

  logic                    param_lb_req;
  logic                    param_lb_we;
  logic [3:0]              param_lb_bank;
  logic [7:0]              param_lb_addr;
  logic [WORD_BITS-1:0]    param_lb_wdata;
  logic                    param_lb_gnt;
  logic                    param_lb_rvalid;
  logic [WORD_BITS-1:0]    param_lb_rdata;

  logic                    cfg_hold;
  logic                    cfg_clear_errors;
  logic                    stat_tag_error;
  logic                    stat_side_error;
  logic                    stat_busy;
  logic [31:0]             stat_stall_count;
  logic [31:0]             stat_ctu_count;
  logic [15:0]             stat_picture_count;

  logic                    input_pending;
  logic                    input_wake;
  logic                    param_busy;
  logic                    param_active;
  logic                    sao_busy;
  logic                    sao_active;
  logic                    pack_busy;
  logic                    pass_done;
  logic                    flt_ready_q;

  // ==========================================================================
  // ROOT CLOCK GATE
  // ==========================================================================

  // No unit reports that its pipeline is empty, so the core counts as drained
  // after IDLE_CYCLES cycles without a transfer, request or sequencing step.
  // That is longer than any internal step between two visible actions. A
  // stage that holds data or a pass set and waits for its neighbour moves
  // nothing, so waiting alone lets the clock stop, and the transfer that ends
  // the wait starts it again through input_wake.
  logic       core_activity;
  logic [5:0] idle_count;
  logic       core_running;
  logic       root_enable;

  assign core_activity = (in_valid && in_ready) || (side_word_valid && side_word_ready) ||
                         dbk_take || sao_take || alf_take || param_active || sao_active || pack_busy ||
                         (dbk_out_valid && dbk_out_ready) || (sao_out_valid && sao_out_ready) ||
                         alf_out_valid || dbk_lb_req || sao_lb_req || alf_lb_req || param_lb_req;

  always_ff @(posedge clk) begin
    if (!rst_n_root)
      idle_count <= 6'(IDLE_CYCLES);
    else if (core_activity || input_wake)
      idle_count <= 6'(IDLE_CYCLES);
    else if (idle_count != 6'd0)
      idle_count <= idle_count - 6'd1;
  end

  assign core_running = idle_count != 6'd0;
  assign root_enable = core_running || input_wake || cfg_clear_errors || !rst_n_root;

  // STATUS BUSY
  // busy covers a picture from its header to its last output beat, also while
  // the stages wait, so it counts down from the wider set of flags that say a
  // stage holds data or a pass set.
  logic       core_holding;
  logic [5:0] holding_count;

  assign core_holding = in_valid || side_word_valid || pass_valid || param_busy || sao_busy ||
                        pack_busy || dbk_out_valid || sao_out_valid || alf_out_valid ||
                        dbk_lb_req || sao_lb_req || alf_lb_req || param_lb_req;

  always_ff @(posedge clk) begin
    if (!rst_n_root)
      holding_count <= 6'(IDLE_CYCLES);
    else if (core_holding || input_pending)
      holding_count <= 6'(IDLE_CYCLES);
    else if (holding_count != 6'd0)
      holding_count <= holding_count - 6'd1;
  end

  ilf_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // ==========================================================================
  // UNITS
  // ==========================================================================

  ilf_unpack u_unpack (
    .clk              (clk),
    .core_clk         (core_clk),
    .rst_n_ahead      (core_rst_n_sync),
    .rst_n_local      (rst_n_unpack),
    .scan_en          (scan_en),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_data         (rec_data),
    .rec_plane        (rec_plane),
    .rec_x            (rec_x),
    .rec_y            (rec_y),
    .side_valid       (side_valid),
    .side_ready       (side_ready),
    .side_data        (side_data),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_plane         (in_plane),
    .in_x             (in_x),
    .in_y             (in_y),
    .side_word_valid  (side_word_valid),
    .side_word_ready  (side_word_ready),
    .side_word_data   (side_word_data),
    .side_word_header (side_word_header),
    .side_word_index  (side_word_index),
    .cfg_hold         (cfg_hold),
    .cfg_clear_errors (cfg_clear_errors),
    .stat_tag_error   (stat_tag_error),
    .stat_side_error  (stat_side_error),
    .input_pending    (input_pending),
    .input_wake       (input_wake)
  );

  ilf_param u_param (
    .clk              (core_clk),
    .rst_n_local      (rst_n_param),
    .scan_en          (scan_en),
    .side_word_valid  (side_word_valid),
    .side_word_ready  (side_word_ready),
    .side_word_data   (side_word_data),
    .side_word_header (side_word_header),
    .side_word_index  (side_word_index),
    .pass_valid       (pass_valid),
    .pass_seq         (pass_seq),
    .pass_info        (pass_info),
    .par_own          (par_own),
    .par_left         (par_left),
    .par_above        (par_above),
    .par_above_left   (par_above_left),
    .edge_own         (edge_own),
    .edge_left        (edge_left),
    .dbk_take         (dbk_take),
    .sao_take         (sao_take),
    .alf_take         (alf_take),
    .coef_idx         (coef_idx),
    .coef_data        (coef_data),
    .alf_picture_done (alf_picture_done),
    .param_lb_req     (param_lb_req),
    .param_lb_we      (param_lb_we),
    .param_lb_bank    (param_lb_bank),
    .param_lb_addr    (param_lb_addr),
    .param_lb_wdata   (param_lb_wdata),
    .param_lb_gnt     (param_lb_gnt),
    .param_lb_rvalid  (param_lb_rvalid),
    .param_lb_rdata   (param_lb_rdata),
    .busy             (param_busy),
    .active           (param_active)
  );

  ilf_dbk #(.LANES(LANES)) u_dbk (
    .clk                (core_clk),
    .rst_n_local        (rst_n_dbk),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_data            (in_data),
    .in_plane           (in_plane),
    .in_x               (in_x),
    .in_y               (in_y),
    .pass_valid         (pass_valid),
    .pass_seq           (pass_seq),
    .pass_info          (pass_info),
    .par_own            (par_own),
    .par_left           (par_left),
    .par_above          (par_above),
    .par_above_left     (par_above_left),
    .edge_own           (edge_own),
    .edge_left          (edge_left),
    .dbk_take           (dbk_take),
    .dbk_lb_req         (dbk_lb_req),
    .dbk_lb_we          (dbk_lb_we),
    .dbk_lb_bank        (dbk_lb_bank),
    .dbk_lb_addr        (dbk_lb_addr),
    .dbk_lb_wdata       (dbk_lb_wdata),
    .dbk_lb_gnt         (dbk_lb_gnt),
    .dbk_lb_rvalid      (dbk_lb_rvalid),
    .dbk_lb_rdata       (dbk_lb_rdata),
    .dbk_out_valid      (dbk_out_valid),
    .dbk_out_ready      (dbk_out_ready),
    .dbk_out_tag        (dbk_out_tag),
    .dbk_out_data       (dbk_out_data),
    .dbk_out_lane_valid (dbk_out_lane_valid)
  );

  ilf_sao #(.LANES(LANES)) u_sao (
    .clk                (core_clk),
    .rst_n_local        (rst_n_sao),
    .scan_en            (scan_en),
    .pass_valid         (pass_valid),
    .pass_info          (pass_info),
    .par_own            (par_own),
    .sao_take           (sao_take),
    .dbk_out_valid      (dbk_out_valid),
    .dbk_out_ready      (dbk_out_ready),
    .dbk_out_tag        (dbk_out_tag),
    .dbk_out_data       (dbk_out_data),
    .dbk_out_lane_valid (dbk_out_lane_valid),
    .sao_out_valid      (sao_out_valid),
    .sao_out_ready      (sao_out_ready),
    .sao_out_tag        (sao_out_tag),
    .sao_out_data       (sao_out_data),
    .sao_out_lane_valid (sao_out_lane_valid),
    .sao_lb_req         (sao_lb_req),
    .sao_lb_we          (sao_lb_we),
    .sao_lb_bank        (sao_lb_bank),
    .sao_lb_addr        (sao_lb_addr),
    .sao_lb_wdata       (sao_lb_wdata),
    .sao_lb_gnt         (sao_lb_gnt),
    .sao_lb_rvalid      (sao_lb_rvalid),
    .sao_lb_rdata       (sao_lb_rdata),
    .busy               (sao_busy),
    .active             (sao_active)
  );

  ilf_alf #(.LANES(LANES)) u_alf (
    .clk                (core_clk),
    .rst_n_local        (rst_n_alf),
    .scan_en            (scan_en),
    .pass_valid         (pass_valid),
    .pass_info          (pass_info),
    .par_own            (par_own),
    .par_left           (par_left),
    .alf_take           (alf_take),
    .coef_idx           (coef_idx),
    .coef_data          (coef_data),
    .alf_picture_done   (alf_picture_done),
    .sao_out_valid      (sao_out_valid),
    .sao_out_ready      (sao_out_ready),
    .sao_out_tag        (sao_out_tag),
    .sao_out_data       (sao_out_data),
    .sao_out_lane_valid (sao_out_lane_valid),
    .alf_lb_req         (alf_lb_req),
    .alf_lb_we          (alf_lb_we),
    .alf_lb_bank        (alf_lb_bank),
    .alf_lb_addr        (alf_lb_addr),
    .alf_lb_wdata       (alf_lb_wdata),
    .alf_lb_gnt         (alf_lb_gnt),
    .alf_lb_rvalid      (alf_lb_rvalid),
    .alf_lb_rdata       (alf_lb_rdata),
    .pack_free          (pack_free),
    .alf_out_valid      (alf_out_valid),
    .alf_out_tag        (alf_out_tag),
    .alf_out_data       (alf_out_data)
  );

  ilf_lbc u_lbc (
    .clk             (core_clk),
    .rst_n_local     (rst_n_lbc),
    .scan_en         (scan_en),
    .alf_lb_req      (alf_lb_req),
    .alf_lb_we       (alf_lb_we),
    .alf_lb_bank     (alf_lb_bank),
    .alf_lb_addr     (alf_lb_addr),
    .alf_lb_wdata    (alf_lb_wdata),
    .alf_lb_gnt      (alf_lb_gnt),
    .alf_lb_rvalid   (alf_lb_rvalid),
    .alf_lb_rdata    (alf_lb_rdata),
    .dbk_lb_req      (dbk_lb_req),
    .dbk_lb_we       (dbk_lb_we),
    .dbk_lb_bank     (dbk_lb_bank),
    .dbk_lb_addr     (dbk_lb_addr),
    .dbk_lb_wdata    (dbk_lb_wdata),
    .dbk_lb_gnt      (dbk_lb_gnt),
    .dbk_lb_rvalid   (dbk_lb_rvalid),
    .dbk_lb_rdata    (dbk_lb_rdata),
    .sao_lb_req      (sao_lb_req),
    .sao_lb_we       (sao_lb_we),
    .sao_lb_bank     (sao_lb_bank),
    .sao_lb_addr     (sao_lb_addr),
    .sao_lb_wdata    (sao_lb_wdata),
    .sao_lb_gnt      (sao_lb_gnt),
    .sao_lb_rvalid   (sao_lb_rvalid),
    .sao_lb_rdata    (sao_lb_rdata),
    .param_lb_req    (param_lb_req),
    .param_lb_we     (param_lb_we),
    .param_lb_bank   (param_lb_bank),
    .param_lb_addr   (param_lb_addr),
    .param_lb_wdata  (param_lb_wdata),
    .param_lb_gnt    (param_lb_gnt),
    .param_lb_rvalid (param_lb_rvalid),
    .param_lb_rdata  (param_lb_rdata)
  );

  ilf_pack #(.LANES(LANES)) u_pack (
    .clk           (core_clk),
    .rst_n_local   (rst_n_pack),
    .scan_en       (scan_en),
    .alf_out_valid (alf_out_valid),
    .alf_out_tag   (alf_out_tag),
    .alf_out_data  (alf_out_data),
    .pack_free     (pack_free),
    .flt_valid     (flt_valid),
    .flt_ready     (flt_ready),
    .flt_data      (flt_data),
    .flt_plane     (flt_plane),
    .flt_x         (flt_x),
    .flt_y         (flt_y),
    .flt_ready_q   (flt_ready_q),
    .pass_done     (pass_done),
    .busy          (pack_busy)
  );

  ilf_ring u_ring (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .clk                (clk),
    .rst_n_local        (rst_n_ring),
    .scan_en            (scan_en),
    .stat_tag_error     (stat_tag_error),
    .stat_side_error    (stat_side_error),
    .stat_busy          (stat_busy),
    .stat_stall_count   (stat_stall_count),
    .stat_ctu_count     (stat_ctu_count),
    .stat_picture_count (stat_picture_count),
    .cfg_hold           (cfg_hold),
    .cfg_clear_errors   (cfg_clear_errors)
  );

  // ==========================================================================
  // STATUS COUNTERS
  // ==========================================================================

  // A stall is a cycle in which a beat is offered and the writer does not
  // take it. Both terms are the registered copies of the same cycle.
  logic stall_event;
  logic counter_clk;
  logic flt_valid_q;

  always_ff @(posedge core_clk) begin
    flt_valid_q <= flt_valid;
  end

  assign stall_event = flt_valid_q && !flt_ready_q;
  assign stat_busy = holding_count != 6'd0 || input_pending || cfg_clear_errors || !rst_n_root;

  ilf_clock_gate u_gate_counters (
    .clk         (core_clk),
    .enable      (stall_event || pass_done || alf_picture_done || !rst_n_root),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n_root) begin
      stat_stall_count <= '0;
      stat_ctu_count <= '0;
      stat_picture_count <= '0;
    end else begin
      if (stall_event)
        stat_stall_count <= stat_stall_count + 32'd1;
      if (pass_done)
        stat_ctu_count <= stat_ctu_count + 32'd1;
      if (alf_picture_done)
        stat_picture_count <= stat_picture_count + 16'd1;
    end
  end

endmodule
