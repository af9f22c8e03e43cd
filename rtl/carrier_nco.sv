// ============================================================================
// carrier_nco.sv : carrier phase accumulator and frequency word
// ============================================================================

module carrier_nco
  import brubru_pkg::*;
(
  input  logic                  word_clk,
  input  logic                  phase_clk,
  input  logic                  start,
  input  logic [FREQ_BITS-1:0]  start_word,
  input  logic [FREQ_BITS-1:0]  reload_word,
  output logic [FREQ_BITS-1:0]  word,
  output logic [PHASE_BITS-1:0] phase
);

  // --------------------------------------------------------------------------
  // Frequency word, clocked at a start or a reload
  // --------------------------------------------------------------------------
  always_ff @(posedge word_clk) begin
    word <= start ? start_word : reload_word;
  end

  // --------------------------------------------------------------------------
  // Phase, clocked at a start or a sample
  // --------------------------------------------------------------------------
  always_ff @(posedge phase_clk) begin
    phase <= start ? '0 : phase + word;
  end

endmodule
