// ============================================================================
// dtu_icg.sv    Latch-based clock gate with test enable
// ============================================================================

module dtu_icg (
  input  logic clk,
  input  logic en,
  input  logic te,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (en),
    .SCE  (te),
    .GCLK (gclk)
  );

endmodule
