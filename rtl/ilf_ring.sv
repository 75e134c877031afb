// Register ring slave with the handshake that carries its accesses into the core clock domain.
module ilf_ring #(
  parameter logic [5:0] RING_ID = 6'h15
) (
  // RING DOMAIN
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // CORE DOMAIN
  input  logic        clk,
  input  logic        rst_n_local,
  input  logic        scan_en,
  input  logic        stat_tag_error,
  input  logic        stat_side_error,
  input  logic        stat_busy,
  input  logic [31:0] stat_stall_count,
  input  logic [31:0] stat_ctu_count,
  input  logic [15:0] stat_picture_count,
  output logic        cfg_hold,
  output logic        cfg_clear_errors
);

  localparam logic [31:0] ID_VALUE = 32'h494C_4601;   // "ILF", version 1

  localparam logic [7:0] ADDR_ID      = 8'h00;
  localparam logic [7:0] ADDR_CTRL    = 8'h04;
  localparam logic [7:0] ADDR_STATUS  = 8'h08;
  localparam logic [7:0] ADDR_STALL   = 8'h0C;
  localparam logic [7:0] ADDR_CTU     = 8'h10;
  localparam logic [7:0] ADDR_PICTURE = 8'h14;
  localparam logic [7:0] ADDR_SCRATCH = 8'h18;

  localparam logic [2:0] INDEX_CTRL    = 3'd1;
  localparam logic [2:0] INDEX_STATUS  = 3'd2;
  localparam logic [2:0] INDEX_STALL   = 3'd3;
  localparam logic [2:0] INDEX_CTU     = 3'd4;
  localparam logic [2:0] INDEX_PICTURE = 3'd5;
  localparam logic [2:0] INDEX_SCRATCH = 3'd6;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    WAIT_LINK,
    WAIT_ACK,
    RESPOND,
    SEND
  } state_t;

  // RING RESET
  logic ring_rst_n_local;

  ilf_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (ring_rst_n_local)
  );

  // INPUT REGISTERS
  // Two more stages hold the bytes back by the longest time the reset takes
  // through its synchronizer, so a frame that starts in the first cycle after
  // ring_rst_n rises is taken however the synchronizer resolves.
  logic       pin_valid_q;
  logic [7:0] pin_data_q;
  logic       align_valid_q;
  logic [7:0] align_data_q;
  logic       in_valid_q;
  logic [7:0] in_data_q;

  always_ff @(posedge ring_clk) begin
    pin_valid_q   <= ring_in_valid;
    pin_data_q    <= ring_in_data;
    align_valid_q <= pin_valid_q;
    align_data_q  <= pin_data_q;
    in_valid_q    <= align_valid_q;
    in_data_q     <= align_data_q;
  end

  // FRAME PARSER
  logic [2:0] in_count;                 // byte of the frame now in the input register
  logic       in_forward;               // frame passes to the next node
  logic       in_take;                  // frame for this node, taken into the frame registers
  logic       is_header;
  logic       for_this_node;
  logic       byte_forward;
  logic       byte_take;
  logic       frame_done;
  state_t     state;

  assign is_header     = in_valid_q && in_count == 3'd0;
  assign for_this_node = !in_data_q[6] && in_data_q[5:0] == RING_ID;
  assign byte_forward  = in_valid_q && (is_header ? !for_this_node : in_forward);
  assign byte_take     = ring_rst_n_local && in_valid_q && (is_header ? for_this_node && state == IDLE : in_take);
  assign frame_done    = byte_take && in_count == 3'd5;

  // A gap in valid ends the frame, and the next valid byte is a header.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_local || !in_valid_q) begin
      in_count   <= '0;
      in_forward <= 1'b0;
      in_take    <= 1'b0;
    end else begin
      in_count <= (in_count == 3'd5) ? 3'd0 : in_count + 3'd1;
      if (is_header) begin
        in_forward <= !for_this_node;
        in_take    <= for_this_node && state == IDLE;
      end
    end
  end

  // FORWARDING DELAY LINE
  // Five stages between the parser and the output register let a whole
  // response frame go out in the gap that an absorbed frame leaves, so passing
  // frames keep a fixed latency of eight ring cycles.
  logic [5:1]       delay_valid;
  logic [7:0]       delay_data [5:1];
  logic             delay_clk;
  logic             out_free;

  assign out_free = !byte_forward && delay_valid == '0;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_local)
      delay_valid <= '0;
    else
      delay_valid <= {delay_valid[4:1], byte_forward};
  end

  ilf_clock_gate u_delay_gate (
    .clk         (ring_clk),
    .enable      (byte_forward || delay_valid[4:1] != '0 || !ring_rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_data[1] <= in_data_q;
    for (int k = 2; k <= 5; k++)
      delay_data[k] <= delay_data[k-1];
  end

  // CROSSING SIGNALS
  logic ring_req;                       // request toggle
  logic ring_hold;                      // ring half in reset or recovering from it
  logic ring_confirm;                   // ring half cleared after a core reset
  logic core_ack;
  logic core_hold;
  logic core_confirm;
  logic core_reset_q;
  logic core_ack_sync;
  logic core_hold_sync;
  logic core_confirm_sync;
  logic core_reset_sync;
  logic ring_link_up;

  // The handshake synchronizers have no reset, so that a reset of one domain
  // changes nothing that the other domain sees.
  ilf_sync u_core_ack_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (core_ack),
    .q     (core_ack_sync)
  );

  ilf_sync u_core_hold_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (core_hold),
    .q     (core_hold_sync)
  );

  ilf_sync u_core_confirm_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (core_confirm),
    .q     (core_confirm_sync)
  );

  ilf_sync u_core_reset_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (core_reset_q),
    .q     (core_reset_sync)
  );

  assign ring_link_up = !ring_hold && !ring_confirm && !core_hold_sync && !core_confirm_sync;

  // FRAME REGISTERS
  logic        frame_write;
  logic [7:0]  frame_addr;
  logic [31:0] frame_data;
  logic [31:0] core_read_data;
  logic        resp_error;
  logic [2:0]  send_index;

  // ACCESS STATE MACHINE
  logic        spoiled;                 // a core reset started while the access was open
  logic        core_hold_seen;
  state_t      state_next;
  logic        issue;
  logic        respond;
  logic        respond_error;
  logic        load_read_data;
  logic [31:0] read_data;
  logic        known_addr;
  logic        core_register;
  logic        read_only;

  always_comb begin
    known_addr    = 1'b1;
    core_register = 1'b0;
    read_only     = 1'b1;
    case (frame_addr)
      ADDR_ID: ;
      ADDR_CTRL: begin
        core_register = 1'b1;
        read_only     = 1'b0;
      end
      ADDR_STATUS, ADDR_STALL, ADDR_CTU, ADDR_PICTURE:
        core_register = 1'b1;
      ADDR_SCRATCH: begin
        core_register = 1'b1;
        read_only     = 1'b0;
      end
      default:
        known_addr = 1'b0;
    endcase
  end

  always_comb begin
    state_next     = state;
    issue          = 1'b0;
    respond        = 1'b0;
    respond_error  = 1'b0;
    load_read_data = 1'b0;
    read_data      = '0;
    case (state)
      IDLE:
        if (frame_done)
          state_next = DECODE;
      DECODE: begin
        if (!known_addr || (frame_write && read_only)) begin
          respond        = 1'b1;
          respond_error  = 1'b1;
          load_read_data = !frame_write;
        end else if (core_register && spoiled) begin
          respond        = 1'b1;
          respond_error  = 1'b1;
          load_read_data = !frame_write;
        end else if (core_register) begin
          state_next = WAIT_LINK;
        end else begin
          respond        = 1'b1;
          load_read_data = !frame_write;
          read_data      = ID_VALUE;
        end
      end
      WAIT_LINK:
        if (spoiled) begin
          respond        = 1'b1;
          respond_error  = 1'b1;
          load_read_data = !frame_write;
        end else if (ring_link_up) begin
          issue      = 1'b1;
          state_next = WAIT_ACK;
        end else if (core_reset_sync) begin
          respond        = 1'b1;
          respond_error  = 1'b1;
          load_read_data = !frame_write;
        end
      WAIT_ACK:
        if (spoiled) begin
          respond        = 1'b1;
          respond_error  = 1'b1;
          load_read_data = !frame_write;
        end else if (core_ack_sync == ring_req) begin
          respond        = 1'b1;
          load_read_data = !frame_write;
          read_data      = core_read_data;
        end else if (core_hold_sync) begin
          respond        = 1'b1;
          respond_error  = 1'b1;
          load_read_data = !frame_write;
        end
      RESPOND:
        if (out_free)
          state_next = SEND;
      SEND:
        if (send_index == 3'd5)
          state_next = IDLE;
      default:
        state_next = IDLE;
    endcase
    if (respond)
      state_next = RESPOND;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_local)
      state <= IDLE;
    else
      state <= state_next;
  end

  // The frame registers are read by the core while an access is in flight,
  // so they load only on an explicit condition, also while the gate is
  // forced open by the ring reset.
  logic frame_clk;
  logic frame_load;

  assign frame_load = byte_take || load_read_data;

  ilf_clock_gate u_frame_gate (
    .clk         (ring_clk),
    .enable      (frame_load || !ring_rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (byte_take) begin
      case (in_count)
        3'd0: frame_write <= in_data_q[7];
        3'd1: frame_addr <= in_data_q;
        3'd2: frame_data[7:0] <= in_data_q;
        3'd3: frame_data[15:8] <= in_data_q;
        3'd4: frame_data[23:16] <= in_data_q;
        default: frame_data[31:24] <= in_data_q;
      endcase
    end else if (load_read_data && ring_rst_n_local) begin
      frame_data <= read_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (respond)
      resp_error <= respond_error;
  end

  // A core reset seen while an access is open, from its header byte to its
  // response, ends the access with the error code. Without this a request
  // that arrived before a short reset could be served after it, and the
  // master could not tell that from a repeat.
  always_ff @(posedge ring_clk) begin
    core_hold_seen <= core_hold_sync;
    if (!ring_rst_n_local || respond)
      spoiled <= 1'b0;
    else if ((state != IDLE || in_take || (is_header && byte_take)) && core_hold_sync && !core_hold_seen)
      spoiled <= 1'b1;
  end

  // RING HALF OF THE HANDSHAKE
  // The toggle is never cleared by a reset directly. It is cleared only while
  // the core half is seen ignoring it, and the hold and confirm flags are
  // released only once both toggles are seen at zero.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_local)
      ring_hold <= 1'b1;
    else if (core_confirm_sync && !ring_req && !core_ack_sync)
      ring_hold <= 1'b0;

    if (core_hold_sync && !ring_req)
      ring_confirm <= 1'b1;
    else if (!core_hold_sync && !core_ack_sync)
      ring_confirm <= 1'b0;

    if (core_hold_sync || core_confirm_sync)
      ring_req <= 1'b0;
    else if (issue)
      ring_req <= !ring_req;
  end

  // RESPONSE AND OUTPUT REGISTERS
  logic       sending;
  logic [7:0] send_byte;

  assign sending = (state == RESPOND && out_free) || state == SEND;

  always_comb begin
    case (state == SEND ? send_index : 3'd0)
      3'd0:    send_byte = {resp_error, 1'b1, RING_ID};
      3'd1:    send_byte = frame_addr;
      3'd2:    send_byte = frame_data[7:0];
      3'd3:    send_byte = frame_data[15:8];
      3'd4:    send_byte = frame_data[23:16];
      default: send_byte = frame_data[31:24];
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_local)
      send_index <= '0;
    else if (state == RESPOND)
      send_index <= 3'd1;
    else if (state == SEND)
      send_index <= send_index + 3'd1;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_local) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else if (sending) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= send_byte;
    end else begin
      ring_out_valid <= delay_valid[5];
      ring_out_data  <= delay_valid[5] ? delay_data[5] : 8'h00;
    end
  end

  // CORE DOMAIN SYNCHRONIZERS
  logic ring_req_sync;
  logic ring_hold_sync;
  logic ring_confirm_sync;
  logic core_link_up;
  logic serve;

  ilf_sync u_ring_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_req),
    .q     (ring_req_sync)
  );

  ilf_sync u_ring_hold_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_hold),
    .q     (ring_hold_sync)
  );

  ilf_sync u_ring_confirm_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_confirm),
    .q     (ring_confirm_sync)
  );

  assign core_link_up = !core_hold && !core_confirm && !ring_hold_sync && !ring_confirm_sync;
  assign serve        = rst_n_local && core_link_up && ring_req_sync != core_ack;

  // CORE HALF OF THE HANDSHAKE
  // A core reset as short as the least pulse can fall between two ring_clk
  // edges, so the hold flag keeps it until the ring half has confirmed.
  always_ff @(posedge clk) begin
    if (!rst_n_local)
      core_hold <= 1'b1;
    else if (ring_confirm_sync && !ring_req_sync && !core_ack)
      core_hold <= 1'b0;

    if (ring_hold_sync && !core_ack)
      core_confirm <= 1'b1;
    else if (!ring_hold_sync && !ring_req_sync)
      core_confirm <= 1'b0;

    if (ring_hold_sync || ring_confirm_sync)
      core_ack <= 1'b0;
    else if (serve)
      core_ack <= !core_ack;

    core_reset_q <= !rst_n_local;
  end

  // CORE REGISTERS
  // The frame registers of the ring domain are stable while serve is high.
  logic [2:0] core_index;

  assign core_index = frame_addr[4:2];

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      cfg_hold         <= 1'b0;
      cfg_clear_errors <= 1'b0;
    end else begin
      cfg_clear_errors <= serve && frame_write && core_index == INDEX_CTRL && frame_data[1];
      if (serve && frame_write && core_index == INDEX_CTRL)
        cfg_hold <= frame_data[0];
    end
  end

  // SCRATCH sits in the core domain, so that a ring access to it tests the
  // whole path into the core and survives a ring reset.
  logic [31:0] scratch;
  logic        scratch_clk;
  logic        write_scratch;

  assign write_scratch = serve && frame_write && core_index == INDEX_SCRATCH;

  ilf_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (write_scratch || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!rst_n_local)
      scratch <= '0;
    else
      scratch <= frame_data;
  end

  // The read data is not reset, because the ring half may sample it at any
  // time after the acknowledge, also during a core reset.
  always_ff @(posedge clk) begin
    if (serve && !frame_write) begin
      case (core_index)
        INDEX_CTRL:    core_read_data <= {31'd0, cfg_hold};
        INDEX_STATUS:  core_read_data <= {29'd0, stat_busy, stat_side_error, stat_tag_error};
        INDEX_STALL:   core_read_data <= stat_stall_count;
        INDEX_CTU:     core_read_data <= stat_ctu_count;
        INDEX_PICTURE: core_read_data <= {16'd0, stat_picture_count};
        INDEX_SCRATCH: core_read_data <= scratch;
        default:       core_read_data <= '0;
      endcase
    end
  end

endmodule
