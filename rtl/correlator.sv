// ============================================================================
// correlator.sv : I and Q accumulators of one code tap
// ============================================================================

module correlator
  import brubru_pkg::*;
#(
  parameter int WIPED_BITS = 6
) (
  input  logic                         clk,
  input  logic                         capture_clk,
  input  logic                         clear,
  input  logic                         chip,
  input  logic signed [WIPED_BITS-1:0] wiped_i,
  input  logic signed [WIPED_BITS-1:0] wiped_q,
  output logic signed [ACC_BITS-1:0]   dump_i,
  output logic signed [ACC_BITS-1:0]   dump_q
);

  logic signed [ACC_BITS-1:0] sum_i;
  logic signed [ACC_BITS-1:0] sum_q;
  logic signed [ACC_BITS-1:0] total_i;
  logic signed [ACC_BITS-1:0] total_q;
  logic [WIPED_BITS-1:0]      term_i;
  logic [WIPED_BITS-1:0]      term_q;

  // --------------------------------------------------------------------------
  // Chip sign and accumulation
  // --------------------------------------------------------------------------
  // A chip of 1 negates the sample as its one's complement plus the chip
  // as carry in. Blanked and idle cycles arrive as zero.
  assign term_i = wiped_i ^ {WIPED_BITS{chip}};
  assign term_q = wiped_q ^ {WIPED_BITS{chip}};
  assign total_i = sum_i + {{(ACC_BITS-WIPED_BITS){term_i[WIPED_BITS-1]}}, term_i} + ACC_BITS'(chip);
  assign total_q = sum_q + {{(ACC_BITS-WIPED_BITS){term_q[WIPED_BITS-1]}}, term_q} + ACC_BITS'(chip);

  always_ff @(posedge clk) begin
    if (clear) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= total_i;
      sum_q <= total_q;
    end
  end

  // --------------------------------------------------------------------------
  // Dump registers, clocked only at a capture
  // --------------------------------------------------------------------------
  always_ff @(posedge capture_clk) begin
    dump_i <= total_i;
    dump_q <= total_q;
  end

endmodule
