// ============================================================================
// interface_figures_tb.sv : memory test length, sample and output latency
// ============================================================================

`timescale 1ns/1ps

module interface_figures_tb;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic       core_clk   = 0;
  logic       smp_clk    = 0;
  logic       ring_clk   = 0;
  logic       rst_n      = 1;
  logic       smp_rst_n  = 1;
  logic       ring_rst_n = 1;
  logic       ring_frame = 0;
  logic       ring_sdi   = 0;
  logic       bist_en    = 0;
  logic [3:0] smp_i      = 0;
  logic [3:0] smp_q      = 0;
  wire        meas_clk;
  wire        meas_valid;
  wire  [7:0] meas_data;
  wire        ring_sdo;
  wire        irq;
  wire  [3:0] scan_out;
  wire        bist_done;
  wire        bist_fail;

  brubru dut (
    .smp_clk    (smp_clk),
    .smp_rst_n  (smp_rst_n),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .meas_clk   (meas_clk),
    .meas_valid (meas_valid),
    .meas_data  (meas_data),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_frame (ring_frame),
    .ring_sdi   (ring_sdi),
    .ring_sdo   (ring_sdo),
    .irq        (irq),
    .rst_n      (rst_n),
    .tp_in      (1'b0),
    .core_clk   (core_clk),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'b0000),
    .scan_out   (scan_out),
    .bist_en    (bist_en),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real SMP_PERIOD      = 24.437;
  localparam real RING_PERIOD     = 100.0;
  localparam real RESET_NS        = 400.0;
  localparam int  RESPONSE_CYCLES = 8;

  localparam int unsigned REG_LANE_RUN  = 12'h001;
  localparam int unsigned REG_BIST_CTRL = 12'h00B;
  localparam int unsigned REG_ID        = 12'h000;
  localparam int unsigned REG_EPOCH_LEN = 12'h103;

  real delay_list [8] = '{0.1, 1.9, 3.7, 5.6, 7.4, 0.9, 2.8, 6.5};
  real CORE_PERIOD = 7.518;
  real smp_offset  = 5.3;
  real ring_offset = 23.0;
  int  errors      = 0;

  function automatic void fail(string text);
    errors++;
    $display("[%0.3f ns] ERROR %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Clocks and edge counts
  // ==========================================================================

  initial begin
    void'($value$plusargs("core_period=%f", CORE_PERIOD));
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    void'($value$plusargs("ring_offset=%f", ring_offset));
    #(ring_offset);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    void'($value$plusargs("smp_offset=%f", smp_offset));
    #(smp_offset);
    forever #(SMP_PERIOD / 2.0) smp_clk = ~smp_clk;
  end

  // Rising core edges so far, with the time of the latest one
  longint core_edges     = 0;
  realtime core_edge_at  = 0.0;

  always @(posedge core_clk) begin
    core_edges++;
    core_edge_at = $realtime;
  end

  // ==========================================================================
  // Ring host
  // ==========================================================================

  int ring_edges_released = 0;

  always @(posedge ring_clk)
    if (ring_rst_n !== 1'b1)
      ring_edges_released <= 0;
    else if (ring_edges_released < 2)
      ring_edges_released <= ring_edges_released + 1;

  longint frame_edges = -1;

  always @(posedge ring_clk)
    if (ring_frame === 1'b1)
      frame_edges = core_edges;

  task automatic ring_shift(input logic [47:0] value, output logic [47:0] shifted);
    wait (ring_edges_released >= 2);
    for (int b = 47; b >= 0; b--) begin
      @(negedge ring_clk);
      shifted[b] = ring_sdo;
      ring_sdi   = value[b];
      @(posedge ring_clk);
    end
  endtask

  task automatic ring_access(bit write, int unsigned address, int unsigned data,
                             output int status, output int unsigned value);
    logic [47:0] command = {write, 3'b000, address[11:0], data};
    logic [47:0] shifted;
    ring_shift(command, shifted);
    @(negedge ring_clk);
    ring_frame = 1;
    @(negedge ring_clk);
    ring_frame = 0;
    ring_sdi   = 0;
    repeat (RESPONSE_CYCLES) @(posedge ring_clk);
    ring_shift(48'h0, shifted);
    status = int'(shifted[47:46]);
    value  = shifted[31:0];
  endtask

  task automatic reg_write(int unsigned address, int unsigned data);
    int          status;
    int unsigned value;
    ring_access(1, address, data, status, value);
    if (status != 0)
      fail($sformatf("write %03h answered status %0d", address, status));
  endtask

  task automatic reg_read(int unsigned address, output int unsigned value);
    int status;
    ring_access(0, address, 0, status, value);
    if (status != 0)
      fail($sformatf("read %03h answered status %0d", address, status));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic reset_all();
    #(1.0);
    rst_n      = 0;
    smp_rst_n  = 0;
    ring_rst_n = 0;
    #(RESET_NS);
    smp_rst_n  = 1;
    ring_rst_n = 1;
    rst_n      = 1;
  endtask

  task automatic core_reset_pulse();
    rst_n = 0;
    #(RESET_NS);
    rst_n = 1;
  endtask

  // ==========================================================================
  // Memory test length
  // ==========================================================================

  // Edge counts at the rise of bist_done, and at the execute cycle of a
  // register access (state EXECUTE of the register file)
  longint done_edges    = -1;
  longint execute_edges = -1;

  always @(posedge bist_done)
    done_edges = core_edges;

  longint hold_edges = -1;

  always @(posedge dut.u_core.bist_hold)
    hold_edges = core_edges;

  always @(posedge core_clk) begin
    #(0.001);
    if (dut.u_core.u_reg_file.state == 3'd1 && execute_edges < 0)
      execute_edges = core_edges;
  end

  task automatic wait_done();
    repeat (8000) begin
      @(negedge core_clk);
      if (bist_done === 1'b1)
        break;
    end
    if (bist_done !== 1'b1)
      fail("bist_done did not rise");
    if (meas_clk !== 1'b0 || meas_valid !== 1'b0)
      fail("meas_clk or meas_valid not low after the memory test");
  endtask

  // meas_clk must stay low from the start until rst_n. A rise on the start
  // edge itself is cut short at once: the runt pulse that the interface
  // names, counted and not failed.
  bit watch_meas = 0;
  int start_runts = 0;

  longint meas_rise_edges = 0;

  always @(posedge meas_clk) begin
    meas_rise_edges = core_edges;
    if (watch_meas && dut.u_core.bist_hold === 1'b1) begin
      if (core_edges == hold_edges) begin
        start_runts++;
        $display("[%0.3f ns] meas_clk runt pulse on the start edge of the hold", $realtime);
      end else
        fail("meas_clk rose during the memory test hold");
    end
  end

  // meas_clk high phases shorter than 4 core periods, and the output as
  // the hold starts (taken just before the launch edge)
  realtime meas_rise_at = 0.0;
  int      short_highs  = 0;
  logic [2:0] divider_before;
  logic       valid_before;

  always @(posedge meas_clk)
    meas_rise_at = $realtime;

  always @(negedge meas_clk)
    if ($realtime - meas_rise_at < 4.0 * CORE_PERIOD - 0.01) begin
      short_highs++;
      $display("[%0.3f ns] meas_clk high for %0.3f ns only", $realtime, $realtime - meas_rise_at);
    end

  always @(negedge core_clk) begin
    divider_before = dut.u_core.u_meas_output.divider;
    valid_before   = meas_valid;
  end

  always @(posedge dut.u_core.bist_hold)
    $display("[%0.3f ns] hold starts with the divider at %0d before the launch edge, meas_valid %b",
             $realtime, divider_before, valid_before);

  always @(negedge core_clk)
    if (dut.u_core.bist_hold === 1'b1 && (meas_clk !== 1'b0 || meas_valid !== 1'b0))
      fail("meas_clk or meas_valid high in the hold");

  task automatic bist_by_pin(real delay, int extra);
    longint started;
    realtime edge_time;
    repeat (extra) @(posedge core_clk);
    @(posedge core_clk);
    edge_time = $realtime;
    #(delay);
    bist_en = 1;
    started = core_edges;
    watch_meas = 1;
    wait_done();
    $display("pin start: bist_en %0.3f ns after a core edge, bist_done at core edge %0d after it, hold from edge %0d, last meas_clk rise at edge %0d",
             delay, done_edges - started, hold_edges - started, meas_rise_edges - started);
    bist_en = 0;
    repeat (20) @(negedge core_clk);
    watch_meas = 0;
    core_reset_pulse();
    repeat (20) @(negedge core_clk);
  endtask

  task automatic bist_by_register();
    execute_edges = -1;
    frame_edges   = -1;
    fork
      reg_write(REG_BIST_CTRL, 1);
    join_none
    wait (frame_edges >= 0 && execute_edges >= 0);
    watch_meas = 1;
    wait_done();
    $display("register start: bist_done at core edge %0d after the execute edge, %0d after the frame edge",
             done_edges - execute_edges, done_edges - frame_edges);
    wait fork;
    repeat (20) @(negedge core_clk);
    watch_meas = 0;
    core_reset_pulse();
    repeat (20) @(negedge core_clk);
  endtask

  // ==========================================================================
  // Sample and output latency
  // ==========================================================================

  // TIMEBASE offset against the bench's core edge count, taken mid-cycle
  longint timebase_offset = 0;

  task automatic take_offset();
    @(negedge core_clk);
    timebase_offset = longint'(dut.u_core.u_timebase.cycle_count) - core_edges;
  endtask

  // Each smp_clk edge: the core edge count then, and whether a core edge
  // falls within 1 ps of it. A write at edge j stores the sample presented
  // at edge j - 1.
  localparam int MAX_SAMPLES = 100000;
  longint sample_edge_cycle [MAX_SAMPLES];
  bit     sample_edge_tight [MAX_SAMPLES];
  int     samples_written  = 0;
  longint smp_edges_since_release = 0;
  longint previous_cycle = 0;
  bit     previous_tight = 0;
  int     first_sample_edge = -1;

  always @(posedge smp_clk) begin
    longint cycle_now;
    bit     tight;
    cycle_now = core_edges;
    tight     = ($realtime - core_edge_at) < 0.002 || (core_edge_at + CORE_PERIOD - $realtime) < 0.002;
    if (rst_n !== 1'b1 || smp_rst_n !== 1'b1) begin
      samples_written         = 0;
      smp_edges_since_release = 0;
      first_sample_edge       = -1;
    end else begin
      smp_edges_since_release++;
      if (dut.u_core.u_smp_fifo.write === 1'b1) begin
        if (samples_written == 0)
          first_sample_edge = smp_edges_since_release - 1;
        if (samples_written < MAX_SAMPLES) begin
          sample_edge_cycle[samples_written] = previous_cycle;
          sample_edge_tight[samples_written] = previous_tight;
        end
        samples_written++;
      end
    end
    previous_cycle = cycle_now;
    previous_tight = tight;
  end

  // Record bytes at the meas_clk rise, with the core edge count of the
  // rise of the first byte
  logic [7:0] record_bytes [48];
  int         byte_count  = 0;
  longint     first_byte_edges = 0;
  int         records     = 0;
  int         sample_hist [0:63];
  int         output_hist [0:63];

  always @(posedge meas_clk) begin
    if (meas_valid === 1'b1) begin
      if (byte_count == 0)
        first_byte_edges = core_edges;
      record_bytes[byte_count] = meas_data;
      byte_count++;
      if (byte_count == 48) begin
        byte_count = 0;
        record_done();
      end
    end
  end

  function automatic void record_done();
    logic [63:0] word0;
    logic [63:0] word1;
    longint      epoch_end;
    longint      load_stamp;
    longint      rise_cycle;
    int          sample;
    longint      sample_latency;
    longint      output_latency;
    for (int b = 0; b < 8; b++) begin
      word0 = {word0[55:0], record_bytes[b]};
      word1 = {word1[55:0], record_bytes[8 + b]};
    end
    epoch_end  = word0[31:0];
    sample     = word1[31:8];
    rise_cycle = first_byte_edges + timebase_offset;
    load_stamp = (rise_cycle & ~longint'(16'hFFFF)) | word1[47:32];
    if (load_stamp > rise_cycle)
      load_stamp -= 65536;
    output_latency = rise_cycle - load_stamp;
    records++;
    if (sample < samples_written && sample < MAX_SAMPLES) begin
      sample_latency = epoch_end - (sample_edge_cycle[sample] + timebase_offset);
      $display("record %0d: lane %0d sample %0d epoch end %0d, sample latency %0d%s, load %0d, first byte rise %0d, output latency %0d",
               records, word0[59:56], sample, epoch_end, sample_latency,
               sample_edge_tight[sample] ? " (edges within 2 ps)" : "", load_stamp, rise_cycle, output_latency);
      if (!sample_edge_tight[sample] && sample_latency >= 0 && sample_latency < 64)
        sample_hist[sample_latency]++;
    end else
      fail($sformatf("record %0d: sample %0d not seen at the FIFO", records, sample));
    if (output_latency >= 0 && output_latency < 64)
      output_hist[output_latency]++;
  endfunction

  task automatic latency_run(int epoch_len, int count);
    take_offset();
    reg_write(REG_EPOCH_LEN, epoch_len);
    reg_write(REG_LANE_RUN, 1);
    wait (records >= count);
    reg_write(REG_LANE_RUN, 0);
  endtask

  // ==========================================================================
  // First sample counted after the reset release
  // ==========================================================================

  task automatic first_sample(string how, real smp_first_ns, real core_first_ns);
    rst_n     = 0;
    smp_rst_n = 0;
    #(RESET_NS);
    fork
      begin #(smp_first_ns); smp_rst_n = 1; end
      begin #(core_first_ns); rst_n = 1; end
    join
    wait (first_sample_edge >= 0);
    $display("first sample, %s: presented at smp_clk edge %0d after the last release",
             how, first_sample_edge);
    repeat (10) @(negedge core_clk);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int unsigned value;
    int          epoch_len;
    int          count;
    epoch_len = 157;
    count     = 60;
    void'($value$plusargs("epoch=%d", epoch_len));
    void'($value$plusargs("records=%d", count));
    reset_all();
    reg_read(REG_ID, value);

    latency_run(epoch_len, count);
    reg_read(12'h013, value);
    $display("SAMPLES_DROPPED %0d after the latency run", value);
    if (value != 0)
      fail("samples dropped");
    for (int k = 0; k < 64; k++)
      if (sample_hist[k] != 0)
        $display("sample latency %0d core cycles: %0d records", k, sample_hist[k]);
    for (int k = 0; k < 64; k++)
      if (output_hist[k] != 0)
        $display("output latency %0d core cycles: %0d records", k, output_hist[k]);

    for (int k = 0; k < 4; k++)
      first_sample("both released together", 0.0, 0.0);
    for (int k = 0; k < 4; k++)
      first_sample("smp_rst_n released 300 ns after rst_n", 300.0 + 3.1 * k, 0.0);
    for (int k = 0; k < 8; k++)
      first_sample("rst_n released 300 ns after smp_rst_n", 0.0, 300.0 + 3.1 * k);
    core_reset_pulse();
    repeat (20) @(negedge core_clk);

    foreach (delay_list[k])
      bist_by_pin(delay_list[k], k);
    for (int k = 0; k < 8; k++) begin
      reg_read(REG_ID, value);
      repeat (k) @(posedge core_clk);
      bist_by_register();
    end

    $display("meas_clk high phases shorter than 4 core periods: %0d", short_highs);
    $display("meas_clk runt pulses on the start edge of a memory test: %0d", start_runts);
    if (errors == 0)
      $display("FIGURES PASS");
    else
      $display("FIGURES FAIL: %0d errors", errors);
    $finish;
  end

endmodule
