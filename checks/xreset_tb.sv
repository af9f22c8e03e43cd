// =============================================================================
// xreset_tb.sv: control outputs known after the minimum resets
// =============================================================================

`timescale 1ns/1ps

module xreset_tb;

  localparam real CORE_PERIOD   = 7.518;
  localparam real SMP_PERIOD    = 24.437;
  localparam real RING_PERIOD   = 100.0;
  localparam real CORE_RESET_NS = 400.0;
  localparam real SMP_RESET_NS  = 200.0;
  localparam real RING_RESET_NS = 400.0;
  localparam real WATCH_NS      = 5000.0;

  // ===========================================================================
  // Pins
  // ===========================================================================

  logic       core_clk   = 0;
  logic       smp_clk    = 0;
  logic       ring_clk   = 0;
  logic       rst_n      = 1;
  logic       smp_rst_n  = 1;
  logic       ring_rst_n = 1;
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
    .smp_i      (4'd0),
    .smp_q      (4'd0),
    .meas_clk   (meas_clk),
    .meas_valid (meas_valid),
    .meas_data  (meas_data),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_frame (1'b0),
    .ring_sdi   (1'b0),
    .ring_sdo   (ring_sdo),
    .irq        (irq),
    .rst_n      (rst_n),
    .tp_in      (1'b0),
    .core_clk   (core_clk),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out),
    .bist_en    (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(5.3);
    forever #(SMP_PERIOD / 2.0) smp_clk = ~smp_clk;
  end

  initial begin
    #(23.0);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Each reset falls 1 ns after the start and is held for exactly its minimum
  // length. Every output is watched from the end of the longest reset on.
  bit  watching = 0;
  int  faults   = 0;
  real watch_start;

  initial begin
    // Outputs known before any reset would mean that the simulator did not
    // start from unknown registers, and the check would prove nothing.
    #(0.5);
    if (!$isunknown({meas_valid, meas_clk, irq, ring_sdo, bist_done, bist_fail, scan_out})) begin
      $display("XRESET FAIL: the control outputs are known before any reset, so the start was not unknown");
      $error("no unknown start");
      $finish;
    end
    #(0.5);
    rst_n      = 0;
    smp_rst_n  = 0;
    ring_rst_n = 0;
    fork
      #(CORE_RESET_NS) rst_n = 1;
      #(SMP_RESET_NS) smp_rst_n = 1;
      #(RING_RESET_NS) ring_rst_n = 1;
    join
    watch_start = $realtime;
    watching    = 1;
    check_outputs();
    #(WATCH_NS);
    check_outputs();
    if (faults == 0) begin
      $display("XRESET PASS: every control output known from the release of the resets for %0.0f ns", WATCH_NS);
    end else begin
      $display("XRESET FAIL: %0d control outputs unknown after the resets", faults);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

  // ===========================================================================
  // Outputs
  // ===========================================================================

  // The first unknown value of each output is reported, with its time.
  bit reported [string];

  task automatic check_bit(string name, logic value);
    if ($isunknown(value) && !reported.exists(name)) begin
      reported[name] = 1;
      faults++;
      $display("[%0.3f ns] %s is %b, %0.3f ns after the last reset was released", $realtime, name, value,
               $realtime - watch_start);
    end
  endtask

  task automatic check_outputs();
    check_bit("meas_valid", meas_valid);
    check_bit("meas_clk", meas_clk);
    check_bit("irq", irq);
    check_bit("ring_sdo", ring_sdo);
    check_bit("bist_done", bist_done);
    check_bit("bist_fail", bist_fail);
    foreach (scan_out[index])
      check_bit($sformatf("scan_out[%0d]", index), scan_out[index]);
  endtask

  always @(meas_valid or meas_clk or irq or ring_sdo or bist_done or bist_fail or scan_out)
    if (watching)
      check_outputs();

  always @(posedge core_clk)
    if (watching)
      check_outputs();

endmodule
