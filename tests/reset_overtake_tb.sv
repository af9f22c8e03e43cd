// ============================================================================
// reset_overtake_tb.sv : ring accesses across core, BIST and ring resets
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
  localparam int  RING_SYNC_EDGES = 2;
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
  localparam int unsigned CARRIER_AFTER    = 32'h0C4E_9A27;
  localparam int unsigned IN_RESET_DATA    = 32'h6E6E_0000;
  localparam int          IN_RESET_WRITES  = 4;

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

  localparam int CASES = 4;

  int    errors                = 0;
  int    case_errors [0:CASES] = '{default: 0};
  string case_delays [0:CASES] = '{default: ""};
  string case_loads  [0:CASES] = '{default: ""};
  int    current_case          = 0;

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

  // The word probe in the ring port reports the first load of the held
  // command words while the port's reset is low.
  int    word_probes = 0;
  string word_probe_path;

  function automatic void attach_word_probe(string path);
    word_probes++;
    word_probe_path = path;
  endfunction

  function automatic void words_loaded_in_reset(string text);
    case_loads[current_case] = {case_loads[current_case], $sformatf(" %0.0f", $realtime)};
    fail($sformatf("held command words loaded in ring reset at %0.0f ns: %s", $realtime, text));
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

  // segment shifted out ahead of the last command
  logic [47:0] previous_segment;

  // One command from shift to response, with nothing else in the segment,
  // and an optional edge of rst_n or bist_en after its frame edge. The
  // response is shifted out with zeros after the 8-cycle wait.
  task automatic ring_access(bit write, int unsigned address, int unsigned data, int over, real delay,
                             output int status, output int unsigned value);
    logic [47:0] command = {write, 3'b000, address[11:0], data};
    logic [47:0] shifted;
    ring_shift(command, shifted);
    previous_segment = shifted;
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

  // Case 4: writes framed while ring_rst_n is held, to CARRIER_FREQ 0 and
  // schedule word 8 in turn. The first is shifted in before the reset and
  // framed on its first edge, and the last is framed on its last edge. The
  // frame then stays high for the two edges on which the port's
  // synchronizer still holds the reset. The host keeps to the ring's wait
  // after every frame, so that each write would land whole if the port
  // took it.
  function automatic int unsigned in_reset_address(int index);
    return index % 2 == 0 ? REG_CARRIER_FREQ : REG_SCHED_WORD;
  endfunction

  function automatic logic [47:0] in_reset_command(int index);
    int unsigned address = in_reset_address(index);
    int unsigned data    = IN_RESET_DATA + index;
    return {1'b1, 3'b000, address[11:0], data};
  endfunction

  task automatic frames_in_ring_reset();
    logic [47:0] command;
    logic [47:0] shifted;
    int          sdo_high = 0;
    real         reset_start;
    ring_shift(in_reset_command(0), shifted);
    @(negedge ring_clk);
    ring_rst_n  = 0;
    ring_frame  = 1;
    reset_start = $realtime;

    for (int index = 1; index < IN_RESET_WRITES; index++) begin
      command = in_reset_command(index);
      @(negedge ring_clk);
      ring_frame = 0;
      repeat (RESPONSE_CYCLES) @(posedge ring_clk);
      for (int b = 47; b >= 0; b--) begin
        @(negedge ring_clk);
        sdo_high += ring_sdo !== 1'b0;
        ring_sdi  = command[b];
      end
      @(negedge ring_clk);
      sdo_high  += ring_sdo !== 1'b0;
      ring_frame = 1;
    end

    @(negedge ring_clk);
    sdo_high  += ring_sdo !== 1'b0;
    ring_rst_n = 1;
    info($sformatf("case 4, ring_rst_n held %0.0f ns: %0d writes framed, then %0d frames in the port's synchronizer",
                   $realtime - reset_start, IN_RESET_WRITES, RING_SYNC_EDGES));
    repeat (RING_SYNC_EDGES) @(negedge ring_clk);
    ring_frame = 0;
    ring_sdi   = 0;
    repeat (RESPONSE_CYCLES) @(posedge ring_clk);
    if (sdo_high != 0)
      fail($sformatf("ring_sdo was not low at %0d falling edges of ring_clk in ring_rst_n", sdo_high));
  endtask

  task automatic read_after_ring_reset(int unsigned address, int unsigned expected);
    int          status;
    int unsigned value;
    bit          allowed;
    bit          landed = 0;
    ring_access(0, address, 0, OVER_NONE, 0.0, status, value);
    allowed = status == STATUS_DONE && value == expected;
    for (int index = 0; index < IN_RESET_WRITES; index++)
      landed |= in_reset_address(index) == address && value == IN_RESET_DATA + index;
    info($sformatf("case 4, after ring_rst_n: %s reads status %0d data %08h %s", reg_name(address), status, value,
                   allowed ? "ok" : "wrong"));
    if (!allowed)
      fail($sformatf("after ring_rst_n, %s reads status %0d data %08h, expected status 0 data %08h%s",
                     reg_name(address), status, value, expected,
                     landed ? " (a write framed in the reset landed)" : ""));
  endtask

  string verdict_note = "";

  task automatic ring_reset_writes();
    current_case = 4;
    if (word_probes == 1)
      info($sformatf("held command words watched by %s", word_probe_path));
    else if (word_probes == 0 && $test$plusargs("flat_netlist")) begin
      info("case 4: held command words not watched, since the netlist is flattened");
      verdict_note = " (held command words not watched in a flattened netlist)";
    end
    else
      fail($sformatf("the word probe is bound to %0d ring ports, expected 1", word_probes));

    // The last access before the reset is a write, so that every field of
    // the held words differs from the cleared segment.
    reg_write(REG_CARRIER_FREQ, CARRIER_VALUE, STATUS_DONE);
    reg_write(REG_SCHED_WORD, SCHED_OLD, STATUS_DONE);
    reg_read(REG_CARRIER_FREQ, STATUS_DONE, CARRIER_VALUE);
    reg_read(REG_SCHED_WORD, STATUS_DONE, SCHED_OLD);
    reg_write(REG_SCHED_WORD, SCHED_OLD, STATUS_DONE);

    frames_in_ring_reset();

    // read-back of the old values
    read_after_ring_reset(REG_CARRIER_FREQ, CARRIER_VALUE);
    if (previous_segment !== 48'h0)
      fail($sformatf("segment %012h shifted out first after ring_rst_n, expected zeros", previous_segment));
    read_after_ring_reset(REG_SCHED_WORD, SCHED_OLD);

    // accesses after the release
    reg_write(REG_CARRIER_FREQ, CARRIER_AFTER, STATUS_DONE);
    reg_read(REG_CARRIER_FREQ, STATUS_DONE, CARRIER_AFTER);
    reg_write(REG_SCHED_WORD, SCHED_NEW, STATUS_DONE);
    reg_read(REG_SCHED_WORD, STATUS_DONE, SCHED_NEW);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  function automatic string case_verdict(int number);
    string name    = number == 0 ? "start-up" : $sformatf("case %0d", number);
    string details = "";
    if (case_delays[number] != "")
      details = {details, ", overtaken at", case_delays[number], " ns"};
    if (case_loads[number] != "")
      details = {details, ", words loaded in ring reset at", case_loads[number], " ns"};
    return $sformatf("%s (%0d errors%s)", name, case_errors[number], details);
  endfunction

  task automatic finish_run();
    string failed = "";
    for (int number = 0; number <= CASES; number++)
      if (case_errors[number] != 0)
        failed = {failed, failed == "" ? "" : ", ", case_verdict(number)};
    // The sign-off takes an extra bench's verdict from its last line
    if (errors == 0) begin
      $display("RESET_OVERTAKE PASS%s", verdict_note);
      $display("BENCH PASS");
    end else begin
      $display("RESET_OVERTAKE FAIL: %s", failed);
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  endtask

  initial begin
    info("ring responses overtaken by rst_n and bist_en, and frames in ring_rst_n");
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
    ring_reset_writes();
    finish_run();
  end

endmodule

// ============================================================================
// Held command words in the ring port
// ============================================================================

// A load is judged by the reset as the edge of ring_clk saw it, so that a
// load on the edge that releases the port's reset still counts as one in
// reset.
module ring_word_probe (
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic        command_write,
  input logic [11:0] command_addr,
  input logic [31:0] command_data
);

  logic [44:0] held;
  logic        reset_at_edge;
  bit          reported = 0;
  bit          primed   = 0;

  function automatic string words(logic [44:0] value);
    return $sformatf("write %b address %03h data %08h", value[44], value[43:32], value[31:0]);
  endfunction

  initial reset_overtake_tb.attach_word_probe($sformatf("%m"));

  always @(posedge ring_clk)
    reset_at_edge = ring_rst_n;

  always @(command_write, command_addr, command_data) begin
    // The first evaluation only takes the power-up value
    if (primed && !reported && {command_write, command_addr, command_data} !== held &&
        (ring_rst_n !== 1'b1 || reset_at_edge !== 1'b1)) begin
      reported = 1;
      reset_overtake_tb.words_loaded_in_reset($sformatf("%s became %s", words(held),
                                                        words({command_write, command_addr, command_data})));
    end
    held   = {command_write, command_addr, command_data};
    primed = 1;
  end

endmodule

bind ring_port ring_word_probe u_word_probe (
  .ring_clk      (ring_clk),
  .ring_rst_n    (ring_rst_n),
  .command_write (command_write),
  .command_addr  (command_addr),
  .command_data  (command_data)
);
