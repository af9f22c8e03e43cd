// ============================================================================
// mutant26_sync_cell.sv : sync_cell with its first stage never reset
// ============================================================================

// The sign-off's mutant 26 of C0's draw, written out by hand for its proof
// (flow/c0/proof.mk, c0-mutant26-proof): the ring port's done synchronizer
// with the reset taken off its first stage, which then takes d on every
// edge, in reset too. The second stage keeps its reset.
module sync_cell_stage1_unreset (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2 <= 1'b0;
    end else begin
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
