// ============================================================================
// dtu_wb_in.sv    Watch-bus capture at the south edge
// ============================================================================

module dtu_wb_in (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          enable,
  input  logic [1023:0] wb_data,
  input  logic [15:0]   wb_valid,
  output logic [1023:0] sample_data,
  output logic [15:0]   sample_valid,
  output logic          sample_live
);

  logic gclk;

  // Capture gate, closed while the unit is disabled
  dtu_icg u_gate (
    .clk  (clk),
    .en   (enable),
    .te   (scan_en),
    .gclk (gclk)
  );

  // The pins go straight to the flops, so the south-edge budget is all wire.
  always_ff @(posedge gclk) begin
    sample_data  <= wb_data;
    sample_valid <= wb_valid;
  end

  // Marks a sample taken during the run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_live <= 1'b0;
    end else begin
      sample_live <= enable;
    end
  end

endmodule
