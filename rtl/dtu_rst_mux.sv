// ============================================================================
// dtu_rst_mux.sv    Reset bypass multiplexer cell
// ============================================================================

module dtu_rst_mux (
  input  logic rst0_n,
  input  logic rst1_n,
  input  logic sel,
  output logic rst_out_n
);

  sg13g2_mux2_2 u_cell (
    .A0 (rst0_n),
    .A1 (rst1_n),
    .S  (sel),
    .X  (rst_out_n)
  );

endmodule
