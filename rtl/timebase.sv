// ============================================================================
// timebase.sv : cycle and sample counters, time pulse capture
// ============================================================================

module timebase
  import brubru_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (sample_strobe) begin
      sample_count <= sample_count + 1'b1;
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tp_stamp <= '0;
    end else if (time_pulse) begin
      tp_stamp <= cycle_count;
    end
  end

endmodule
