// =============================================================================
// scan_patterns_tb.sv: ATPG patterns and sampled faults on the netlist
// =============================================================================

`timescale 1ns/1ps

module scan_patterns_tb;

  `include "dft_sizes.svh"

  localparam real CYCLE        = 40.0;
  localparam real STROBE       = 20.0;
  localparam real RISE         = 30.0;
  localparam real FALL         = 35.0;
  localparam real FAULT_AT     = 32.0;
  localparam real OBSERVE      = 39.0;
  localparam int  VECTOR_BITS  = 1 + INPUTS + OUTPUTS;
  localparam int  REPORT_LIMIT = 20;

  // ===========================================================================
  // Pins and flops
  // ===========================================================================

  logic                core_clk = 0;
  logic                scan_en  = 1;
  logic [0:INPUTS-1]   pin_in   = '0;
  wire  [0:OUTPUTS-1]  pin_out;
  logic [0:FLOPS-1]    load_word;
  logic [0:FLOPS-1]    flop_q;
  logic [0:FLOPS-1]    flop_state;

  `include "dft_hookup.svh"

  // ===========================================================================
  // Pattern data
  // ===========================================================================

  logic [0:FLOPS-1]       loads   [PATTERNS];
  logic [0:FLOPS-1]       unloads [PATTERNS];
  logic [0:INPUTS-1]      forces  [PATTERNS];
  logic [0:OUTPUTS-1]     strobes [PATTERNS];
  logic [0:VECTOR_BITS-1] vectors [VECTOR_CYCLES];

  string data_dir;
  string check;
  int    compared;
  int    mismatches;

  task automatic read_data();
    $readmemb({data_dir, "/vectors.mem"}, vectors);
    $readmemb({data_dir, "/loads.mem"}, loads);
    $readmemb({data_dir, "/unloads.mem"}, unloads);
    $readmemb({data_dir, "/forces.mem"}, forces);
    $readmemb({data_dir, "/strobes.mem"}, strobes);
    // An unread word stays unknown, so a short file shows here
    if ($isunknown(vectors[VECTOR_CYCLES-1][0]) || $isunknown(loads[PATTERNS-1]) ||
        $isunknown(forces[PATTERNS-1])) begin
      $display("%s FAIL: the data files in %s are short or unreadable", check.toupper(), data_dir);
      $fatal(1);
    end
  endtask

  // ===========================================================================
  // Tester cycle
  // ===========================================================================

  // Inputs at 0 ns, strobe at 20 ns, clock high from 30 ns to 35 ns
  task automatic apply_vector(int cycle);
    scan_en = vectors[cycle][0];
    pin_in  = vectors[cycle][1 +: INPUTS];
  endtask

  function automatic logic expected_output(int cycle, int index);
    return vectors[cycle][1 + INPUTS + index];
  endfunction

  task automatic clock_pulse();
    #(RISE - STROBE) core_clk = 1;
    #(FALL - RISE)   core_clk = 0;
    #(CYCLE - FALL);
  endtask

  function automatic string cycle_name(int cycle, int index);
    int rest, pattern, step, chain, position;
    if (cycle < CHAIN_TEST_CYCLES)
      return $sformatf("chain test cycle %0d, %s", cycle, output_name(index));
    rest    = cycle - CHAIN_TEST_CYCLES;
    pattern = rest / (LONGEST + 1);
    step    = rest % (LONGEST + 1);
    if (step == LONGEST)
      return $sformatf("pattern %0d capture strobe, %s", pattern, output_name(index));
    chain = OUTPUT_CHAIN[index];
    if (chain < 0 || step >= CHAIN_LENGTH[chain])
      return $sformatf("pattern %0d unload shift %0d, %s", pattern - 1, step, output_name(index));
    position = CHAIN_LENGTH[chain] - 1 - step;
    return $sformatf("pattern %0d unload shift %0d, %s, flop %s", pattern - 1, step, output_name(index),
                     flop_name(CHAIN_OFFSET[chain] + position));
  endfunction

  // ===========================================================================
  // Serial: the chain test and the first patterns through the pins
  // ===========================================================================

  task automatic run_serial();
    for (int cycle = 0; cycle < VECTOR_CYCLES; cycle++) begin
      apply_vector(cycle);
      #(STROBE);
      for (int index = 0; index < OUTPUTS; index++) begin
        logic want = expected_output(cycle, index);
        if (want === 1'bx)
          continue;
        compared++;
        if (pin_out[index] !== want) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT)
            $display("SERIAL mismatch: %s is %b, expected %b", cycle_name(cycle, index), pin_out[index], want);
        end
      end
      clock_pulse();
    end
    if (compared > 0 && mismatches == 0)
      $display("SERIAL PASS: chain test and %0d patterns, %0d cycles, %0d strobes compared, none wrong",
               SERIAL_PATTERNS, VECTOR_CYCLES, compared);
    else begin
      $display("SERIAL FAIL: %0d of %0d compared strobes wrong in the chain test and %0d patterns",
               mismatches, compared, SERIAL_PATTERNS);
      $error("serial pattern check failed");
    end
  endtask

  // ===========================================================================
  // Parallel load and capture
  // ===========================================================================

  // The load pulse runs with scan_en high, so every clock gate is open. A
  // fault is forced while the clock is high, so that a stuck clock pin makes
  // no edge of its own before the capture.
  task automatic parallel_load(logic [0:FLOPS-1] values, int fault);
    scan_en   = 1;
    pin_in    = '0;
    load_word = values;
    force_flops();
    #(RISE)             core_clk = 1;
    #(FAULT_AT - RISE)  if (fault >= 0) force_fault(fault);
    #(FALL - FAULT_AT)  core_clk = 0;
    #1                  release_flops();
    #(CYCLE - FALL - 1);
  endtask

  task automatic capture(int pattern, output logic [0:OUTPUTS-1] strobed);
    scan_en = 0;
    pin_in  = forces[pattern];
    #(STROBE)         strobed = pin_out;
    #(RISE - STROBE)  core_clk = 1;
    #(FALL - RISE)    core_clk = 0;
    #(OBSERVE - FALL) observe_flops();
  endtask

  task automatic run_parallel();
    logic [0:OUTPUTS-1] strobed;
    int failing_patterns = 0;
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      int mismatches_before = mismatches;
      parallel_load(loads[pattern], -1);
      capture(pattern, strobed);
      for (int index = 0; index < OUTPUTS; index++) begin
        if (strobes[pattern][index] === 1'bx)
          continue;
        compared++;
        if (strobed[index] !== strobes[pattern][index]) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT)
            $display("PARALLEL mismatch: pattern %0d output %s is %b at the strobe, expected %b", pattern,
                     output_name(index), strobed[index], strobes[pattern][index]);
        end
      end
      for (int index = 0; index < FLOPS; index++) begin
        if (unloads[pattern][index] === 1'bx)
          continue;
        compared++;
        if (flop_q[index] !== unloads[pattern][index]) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT)
            $display("PARALLEL mismatch: pattern %0d flop %s captured %b, expected %b", pattern,
                     flop_name(index), flop_q[index], unloads[pattern][index]);
        end
      end
      if (mismatches > mismatches_before)
        failing_patterns++;
      #(CYCLE - OBSERVE);
    end
    if (compared > 0 && mismatches == 0)
      $display("PARALLEL PASS: %0d patterns, %0d bits compared (flops after capture and outputs at the strobe), none wrong",
               PATTERNS, compared);
    else begin
      $display("PARALLEL FAIL: %0d of %0d compared bits wrong in %0d of %0d patterns", mismatches, compared,
               failing_patterns, PATTERNS);
      $error("parallel pattern check failed");
    end
  endtask

  // ===========================================================================
  // Fault injection
  // ===========================================================================

  // The fault-free capture of every pattern, so that a bit on which the
  // netlist already disagrees with the file never counts as a detection
  logic [0:FLOPS-1]   good_state [PATTERNS];
  logic [0:OUTPUTS-1] good_out   [PATTERNS];
  bit                 good_done  [PATTERNS];

  task automatic reference_capture(int pattern);
    logic [0:OUTPUTS-1] strobed;
    parallel_load(loads[pattern], -1);
    capture(pattern, strobed);
    good_state[pattern] = flop_state;
    good_out[pattern]   = strobed;
    good_done[pattern]  = 1;
    for (int index = 0; index < FLOPS; index++)
      if (unloads[pattern][index] !== 1'bx && flop_state[index] !== unloads[pattern][index])
        $display("INJECT note: pattern %0d without a fault: flop %s captured %b, expected %b, so the bit is left out",
                 pattern, flop_name(index), flop_state[index], unloads[pattern][index]);
    for (int index = 0; index < OUTPUTS; index++)
      if (strobes[pattern][index] !== 1'bx && strobed[index] !== strobes[pattern][index])
        $display("INJECT note: pattern %0d without a fault: output %s is %b, expected %b, so the bit is left out",
                 pattern, output_name(index), strobed[index], strobes[pattern][index]);
    #(CYCLE - OBSERVE);
  endtask

  function automatic bit detects(logic want, logic good, logic got);
    return want !== 1'bx && good === want && (got === 1'b0 || got === 1'b1) && got !== want;
  endfunction

  // Flops are judged by their state, not by Q, so that a fault forced on a
  // Q net counts only where it reaches a capture.
  task automatic pattern_fault(int fault, int pattern, output int differences, output int unknowns,
                               output string first);
    logic [0:OUTPUTS-1] strobed;
    differences = 0;
    unknowns    = 0;
    first       = "";
    parallel_load(loads[pattern], fault);
    capture(pattern, strobed);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (detects(strobes[pattern][index], good_out[pattern][index], strobed[index])) begin
        if (differences++ == 0)
          first = $sformatf("output %s is %b, expected %b", output_name(index), strobed[index],
                            strobes[pattern][index]);
      end else if (strobes[pattern][index] !== 1'bx && $isunknown(strobed[index]))
        unknowns++;
    end
    for (int index = 0; index < FLOPS; index++) begin
      if (detects(unloads[pattern][index], good_state[pattern][index], flop_state[index])) begin
        if (differences++ == 0)
          first = $sformatf("flop %s captured %b, expected %b", flop_name(index), flop_state[index],
                            unloads[pattern][index]);
      end else if (unloads[pattern][index] !== 1'bx && $isunknown(flop_state[index]))
        unknowns++;
    end
    release_fault(fault);
    #(CYCLE - OBSERVE);
  endtask

  // The start state is shifted in fault-free, from the blocks that follow
  // the chain test in the vectors (unknown, all-0, all-1), and the fault is
  // forced in the high phase of the last shift. The chain test then stops at
  // the first scan-out bit that differs.
  task automatic chain_fault(int fault, int start, output int difference_cycle, output string first);
    int base = CHAIN_TEST_CYCLES + start * LONGEST;
    difference_cycle = -1;
    first = "";
    for (int cycle = base; cycle < base + LONGEST; cycle++) begin
      apply_vector(cycle);
      #(RISE)            core_clk = 1;
      #(FAULT_AT - RISE) if (cycle == base + LONGEST - 1) force_fault(fault);
      #(FALL - FAULT_AT) core_clk = 0;
      #(CYCLE - FALL);
    end
    for (int cycle = 0; cycle < CHAIN_TEST_CYCLES && difference_cycle < 0; cycle++) begin
      apply_vector(cycle);
      #(STROBE);
      for (int index = 0; index < OUTPUTS; index++) begin
        logic want = expected_output(cycle, index);
        if (want !== 1'bx && (pin_out[index] === 1'b0 || pin_out[index] === 1'b1) && pin_out[index] !== want) begin
          difference_cycle = cycle;
          first = $sformatf("%s is %b, expected %b", cycle_name(cycle, index), pin_out[index], want);
          break;
        end
      end
      clock_pulse();
    end
    release_fault(fault);
  endtask

  task automatic run_inject();
    int detected = 0, missed = 0, chain_detected = 0, pattern_detected = 0;
    for (int fault = 0; fault < FAULTS_GIVEN; fault++) begin
      int pattern = fault_pattern(fault);
      if (pattern >= 0 && !good_done[pattern])
        reference_capture(pattern);
    end
    for (int fault = 0; fault < FAULTS_GIVEN; fault++) begin
      int    pattern = fault_pattern(fault);
      int    differences, unknowns, cycle, cycle_zero, cycle_one;
      string first, first_zero, first_one;
      if (pattern >= 0) begin
        pattern_fault(fault, pattern, differences, unknowns, first);
        if (differences > 0) begin
          detected++;
          pattern_detected++;
          $display("FAULT %s: DETECTED by pattern %0d, %0d bits differ, first %s", fault_name(fault), pattern,
                   differences, first);
        end else begin
          missed++;
          $display("FAULT %s: NOT DETECTED by pattern %0d, %0d expected bits unknown", fault_name(fault),
                   pattern, unknowns);
        end
      end else begin
        // Detected from an unknown start, or else from both all-0 and all-1
        chain_fault(fault, 0, cycle, first);
        if (cycle < 0) begin
          chain_fault(fault, 1, cycle_zero, first_zero);
          chain_fault(fault, 2, cycle_one, first_one);
        end
        if (cycle >= 0) begin
          detected++;
          chain_detected++;
          $display("FAULT %s: DETECTED by the chain test from an unknown state, first %s", fault_name(fault),
                   first);
        end else if (cycle_zero >= 0 && cycle_one >= 0) begin
          detected++;
          chain_detected++;
          $display("FAULT %s: DETECTED by the chain test from all-0 and all-1 states, first %s / %s",
                   fault_name(fault), first_zero, first_one);
        end else begin
          missed++;
          $display("FAULT %s: NOT DETECTED by the chain test (unknown start: no difference, all-0: %s, all-1: %s)",
                   fault_name(fault), cycle_zero >= 0 ? first_zero : "no difference",
                   cycle_one >= 0 ? first_one : "no difference");
        end
      end
    end
    if (FAULTS_GIVEN > 0 && missed == 0)
      $display("INJECT PASS: %0d of %0d faults make their pattern fail (%0d by capture, %0d by the chain test)",
               detected, FAULTS_GIVEN, pattern_detected, chain_detected);
    else begin
      $display("INJECT FAIL: %0d of %0d faults do not make their pattern fail", missed, FAULTS_GIVEN);
      $error("fault injection check failed");
    end
  endtask

  // ===========================================================================
  // Check
  // ===========================================================================

  initial begin
    if (!$value$plusargs("check=%s", check) || !$value$plusargs("data=%s", data_dir)) begin
      $display("SCAN FAIL: +check= and +data= are both needed");
      $fatal(1);
    end
    read_data();
    case (check)
      "serial":   run_serial();
      "parallel": run_parallel();
      "inject":   run_inject();
      default: begin
        $display("SCAN FAIL: unknown check %s", check);
        $fatal(1);
      end
    endcase
    $finish;
  end

endmodule
