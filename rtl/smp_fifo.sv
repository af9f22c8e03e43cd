// ============================================================================
// smp_fifo.sv : sample capture and 8-entry asynchronous FIFO
// ============================================================================

module smp_fifo
  import brubru_pkg::*;
(
  input  logic                          smp_clk,
  input  logic                          smp_reset_n,
  input  logic [SAMPLE_BITS-1:0]        smp_i,
  input  logic [SAMPLE_BITS-1:0]        smp_q,
  input  logic                          clk,
  input  logic                          core_reset_n,
  input  logic                          scan_en,
  output logic                          sample_valid,
  output logic signed [SAMPLE_BITS-1:0] sample_i,
  output logic signed [SAMPLE_BITS-1:0] sample_q,
  output logic                          sample_dropped
);

  localparam int DEPTH        = 8;
  localparam int POINTER_BITS = 4;
  localparam int ENTRY_BITS   = 2 * SAMPLE_BITS;

  logic [ENTRY_BITS-1:0]   entries [DEPTH];

  // Sample side
  logic [ENTRY_BITS-1:0]   captured;
  logic                    core_alive;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_synced;
  logic [POINTER_BITS-1:0] read_seen;
  logic [POINTER_BITS-1:0] write_binary;
  logic                    full;
  logic                    write;
  logic [DEPTH-1:0]        entry_clk;
  logic                    drop_toggle;

  // Core side
  logic                    sample_alive;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_synced;
  logic [POINTER_BITS-1:0] write_seen;
  logic                    drop_synced;
  logic                    drop_seen;
  logic                    drop_last;
  logic                    pop;
  logic [POINTER_BITS-1:0] read_binary;
  logic [ENTRY_BITS-1:0]   entry;

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int k = POINTER_BITS - 2; k >= 0; k--) begin
      binary[k] = binary[k+1] ^ gray[k];
    end
    return binary;
  endfunction

  function automatic logic [POINTER_BITS-1:0] gray_increment(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary = gray_to_binary(gray) + 1'b1;
    return binary ^ (binary >> 1);
  endfunction

  // ==========================================================================
  // Sample side, smp_clk
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Synchronizers from the core side
  // --------------------------------------------------------------------------
  // The read pointer passes one more register than the core reset, so the
  // pointer jump of a core reset is never seen while the core counts as
  // running.
  sync_cell u_core_alive (
    .clk   (smp_clk),
    .rst_n (smp_reset_n),
    .d     (core_reset_n),
    .q     (core_alive)
  );

  for (genvar k = 0; k < POINTER_BITS; k++) begin : g_read_sync
    sync_cell u_sync (
      .clk   (smp_clk),
      .rst_n (smp_reset_n),
      .d     (read_gray[k]),
      .q     (read_synced[k])
    );
  end

  always_ff @(posedge smp_clk or negedge smp_reset_n) begin
    if (!smp_reset_n) begin
      read_seen <= '0;
    end else begin
      read_seen <= read_synced;
    end
  end

  // --------------------------------------------------------------------------
  // Capture and write
  // --------------------------------------------------------------------------
  assign full         = write_gray == {~read_seen[POINTER_BITS-1 -: 2], read_seen[POINTER_BITS-3:0]};
  assign write_binary = gray_to_binary(write_gray);

  always_ff @(posedge smp_clk) begin
    captured <= {smp_i, smp_q};
  end

  assign write = core_alive & ~full;

  // Each entry is written once in eight sample cycles, so it takes its own
  // gated clock in place of a hold multiplexer on each bit.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (smp_clk),
      .enable      (write & (write_binary[POINTER_BITS-2:0] == k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge entry_clk[k]) begin
      stored <= captured;
    end

    assign entries[k] = stored;
  end

  always_ff @(posedge smp_clk or negedge smp_reset_n) begin
    if (!smp_reset_n) begin
      write_gray  <= '0;
      drop_toggle <= 1'b0;
    end else if (!core_alive) begin
      write_gray  <= '0;
      drop_toggle <= 1'b0;
    end else if (write) begin
      write_gray  <= gray_increment(write_gray);
    end else begin
      drop_toggle <= ~drop_toggle;
    end
  end

  // ==========================================================================
  // Core side, clk
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Synchronizers from the sample side
  // --------------------------------------------------------------------------
  // The write pointer and the drop toggle pass one more register than the
  // sample reset, for the same reason as on the sample side.
  sync_cell u_sample_alive (
    .clk   (clk),
    .rst_n (core_reset_n),
    .d     (smp_reset_n),
    .q     (sample_alive)
  );

  for (genvar k = 0; k < POINTER_BITS; k++) begin : g_write_sync
    sync_cell u_sync (
      .clk   (clk),
      .rst_n (core_reset_n),
      .d     (write_gray[k]),
      .q     (write_synced[k])
    );
  end

  sync_cell u_drop_sync (
    .clk   (clk),
    .rst_n (core_reset_n),
    .d     (drop_toggle),
    .q     (drop_synced)
  );

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_seen <= '0;
      drop_seen  <= 1'b0;
      drop_last  <= 1'b0;
    end else begin
      write_seen <= write_synced;
      drop_seen  <= drop_synced;
      drop_last  <= drop_seen;
    end
  end

  // --------------------------------------------------------------------------
  // Read and strobe
  // --------------------------------------------------------------------------
  // A pop never follows a pop, so strobes stay at least 2 cycles apart
  // even after the read side has fallen behind.
  assign pop         = sample_alive & ~sample_valid & (read_gray != write_seen);
  assign read_binary = gray_to_binary(read_gray);
  assign entry       = entries[read_binary[POINTER_BITS-2:0]];

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_gray      <= '0;
      sample_valid   <= 1'b0;
      sample_dropped <= 1'b0;
    end else begin
      if (!sample_alive) begin
        read_gray <= '0;
      end else if (pop) begin
        read_gray <= gray_increment(read_gray);
      end
      sample_valid   <= pop;
      sample_dropped <= sample_alive & (drop_seen ^ drop_last);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      sample_i <= entry[ENTRY_BITS-1 -: SAMPLE_BITS];
      sample_q <= entry[SAMPLE_BITS-1:0];
    end
  end

endmodule
