// ============================================================================
// survivors_tb.sv : held ring command and test-mode record words
// ============================================================================

`timescale 1ns/1ps

module survivors_tb;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic       core_clk   = 0;
  logic       smp_clk    = 0;
  logic       ring_clk   = 0;
  logic       rst_n      = 1;
  logic       smp_rst_n  = 1;
  logic       ring_rst_n = 1;
  logic [3:0] smp_i      = 0;
  logic [3:0] smp_q      = 0;
  logic       ring_frame = 0;
  logic       ring_sdi   = 0;
  logic       test_mode  = 0;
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
    .test_mode  (test_mode),
    .scan_en    (1'b0),
    .scan_in    (4'b0000),
    .scan_out   (scan_out),
    .bist_en    (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real SMP_PERIOD      = 24.437;
  localparam real RING_PERIOD     = 100.0;
  localparam real RESET_NS        = 400.0;
  localparam real WATCHDOG_NS     = 400_000.0;
  localparam int  RESPONSE_CYCLES = 8;

  // registers
  localparam int unsigned REG_ID           = 12'h000;
  localparam int unsigned REG_LANE_RUN     = 12'h001;
  localparam int unsigned REG_CARRIER_FREQ = 12'h100;
  localparam int unsigned REG_EPOCH_LEN    = 12'h103;
  localparam int unsigned ID_VALUE         = 32'hB2B2_0006;

  // status codes
  localparam int STATUS_DONE     = 0;
  localparam int STATUS_IN_RESET = 1;

  // held command values
  localparam int unsigned FREQ_FIRST  = 32'h1357_9BDF;
  localparam int unsigned FREQ_HELD   = 32'hA5C3_5A3C;
  localparam int unsigned FREQ_AFTER  = 32'h0F1E_2D3C;
  localparam int          PAUSE_RINGS = 72;

  // test-mode records
  localparam int unsigned RECORD_EPOCH   = 600;
  localparam int          RECORDS_WANTED = 3;
  localparam int          RECORD_CYCLES  = 4 * RECORD_EPOCH;
  localparam int          RELOAD_LATENCY = 9;

  real   core_period  = 7.518;
  string test_name    = "";
  int    errors       = 0;
  bit    core_running = 1;

  function automatic void fail(string text);
    errors++;
    $display("[%0.3f ns] ERROR %s: %s", $realtime, test_name, text);
  endfunction

  function automatic void info(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The core clock stops low while core_running is 0.
  initial forever begin
    #(core_period / 2.0);
    if (core_clk || core_running)
      core_clk = ~core_clk;
  end

  // The tester holds smp_clk and ring_clk low in test mode.
  initial begin
    #(23.0);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk & ~test_mode;
  end

  initial begin
    #(5.3);
    forever #(SMP_PERIOD / 2.0) smp_clk = ~smp_clk & ~test_mode;
  end

  // ==========================================================================
  // Register ring host
  // ==========================================================================

  // In test mode the ring domain runs on core_clk.
  wire host_clk = test_mode ? core_clk : ring_clk;

  task automatic ring_shift(input logic [47:0] value, output logic [47:0] shifted);
    for (int b = 47; b >= 0; b--) begin
      @(negedge host_clk);
      shifted[b] = ring_sdo;
      ring_sdi   = value[b];
      @(posedge host_clk);
    end
  endtask

  task automatic ring_frame_pulse();
    @(negedge host_clk);
    ring_frame = 1;
    @(negedge host_clk);
    ring_frame = 0;
    ring_sdi   = 0;
    repeat (RESPONSE_CYCLES) @(posedge host_clk);
  endtask

  task automatic ring_access(bit write, int unsigned address, int unsigned data,
                             output int status, output int unsigned value);
    logic [47:0] command = {write, 3'b000, address[11:0], data};
    logic [47:0] shifted;
    ring_shift(command, shifted);
    ring_frame_pulse();
    ring_shift(48'h0, shifted);
    status = int'(shifted[47:46]);
    value  = shifted[31:0];
    if ($isunknown(shifted)) begin
      fail($sformatf("ring response %012h to register %03h has unknown bits", shifted, address));
      status = -1;
    end else if (shifted[43:32] != address[11:0])
      fail($sformatf("ring response %012h names address %03h, the command was for %03h", shifted,
                     shifted[43:32], address));
  endtask

  task automatic reg_read(int unsigned address, int unsigned expected, string about);
    int          status;
    int unsigned value;
    ring_access(0, address, 0, status, value);
    if (status != STATUS_DONE)
      fail($sformatf("%s read answered status %0d, expected 0", about, status));
    else if (value != expected)
      fail($sformatf("%s reads %08h, expected %08h", about, value, expected));
  endtask

  task automatic reg_write(int unsigned address, int unsigned data, string about);
    int          status;
    int unsigned value;
    ring_access(1, address, data, status, value);
    if (status != STATUS_DONE)
      fail($sformatf("%s write of %08h answered status %0d, expected 0", about, data, status));
  endtask

  // Test mode leaves the response undefined, so the write is only shifted
  // in, framed and given time to land before the next one.
  task automatic test_mode_write(int unsigned address, int unsigned data);
    logic [47:0] shifted;
    ring_shift({1'b1, 3'b000, address[11:0], data}, shifted);
    ring_frame_pulse();
    ring_shift(48'h0, shifted);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The resets fall 1 ns after the start, so that every flop with an
  // asynchronous reset sees an edge.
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

  // ==========================================================================
  // Run: held_command
  // ==========================================================================

  // A write framed while core_clk is stopped times out with status 1 and
  // lands once the clock runs again. The segment keeps shifting in the
  // meantime, so the write lands with its own data only if the command
  // words were held from the frame.
  task automatic run_held_command();
    int          status;
    int unsigned value;

    repeat (4) @(posedge ring_clk);
    reg_read(REG_ID, ID_VALUE, "ID");
    reg_write(REG_CARRIER_FREQ, FREQ_FIRST, "CARRIER_FREQ 0");
    reg_read(REG_CARRIER_FREQ, FREQ_FIRST, "CARRIER_FREQ 0");

    @(negedge core_clk);
    core_running = 0;
    info("core_clk stopped");
    ring_access(1, REG_CARRIER_FREQ, FREQ_HELD, status, value);
    if (status != STATUS_IN_RESET)
      fail($sformatf("CARRIER_FREQ 0 write with core_clk stopped answered status %0d, expected 1 (no answer by the eighth edge)",
                     status));
    repeat (PAUSE_RINGS) @(posedge ring_clk);
    core_running = 1;
    info("core_clk restarted");
    repeat (RESPONSE_CYCLES) @(posedge ring_clk);

    ring_access(0, REG_CARRIER_FREQ, 0, status, value);
    if (status != STATUS_DONE)
      fail($sformatf("CARRIER_FREQ 0 read after the held write answered status %0d, expected 0", status));
    else if (value == FREQ_FIRST)
      fail($sformatf("CARRIER_FREQ 0 still reads %08h: the held write never landed, so the held command words went untested",
                     value));
    else if (value != FREQ_HELD)
      fail($sformatf("CARRIER_FREQ 0 reads %08h after the held write of %08h: command data changed between frame and landing",
                     value, FREQ_HELD));
    else
      info($sformatf("held write landed: CARRIER_FREQ 0 reads %08h", value));

    reg_write(REG_CARRIER_FREQ, FREQ_AFTER, "CARRIER_FREQ 0");
    reg_read(REG_CARRIER_FREQ, FREQ_AFTER, "CARRIER_FREQ 0");
  endtask

  // ==========================================================================
  // Run: bypass_records
  // ==========================================================================

  // In test mode a measurement bank read returns the bank's bypass register,
  // which took the write data at the last meas_path_clk edge with the port
  // controls folded onto bits 20:0. One record at a time leaves words 0 and
  // 1 on the write buses through the whole read-out, so bits 63:21 of the
  // even words are word 0 and those of the odd words are word 1. The sample
  // stamp stays below 8192, so bits 31:21 of word 1 are 0.
  logic [7:0]  record_bytes [48];
  int          byte_count = 0;
  int          records    = 0;
  bit          collecting = 0;

  function automatic logic [63:0] record_word(int index);
    logic [63:0] word;
    for (int b = 0; b < 8; b++)
      word = {word[55:0], record_bytes[8 * index + b]};
    return word;
  endfunction

  function automatic void check_record();
    logic [63:0] words [6];
    logic [15:0] latency;
    for (int w = 0; w < 6; w++)
      words[w] = record_word(w);
    info($sformatf("record %0d: %016h %016h %016h %016h %016h %016h", records, words[0], words[1], words[2],
                   words[3], words[4], words[5]));

    // bank 0, word 0
    if (words[0][63:60] != 4'hA)
      fail($sformatf("record %0d word 0 header %h, expected a", records, words[0][63:60]));
    if (words[0][59:56] != 4'd0)
      fail($sformatf("record %0d word 0 names lane %0d, expected 0", records, words[0][59:56]));
    if (words[0][52:48] != 5'd0)
      fail($sformatf("record %0d word 0 bits 52:48 read %h, expected 0", records, words[0][52:48]));
    if (words[0][47:32] != 16'(RECORD_EPOCH))
      fail($sformatf("record %0d word 0 unblanked count %0d, expected %0d", records, words[0][47:32], RECORD_EPOCH));
    if (words[0][31:21] != 11'd0)
      fail($sformatf("record %0d word 0 bits 31:21 (epoch stamp 31:21) read %03h, expected 000", records,
                     words[0][31:21]));
    for (int w = 2; w < 6; w += 2)
      if (words[w][63:21] != words[0][63:21])
        fail($sformatf("record %0d word %0d bits 63:21 differ from word 0 (bank 0 bypass): %016h against %016h",
                       records, w, words[w], words[0]));

    // bank 1, word 1
    latency = words[1][47:32] - words[1][63:48];
    if (latency != 16'(RELOAD_LATENCY))
      fail($sformatf("record %0d word 1 load stamp %04h is %0d cycles after grant stamp %04h, expected %0d", records,
                     words[1][47:32], latency, words[1][63:48], RELOAD_LATENCY));
    for (int w = 1; w < 6; w += 2)
      if (words[w][31:21] != 11'd0)
        fail($sformatf("record %0d word %0d bits 31:21 (sample stamp 23:13) read %03h, expected 000 (bank 1 bypass read data)",
                       records, w, words[w][31:21]));
    for (int w = 3; w < 6; w += 2)
      if (words[w][63:21] != words[1][63:21])
        fail($sformatf("record %0d word %0d bits 63:21 differ from word 1 (bank 1 bypass): %016h against %016h",
                       records, w, words[w], words[1]));
  endfunction

  always @(posedge meas_clk)
    if (collecting && meas_valid === 1'b1) begin
      record_bytes[byte_count] = meas_data;
      byte_count++;
      if (byte_count == 48) begin
        records++;
        check_record();
        byte_count = 0;
      end
    end

  // Samples change at every falling edge, from a fixed sequence.
  bit         sampling     = 0;
  logic [7:0] sample_state = 8'h5B;

  initial begin
    wait (sampling);
    while (sampling) begin
      @(negedge core_clk);
      sample_state = {sample_state[6:0], sample_state[7] ^ sample_state[5] ^ sample_state[4] ^ sample_state[3]};
      {smp_i, smp_q} = sample_state;
    end
  end

  task automatic run_bypass_records();
    int cycles = 0;
    repeat (32) @(negedge core_clk);
    collecting = 1;
    sampling   = 1;
    test_mode_write(REG_EPOCH_LEN, RECORD_EPOCH);
    test_mode_write(REG_LANE_RUN, 32'h0000_0001);
    info("lane 0 started in test mode");
    while (records < RECORDS_WANTED && cycles < RECORDS_WANTED * RECORD_CYCLES) begin
      @(negedge core_clk);
      cycles++;
    end
    sampling = 0;
    if (records < RECORDS_WANTED)
      fail($sformatf("%0d records left the chip in %0d core cycles of test mode, expected %0d", records, cycles,
                     RECORDS_WANTED));
    if (byte_count != 0)
      fail($sformatf("a record was cut off after %0d bytes", byte_count));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      $error("%0d checks failed", errors);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    test_mode = test_name == "bypass_records";
    info($sformatf("run %s, core period %0.3f ns, test_mode %b", test_name, core_period, test_mode));
    fork
      begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog: the run still goes after %0.0f ns", WATCHDOG_NS));
        finish_run();
      end
    join_none

    reset_all();
    case (test_name)
      "held_command":   run_held_command();
      "bypass_records": run_bypass_records();
      default:          fail("no such run");
    endcase
    finish_run();
  end

endmodule
