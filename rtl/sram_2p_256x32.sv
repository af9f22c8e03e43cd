// ============================================================================
// sram_2p_256x32.sv : two-port 256x32 SRAM with BIST ports
// ============================================================================

module sram_2p_256x32 (
  input  logic        clk,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,
  input  logic        b_enable,
  input  logic        b_write,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata,
  input  logic        bist_active,
  input  logic        bist_a_enable,
  input  logic        bist_a_write,
  input  logic [7:0]  bist_a_addr,
  input  logic [31:0] bist_a_wdata,
  input  logic        bist_b_enable,
  input  logic        bist_b_write,
  input  logic [7:0]  bist_b_addr,
  input  logic [31:0] bist_b_wdata
);

  logic a_read_strobe;
  logic a_write_strobe;
  logic b_read_strobe;
  logic b_write_strobe;
  logic bist_a_read_strobe;
  logic bist_a_write_strobe;
  logic bist_b_read_strobe;
  logic bist_b_write_strobe;

  assign a_read_strobe       = a_enable & ~a_write;
  assign a_write_strobe      = a_enable & a_write;
  assign b_read_strobe       = b_enable & ~b_write;
  assign b_write_strobe      = b_enable & b_write;
  assign bist_a_read_strobe  = bist_a_enable & ~bist_a_write;
  assign bist_a_write_strobe = bist_a_enable & bist_a_write;
  assign bist_b_read_strobe  = bist_b_enable & ~bist_b_write;
  assign bist_b_write_strobe = bist_b_enable & bist_b_write;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_write_strobe),
    .A_REN       (a_read_strobe),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_active),
    .A_BIST_MEN  (bist_a_enable),
    .A_BIST_WEN  (bist_a_write_strobe),
    .A_BIST_REN  (bist_a_read_strobe),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_a_wdata),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (b_write_strobe),
    .B_REN       (b_read_strobe),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_active),
    .B_BIST_MEN  (bist_b_enable),
    .B_BIST_WEN  (bist_b_write_strobe),
    .B_BIST_REN  (bist_b_read_strobe),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  (bist_b_wdata),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
