// ============================================================================
// reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  // asserted at once, released after two edges
  sync_cell u_sync (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (released)
  );

  // In test mode the pad drives the reset tree directly, so scan shift
  // through the synchronizer flops never resets the chains.
  sg13g2_mux2_1 u_bypass (
    .A0 (released),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
