// ============================================================================
// bypass_netlist_tb.sv : bypass read data on the routed netlist
// ============================================================================

`timescale 1ns/1ps

module bypass_netlist_tb;

  logic       core_clk   = 0;
  logic       rst_n      = 1;
  logic [3:0] smp_i      = 0;
  logic [3:0] smp_q      = 0;
  logic       ring_frame = 0;
  logic       ring_sdi   = 0;
  logic       tp_in      = 0;
  logic       scan_en    = 0;
  logic [3:0] scan_in    = 0;
  wire        meas_clk;
  wire        meas_valid;
  wire  [7:0] meas_data;
  wire        ring_sdo;
  wire        irq;
  wire  [3:0] scan_out;
  wire        bist_done;
  wire        bist_fail;
  real        period     = 7.518;
  int         load_edges = 4096;

  brubru dut (
    .smp_clk    (1'b0),
    .smp_rst_n  (rst_n),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .meas_clk   (meas_clk),
    .meas_valid (meas_valid),
    .meas_data  (meas_data),
    .ring_clk   (1'b0),
    .ring_rst_n (rst_n),
    .ring_frame (ring_frame),
    .ring_sdi   (ring_sdi),
    .ring_sdo   (ring_sdo),
    .irq        (irq),
    .rst_n      (rst_n),
    .tp_in      (tp_in),
    .core_clk   (core_clk),
    .test_mode  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_en    (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  bypass_probes probes ();

  // ==========================================================================
  // Checks of tests/bypass_tb.sv on the netlist's names
  // ==========================================================================

  // The read-data mux is merged into the readers' gates, so each read data
  // bit is probed on its bypass flop's net. Each expected bit is taken at its
  // own flop's clock pin, because at zero delay the leaves of one bypass clock
  // rise in different delta cycles. A comparison of unknown against unknown
  // passes, so a port whose read data never became known fails. The checks
  // at the end run ahead of the verdict, so that they can fail it.
  `define BYPASS_CHECK(name, path, width)                                          \
    int name``_captures = 0;                                                        \
    int name``_known    = 0;                                                        \
    initial                                                                         \
      if ($bits(probes.name``_rdata) != width) begin                                \
        $display("BYPASS FAIL: %s probes %0d bits, not %0d", `"path`",             \
                 $bits(probes.name``_rdata), width);                                \
        errors++;                                                                   \
      end                                                                           \
    always @(posedge probes.name``_clock)                                           \
      if (loaded) name``_captures <= name``_captures + 1;                           \
    always @(negedge core_clk)                                                      \
      if (rst_n && name``_captures > 0) begin                                       \
        if (probes.name``_rdata !== probes.name``_expected) begin                   \
          $display("BYPASS FAIL: %s read data %h, expected %h", `"path`",           \
                   probes.name``_rdata, probes.name``_expected);                    \
          errors++;                                                                 \
        end                                                                         \
        if (!$isunknown(probes.name``_rdata)) name``_known++;                       \
      end                                                                           \
    always @(posedge stimulus_done) begin                                           \
      $display("%s: %0d captures, read data known in %0d cycles", `"path`",         \
               name``_captures, name``_known);                                      \
      if (name``_captures == 0) begin                                               \
        $display("BYPASS FAIL: %s never captured", `"path`");                       \
        errors++;                                                                   \
      end                                                                           \
      if (name``_known == 0) begin                                                  \
        $display("BYPASS FAIL: %s read data never known", `"path`");                \
        errors++;                                                                   \
      end                                                                           \
    end

  int   errors        = 0;
  logic loaded        = 0;
  logic stimulus_done = 0;

  `BYPASS_CHECK(sched0,    dut.u_core.u_sched_bank0.u_a_bypass, 32)
  `BYPASS_CHECK(sched1,    dut.u_core.u_sched_bank1.u_a_bypass, 32)
  `BYPASS_CHECK(state0_a,  dut.u_core.u_loop_state0.u_a_bypass, 32)
  `BYPASS_CHECK(state0_b,  dut.u_core.u_loop_state0.u_b_bypass, 32)
  `BYPASS_CHECK(state1_a,  dut.u_core.u_loop_state1.u_a_bypass, 32)
  `BYPASS_CHECK(state1_b,  dut.u_core.u_loop_state1.u_b_bypass, 32)
  `BYPASS_CHECK(meas0,     dut.u_core.u_meas_bank0.u_a_bypass, 64)
  `BYPASS_CHECK(meas1,     dut.u_core.u_meas_bank1.u_a_bypass, 64)

  initial
    if (probes.PORTS != 8) begin
      $display("BYPASS FAIL: the probes hold %0d ports, the bench checks 8", probes.PORTS);
      errors++;
    end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  always #(period / 2.0) core_clk = ~core_clk;

  // A pseudo-random load of 4,096 edges, more than any chain holds, is
  // shifted through the scan chains first, so that the registers without a
  // reset start known. From unknown registers the netlist's clock gates open
  // on unknown enables and the bypass flops hold only unknowns. The load has
  // a generator of its own, so the sequence of tests/bypass_tb.sv that
  // follows draws the same inputs.
  logic [31:0] load_state = 32'h1;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("load_edges=%d", load_edges));
    scan_en = 1;
    repeat (load_edges) begin
      load_state = load_state ^ (load_state << 13);
      load_state = load_state ^ (load_state >> 17);
      load_state = load_state ^ (load_state << 5);
      scan_in    = load_state[3:0];
      @(negedge core_clk);
    end
    scan_en = 0;
    rst_n   = 0;
    loaded  = 1;
    repeat (4) @(negedge core_clk);
    rst_n = 1;
    repeat (400) begin
      @(negedge core_clk);
      {smp_i, smp_q, ring_frame, ring_sdi, tp_in} = $urandom;
    end
    stimulus_done = 1;
    #1;
    if (errors == 0) $display("BYPASS PASS: 8 ports, read data equal to the bypass registers for 400 cycles");
    else begin
      $display("BYPASS FAIL: %0d failed checks", errors);
      $error("bypass read data");
    end
    $finish;
  end

endmodule
