// ============================================================================
// dtu_tstamp.sv    Bus timestamp counter
// ============================================================================

module dtu_tstamp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run_enable,
  input  logic        run_start,
  output logic [25:0] count,
  output logic [25:0] sample_stamp
);

  // Cleared at the start edge, so the first cycle of a run holds 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 26'd0;
    end else if (run_start) begin
      count <= 26'd0;
    end else if (run_enable) begin
      count <= count + 26'd1;
    end
  end

  // A sample reaches the packer four cycles after the cycle whose count it
  // carries, one cycle each for B0, B1, B2 and B3.
  assign sample_stamp = count - 26'd4;

endmodule
