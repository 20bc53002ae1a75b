// ============================================================================
// dtu_core_in.sv    Retire port capture at the west edge
// ============================================================================

module dtu_core_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        capture_en,
  input  logic        ret_valid,
  input  logic [31:0] ret_pc,
  input  logic        ret_mem,
  input  logic        ret_store,
  input  logic [31:0] ret_addr,
  output logic        beat_valid,
  output logic [31:0] beat_pc,
  output logic        beat_mem,
  output logic        beat_store,
  output logic [31:0] beat_addr
);

  logic capture_clk;

  // The port budget leaves no room for logic: every pin goes straight to
  // its flop, and the data flops are gated only by registered enables.

  // Valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ret_valid;
    end
  end

  // Beat fields
  dtu_icg u_capture_gate (
    .clk  (clk),
    .en   (capture_en),
    .te   (scan_en),
    .gclk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    beat_pc    <= ret_pc;
    beat_mem   <= ret_mem;
    beat_store <= ret_store;
    beat_addr  <= ret_addr;
  end

endmodule
