// ============================================================================
// mem_bist.sv : March C- test of the six SRAMs
// ============================================================================

module mem_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_en,
  input  logic        start,
  output logic        bist_hold,
  output logic        bist_done,
  output logic        bist_fail,

  // drive shared by every macro
  output logic        bist_active,
  output logic        port_a_enable,
  output logic        port_b_enable,
  output logic        write,
  output logic [7:0]  addr,
  output logic        value,

  // read data, port A of every macro and port B of the two-port ones
  input  logic [31:0] sched_rdata  [2],
  input  logic [31:0] loop_a_rdata [2],
  input  logic [31:0] loop_b_rdata [2],
  input  logic [63:0] meas_rdata   [2]
);

  logic       pin_seen;
  logic       pin_last;
  logic       launch;
  logic       running;
  logic       pass;
  logic [2:0] element;
  logic       phase;
  logic       reading;
  logic       paired;
  logic       descending;
  logic       address_last;
  logic       element_last;
  logic       step_last;
  logic [1:0] finish;
  logic       test_clk;
  logic       check_a;
  logic       check_b;
  logic       expect_value;
  logic [7:0] mismatch;

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------

  sync_cell u_pin_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_en),
    .q     (pin_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_last <= 1'b0;
    end else begin
      pin_last <= pin_seen;
    end
  end

  // The test runs once per core reset. The hold keeps the other units in
  // reset from the start until rst_n, because the SRAM contents are lost.
  assign launch = ((pin_seen & ~pin_last) | start) & ~bist_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_hold <= 1'b0;
    end else if (launch) begin
      bist_hold <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // March C- sequence
  // --------------------------------------------------------------------------

  // The sequence, compare and result registers take a clock only while a
  // test runs or its last reads settle, so BIST draws no clock power in use.
  clock_gate u_test_gate (
    .clk         (clk),
    .enable      (launch | running | check_a | check_b | (|finish) | (|mismatch) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (test_clk)
  );

  // Elements 0 to 5: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
  // up r0. Pass 0 runs it through port A of every macro, pass 1 through
  // port B of the two-port macros.
  assign paired       = (element != 3'd0) & (element != 3'd5);
  assign reading      = (element == 3'd5) | (paired & ~phase);
  assign descending   = (element == 3'd3) | (element == 3'd4);
  assign address_last = descending ? (addr == 8'd0) : (addr == 8'd255);
  assign element_last = address_last & (~paired | phase);
  assign step_last    = element_last & (element == 3'd5) & pass;

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      pass    <= 1'b0;
      element <= '0;
      phase   <= 1'b0;
      addr    <= '0;
    end else if (launch) begin
      running <= 1'b1;
    end else if (running) begin
      if (paired & ~phase) begin
        phase <= 1'b1;
      end else if (!element_last) begin
        phase <= 1'b0;
        addr  <= descending ? addr - 8'd1 : addr + 8'd1;
      end else if (element != 3'd5) begin
        phase   <= 1'b0;
        element <= element + 3'd1;
        addr    <= ((element == 3'd2) | (element == 3'd3)) ? 8'd255 : 8'd0;
      end else if (!pass) begin
        pass    <= 1'b1;
        element <= '0;
        addr    <= '0;
      end else begin
        running <= 1'b0;
      end
    end
  end

  assign bist_active   = running;
  assign port_a_enable = running & ~pass;
  assign port_b_enable = running & pass;
  assign write         = ~reading;
  assign value         = element[0];

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_a      <= 1'b0;
      check_b      <= 1'b0;
      expect_value <= 1'b0;
    end else begin
      check_a      <= running & reading & ~pass;
      check_b      <= running & reading & pass;
      expect_value <= ~element[0];
    end
  end

  // One flop per read port, so the wide compare sits next to its macro and
  // only one bit crosses the die.
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= '0;
    end else begin
      mismatch[0] <= check_a & (|(sched_rdata[0]  ^ {32{expect_value}}));
      mismatch[1] <= check_a & (|(sched_rdata[1]  ^ {32{expect_value}}));
      mismatch[2] <= check_a & (|(loop_a_rdata[0] ^ {32{expect_value}}));
      mismatch[3] <= check_a & (|(loop_a_rdata[1] ^ {32{expect_value}}));
      mismatch[4] <= check_a & (|(meas_rdata[0]   ^ {64{expect_value}}));
      mismatch[5] <= check_a & (|(meas_rdata[1]   ^ {64{expect_value}}));
      mismatch[6] <= check_b & (|(loop_b_rdata[0] ^ {32{expect_value}}));
      mismatch[7] <= check_b & (|(loop_b_rdata[1] ^ {32{expect_value}}));
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      finish    <= '0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      finish    <= {finish[0], running & step_last};
      bist_done <= bist_done | finish[1];
      bist_fail <= bist_fail | (|mismatch);
    end
  end

endmodule
