// =============================================================================
// brubru.sv: chip top, pad ring around brubru_core
// =============================================================================

module brubru (
  input  logic       smp_clk,
  input  logic       smp_rst_n,
  input  logic [3:0] smp_i,
  input  logic [3:0] smp_q,
  output logic       meas_clk,
  output logic       meas_valid,
  output logic [7:0] meas_data,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_frame,
  input  logic       ring_sdi,
  output logic       ring_sdo,
  output logic       irq,
  input  logic       rst_n,
  input  logic       tp_in,
  input  logic       core_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic       bist_en,
  output logic       bist_done,
  output logic       bist_fail
);

  logic       core_smp_clk;
  logic       core_smp_rst_n;
  logic [3:0] core_smp_i;
  logic [3:0] core_smp_q;
  logic       core_meas_clk;
  logic       core_meas_valid;
  logic [7:0] core_meas_data;
  logic       core_ring_clk;
  logic       core_ring_rst_n;
  logic       core_ring_frame;
  logic       core_ring_sdi;
  logic       core_ring_sdo;
  logic       core_irq;
  logic       core_rst_n;
  logic       core_tp_in;
  logic       core_core_clk;
  logic       core_test_mode;
  logic       core_scan_en;
  logic [3:0] core_scan_in;
  logic [3:0] core_scan_out;
  logic       core_bist_en;
  logic       core_bist_done;
  logic       core_bist_fail;

  // ===========================================================================
  // West edge: sample bus
  // ===========================================================================

  sg13g2_IOPadIn u_pad_smp_clk (
    .pad(smp_clk),
    .p2c(core_smp_clk)
  );

  sg13g2_IOPadIn u_pad_smp_rst_n (
    .pad(smp_rst_n),
    .p2c(core_smp_rst_n)
  );

  for (genvar index = 0; index < 4; index++) begin : g_smp_i
    sg13g2_IOPadIn u_pad (
      .pad(smp_i[index]),
      .p2c(core_smp_i[index])
    );
  end

  for (genvar index = 0; index < 4; index++) begin : g_smp_q
    sg13g2_IOPadIn u_pad (
      .pad(smp_q[index]),
      .p2c(core_smp_q[index])
    );
  end

  // ===========================================================================
  // East edge: measurement output, 30 mA pads for the 10 pF board load
  // ===========================================================================

  sg13g2_IOPadOut30mA u_pad_meas_clk (
    .pad(meas_clk),
    .c2p(core_meas_clk)
  );

  sg13g2_IOPadOut30mA u_pad_meas_valid (
    .pad(meas_valid),
    .c2p(core_meas_valid)
  );

  for (genvar index = 0; index < 8; index++) begin : g_meas_data
    sg13g2_IOPadOut30mA u_pad (
      .pad(meas_data[index]),
      .c2p(core_meas_data[index])
    );
  end

  // ===========================================================================
  // North edge: register ring, resets, time pulse
  // ===========================================================================

  sg13g2_IOPadIn u_pad_ring_clk (
    .pad(ring_clk),
    .p2c(core_ring_clk)
  );

  sg13g2_IOPadIn u_pad_ring_rst_n (
    .pad(ring_rst_n),
    .p2c(core_ring_rst_n)
  );

  sg13g2_IOPadIn u_pad_ring_frame (
    .pad(ring_frame),
    .p2c(core_ring_frame)
  );

  sg13g2_IOPadIn u_pad_ring_sdi (
    .pad(ring_sdi),
    .p2c(core_ring_sdi)
  );

  sg13g2_IOPadOut4mA u_pad_ring_sdo (
    .pad(ring_sdo),
    .c2p(core_ring_sdo)
  );

  sg13g2_IOPadOut4mA u_pad_irq (
    .pad(irq),
    .c2p(core_irq)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(core_rst_n)
  );

  sg13g2_IOPadIn u_pad_tp_in (
    .pad(tp_in),
    .p2c(core_tp_in)
  );

  // ===========================================================================
  // South edge: core clock and test
  // ===========================================================================

  sg13g2_IOPadIn u_pad_core_clk (
    .pad(core_clk),
    .p2c(core_core_clk)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(core_test_mode)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(core_scan_en)
  );

  // Nothing reads scan_in until the scan chains are stitched in layout.
  for (genvar index = 0; index < 4; index++) begin : g_scan_in
    (* keep *) sg13g2_IOPadIn u_pad (
      .pad(scan_in[index]),
      .p2c(core_scan_in[index])
    );
  end

  for (genvar index = 0; index < 4; index++) begin : g_scan_out
    sg13g2_IOPadOut4mA u_pad (
      .pad(scan_out[index]),
      .c2p(core_scan_out[index])
    );
  end

  sg13g2_IOPadIn u_pad_bist_en (
    .pad(bist_en),
    .p2c(core_bist_en)
  );

  sg13g2_IOPadOut4mA u_pad_bist_done (
    .pad(bist_done),
    .c2p(core_bist_done)
  );

  sg13g2_IOPadOut4mA u_pad_bist_fail (
    .pad(bist_fail),
    .c2p(core_bist_fail)
  );

  // ===========================================================================
  // Supply pads
  // ===========================================================================

  // Core supply pairs, one per edge and a second on the north
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south ();

  // I/O supply pairs, one per edge
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

  // ===========================================================================
  // Core
  // ===========================================================================

  brubru_core u_core (
    .smp_clk(core_smp_clk),
    .smp_rst_n(core_smp_rst_n),
    .smp_i(core_smp_i),
    .smp_q(core_smp_q),
    .meas_clk(core_meas_clk),
    .meas_valid(core_meas_valid),
    .meas_data(core_meas_data),
    .ring_clk(core_ring_clk),
    .ring_rst_n(core_ring_rst_n),
    .ring_frame(core_ring_frame),
    .ring_sdi(core_ring_sdi),
    .ring_sdo(core_ring_sdo),
    .irq(core_irq),
    .rst_n(core_rst_n),
    .tp_in(core_tp_in),
    .core_clk(core_core_clk),
    .test_mode(core_test_mode),
    .scan_en(core_scan_en),
    .scan_in(core_scan_in),
    .scan_out(core_scan_out),
    .bist_en(core_bist_en),
    .bist_done(core_bist_done),
    .bist_fail(core_bist_fail)
  );

endmodule
