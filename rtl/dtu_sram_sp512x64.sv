// ============================================================================
// dtu_sram_sp512x64.sv    Single-port 512x64 SRAM wrapper
// ============================================================================

module dtu_sram_sp512x64 (
  input  logic        clk,
  input  logic        hold,
  input  logic        wr_en,
  input  logic        rd_en,
  input  logic [8:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  logic write;
  logic read;
  logic enable;

  // Enables
  assign write  = wr_en & ~hold;
  assign read   = rd_en & ~wr_en & ~hold;
  assign enable = write | read;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (rd_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
