// ============================================================================
// code_nco.sv : code phase accumulator with half-chip ticks
// ============================================================================

module code_nco
  import brubru_pkg::*;
(
  input  logic                  word_clk,
  input  logic                  phase_clk,
  input  logic                  start,
  input  logic [FREQ_BITS-1:0]  start_word,
  input  logic [FREQ_BITS-1:0]  reload_word,
  output logic [FREQ_BITS-1:0]  word,
  output logic [PHASE_BITS-1:0] phase,
  output logic                  tick
);

  logic [PHASE_BITS-1:0] next_phase;

  // --------------------------------------------------------------------------
  // Frequency word, clocked at a start or a reload
  // --------------------------------------------------------------------------
  always_ff @(posedge word_clk) begin
    word <= start ? start_word : reload_word;
  end

  // --------------------------------------------------------------------------
  // Phase and half-chip tick, clocked at a start or a sample
  // --------------------------------------------------------------------------
  // The carry counts as a tick only at an edge of phase_clk, so the code
  // generator must run on the same clock.
  assign {tick, next_phase} = {1'b0, phase} + {1'b0, word};

  always_ff @(posedge phase_clk) begin
    phase <= start ? '0 : next_phase;
  end

endmodule
