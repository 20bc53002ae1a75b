// ============================================================================
// dtu_rst_sync.sv    Reset synchronizer with scan bypass
// ============================================================================

module dtu_rst_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic sync_rst_n;

  if (SYNC_ASSERT) begin : g_sync_assert

    // Assertion is sampled on clk too, so rst_in_n must stay low for at
    // least two cycles of clk to be seen.
    dtu_sync #(
      .WIDTH       (1),
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (rst_in_n),
      .q     (sync_rst_n)
    );

  end else begin : g_async_assert

    dtu_sync #(
      .WIDTH       (1),
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (clk),
      .rst_n (rst_in_n),
      .d     (1'b1),
      .q     (sync_rst_n)
    );

  end

  // Scan bypass. The cell is placed by hand, because synthesis may rebuild
  // a plain mux with a term that joins the raw and the synchronized reset,
  // which case analysis on scan_mode does not cut.
  dtu_rst_mux u_bypass (
    .rst0_n    (sync_rst_n),
    .rst1_n    (rst_in_n),
    .sel       (scan_mode),
    .rst_out_n (rst_out_n)
  );

endmodule
