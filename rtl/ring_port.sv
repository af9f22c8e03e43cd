// ============================================================================
// ring_port.sv : ring segment, frame decode and command crossing
// ============================================================================

module ring_port
  import brubru_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  ring_frame,
  input  logic                  ring_sdi,
  output logic                  ring_sdo,
  output logic                  irq,

  // core side, all taken through synchronizers or held stable
  input  logic                  core_ready,
  input  logic                  irq_level,
  output logic                  command_request,
  output logic                  command_write,
  output logic [ADDR_BITS-1:0]  command_addr,
  output logic [31:0]           command_data,
  input  logic                  command_ack,
  input  logic [1:0]            response_status,
  input  logic [31:0]           response_data
);

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    WAIT,
    GRACE
  } state_t;

  state_t                state;
  logic [3:0]            hold;
  logic [FRAME_BITS-1:0] segment;
  logic                  core_seen;
  logic                  ack_seen;
  logic                  reset_seen_n;
  logic                  sent;
  logic                  accept;
  logic                  refuse;
  logic                  answer;
  logic                  timeout;
  logic                  align;
  logic                  clear;
  logic [FRAME_BITS-1:0] refused_frame;
  logic [FRAME_BITS-1:0] response_frame;

  // --------------------------------------------------------------------------
  // Core state seen from the ring
  // --------------------------------------------------------------------------

  // These two track the core continuously and are not cleared by the ring
  // reset, so the ring never realigns its request against a stale copy.
  sync_cell u_core_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_seen)
  );

  sync_cell u_ack_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (command_ack),
    .q     (ack_seen)
  );

  sync_cell u_irq_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (irq_level),
    .q     (irq)
  );

  // --------------------------------------------------------------------------
  // Frame decode
  // --------------------------------------------------------------------------

  assign accept  = (state == IDLE) & (hold == 4'd0) & ring_frame & core_seen & (command_request == ack_seen);
  assign refuse  = (state == IDLE) & (hold == 4'd0) & ring_frame & ~accept;
  assign answer  = ((state == WAIT) | (state == GRACE)) & (ack_seen == sent);
  assign timeout = (state != IDLE) & (hold == 4'd1) & ~answer;

  assign refused_frame  = {STATUS_CORE_RESET, 2'b00, segment[43:32], 32'd0};
  assign response_frame = {response_status, 2'b00, command_addr, response_data};

  // The segment holds for RESPONSE_CYCLES edges after a frame, whenever the
  // response lands, so the host knows when to shift the next one.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      hold <= '0;
    end else if (accept | refuse) begin
      hold <= 4'(RESPONSE_CYCLES);
    end else if (hold != 4'd0) begin
      hold <= hold - 4'd1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state <= IDLE;
    end else if (answer | timeout) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:    if (accept) state <= SEND;
        SEND:    state <= WAIT;
        WAIT:    if (!core_seen) state <= GRACE;
        default: state <= IDLE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Segment
  // --------------------------------------------------------------------------

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      segment <= '0;
    end else if (refuse) begin
      segment <= refused_frame;
    end else if (answer) begin
      segment <= response_frame;
    end else if ((state == GRACE) | timeout) begin
      segment <= {STATUS_CORE_RESET, 2'b00, command_addr, 32'd0};
    end else if ((state == IDLE) & (hold == 4'd0) & ~ring_frame) begin
      segment <= {segment[FRAME_BITS-2:0], ring_sdi};
    end
  end

  assign ring_sdo = segment[FRAME_BITS-1];

  // --------------------------------------------------------------------------
  // Command held for the core
  // --------------------------------------------------------------------------

  // No reset: the core samples these, and they change only at an accepted
  // frame, one cycle before the request toggles.
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      command_write <= segment[47];
      command_addr  <= segment[43:32];
      command_data  <= segment[31:0];
    end
  end

  // --------------------------------------------------------------------------
  // Request toggle
  // --------------------------------------------------------------------------

  // The request has no asynchronous reset because the running core samples
  // it. After one full ring cycle in reset it is cleared, by which time the
  // core has seen the ring reset and absorbs the change. While the core is
  // in reset the ring end follows the acknowledge instead, from the first
  // edge that sees it, so a stale request is withdrawn before the shortest
  // core reset ends.
  always_ff @(posedge ring_clk) begin
    reset_seen_n <= ring_rst_n;
  end

  assign clear = ~ring_rst_n & ~reset_seen_n;
  assign align = ring_rst_n & (state != SEND) & ~core_seen;

  // The acknowledge that answers the command, kept apart from the request
  // because the request may be withdrawn while the command is in flight.
  always_ff @(posedge ring_clk) begin
    if (state == SEND) begin
      sent <= ~command_request;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (clear) begin
      command_request <= 1'b0;
    end else if (align) begin
      command_request <= ack_seen;
    end else if (state == SEND) begin
      command_request <= ~command_request;
    end
  end

endmodule
