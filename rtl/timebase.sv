// ============================================================================
// timebase.sv : cycle and sample counters, time pulse capture
// ============================================================================

module timebase
  import brubru_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 tp_in,
  input  logic                 sample_strobe,
  output logic [TIME_BITS-1:0] cycle_count,
  output logic [TIME_BITS-1:0] tp_stamp,
  output logic                 time_pulse,
  output logic [31:0]          sample_count
);

  logic tp_seen;
  logic tp_last;

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // Each counter steps in two 16-bit halves. The carry into the upper half is
  // registered a cycle ahead, which keeps a 32-bit carry chain out of one
  // cycle. For the sample count this relies on strobes at least 2 cycles
  // apart.
  // The upper half, the sample count and the stamp take gated clocks, so that
  // only the low half of the cycle count is clocked in every cycle at idle.
  logic cycle_carry;
  logic sample_carry;
  logic upper_clk;
  logic sample_clk;
  logic stamp_clk;

  clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (cycle_carry | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_strobe | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count[15:0] <= '0;
      cycle_carry       <= 1'b0;
    end else begin
      cycle_count[15:0] <= cycle_count[15:0] + 16'd1;
      cycle_carry       <= (cycle_count[15:0] == 16'hFFFE);
    end
  end

  always_ff @(posedge upper_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count[31:16] <= '0;
    end else begin
      cycle_count[31:16] <= cycle_count[31:16] + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_carry <= 1'b0;
    end else begin
      sample_carry <= (sample_count[15:0] == 16'hFFFF);
    end
  end

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else begin
      sample_count[15:0] <= sample_count[15:0] + 16'd1;
      if (sample_carry) begin
        sample_count[31:16] <= sample_count[31:16] + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Time pulse
  // --------------------------------------------------------------------------

  sync_cell u_tp_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tp_in),
    .q     (tp_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tp_last <= 1'b0;
    end else begin
      tp_last <= tp_seen;
    end
  end

  assign time_pulse = tp_seen & ~tp_last;

  clock_gate u_stamp_gate (
    .clk         (clk),
    .enable      (time_pulse | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stamp_clk)
  );

  always_ff @(posedge stamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      tp_stamp <= '0;
    end else begin
      tp_stamp <= cycle_count;
    end
  end

endmodule
