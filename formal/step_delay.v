// ============================================================================
// step_delay.v    Inputs as they were one solver step before
// ============================================================================

// Plain Verilog, because the SystemVerilog reader of the proof has no
// global clock.
module step_delay (
  input      [15:0] d,
  output reg [15:0] q
);

  initial q = 16'd0;

  always @($global_clock) q <= d;

endmodule
