// ============================================================================
// pulse_detector.sv : moving power sum of 16 samples against a threshold
// ============================================================================

module pulse_detector
  import brubru_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [11:0]                   threshold,
  input  logic                          sample_valid,
  input  logic signed [SAMPLE_BITS-1:0] sample_i,
  input  logic signed [SAMPLE_BITS-1:0] sample_q,
  output logic                          detected_valid,
  output logic signed [SAMPLE_BITS-1:0] detected_i,
  output logic signed [SAMPLE_BITS-1:0] detected_q,
  output logic                          detected_flag
);

  localparam int POWER_BITS = 8;
  localparam int PRIOR_BITS = 11;
  localparam int SUM_BITS   = 12;
  localparam int HISTORY    = 15;

  logic [POWER_BITS-1:0]               square_i;
  logic [POWER_BITS-1:0]               square_q;
  logic [POWER_BITS-1:0]               power;
  logic                                power_valid;
  logic [POWER_BITS-1:0]               history [HISTORY];
  logic [3:0]                          oldest;
  logic [POWER_BITS-1:0]               oldest_power;
  logic [PRIOR_BITS-1:0]               prior_sum;
  logic [SUM_BITS-1:0]                 total;
  logic                                history_clk;
  logic                                sample_clk;

  // --------------------------------------------------------------------------
  // Stage A: power
  // --------------------------------------------------------------------------
  // The sample registers take a clock only with a sample.
  assign square_i = POWER_BITS'(sample_i * sample_i);
  assign square_q = POWER_BITS'(sample_q * sample_q);

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    power <= square_i + square_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= sample_valid;
    end
  end

  always_ff @(posedge sample_clk) begin
    detected_i <= sample_i;
    detected_q <= sample_q;
  end

  // --------------------------------------------------------------------------
  // Stage B: moving sum and flag
  // --------------------------------------------------------------------------
  // prior_sum holds the power of the 15 samples before the current one.
  assign total = {1'b0, prior_sum} + SUM_BITS'(power);

  // The history is a ring of 15 entries. Each sample overwrites the oldest
  // entry in place, so an entry takes a clock once in 15 samples instead of
  // shifting with every sample.
  clock_gate u_history_gate (
    .clk         (clk),
    .enable      ((power_valid) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  // The pointer never reaches 15, and the select gives 0 there, so that
  // every synthesis reads the same value.
  always_comb begin
    oldest_power = '0;
    for (int k = 0; k < HISTORY; k++) begin
      if (oldest == 4'(k)) begin
        oldest_power = history[k];
      end
    end
  end

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest    <= '0;
      prior_sum <= '0;
    end else begin
      oldest    <= (oldest == 4'(HISTORY - 1)) ? 4'd0 : oldest + 4'd1;
      prior_sum <= PRIOR_BITS'(total - SUM_BITS'(oldest_power));
    end
  end

  for (genvar k = 0; k < HISTORY; k++) begin : g_history
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((power_valid & (oldest == 4'(k))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        history[k] <= '0;
      end else begin
        history[k] <= power;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detected_valid <= 1'b0;
    end else begin
      detected_valid <= power_valid;
    end
  end

  always_ff @(posedge history_clk) begin
    detected_flag <= total > threshold;
  end

endmodule
