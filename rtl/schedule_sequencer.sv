// ============================================================================
// schedule_sequencer.sv : slot windows from the double-buffered schedule
// ============================================================================

module schedule_sequencer
  import brubru_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // sample stream
  input  logic                   strobe,
  output logic [WINDOW_BITS-1:0] window,
  input  logic                   time_pulse,

  // registers
  input  logic                   enable,
  input  logic                   align,
  input  logic                   arm,
  input  logic [15:0]            slot_length,
  input  logic [7:0]             last_slot,
  output logic                   armed,
  output logic                   active_bank,
  output logic                   swap_done,

  // host access to the inactive bank
  input  logic                   host_enable,
  input  logic                   host_write,
  input  logic [7:0]             host_addr,
  input  logic [31:0]            host_wdata,
  output logic [31:0]            host_rdata,

  // bank wrappers
  output logic                   bank_enable [2],
  output logic                   bank_write  [2],
  output logic [7:0]             bank_addr   [2],
  output logic [31:0]            bank_wdata  [2],
  input  logic [31:0]            bank_rdata  [2]
);

  typedef enum logic [1:0] {
    OFF,
    FIRST,
    SECOND,
    RUN
  } state_t;

  state_t      state;
  logic        enable_last;
  logic        restart;
  logic [15:0] remaining;
  logic        slot_end;
  logic        slot_change;
  logic [7:0]  fetch_slot;
  logic [7:0]  fetch_after;
  logic [7:0]  first_after;
  logic        held_bank;
  logic [31:0] held_word;
  logic        boundary;
  logic        swap;
  logic        armed_after;
  logic        active_after;
  logic        refetch;

  logic        read_enable;
  logic        read_bank;
  logic [7:0]  read_addr;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  // Closed while the sequencer is off and has no swap to make. It also
  // opens during reset, so that a simulation starting with the reset already
  // low still opens the window.
  logic sequencer_clk;
  logic sequencer_busy;

  assign sequencer_busy = enable | enable_last | (state != OFF) | arm | armed | swap_done | ~rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      ((sequencer_busy) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  // --------------------------------------------------------------------------
  // Frame starts
  // --------------------------------------------------------------------------

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_last <= 1'b0;
    end else begin
      enable_last <= enable;
    end
  end

  assign restart = enable & (~enable_last | (align & time_pulse));

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= OFF;
    end else if (!enable) begin
      state <= OFF;
    end else if (restart) begin
      state <= FIRST;
    end else if (state == FIRST) begin
      state <= SECOND;
    end else if (state == SECOND) begin
      state <= RUN;
    end
  end

  // --------------------------------------------------------------------------
  // Slot and frame counting
  // --------------------------------------------------------------------------

  // The count of samples left in the slot ends at 1, or at 0 for a slot
  // length of 0, which acts as 1.
  assign slot_end    = (remaining[15:1] == 15'd0);
  assign slot_change = (state == RUN) & strobe & slot_end;

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if ((state == SECOND) | slot_change) begin
      remaining <= slot_length;
    end else if ((state == RUN) & strobe) begin
      remaining <= remaining - 16'd1;
    end
  end

  // The word of the next slot is held in the output latch of one bank, and
  // the next read of that bank is issued only when the word has been taken.
  assign fetch_after = (fetch_slot >= last_slot) ? 8'd0 : fetch_slot + 8'd1;
  assign first_after = (last_slot == 8'd0) ? 8'd0 : 8'd1;
  assign held_word   = held_bank ? bank_rdata[1] : bank_rdata[0];

  // --------------------------------------------------------------------------
  // Bank swap
  // --------------------------------------------------------------------------

  // A swap needs the first word of the new frame fetched from the new bank.
  // If the arming came too late for that, the swap waits one more frame.
  assign boundary     = (state == SECOND) | (slot_change & (fetch_slot == 8'd0));
  assign swap         = ((state == OFF) & armed) | (boundary & armed & (held_bank != active_bank));
  assign armed_after  = armed & ~swap;
  assign active_after = active_bank ^ swap;
  assign refetch      = (state == RUN) & ~slot_change & armed & (fetch_slot == 8'd0) & (held_bank == active_bank);

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      active_bank <= 1'b0;
      swap_done   <= 1'b0;
    end else begin
      armed       <= arm | armed_after;
      active_bank <= active_after;
      swap_done   <= swap;
    end
  end

  // --------------------------------------------------------------------------
  // Prefetch reads
  // --------------------------------------------------------------------------

  always_comb begin
    read_enable = 1'b0;
    read_bank   = active_after;
    read_addr   = fetch_after;
    if (state == FIRST) begin
      read_enable = 1'b1;
      read_bank   = active_bank ^ armed;
      read_addr   = 8'd0;
    end else if (state == SECOND) begin
      read_enable = 1'b1;
      read_bank   = active_after ^ ((first_after == 8'd0) & armed_after);
      read_addr   = first_after;
    end else if (slot_change) begin
      read_enable = 1'b1;
      read_bank   = active_after ^ ((fetch_after == 8'd0) & armed_after);
      read_addr   = fetch_after;
    end else if (refetch) begin
      read_enable = 1'b1;
      read_bank   = ~active_bank;
      read_addr   = 8'd0;
    end
  end

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_bank  <= 1'b0;
      fetch_slot <= '0;
    end else if (read_enable & enable & ~restart) begin
      held_bank  <= read_bank;
      fetch_slot <= read_addr;
    end
  end

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '1;
    end else if (!enable) begin
      if (state != OFF) begin
        window <= '1;
      end
    end else if (!restart & ((state == SECOND) | slot_change)) begin
      window <= held_word;
    end
  end

  // --------------------------------------------------------------------------
  // Bank ports
  // --------------------------------------------------------------------------

  // The host reaches only the inactive bank, and is refused while a swap is
  // armed, so it never meets a prefetch read.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank

    logic prefetch;
    logic host;

    assign prefetch = read_enable & enable & (read_bank == 1'(bank));
    assign host     = host_enable & (active_bank != 1'(bank));

    assign bank_enable[bank] = prefetch | host;
    assign bank_write[bank]  = host & host_write & ~prefetch;
    assign bank_addr[bank]   = prefetch ? read_addr : host_addr;
    assign bank_wdata[bank]  = host_wdata;

  end

  assign host_rdata = active_bank ? bank_rdata[0] : bank_rdata[1];

endmodule
