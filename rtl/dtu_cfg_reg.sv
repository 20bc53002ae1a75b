// ============================================================================
// dtu_cfg_reg.sv    Clock-gated configuration word
// ============================================================================

module dtu_cfg_reg #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gate_en;
  logic gclk;

  // The gate also opens during reset, so that the reset reaches these flops
  // in a simulation that starts with the reset already low.
  assign gate_en = write | ~rst_n;

  dtu_icg u_gate (
    .clk  (clk),
    .en   (gate_en),
    .te   (scan_en),
    .gclk (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      q <= '0;
    end else begin
      q <= d;
    end
  end

endmodule
