// ============================================================================
// kit_cells.sv    Functional models of two kit cells for proofs
// ============================================================================

// Latch-based clock gate, open while CLK is low
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

module sg13g2_mux2_2 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);

  assign X = S ? A1 : A0;

endmodule
