// ============================================================================
// write_overtake_tb.sv : ring writes overtaken by rst_n and bist_en
// ============================================================================

`timescale 1ns/1ps

module write_overtake_tb;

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
  localparam int  IRQ_CYCLES      = 4;
  localparam real TEST_NS_MAX     = 60_000.0;
  localparam real WATCHDOG_NS     = 20_000_000.0;

  // sweep of the overtaking edge after the frame edge
  localparam real SWEEP_START_NS = 90.0;
  localparam real SWEEP_STEP_NS  = 2.5;
  localparam int  SWEEP_STEPS    = 41;

  // registers and values
  localparam int unsigned REG_IRQ_ENABLE  = 12'h00A;
  localparam int unsigned REG_SCHED_WORD  = 12'h2CF;
  localparam int unsigned SCHED_OLD       = 32'h5A5A_0000;
  localparam int unsigned SCHED_NEW       = 32'hA5C3_0000;
  localparam int unsigned IRQ_MEMORY_TEST = 32'h0000_0020;

  // status codes
  localparam int STATUS_DONE     = 0;
  localparam int STATUS_IN_RESET = 1;

  // overtaking edges
  localparam int OVER_NONE  = 0;
  localparam int OVER_RESET = 1;
  localparam int OVER_BIST  = 2;

  // ==========================================================================
  // Results
  // ==========================================================================

  localparam int CASES = 3;

  int    errors                  = 0;
  int    case_errors  [0:CASES]  = '{default: 0};
  string case_delays  [0:CASES]  = '{default: ""};
  int    status_count [0:CASES][0:1];
  real   status_first [0:CASES][0:1];
  real   status_last  [0:CASES][0:1];
  int    current_case            = 0;

  function automatic void info(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  function automatic void fail(string text);
    errors++;
    case_errors[current_case]++;
    $display("[%0.3f ns] ERROR case %0d: %s", $realtime, current_case, text);
  endfunction

  // A point that breaks the rule is reported with its delay, which the
  // case's summary lists.
  function automatic void fail_overtaken(real delay, string text);
    case_delays[current_case] = {case_delays[current_case], $sformatf(" %0.1f", delay)};
    fail($sformatf("overtaken at %0.1f ns: %s", delay, text));
  endfunction

  function automatic void count_status(real delay, int status);
    if (status != STATUS_DONE && status != STATUS_IN_RESET)
      return;
    if (status_count[current_case][status] == 0)
      status_first[current_case][status] = delay;
    status_count[current_case][status]++;
    status_last[current_case][status] = delay;
  endfunction

  function automatic string reg_name(int unsigned address);
    case (address)
      REG_IRQ_ENABLE: return "IRQ_ENABLE";
      REG_SCHED_WORD: return "schedule word 0x2CF";
      default:        return $sformatf("register %03h", address);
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

  // The edge is timed from the frame edge by a process of its own, so that
  // the host keeps to the ring's own wait. rst_n is held for its minimum
  // length, and bist_en stays high until the test has ended.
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

  // One command from shift to response, with an optional edge of rst_n or
  // bist_en after its frame edge. The response is shifted out with zeros
  // on the ninth edge after the frame edge, the first that may shift.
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

  task automatic reg_write(int unsigned address, int unsigned data);
    int          status;
    int unsigned value;
    ring_access(1, address, data, OVER_NONE, 0.0, status, value);
    if (status != STATUS_DONE || value != 0)
      fail($sformatf("%s write of %08h answered status %0d data %08h, expected status 0 data 0",
                     reg_name(address), data, status, value));
  endtask

  task automatic reg_read(int unsigned address, output int unsigned value);
    int status;
    ring_access(0, address, 0, OVER_NONE, 0.0, status, value);
    if (status != STATUS_DONE)
      fail($sformatf("%s read answered status %0d data %08h, expected status 0", reg_name(address), status,
                     value));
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

  // irq is taken at the first falling edge of ring_clk once 4 ring cycles
  // have passed from the core edge that sets IRQ_STATUS bit 5, and must
  // then hold for 4 more cycles. bist_en must be low when rst_n is
  // released, or the test starts again.
  task automatic finish_memory_test(real delay, output logic irq_after);
    bit changed = 0;
    irq_after = 1'bx;
    while (bist_done !== 1'b1 && $realtime - bist_edge_time < TEST_NS_MAX)
      @(negedge core_clk);

    if (bist_done !== 1'b1)
      fail($sformatf("at T = %0.1f ns, the memory test did not end in %0.0f ns", delay, TEST_NS_MAX));
    else begin
      if (bist_fail !== 1'b0)
        fail($sformatf("at T = %0.1f ns, bist_fail %b after a memory test of fault-free memories", delay,
                       bist_fail));
      @(posedge core_clk);
      #(IRQ_CYCLES * RING_PERIOD);
      @(negedge ring_clk);
      irq_after = irq;
      repeat (IRQ_CYCLES) begin
        @(negedge ring_clk);
        if (irq !== irq_after && !changed) begin
          changed = 1;
          fail($sformatf("at T = %0.1f ns, irq went from %b to %b after the memory test, before rst_n", delay,
                         irq_after, irq));
        end
      end
    end

    @(negedge core_clk);
    bist_en = 0;
    repeat (4) @(negedge core_clk);
    rst_n = 0;
    #(CORE_RESET_NS);
    rst_n = 1;

    #(IRQ_CYCLES * RING_PERIOD);
    if (irq !== 1'b0 || bist_done !== 1'b0)
      fail($sformatf("at T = %0.1f ns, irq %b and bist_done %b after rst_n, expected both low", delay, irq,
                     bist_done));
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  function automatic real sweep_delay(int step);
    return SWEEP_START_NS + step * SWEEP_STEP_NS;
  endfunction

  function automatic bit response_allowed(real delay, int unsigned address, int status, int unsigned value);
    if ((status == STATUS_DONE || status == STATUS_IN_RESET) && value == 0)
      return 1;
    fail_overtaken(delay, $sformatf("%s write answered status %0d data %08h, expected status 0 or 1 with data 0",
                                    reg_name(address), status, value));
    return 0;
  endfunction

  // Case 1: a schedule word written over rst_n. The sequencer is disabled
  // and no swap is armed, and the word is in the bank that rst_n leaves
  // inactive, so its read-back after the reset shows whether the write
  // landed. Each point writes values of its own.
  task automatic schedule_write_overtaken();
    int          status;
    int unsigned value;
    int unsigned word;
    string       seen;
    bit          allowed;
    current_case = 1;

    for (int step = 0; step < SWEEP_STEPS; step++) begin
      real         delay     = sweep_delay(step);
      int unsigned old_value = SCHED_OLD + step;
      int unsigned new_value = SCHED_NEW + step;

      reg_write(REG_SCHED_WORD, old_value);
      ring_access(1, REG_SCHED_WORD, new_value, OVER_RESET, delay, status, value);
      reg_read(REG_SCHED_WORD, word);
      count_status(delay, status);

      seen    = word == new_value ? "new" : word == old_value ? "old" : "neither";
      allowed = (status == STATUS_DONE && value == 0 && word == new_value) ||
                (status == STATUS_IN_RESET && value == 0 && word == old_value);
      info($sformatf("case 1, rst_n at T = %5.1f ns: status %0d, word %08h (%s), %s", delay, status, word, seen,
                     allowed ? "ok" : "wrong"));

      if (allowed || !response_allowed(delay, REG_SCHED_WORD, status, value))
        continue;
      if (status == STATUS_IN_RESET && word == new_value)
        fail_overtaken(delay, $sformatf("status 1, yet %s reads %08h after rst_n (the write took effect)",
                                        reg_name(REG_SCHED_WORD), word));
      else if (status == STATUS_DONE && word == old_value)
        fail_overtaken(delay, $sformatf("status 0, yet %s reads %08h after rst_n (the write was lost)",
                                        reg_name(REG_SCHED_WORD), word));
      else
        fail_overtaken(delay, $sformatf("%s reads %08h after rst_n, neither the old %08h nor the new %08h",
                                        reg_name(REG_SCHED_WORD), word, old_value, new_value));
    end
  endtask

  // Cases 2 and 3: IRQ_ENABLE bit 5 written over a memory test start. The
  // bit survives the test, so irq after the test shows whether the write
  // landed. rst_n after each test leaves IRQ_ENABLE at 0.
  task automatic irq_enable_write_overtaken(int number, int unsigned first_value, int unsigned written_value);
    int          status;
    int unsigned value;
    logic        irq_after;
    logic        irq_if_landed = written_value[5];
    bit          allowed;
    current_case = number;

    for (int step = 0; step < SWEEP_STEPS; step++) begin
      real delay = sweep_delay(step);

      if (first_value != 0)
        reg_write(REG_IRQ_ENABLE, first_value);
      ring_access(1, REG_IRQ_ENABLE, written_value, OVER_BIST, delay, status, value);
      if (irq !== 1'b0)
        fail($sformatf("at T = %0.1f ns, irq %b while the memory test ran", delay, irq));
      finish_memory_test(delay, irq_after);
      count_status(delay, status);

      allowed = (status == STATUS_DONE && value == 0 && irq_after === irq_if_landed) ||
                (status == STATUS_IN_RESET && value == 0 && irq_after === !irq_if_landed);
      info($sformatf("case %0d, bist_en at T = %5.1f ns: status %0d, irq %b after the test, %s", number, delay,
                     status, irq_after, allowed ? "ok" : "wrong"));

      if (allowed || !response_allowed(delay, REG_IRQ_ENABLE, status, value))
        continue;
      if ($isunknown(irq_after))
        fail_overtaken(delay, $sformatf("irq %b after the memory test", irq_after));
      else if (status == STATUS_IN_RESET)
        fail_overtaken(delay, $sformatf("status 1, yet irq is %s after the memory test (the write took effect)",
                                        irq_after ? "high" : "low"));
      else
        fail_overtaken(delay, $sformatf("status 0, yet irq is %s after the memory test (the write was lost)",
                                        irq_after ? "high" : "low"));
    end
  endtask

  // Every case must see both answers, or the sweep missed the commit
  // of the write and proves nothing.
  task automatic check_window(int number);
    current_case = number;
    for (int status = STATUS_DONE; status <= STATUS_IN_RESET; status++)
      if (status_count[number][status] == 0)
        fail($sformatf("no write answered status %0d in the sweep from %0.1f to %0.1f ns (the sweep missed the window)",
                       status, sweep_delay(0), sweep_delay(SWEEP_STEPS - 1)));
      else
        info($sformatf("case %0d sweep: status %0d at %0d points, from T = %0.1f to %0.1f ns", number, status,
                       status_count[number][status], status_first[number][status], status_last[number][status]));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  function automatic string case_summary(int number);
    string summary = $sformatf("%0d %s", case_errors[number], case_errors[number] == 1 ? "error" : "errors");
    if (case_delays[number] != "")
      summary = {summary, ", overtaken at", case_delays[number], " ns"};
    return summary;
  endfunction

  task automatic finish_run();
    string failed = "";
    for (int number = 0; number <= CASES; number++) begin
      string name = number == 0 ? "start-up" : $sformatf("case %0d", number);
      if (number > 0)
        $display("%s: %s", name, case_summary(number));
      if (case_errors[number] != 0)
        failed = {failed, failed == "" ? "" : ", ", name, " (", case_summary(number), ")"};
    end
    // The sign-off takes an extra bench's verdict from its last line
    if (errors == 0) begin
      $display("WRITE_OVERTAKE PASS");
      $display("BENCH PASS");
    end else begin
      $display("WRITE_OVERTAKE FAIL: %s", failed);
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  endtask

  initial begin
    int unsigned value;
    info("ring writes overtaken by rst_n and bist_en");
    if ($test$plusargs("flat_netlist"))
      info("flattened netlist, judged at the pins as the RTL is");
    fork
      begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog: the bench still runs after %0.0f ns", WATCHDOG_NS));
        finish_run();
      end
    join_none

    reset_all();
    reg_read(REG_IRQ_ENABLE, value);
    if (value != 0)
      fail($sformatf("IRQ_ENABLE reads %08h after rst_n, expected 0", value));

    schedule_write_overtaken();
    irq_enable_write_overtaken(2, 0, IRQ_MEMORY_TEST);
    irq_enable_write_overtaken(3, IRQ_MEMORY_TEST, 0);
    for (int number = 1; number <= CASES; number++)
      check_window(number);
    finish_run();
  end

endmodule
