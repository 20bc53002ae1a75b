// ============================================================================
// dtu_clk_mux.sv    Two-input clock multiplexer
// ============================================================================

module dtu_clk_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  sg13g2_mux2_2 u_cell (
    .A0 (clk0),
    .A1 (clk1),
    .S  (sel),
    .X  (clk_out)
  );

endmodule
