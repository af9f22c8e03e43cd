// ============================================================================
// sram_1p_256x64.sv : single-port 256x64 SRAM with BIST port
// ============================================================================

module sram_1p_256x64 (
  input  logic        clk,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [7:0]  a_addr,
  input  logic [63:0] a_wdata,
  output logic [63:0] a_rdata,
  input  logic        bist_active,
  input  logic        bist_a_enable,
  input  logic        bist_a_write,
  input  logic [7:0]  bist_a_addr,
  input  logic [63:0] bist_a_wdata
);

  logic a_read_strobe;
  logic a_write_strobe;
  logic bist_a_read_strobe;
  logic bist_a_write_strobe;

  assign a_read_strobe       = a_enable & ~a_write;
  assign a_write_strobe      = a_enable & a_write;
  assign bist_a_read_strobe  = bist_a_enable & ~bist_a_write;
  assign bist_a_write_strobe = bist_a_enable & bist_a_write;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_write_strobe),
    .A_REN       (a_read_strobe),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_active),
    .A_BIST_MEN  (bist_a_enable),
    .A_BIST_WEN  (bist_a_write_strobe),
    .A_BIST_REN  (bist_a_read_strobe),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_a_wdata),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
