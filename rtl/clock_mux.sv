// ============================================================================
// clock_mux.sv : static test clock select
// ============================================================================

module clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select,
  output logic clk
);

  // The select is a static test pin, so a plain mux cell needs no glitch
  // protection. The instance keeps its name for the clock constraints.
  sg13g2_mux2_1 u_cell (
    .A0 (clk_functional),
    .A1 (clk_test),
    .S  (select),
    .X  (clk)
  );

endmodule
