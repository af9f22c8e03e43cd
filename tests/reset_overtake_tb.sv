// ============================================================================
// reset_overtake_tb.sv : ring responses overtaken by a core reset or BIST
// ============================================================================

`timescale 1ns/1ps

module reset_overtake_tb;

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
    .smp_i      (4'b0000),
    .smp_q      (4'b0000),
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

  localparam real CORE_PERIOD     = 7.518;
  localparam real SMP_PERIOD      = 24.437;
  localparam real RING_PERIOD     = 100.0;
  localparam real CORE_RESET_NS   = 400.0;
  localparam int  RESPONSE_CYCLES = 8;
  localparam real TEST_NS_MAX     = 60_000.0;
  localparam real WATCHDOG_NS     = 10_000_000.0;

  // sweep of the overtaking edge after the frame edge
  localparam real SWEEP_STEP_NS = 25.0;
  localparam int  SWEEP_STEPS   = 21;

  // registers and values
  localparam int unsigned REG_SCHED_CTRL   = 12'h007;
  localparam int unsigned REG_SCHED_TIMING = 12'h008;
  localparam int unsigned REG_CARRIER_FREQ = 12'h100;
  localparam int unsigned REG_SCHED_WORD   = 12'h208;
  localparam int unsigned CARRIER_VALUE    = 32'h31FC_5451;
  localparam int unsigned SCHED_OLD        = 32'h5A5A_C3C3;
  localparam int unsigned SCHED_NEW        = 32'hA5A5_3C3C;
  localparam int unsigned ONE_SLOT_FRAME   = 32'h0000_FFFF;
  localparam int unsigned SCHED_RUN        = 32'h0000_0001;
  localparam int unsigned SCHED_RUN_ARMED  = 32'h0000_0005;

  // status codes
  localparam int STATUS_DONE     = 0;
  localparam int STATUS_IN_RESET = 1;
  localparam int STATUS_BUSY     = 2;

  // overtaking edges
  localparam int OVER_NONE  = 0;
  localparam int OVER_RESET = 1;
  localparam int OVER_BIST  = 2;

  // ==========================================================================
  // Results
  // ==========================================================================

  int    errors            = 0;
  int    case_errors [0:3] = '{default: 0};
  string case_delays [0:3] = '{default: ""};
  int    current_case      = 0;

  function automatic void info(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  function automatic void fail(string text);
    errors++;
    case_errors[current_case]++;
    $display("[%0.3f ns] ERROR case %0d: %s", $realtime, current_case, text);
  endfunction

  // A response that the rule forbids is reported with its delay, which the
  // verdict lists for each case.
  function automatic void fail_overtaken(real delay, string text);
    case_delays[current_case] = {case_delays[current_case], $sformatf(" %0.0f", delay)};
    fail($sformatf("overtaken at %0.0f ns: %s", delay, text));
  endfunction

  function automatic string reg_name(int unsigned address);
    case (address)
      REG_SCHED_CTRL:   return "SCHED_CTRL";
      REG_SCHED_TIMING: return "SCHED_TIMING";
      REG_CARRIER_FREQ: return "CARRIER_FREQ 0";
      REG_SCHED_WORD:   return "schedule word 8";
      default:          return $sformatf("register %03h", address);
    endcase
  endfunction

  function automatic string over_name(int over);
    case (over)
      OVER_RESET: return "rst_n";
      OVER_BIST:  return "bist_en";
      default:    return "nothing";
    endcase
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(23.0);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #(5.3);
    forever #(SMP_PERIOD / 2.0) smp_clk = ~smp_clk;
  end

  // ==========================================================================
  // Overtaking edges
  // ==========================================================================

  // Both edges are timed from the frame edge by a process of their own, so
  // that the host keeps to the ring's own wait. rst_n is held for its
  // minimum length, and bist_en stays high until the test has ended.
  bit  over_busy      = 0;
  real bist_edge_time = 0.0;

  task automatic overtake(int over, real delay);
    over_busy = 1;
    @(posedge ring_clk);
    #(delay);
    if (over == OVER_RESET) begin
      rst_n = 0;
      #(CORE_RESET_NS);
      rst_n = 1;
    end else begin
      bist_edge_time = $realtime;
      bist_en        = 1;
    end
    over_busy = 0;
  endtask

  // ==========================================================================
  // Register ring host
  // ==========================================================================

  // The segment shifts from the third rising edge of ring_clk after
  // ring_rst_n is released.
  int ring_edges_released = 0;

  always @(posedge ring_clk)
    if (ring_rst_n !== 1'b1)
      ring_edges_released <= 0;
    else if (ring_edges_released < 2)
      ring_edges_released <= ring_edges_released + 1;

  task automatic ring_shift(input logic [47:0] value, output logic [47:0] shifted);
    wait (ring_edges_released >= 2);
    for (int b = 47; b >= 0; b--) begin
      @(negedge ring_clk);
      shifted[b] = ring_sdo;
      ring_sdi   = value[b];
      @(posedge ring_clk);
    end
  endtask

  // One command from shift to response, with nothing else in the segment,
  // and an optional edge of rst_n or bist_en after its frame edge. The
  // response is shifted out with zeros after the 8-cycle wait.
  task automatic ring_access(bit write, int unsigned address, int unsigned data, int over, real delay,
                             output int status, output int unsigned value);
    logic [47:0] command = {write, 3'b000, address[11:0], data};
    logic [47:0] shifted;
    ring_shift(command, shifted);
    @(negedge ring_clk);
    ring_frame = 1;
    if (over != OVER_NONE)
      fork
        overtake(over, delay);
      join_none
    @(negedge ring_clk);
    ring_frame = 0;
    ring_sdi   = 0;
    repeat (RESPONSE_CYCLES) @(posedge ring_clk);
    ring_shift(48'h0, shifted);
    wait (over_busy == 0);
    status = int'(shifted[47:46]);
    value  = shifted[31:0];
    if ($isunknown(shifted)) begin
      fail($sformatf("response %012h to %s has unknown bits", shifted, reg_name(address)));
      status = -1;
    end else if (shifted[43:32] != address[11:0] || shifted[45:44] != 2'b00)
      fail($sformatf("response %012h to %s has bits 45:32 %h, expected address %03h", shifted,
                     reg_name(address), shifted[45:32], address));
  endtask

  task automatic reg_read(int unsigned address, int expect_status, int unsigned expected);
    int          status;
    int unsigned value;
    ring_access(0, address, 0, OVER_NONE, 0.0, status, value);
    if (status != expect_status || value != expected)
      fail($sformatf("%s read answered status %0d data %08h, expected status %0d data %08h", reg_name(address),
                     status, value, expect_status, expected));
  endtask

  task automatic reg_write(int unsigned address, int unsigned data, int expect_status);
    int          status;
    int unsigned value;
    ring_access(1, address, data, OVER_NONE, 0.0, status, value);
    if (status != expect_status || value != 0)
      fail($sformatf("%s write of %08h answered status %0d data %08h, expected status %0d data 0",
                     reg_name(address), data, status, value, expect_status));
  endtask

  // ==========================================================================
  // Resets and memory test
  // ==========================================================================

  // The resets fall 1 ns after the start, so that every flop with an
  // asynchronous reset sees an edge.
  task automatic reset_all();
    #(1.0);
    rst_n      = 0;
    smp_rst_n  = 0;
    ring_rst_n = 0;
    #(CORE_RESET_NS);
    smp_rst_n  = 1;
    ring_rst_n = 1;
    rst_n      = 1;
  endtask

  // bist_en must be low when rst_n is released, or the test starts again.
  task automatic end_memory_test();
    while (bist_done !== 1'b1 && $realtime - bist_edge_time < TEST_NS_MAX)
      @(negedge core_clk);
    if (bist_done !== 1'b1)
      fail($sformatf("memory test started by bist_en did not end in %0.0f ns", TEST_NS_MAX));
    else if (bist_fail !== 1'b0)
      fail("bist_fail high after a memory test of fault-free memories");
    @(negedge core_clk);
    bist_en = 0;
    repeat (4) @(negedge core_clk);
    rst_n = 0;
    #(CORE_RESET_NS);
    rst_n = 1;
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  function automatic real sweep_delay(int step);
    return step * SWEEP_STEP_NS;
  endfunction

  function automatic void sweep_line(int over, real delay, int status, int unsigned value, bit allowed);
    info($sformatf("case %0d, %s at d = %3.0f ns: status %0d data %08h %s", current_case, over_name(over), delay,
                   status, value, allowed ? "ok" : "wrong"));
  endfunction

  // Cases 1 and 2: a read of CARRIER_FREQ 0. The rst_n after every
  // overtaking edge clears the register, so it is written again before
  // each read.
  task automatic read_overtaken(int number, int over);
    int          status;
    int unsigned value;
    bit          allowed;
    current_case = number;
    reg_write(REG_CARRIER_FREQ, CARRIER_VALUE, STATUS_DONE);
    reg_read(REG_CARRIER_FREQ, STATUS_DONE, CARRIER_VALUE);

    for (int step = 0; step < SWEEP_STEPS; step++) begin
      real delay = sweep_delay(step);
      if (step > 0)
        reg_write(REG_CARRIER_FREQ, CARRIER_VALUE, STATUS_DONE);
      ring_access(0, REG_CARRIER_FREQ, 0, over, delay, status, value);
      allowed = (status == STATUS_IN_RESET && value == 0) ||
                (status == STATUS_DONE && value == CARRIER_VALUE);
      sweep_line(over, delay, status, value, allowed);
      if (!allowed)
        fail_overtaken(delay, $sformatf("%s read answered status %0d data %08h, expected status 1 data 0 or status 0 data %08h",
                                        reg_name(REG_CARRIER_FREQ), status, value, CARRIER_VALUE));
      if (over == OVER_BIST)
        end_memory_test();
    end
  endtask

  // Case 3: a schedule write refused while a swap is armed. The sequencer
  // runs frames of one slot of 65,535 samples (1.6 ms), so the swap cannot
  // take place before rst_n disarms it. The word is read back from the same
  // bank, since rst_n makes bank 0 the active one again.
  task automatic arm_swap();
    reg_write(REG_SCHED_TIMING, ONE_SLOT_FRAME, STATUS_DONE);
    reg_write(REG_SCHED_WORD, SCHED_OLD, STATUS_DONE);
    reg_write(REG_SCHED_CTRL, SCHED_RUN, STATUS_DONE);
    reg_write(REG_SCHED_CTRL, SCHED_RUN_ARMED, STATUS_DONE);
    reg_read(REG_SCHED_WORD, STATUS_BUSY, 0);
  endtask

  task automatic refused_write_overtaken();
    int          status;
    int unsigned value;
    bit          allowed;
    current_case = 3;
    reg_write(REG_SCHED_WORD, SCHED_OLD, STATUS_DONE);
    reg_read(REG_SCHED_WORD, STATUS_DONE, SCHED_OLD);

    for (int step = 0; step < SWEEP_STEPS; step++) begin
      real delay = sweep_delay(step);
      arm_swap();
      ring_access(1, REG_SCHED_WORD, SCHED_NEW, OVER_RESET, delay, status, value);
      allowed = (status == STATUS_IN_RESET || status == STATUS_BUSY) && value == 0;
      sweep_line(OVER_RESET, delay, status, value, allowed);
      if (!allowed)
        fail_overtaken(delay, $sformatf("refused %s write answered status %0d data %08h, expected status 1 or 2 data 0",
                                        reg_name(REG_SCHED_WORD), status, value));
      ring_access(0, REG_SCHED_WORD, 0, OVER_NONE, 0.0, status, value);
      if (status != STATUS_DONE || value != SCHED_OLD)
        fail($sformatf("after rst_n at %0.0f ns, %s reads status %0d data %08h, expected status 0 data %08h%s", delay,
                       reg_name(REG_SCHED_WORD), status, value, SCHED_OLD,
                       value == SCHED_NEW ? " (the refused write landed)" : ""));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  function automatic string case_verdict(int number);
    string name = number == 0 ? "start-up" : $sformatf("case %0d", number);
    if (case_delays[number] == "")
      return $sformatf("%s (%0d errors)", name, case_errors[number]);
    return $sformatf("%s (%0d errors, overtaken at%s ns)", name, case_errors[number], case_delays[number]);
  endfunction

  task automatic finish_run();
    string failed = "";
    for (int number = 0; number <= 3; number++)
      if (case_errors[number] != 0)
        failed = {failed, failed == "" ? "" : ", ", case_verdict(number)};
    if (errors == 0)
      $display("RESET_OVERTAKE PASS");
    else begin
      $display("RESET_OVERTAKE FAIL: %s", failed);
      $error("%0d checks failed", errors);
    end
    $finish;
  endtask

  initial begin
    info("ring responses overtaken by rst_n and bist_en");
    fork
      begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog: the bench still runs after %0.0f ns", WATCHDOG_NS));
        finish_run();
      end
    join_none

    reset_all();
    read_overtaken(1, OVER_RESET);
    read_overtaken(2, OVER_BIST);
    refused_write_overtaken();
    finish_run();
  end

endmodule
