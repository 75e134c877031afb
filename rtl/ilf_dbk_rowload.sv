// Loads the stored rows above the CTU-row edge from the line buffer into the window.
module ilf_dbk_rowload
  import ilf_pkg::*;
#(
  parameter int LANES = 2,
  parameter int COLUMNS = 68,
  localparam int BLOCKS = COLUMNS / LANES,
  localparam int BLOCK_BITS = $clog2(BLOCKS + 1)
) (
  input  logic                          clk,
  input  logic                          rst_n_local,
  input  logic                          scan_en,

  // VERTICAL STAGE PROGRESS
  input  logic                          vertical_running,
  input  logic                          vertical_seq,
  input  logic [1:0]                    vertical_plane,
  // The loader needs the CTU position, its width and the first and last flags
  /* verilator lint_off UNUSEDSIGNAL */
  input  pass_t                         pass,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          rows_claimed,   // pulse: all rows of the plane claimed

  // WINDOW
  input  logic [7:0][1:0]               held,
  input  logic [7:0]                    releasing,
  input  logic [7:0]                    complete,
  input  logic [BLOCK_BITS-1:0]         release_block,
  input  logic [7:0]                    writeback_pending,
  output logic                          claim,
  output logic [2:0]                    claim_slot,
  output logic                          write,
  output logic [2:0]                    write_slot,
  output logic [BLOCKS-1:0]             write_blocks,
  output sample_t [7:0]                 write_bus,
  output logic [BLOCK_BITS-1:0]         write_progress,
  output logic                          write_done,

  // LINE-BUFFER READS
  output logic                          read,
  output logic [3:0]                    read_bank,
  output logic [7:0]                    read_addr,
  input  logic                          read_gnt,
  input  logic                          rvalid,
  input  logic [WORD_SAMPLES*SAMPLE_BITS-1:0] rdata
);

  localparam int SEGMENT_WORDS = 3;
  localparam int CR_SLOT = 37;

  // ==========================================================================
  // PLANE SEQUENCE
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    CLAIM,
    DATA
  } state_t;

  state_t     state;
  logic       seq;                        // pass_seq of the plane to load
  logic [1:0] plane;
  logic [1:0] row;                        // 0, 1, 2 load slots 6, 7, 5
  logic       begin_plane;
  logic       row_done;
  logic [2:0] slot;
  logic [2:0] kind;

  assign begin_plane = state == IDLE && vertical_running && vertical_seq == seq && vertical_plane == plane;
  assign slot = row == 2'd0 ? 3'd6 : (row == 2'd1 ? 3'd7 : 3'd5);
  assign kind = slot - 3'd3;

  // Plane parameters, held while the vertical stage moves on
  logic       chroma;
  logic       cr;
  logic [3:0] bank;
  logic [3:0] segment;
  logic [6:0] width;
  logic [1:0] first_word;
  logic [1:0] final_word;
  logic       plane_clk;

  function automatic logic [3:0] quotient(input logic [5:0] value, input int divisor);
    quotient = 4'(32'(value) / divisor);
  endfunction

  logic       next_chroma;
  logic [6:0] next_width;

  assign next_chroma = plane != 2'd0;
  assign next_width = 7'(pass.first_col ? 0 : (next_chroma ? 2 : 3)) +
                      (pass.last_col ? (next_chroma ? {1'b0, pass.cw[6:1]} : pass.cw) : (next_chroma ? 7'd30 : 7'd61));

  ilf_clock_gate u_gate_plane (
    .clk         (clk),
    .enable      (begin_plane || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (plane_clk)
  );

  always_ff @(posedge plane_clk) begin
    chroma <= next_chroma;
    cr <= plane == 2'd2;
    bank <= next_chroma ? 4'(LUMA_BANKS) + quotient(pass.cx, 15) : quotient(pass.cx, 12);
    segment <= next_chroma ? 4'(32'(pass.cx) % 15) : 4'(32'(pass.cx) % 12);
    width <= next_width;
    first_word <= plane == 2'd2 ? 2'd1 : 2'd0;
  end

  // Last word of the row: Cr slots start at 37, the others at 0
  always_comb begin
    if (cr)
      final_word = 32'(CR_SLOT) + 32'(width) > 50 ? 2'd2 : 2'd1;
    else
      final_word = width > 7'd50 ? 2'd2 : (width > 7'd25 ? 2'd1 : 2'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      state <= IDLE;
      seq <= 1'b1;
      plane <= '0;
      row <= '0;
    end else begin
      case (state)
        IDLE:
          if (begin_plane) begin
            if (pass.first_row) begin
              plane <= plane == 2'd2 ? 2'd0 : plane + 2'd1;
              seq <= plane == 2'd2 ? !seq : seq;
            end else begin
              state <= CLAIM;
              row <= '0;
            end
          end
        CLAIM:
          if (claim)
            state <= DATA;
        DATA:
          if (row_done) begin
            if (row == 2'd2) begin
              state <= IDLE;
              plane <= plane == 2'd2 ? 2'd0 : plane + 2'd1;
              seq <= plane == 2'd2 ? !seq : seq;
            end else begin
              state <= CLAIM;
              row <= row + 2'd1;
            end
          end
        default:
          state <= IDLE;
      endcase
    end
  end

  assign claim = state == CLAIM && (held[slot] == 2'd0 || (held[slot] == 2'd1 && releasing[slot] && complete[slot]));
  assign claim_slot = slot;
  assign rows_claimed = (begin_plane && pass.first_row) || (claim && row == 2'd2);

  // ==========================================================================
  // WORD READS
  // ==========================================================================

  logic [1:0]          word;              // next word to read
  logic [7:0]          row_base;          // address of word 0 of the row
  logic                word_wait;
  logic                loaded;            // word register holds unwritten columns
  sample_t [24:0]      loaded_word;
  logic [6:0]          loaded_column;     // column of loaded_word[0]
  logic [4:0]          loaded_length;
  logic [6:0]          next_column;       // column of the next word
  sample_t [2:0]       carry;             // the three columns left of loaded_column
  logic [6:0]          column;            // next column to write, a multiple of LANES
  logic [4:0]          remaining;
  logic                exclusive;
  logic                request;
  logic                word_clk;
  logic                read_clk;

  assign remaining = 5'(loaded_column + 7'(loaded_length) - column);
  assign exclusive = held[slot] == 2'd1;

  // A read is requested only when the word register is sure to be empty when
  // the data returns two cycles after the grant, since the data is not held.
  assign request = state == DATA && word <= final_word && !word_wait && !read &&
                   (!loaded || (exclusive && remaining <= 5'd16));

  always_ff @(posedge clk) begin
    if (!rst_n_local)
      read <= 1'b0;
    else if (request)
      read <= 1'b1;
    else if (read_gnt)
      read <= 1'b0;
  end

  ilf_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (request || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_bank <= bank;
    read_addr <= row_base + 8'(word);
  end

  ilf_clock_gate u_gate_word (
    .clk         (clk),
    .enable      ((rvalid && word_wait) || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    loaded_word <= cr && word == first_word + 2'd1 ? 250'(rdata[WORD_SAMPLES*SAMPLE_BITS-1:120]) : rdata;
  end

  // ==========================================================================
  // CHUNKS
  // ==========================================================================

  // A chunk is eight columns from a multiple of LANES. Its first columns may
  // still sit in the carry when a word ends inside a block.
  logic          last_word;
  logic [6:0]    chunk_end;
  logic [6:0]    loaded_end;
  logic [6:0]    written_end;
  logic [3:0]    chunk_columns;
  logic          word_finished;
  logic          emit;
  logic [BLOCK_BITS-1:0] first_block;
  logic [BLOCK_BITS-1:0] last_block;
  logic          permitted;
  logic [1:0]    chunk_index;             // chunk within the word
  logic [1:0]    lead;                    // carry columns in the first chunk

  assign loaded_end = loaded_column + 7'(loaded_length);
  assign last_word = loaded_end >= width;
  assign chunk_end = column + 7'd8;

  always_comb begin
    if (last_word || chunk_end <= loaded_end)
      chunk_columns = 4'd8;
    else
      chunk_columns = 4'((loaded_end - column) / 7'(LANES) * 7'(LANES));
  end

  assign written_end = column + 7'(chunk_columns);
  assign word_finished = last_word ? written_end >= width : written_end + 7'(LANES) > loaded_end;
  assign first_block = BLOCK_BITS'(column / 7'(LANES));
  assign last_block = BLOCK_BITS'((written_end - 7'd1) / 7'(LANES)) > BLOCK_BITS'(BLOCKS - 1) ?
                      BLOCK_BITS'(BLOCKS - 1) : BLOCK_BITS'((written_end - 7'd1) / 7'(LANES));
  assign permitted = (exclusive || (releasing[slot] && last_block < release_block)) && !writeback_pending[slot];
  assign emit = state == DATA && loaded && (chunk_columns == 4'd0 || permitted);
  assign row_done = emit && last_word && word_finished;

  assign lead = 2'(32'(loaded_column) % LANES);
  assign chunk_index = 2'((column + 7'(lead) - loaded_column) >> 3);

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      word <= '0;
      word_wait <= 1'b0;
      loaded <= 1'b0;
      column <= '0;
      next_column <= '0;
    end else begin
      if (claim) begin
        row_base <= 8'(({5'd0, kind} * (chroma ? 8'd15 : 8'd12) + {4'd0, segment}) * 8'(SEGMENT_WORDS));
        word <= first_word;
        column <= '0;
        next_column <= '0;
      end else begin
        if (read && read_gnt) begin
          word <= word + 2'd1;
          word_wait <= 1'b1;
        end
        if (emit)
          column <= word_finished ? loaded_end - 7'(32'(loaded_end) % LANES) : written_end;
      end

      if (rvalid && word_wait) begin
        word_wait <= 1'b0;
        loaded <= 1'b1;
        loaded_column <= next_column;
        loaded_length <= cr && word == first_word + 2'd1 ? 5'd13 : 5'd25;
        next_column <= next_column + (cr && word == first_word + 2'd1 ? 7'd13 : 7'd25);
      end else if (emit && word_finished) begin
        loaded <= 1'b0;
      end
    end
  end

  // The three last samples of a finished word become the carry of the next
  always_ff @(posedge clk) begin
    if (emit && word_finished)
      carry <= loaded_length == 5'd13 ? loaded_word[12:10] : loaded_word[24:22];
  end

  // Lane i of the chunk is column + i, read from the carry below loaded_column
  sample_t [7:0] lanes;
  sample_t [27:0] extended;

  assign extended = {loaded_word, carry};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lanes[i] = '0;
      for (int part = 0; part < 4; part++)
        for (int back = 0; back < LANES; back++)
          if (32'(chunk_index) == part && 32'(lead) == back && 8 * part - back + i + 3 < 28)
            lanes[i] = extended[8 * part - back + i + 3];
    end
  end

  // Rotation onto the bus lanes by the chunk column
  sample_t [7:0] rotated;

  always_comb begin
    rotated = '0;
    for (int r = 0; r < 8; r += LANES)
      if (32'(column[2:0]) == r)
        for (int j = 0; j < 8; j++)
          rotated[j] = lanes[(j + 8 - r) % 8];
  end

  // The chunk is registered on its way to the window. Its permission still
  // holds a cycle later, because a slot held by this loader only gains blocks.
  logic                  chunk_valid;
  logic [BLOCK_BITS-1:0] chunk_first;
  logic [BLOCK_BITS-1:0] chunk_last;
  logic                  chunk_clk;
  sample_t [7:0]         chunk_bus;

  always_ff @(posedge clk) begin
    if (!rst_n_local)
      chunk_valid <= 1'b0;
    else
      chunk_valid <= emit && chunk_columns != 4'd0;
  end

  ilf_clock_gate u_gate_chunk (
    .clk         (clk),
    .enable      ((emit && chunk_columns != 4'd0) || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    chunk_first <= first_block;
    chunk_last <= last_block;
    chunk_bus <= rotated;
    write_slot <= slot;
    write_done <= row_done;
  end

  assign write = chunk_valid;
  assign write_bus = chunk_bus;
  assign write_progress = chunk_last + 1'b1;

  always_comb begin
    for (int b = 0; b < BLOCKS; b++)
      write_blocks[b] = chunk_valid && BLOCK_BITS'(b) >= chunk_first && BLOCK_BITS'(b) <= chunk_last;
  end

  // ASSERTIONS
  a_word_free : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
    !(rvalid && word_wait) || !loaded || (emit && word_finished));

endmodule
