// ============================================================================
// sample_broadcast.sv : two sample register stages to every lane
// ============================================================================

module sample_broadcast
  import brubru_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          enable,
  input  logic                          sample_valid,
  input  logic signed [SAMPLE_BITS-1:0] sample_i,
  input  logic signed [SAMPLE_BITS-1:0] sample_q,
  input  logic                          sample_flag,
  input  logic [WINDOW_BITS-1:0]        window,
  output sample_t                       sample,
  output logic [23:0]                   sample_count
);

  logic                          captured_valid;
  logic signed [SAMPLE_BITS-1:0] captured_i;
  logic signed [SAMPLE_BITS-1:0] captured_q;
  logic                          captured_flag;
  logic [WINDOW_BITS-1:0]        captured_window;
  logic                          spine_valid;
  logic signed [SAMPLE_BITS-1:0] spine_i;
  logic signed [SAMPLE_BITS-1:0] spine_q;
  logic                          spine_flag;
  logic [WINDOW_BITS-1:0]        spine_window;
  logic                          spine_load;
  logic                          spine_clk;
  logic                          numbered;
  logic                          capture_clk;
  logic                          count_clk;

  // --------------------------------------------------------------------------
  // Stage 1
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= sample_valid;
    end
  end

  // The capture and the count take a clock only with a sample, once in about
  // three cycles.
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (sample_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_i      <= sample_i;
    captured_q      <= sample_q;
    captured_flag   <= sample_flag;
    captured_window <= window;
  end

  // --------------------------------------------------------------------------
  // Stage 2, held while every lane is parked
  // --------------------------------------------------------------------------
  assign spine_load = captured_valid & enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spine_valid <= 1'b0;
    end else begin
      spine_valid <= spine_load;
    end
  end

  clock_gate u_spine_gate (
    .clk         (clk),
    .enable      ((spine_load) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    spine_i      <= captured_i;
    spine_q      <= captured_q;
    spine_flag   <= captured_flag;
    spine_window <= captured_window;
  end

  assign sample = '{
    valid:  spine_valid,
    i:      spine_i,
    q:      spine_q,
    flag:   spine_flag,
    window: spine_window
  };

  // --------------------------------------------------------------------------
  // Sample number at the lanes
  // --------------------------------------------------------------------------
  // The first sample after reset keeps number 0 and every later one adds 1.
  // The count runs while the lanes are parked to keep the numbering.
  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (captured_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      numbered     <= 1'b0;
    end else begin
      sample_count <= sample_count + 24'(numbered);
      numbered     <= 1'b1;
    end
  end

endmodule
