// ============================================================================
// occ_control.sv    Control bits static while a pulse generator runs
// ============================================================================

module occ_control (
  input  logic clk_bus,
  input  logic clk_core,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic scan_in
);

  // ==========================================================================
  // Controllers, chained as in dtu
  // ==========================================================================

  logic occ_chain;
  logic clk_bus_root;
  logic clk_core_root;

  dtu_occ u_occ_bus (
    .clk_func  (clk_bus),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .ctl_si    (scan_in),
    .ctl_so    (occ_chain),
    .clk_root  (clk_bus_root)
  );

  dtu_occ u_occ_core (
    .clk_func  (clk_core),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .ctl_si    (occ_chain),
    .ctl_so    (),
    .clk_root  (clk_core_root)
  );

  // ==========================================================================
  // Property
  // ==========================================================================

  logic [5:0] control;
  logic       running;

  assign control = {u_occ_core.ctl_q, u_occ_bus.ctl_q};
  assign running = u_occ_bus.pgen_rst_n | u_occ_core.pgen_rst_n;

  logic       started;
  logic       scan_clk_before;
  logic       scan_en_before;
  logic       running_before;
  logic [5:0] control_before;
  logic [5:0] unused_before;

  step_delay u_before (
    .d ({6'd0, 1'b1, scan_clk, scan_en, running, control}),
    .q ({unused_before, started, scan_clk_before, scan_en_before, running_before, control_before})
  );

  // scan_en reaches the enable of the control-bit gate on a timed path, so
  // it never changes in the same step as a rising edge of scan_clk.
  always_comb begin
    if (started && scan_clk && !scan_clk_before) begin
      assume (scan_en == scan_en_before);
    end
  end

  always_comb begin
    if (started && (running || running_before)) begin
      assert (control == control_before);
    end
  end

endmodule
