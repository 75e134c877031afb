// Line-buffer controller that shares the nine SRAM banks among four clients.
module ilf_lbc
  import ilf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n_local,
  input  logic                 scan_en,

  // ALF CLIENT
  input  logic                 alf_lb_req,
  input  logic                 alf_lb_we,
  input  logic [3:0]           alf_lb_bank,
  input  logic [7:0]           alf_lb_addr,
  input  logic [WORD_BITS-1:0] alf_lb_wdata,
  output logic                 alf_lb_gnt,
  output logic                 alf_lb_rvalid,
  output logic [WORD_BITS-1:0] alf_lb_rdata,

  // DEBLOCKING CLIENT
  input  logic                 dbk_lb_req,
  input  logic                 dbk_lb_we,
  input  logic [3:0]           dbk_lb_bank,
  input  logic [7:0]           dbk_lb_addr,
  input  logic [WORD_BITS-1:0] dbk_lb_wdata,
  output logic                 dbk_lb_gnt,
  output logic                 dbk_lb_rvalid,
  output logic [WORD_BITS-1:0] dbk_lb_rdata,

  // SAO CLIENT
  input  logic                 sao_lb_req,
  input  logic                 sao_lb_we,
  input  logic [3:0]           sao_lb_bank,
  input  logic [7:0]           sao_lb_addr,
  input  logic [WORD_BITS-1:0] sao_lb_wdata,
  output logic                 sao_lb_gnt,
  output logic                 sao_lb_rvalid,
  output logic [WORD_BITS-1:0] sao_lb_rdata,

  // PARAMETER STORE CLIENT
  input  logic                 param_lb_req,
  input  logic                 param_lb_we,
  input  logic [3:0]           param_lb_bank,
  input  logic [7:0]           param_lb_addr,
  input  logic [WORD_BITS-1:0] param_lb_wdata,
  output logic                 param_lb_gnt,
  output logic                 param_lb_rvalid,
  output logic [WORD_BITS-1:0] param_lb_rdata
);

  localparam int CLIENTS = 4;
  localparam int ALF = 0;
  localparam int DBK = 1;
  localparam int SAO = 2;
  localparam int PARAM = 3;

  // CLIENT REQUESTS
  logic [CLIENTS-1:0]   req;
  logic [CLIENTS-1:0]   we;
  logic [3:0]           bank [CLIENTS];
  logic [7:0]           addr [CLIENTS];
  logic [WORD_BITS-1:0] wdata [CLIENTS];

  assign req = {param_lb_req, sao_lb_req, dbk_lb_req, alf_lb_req};
  assign we  = {param_lb_we, sao_lb_we, dbk_lb_we, alf_lb_we};

  assign bank[ALF]   = alf_lb_bank;
  assign bank[DBK]   = dbk_lb_bank;
  assign bank[SAO]   = sao_lb_bank;
  assign bank[PARAM] = param_lb_bank;

  assign addr[ALF]   = alf_lb_addr;
  assign addr[DBK]   = dbk_lb_addr;
  assign addr[SAO]   = sao_lb_addr;
  assign addr[PARAM] = param_lb_addr;

  assign wdata[ALF]   = alf_lb_wdata;
  assign wdata[DBK]   = dbk_lb_wdata;
  assign wdata[SAO]   = sao_lb_wdata;
  assign wdata[PARAM] = param_lb_wdata;

  // BANK DECODE
  logic [BANKS-1:0]   bank_hot [CLIENTS];
  logic [CLIENTS-1:0] chroma;
  logic [CLIENTS-1:0] read;
  logic [CLIENTS-1:0] write;

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      bank_hot[c] = '0;
      if (req[c] && bank[c] < 4'(BANKS))
        bank_hot[c][bank[c]] = 1'b1;
      chroma[c] = bank[c] >= 4'(LUMA_BANKS);
      read[c]   = |bank_hot[c] && !we[c];
      write[c]  = |bank_hot[c] && we[c];
    end
  end

  // WRITE SLOTS
  // Each bank has a one-entry write queue beside its macro, which drains in
  // any cycle without a read of that bank.
  logic [BANKS-1:0]     slot_valid;
  logic [7:0]           slot_addr [BANKS];
  logic [WORD_BITS-1:0] slot_data [BANKS];
  logic [CLIENTS-1:0]   pending_hit;

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      pending_hit[c] = 1'b0;
      for (int b = 0; b < BANKS; b++)
        if (bank_hot[c][b] && slot_valid[b] && slot_addr[b] == addr[c])
          pending_hit[c] = 1'b1;
    end
  end

  // READ ARBITRATION
  // Each macro row has one read bus, so at most one read per row is granted
  // in a cycle. ALF is never refused. When it writes a bank whose slot is
  // full, other reads of that bank wait, so that the slot drains at once.
  logic [CLIENTS-1:0] read_gnt;
  logic [1:0]         row_taken;
  logic [BANKS-1:0]   bank_closed;

  always_comb begin
    read_gnt    = '0;
    row_taken   = '0;
    bank_closed = '0;
    if (rst_n_local) begin
      if (read[ALF]) begin
        read_gnt[ALF] = 1'b1;
        row_taken[chroma[ALF]] = 1'b1;
      end
      if (write[ALF])
        bank_closed = bank_hot[ALF] & slot_valid;
      for (int c = DBK; c <= PARAM; c++) begin
        if (read[c] && !row_taken[chroma[c]] && !(|(bank_hot[c] & bank_closed)) && !pending_hit[c]) begin
          read_gnt[c] = 1'b1;
          row_taken[chroma[c]] = 1'b1;
        end
      end
    end
  end

  // BANK ACCESS
  logic [BANKS-1:0] bank_read;
  logic [7:0]       read_addr [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = 1'b0;
      read_addr[b] = '0;
      for (int c = 0; c < CLIENTS; c++) begin
        if (read_gnt[c] && bank_hot[c][b]) begin
          bank_read[b] = 1'b1;
          read_addr[b] = read_addr[b] | addr[c];
        end
      end
    end
  end

  // WRITE ARBITRATION
  // One write a cycle enters the slots over a shared write bus. Other clients
  // need an empty slot, so that their grant does not wait for the read grants.
  // An ALF write is taken always, since its bank is closed to reads above and
  // a full slot drains in the same cycle.
  logic [CLIENTS-1:0]   write_gnt;
  logic [BANKS-1:0]     slot_load;
  logic [7:0]           write_addr;
  logic [WORD_BITS-1:0] write_data;

  always_comb begin
    write_gnt = '0;
    if (rst_n_local) begin
      write_gnt[ALF] = write[ALF];
      for (int c = DBK; c <= PARAM; c++)
        if (write[c] && !(|(bank_hot[c] & slot_valid)) && write_gnt == '0)
          write_gnt[c] = 1'b1;
    end
  end

  always_comb begin
    slot_load  = '0;
    write_addr = '0;
    write_data = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (write_gnt[c]) begin
        slot_load  = slot_load | bank_hot[c];
        write_addr = write_addr | addr[c];
        write_data = write_data | wdata[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_local)
      slot_valid <= '0;
    else
      slot_valid <= slot_load | (slot_valid & bank_read);
  end

  // MACRO PINS
  // The read address goes to the pins in the cycle of its grant, which keeps
  // read data at the clients two cycles after the grant.
  logic                 macro_ce [BANKS];
  logic                 macro_we [BANKS];
  logic [7:0]           macro_addr [BANKS];
  logic [WORD_BITS-1:0] macro_rdata [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      macro_ce[b]   = bank_read[b] || slot_valid[b];
      macro_we[b]   = !bank_read[b] && slot_valid[b];
      macro_addr[b] = bank_read[b] ? read_addr[b] : slot_addr[b];
    end
  end

  // READ PIPELINE
  logic [BANKS-1:0]   bank_read_q;
  logic [BANKS-1:0]   bank_capture_q;
  logic [CLIENTS-1:0] read_q;
  logic [CLIENTS-1:0] read_capture_q;
  logic [CLIENTS-1:0] chroma_q;
  logic [CLIENTS-1:0] chroma_capture_q;

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      bank_read_q    <= '0;
      bank_capture_q <= '0;
      read_q         <= '0;
      read_capture_q <= '0;
    end else begin
      bank_read_q    <= bank_read;
      bank_capture_q <= bank_read_q;
      read_q         <= read_gnt;
      read_capture_q <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    chroma_q         <= chroma;
    chroma_capture_q <= chroma_q;
  end

  // PER-BANK REGISTERS BESIDE THE MACRO PINS
  logic [WORD_BITS-1:0] capture_data [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                 write_clk;
    logic                 capture_clk;
    logic [7:0]           write_addr_q;
    logic [WORD_BITS-1:0] write_data_q;
    logic [WORD_BITS-1:0] capture_q;

    ilf_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (slot_load[b] || !rst_n_local),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    ilf_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (bank_read_q[b] || !rst_n_local),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge write_clk) begin
      write_addr_q <= write_addr;
      write_data_q <= write_data;
    end

    always_ff @(posedge capture_clk)
      capture_q <= macro_rdata[b];

    assign slot_addr[b]    = write_addr_q;
    assign slot_data[b]    = write_data_q;
    assign capture_data[b] = capture_q;
  end

  // MACROS
  ilf_sram u_sram_l0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (slot_data[0]),
    .rdata (macro_rdata[0])
  );

  ilf_sram u_sram_l1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (slot_data[1]),
    .rdata (macro_rdata[1])
  );

  ilf_sram u_sram_l2 (
    .clk   (clk),
    .ce    (macro_ce[2]),
    .we    (macro_we[2]),
    .addr  (macro_addr[2]),
    .wdata (slot_data[2]),
    .rdata (macro_rdata[2])
  );

  ilf_sram u_sram_l3 (
    .clk   (clk),
    .ce    (macro_ce[3]),
    .we    (macro_we[3]),
    .addr  (macro_addr[3]),
    .wdata (slot_data[3]),
    .rdata (macro_rdata[3])
  );

  ilf_sram u_sram_l4 (
    .clk   (clk),
    .ce    (macro_ce[4]),
    .we    (macro_we[4]),
    .addr  (macro_addr[4]),
    .wdata (slot_data[4]),
    .rdata (macro_rdata[4])
  );

  ilf_sram u_sram_c0 (
    .clk   (clk),
    .ce    (macro_ce[5]),
    .we    (macro_we[5]),
    .addr  (macro_addr[5]),
    .wdata (slot_data[5]),
    .rdata (macro_rdata[5])
  );

  ilf_sram u_sram_c1 (
    .clk   (clk),
    .ce    (macro_ce[6]),
    .we    (macro_we[6]),
    .addr  (macro_addr[6]),
    .wdata (slot_data[6]),
    .rdata (macro_rdata[6])
  );

  ilf_sram u_sram_c2 (
    .clk   (clk),
    .ce    (macro_ce[7]),
    .we    (macro_we[7]),
    .addr  (macro_addr[7]),
    .wdata (slot_data[7]),
    .rdata (macro_rdata[7])
  );

  ilf_sram u_sram_c3 (
    .clk   (clk),
    .ce    (macro_ce[8]),
    .we    (macro_we[8]),
    .addr  (macro_addr[8]),
    .wdata (slot_data[8]),
    .rdata (macro_rdata[8])
  );

  // READ BUSES
  logic [WORD_BITS-1:0] luma_bus;
  logic [WORD_BITS-1:0] chroma_bus;

  always_comb begin
    luma_bus   = '0;
    chroma_bus = '0;
    for (int b = 0; b < LUMA_BANKS; b++)
      if (bank_capture_q[b])
        luma_bus = luma_bus | capture_data[b];
    for (int b = LUMA_BANKS; b < BANKS; b++)
      if (bank_capture_q[b])
        chroma_bus = chroma_bus | capture_data[b];
  end

  // CLIENT OUTPUTS
  assign alf_lb_gnt   = read_gnt[ALF] || write_gnt[ALF];
  assign dbk_lb_gnt   = read_gnt[DBK] || write_gnt[DBK];
  assign sao_lb_gnt   = read_gnt[SAO] || write_gnt[SAO];
  assign param_lb_gnt = read_gnt[PARAM] || write_gnt[PARAM];

  assign alf_lb_rvalid   = read_capture_q[ALF];
  assign dbk_lb_rvalid   = read_capture_q[DBK];
  assign sao_lb_rvalid   = read_capture_q[SAO];
  assign param_lb_rvalid = read_capture_q[PARAM];

  assign alf_lb_rdata   = chroma_capture_q[ALF] ? chroma_bus : luma_bus;
  assign dbk_lb_rdata   = chroma_capture_q[DBK] ? chroma_bus : luma_bus;
  assign sao_lb_rdata   = chroma_capture_q[SAO] ? chroma_bus : luma_bus;
  assign param_lb_rdata = chroma_capture_q[PARAM] ? chroma_bus : luma_bus;

  // ASSERTIONS
  a_alf_granted : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
    !alf_lb_req || alf_lb_gnt);

  for (genvar c = 0; c < CLIENTS; c++) begin : g_client_check
    a_bank_range : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
      !req[c] || bank[c] < 4'(BANKS));
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_check
    a_no_stale_read : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
      !(macro_ce[b] && !macro_we[b] && slot_valid[b] && slot_addr[b] == macro_addr[b]));
  end

endmodule
