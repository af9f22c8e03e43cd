// ============================================================================
// gold_code.sv : Gold code generator with early, prompt and late taps
// ============================================================================

module gold_code
  import brubru_pkg::*;
(
  input  logic                     clk,
  input  logic                     start,
  input  logic [9:0]               seed,
  input  logic [HALFCHIP_BITS-1:0] start_halfchip,
  input  logic                     tick,
  output logic                     early,
  output logic                     prompt,
  output logic                     late,
  output logic [HALFCHIP_BITS-1:0] halfchip
);

  localparam logic [HALFCHIP_BITS-1:0] LAST_HALFCHIP = HALFCHIP_BITS'(HALFCHIPS - 1);

  // Bit k holds stage k + 1 of the Fibonacci register, so bit 9 is the
  // output stage and seed bit k loads stage k + 1.
  logic [9:0]               g1;
  logic [9:0]               g2;
  logic                     g1_feedback;
  logic                     g2_feedback;
  logic [HALFCHIP_BITS-1:0] next_halfchip;
  logic                     step;

  // --------------------------------------------------------------------------
  // Feedback, 1 + x^3 + x^10 and 1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10
  // --------------------------------------------------------------------------
  assign g1_feedback = g1[2] ^ g1[9];
  assign g2_feedback = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9];
  assign early       = g1[9] ^ g2[9];

  // --------------------------------------------------------------------------
  // Half-chip position
  // --------------------------------------------------------------------------
  // The count is (h + 1) modulo 2046 for every 11-bit h, so a start
  // position of 2046 or 2047 goes on at 1 or 2.
  assign next_halfchip = (halfchip >= LAST_HALFCHIP) ? HALFCHIP_BITS'(halfchip[1:0] - 2'd1) : halfchip + 1'b1;
  assign step          = tick & next_halfchip[0];

  always_ff @(posedge clk) begin
    if (start) begin
      halfchip <= start_halfchip;
    end else if (tick) begin
      halfchip <= next_halfchip;
    end
  end

  // --------------------------------------------------------------------------
  // Shift registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (start) begin
      g1 <= '1;
      g2 <= seed;
    end else if (step) begin
      g1 <= {g1[8:0], g1_feedback};
      g2 <= {g2[8:0], g2_feedback};
    end
  end

  // --------------------------------------------------------------------------
  // Prompt and late taps
  // --------------------------------------------------------------------------
  // Both taps start at the first early chip, as if that chip had been
  // generated before the start.
  always_ff @(posedge clk) begin
    if (start) begin
      prompt <= ~seed[9];
      late   <= ~seed[9];
    end else if (tick) begin
      prompt <= early;
      late   <= prompt;
    end
  end

endmodule
