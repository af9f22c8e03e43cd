// =============================================================================
// scan_shift_tb.sv: shift test of the four scan chains
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS     = 4;
  localparam real SCAN_CYCLE = 40.0;
  localparam int  MAX_LENGTH = 4096;

  // ===========================================================================
  // Pins
  // ===========================================================================

  logic              core_clk   = 0;
  logic              test_mode  = 1;
  logic              scan_en    = 1;
  logic [CHAINS-1:0] scan_in    = 0;
  wire  [CHAINS-1:0] scan_out;
  wire               meas_clk;
  wire               meas_valid;
  wire  [7:0]        meas_data;
  wire               ring_sdo;
  wire               irq;
  wire               bist_done;
  wire               bist_fail;

  brubru dut (
    .smp_clk    (1'b0),
    .smp_rst_n  (1'b1),
    .smp_i      (4'd0),
    .smp_q      (4'd0),
    .meas_clk   (meas_clk),
    .meas_valid (meas_valid),
    .meas_data  (meas_data),
    .ring_clk   (1'b0),
    .ring_rst_n (1'b1),
    .ring_frame (1'b0),
    .ring_sdi   (1'b0),
    .ring_sdo   (ring_sdo),
    .irq        (irq),
    .rst_n      (1'b1),
    .tp_in      (1'b0),
    .core_clk   (core_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_en    (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // ===========================================================================
  // Patterns
  // ===========================================================================

  // Each chain takes four blocks of its own length: zeros to flush it, an
  // alternating block, a random block and ones. A bit shifted in before
  // edge t must be seen at scan_out after edge t + length, and not earlier.
  int length [CHAINS];
  bit random_bits [CHAINS][MAX_LENGTH];

  function automatic bit pattern_bit(int chain, int index);
    int size  = length[chain];
    int block = index / size;
    int place = index % size;
    case (block)
      0:       return 1'b0;
      1:       return place[0] ^ chain[0];
      2:       return random_bits[chain][place];
      default: return 1'b1;
    endcase
  endfunction

  // ===========================================================================
  // Shift
  // ===========================================================================

  int seed = 1;
  int errors [CHAINS];
  int checked [CHAINS];
  int longest;

  initial begin
    foreach (length[chain]) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          length[chain] < 2 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL: no usable +length%0d", chain);
        $fatal(1);
      end
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (random_bits[chain, index])
      random_bits[chain][index] = 1'($urandom);
    longest = 0;
    foreach (length[chain])
      if (length[chain] > longest)
        longest = length[chain];

    // Each cycle: sample scan_out after edge t, drive bit t, then edge t + 1.
    for (int cycle = 0; cycle < 4 * longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int size = length[chain];
        if (cycle >= size && cycle < 4 * size) begin
          automatic bit expected = pattern_bit(chain, cycle - size);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 5)
              $display("chain %0d: after %0d edges scan_out is %b, expected %b (bit %0d shifted in)",
                       chain, cycle, scan_out[chain], expected, cycle - size);
            errors[chain]++;
          end
        end
        scan_in[chain] = cycle < 4 * size ? pattern_bit(chain, cycle) : 1'b0;
      end
      #(SCAN_CYCLE / 2.0);
      core_clk = 1;
      #(SCAN_CYCLE / 2.0);
      core_clk = 0;
    end

    report();
    $finish;
  end

  task automatic report();
    int failed = 0;
    foreach (length[chain]) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d wrong", chain, length[chain], checked[chain],
               errors[chain]);
      if (errors[chain] != 0 || checked[chain] != 3 * length[chain])
        failed++;
    end
    if (failed == 0)
      $display("SCAN PASS: %0d chains shifted zeros, alternating, random and ones patterns", CHAINS);
    else begin
      $display("SCAN FAIL: %0d of %0d chains lost or moved bits", failed, CHAINS);
      $error("scan shift failed");
    end
  endtask

endmodule
