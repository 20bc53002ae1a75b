// ============================================================================
// occ_check_tb.sv    Clock controller pulse and shift check
// ============================================================================

`timescale 1ps/1ps

module occ_check_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int SCAN_HALF_PS   = 20000;
  localparam int SLOTS          = 16;
  localparam int SETTINGS       = 5;
  localparam int CAPTURE_CYCLES = 10;
  localparam int FUNC_CYCLES    = 20;
  localparam int ERROR_PRINTS   = 20;

  int period_ps = 7500;
  int half_ps;

  logic clk_func  = 1'b0;
  logic scan_clk  = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en   = 1'b1;
  logic ctl_si    = 1'b0;
  logic ctl_so;
  logic clk_root;

  dtu_occ dut (
    .clk_func  (clk_func),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .ctl_si    (ctl_si),
    .ctl_so    (ctl_so),
    .clk_root  (clk_root)
  );

  // ==========================================================================
  // Clocks and edge times
  // ==========================================================================

  time func_edge_time = 0;
  time scan_edge_time = 0;

  initial begin
    void'($value$plusargs("period_ps=%d", period_ps));
    half_ps = period_ps / 2;
    #(half_ps / 3);
    forever begin
      #(half_ps);
      clk_func       = ~clk_func;
      func_edge_time = $time;
    end
  end

  task automatic scan_pulse();
    #(SCAN_HALF_PS);
    scan_clk       = 1'b1;
    scan_edge_time = $time;
    #(SCAN_HALF_PS);
    scan_clk       = 1'b0;
    scan_edge_time = $time;
  endtask

  // ==========================================================================
  // Error count
  // ==========================================================================

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
  endfunction

  // ==========================================================================
  // Root monitor
  // ==========================================================================

  // Every change of the root must be an edge of the clock that the mux
  // selects, taken in the same time step, with the same value.
  logic mux_sel;
  int   root_rises = 0;

  assign mux_sel = scan_mode & scan_en;

  always @(clk_root) begin
    if (mux_sel) begin
      if (clk_root !== scan_clk || $time != scan_edge_time) begin
        fail($sformatf("root went %b with scan_clk selected (scan_clk %b)", clk_root, scan_clk));
      end
    end else begin
      if (clk_root !== clk_func || $time != func_edge_time) begin
        fail($sformatf("root went %b with clk_func selected (clk_func %b)", clk_root, clk_func));
      end
    end
  end

  always @(posedge clk_root) begin
    root_rises++;
  end

  // ==========================================================================
  // Test inputs
  // ==========================================================================

  // The mux may switch only while scan_clk and the gate output are both low.
  task automatic set_test(logic mode, logic enable);
    if ((mode & enable) != mux_sel) begin
      if (dut.u_gate.gclk !== 1'b0) begin
        fail("gate output not low at a mux switch");
      end
      if (scan_clk !== 1'b0) begin
        fail("scan_clk not low at a mux switch");
      end
    end
    scan_mode = mode;
    scan_en   = enable;
  endtask

  task automatic wait_slot(int slot);
    @(posedge clk_func);
    #(slot * period_ps / SLOTS);
  endtask

  // ==========================================================================
  // Control bits by shift
  // ==========================================================================

  logic [2:0] ctl_model = 3'bxxx;

  task automatic load_ctl(logic [2:0] value);
    int rises;

    rises = root_rises;
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      if (!$isunknown(ctl_model[0]) && ctl_so !== ctl_model[0]) begin
        fail($sformatf("ctl_so %b, expected %b", ctl_so, ctl_model[0]));
      end
      ctl_si = value[bit_index];
      scan_pulse();
      ctl_model = {value[bit_index], ctl_model[2:1]};
    end
    if (root_rises - rises != 3) begin
      fail($sformatf("%0d root pulses for 3 scan_clk pulses", root_rises - rises));
    end
    #(SCAN_HALF_PS);
  endtask

  // ==========================================================================
  // One capture
  // ==========================================================================

  int captures = 0;
  int setting_runs[SETTINGS];
  int setting_misses[SETTINGS];

  function automatic logic [2:0] setting_ctl(int setting, int slot);
    if (setting == 0) begin
      return {slot[1:0], 1'b0};
    end
    return {2'(setting - 1), 1'b1};
  endfunction

  task automatic capture(int setting, int fall_slot, int rise_slot);
    int rises;
    int pulses;

    load_ctl(setting_ctl(setting, fall_slot));

    wait_slot(fall_slot);
    rises = root_rises;
    set_test(1'b1, 1'b0);

    repeat (CAPTURE_CYCLES) @(posedge clk_func);
    #(rise_slot * period_ps / SLOTS);
    set_test(1'b1, 1'b1);
    pulses = root_rises - rises;

    captures++;
    setting_runs[setting]++;
    if (pulses != setting) begin
      setting_misses[setting]++;
      fail($sformatf("capture with %0d pulses programmed, fall slot %0d, rise slot %0d: %0d pulses",
                     setting, fall_slot, rise_slot, pulses));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int rises;

  initial begin
    #1;

    // Captures at every offset and count
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int setting = 0; setting < SETTINGS; setting++) begin
        capture(setting, slot, (slot * 7 + setting * 3 + 5) % SLOTS);
      end
    end

    // Return to functional mode
    load_ctl(3'b000);
    wait_slot(3);
    set_test(1'b1, 1'b0);
    repeat (CAPTURE_CYCLES) @(posedge clk_func);
    #(period_ps * 5 / SLOTS);
    set_test(1'b0, 1'b0);
    repeat (2) @(posedge clk_func);
    #1;
    rises = root_rises;
    repeat (FUNC_CYCLES) @(posedge clk_func);
    #1;
    if (root_rises - rises != FUNC_CYCLES) begin
      fail($sformatf("functional mode: %0d root pulses in %0d cycles", root_rises - rises, FUNC_CYCLES));
    end

    // Test entry with the functional clock running
    #(period_ps * 9 / SLOTS);
    set_test(1'b1, 1'b0);
    @(posedge clk_func);
    #1;
    rises = root_rises;
    repeat (CAPTURE_CYCLES) @(posedge clk_func);
    #(period_ps * 11 / SLOTS);
    if (root_rises != rises) begin
      fail($sformatf("test entry: %0d root pulses after the gate closed", root_rises - rises));
    end
    set_test(1'b1, 1'b1);
    capture(3, 6, 13);

    // Result
    $display("setting  ctl   expected  captures  misses");
    for (int setting = 0; setting < SETTINGS; setting++) begin
      $display("%7d  %3b  %8d  %8d  %6d", setting, setting_ctl(setting, 0), setting,
               setting_runs[setting], setting_misses[setting]);
    end
    if (errors == 0) begin
      $display("OCC CHECK PASS period_ps=%0d captures=%0d", period_ps, captures);
      $finish;
    end else begin
      $display("OCC CHECK FAIL period_ps=%0d captures=%0d errors=%0d", period_ps, captures, errors);
      $fatal(1, "clock controller check failed");
    end
  end

  // Watchdog
  initial begin
    #(1_000_000_000);
    $display("OCC CHECK FAIL watchdog");
    $fatal(1, "clock controller check timed out");
  end

endmodule
