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

  // Scan bypass
  assign rst_out_n = scan_mode ? rst_in_n : sync_rst_n;

endmodule
