// ============================================================================
// occ_final_tb.sv    Clock controller pulses and shift in layout netlist
// ============================================================================

`timescale 1ps/1ps

`include "occ_final_probes.svh"

module occ_final_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int SCAN_HALF_PS   = 20000;
  localparam int RESET_PS       = 120000;
  localparam int SLOTS          = 16;
  localparam int SETTINGS       = 5;
  localparam int PHASES         = 4;
  localparam int CAPTURE_CYCLES = 10;
  localparam int FUNC_CYCLES    = 20;
  localparam int ERROR_PRINTS   = 20;
  localparam int DOMAINS        = 2;
  localparam int POINTS         = 3;
  localparam int CHAIN          = 15;

  // Moves every change of the test inputs off the functional clock edges,
  // which fall on multiples of 50 ps. A test input that changed in the same
  // time step as a clock edge would race it in a zero-delay run.
  localparam int SKEW_PS        = 7;

  localparam string DOMAIN_NAME [DOMAINS] = '{"u_occ_bus", "u_occ_core"};
  localparam string POINT_NAME [DOMAINS][POINTS] = '{
    '{"root", `OCC_BUS_LEAF_0_NAME, `OCC_BUS_LEAF_1_NAME},
    '{"root", `OCC_CORE_LEAF_0_NAME, `OCC_CORE_LEAF_1_NAME}
  };

  int period_ps [DOMAINS] = '{7500, 6000};

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [DOMAINS-1:0] clk_func = '0;
  logic               tck        = 1'b0;
  logic               scan_clk   = 1'b0;
  logic               rst_bus_n  = 1'b0;
  logic               rst_core_n = 1'b0;
  logic               tap_trst_n = 1'b0;
  logic               scan_mode  = 1'b1;
  logic               scan_en    = 1'b1;
  logic [15:0]        scan_in    = '0;
  logic [15:0]        scan_out;

  logic               core_halt_req;
  logic               ahb_hreadyout;
  logic               ahb_hresp;
  logic [31:0]        ahb_hrdata;
  logic               evt_irq;
  logic               evt_clk_stop_req;
  logic               tap_tdo;
  logic [3:0]         dump_shift;
  logic               dump_out;

  dtu dut (
    .clk_bus          (clk_func[0]),
    .rst_bus_n        (rst_bus_n),
    .clk_core         (clk_func[1]),
    .rst_core_n       (rst_core_n),
    .tck              (tck),
    .tap_trst_n       (tap_trst_n),
    .scan_clk         (scan_clk),
    .wb_data          (1024'd0),
    .wb_valid         (16'd0),
    .core_ret_valid   (1'b0),
    .core_ret_pc      (32'd0),
    .core_ret_mem     (1'b0),
    .core_ret_store   (1'b0),
    .core_ret_addr    (32'd0),
    .core_halt_req    (core_halt_req),
    .ahb_hsel         (1'b0),
    .ahb_haddr        (16'd0),
    .ahb_htrans       (2'd0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'd2),
    .ahb_hburst       (3'd0),
    .ahb_hprot        (4'd0),
    .ahb_hwdata       (32'd0),
    .ahb_hready       (1'b1),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .evt_irq          (evt_irq),
    .evt_clk_stop_req (evt_clk_stop_req),
    .tap_tms          (1'b1),
    .tap_tdi          (1'b0),
    .tap_tdo          (tap_tdo),
    .dump_shift       (dump_shift),
    .dump_in          (4'd0),
    .dump_out         (dump_out),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Probes
  // ==========================================================================

  wire [POINTS-1:0] probe [DOMAINS];
  wire [2:0]        ctl_read [DOMAINS];
  wire              gate_out [DOMAINS];

  assign probe[0]    = {`OCC_BUS_LEAF_1, `OCC_BUS_LEAF_0, `OCC_BUS_ROOT};
  assign probe[1]    = {`OCC_CORE_LEAF_1, `OCC_CORE_LEAF_0, `OCC_CORE_ROOT};
  assign ctl_read[0] = {`OCC_BUS_CTL_2, `OCC_BUS_CTL_1, `OCC_BUS_CTL_0};
  assign ctl_read[1] = {`OCC_CORE_CTL_2, `OCC_CORE_CTL_1, `OCC_CORE_CTL_0};
  assign gate_out[0] = `OCC_BUS_GATE;
  assign gate_out[1] = `OCC_CORE_GATE;

  // ==========================================================================
  // Clocks and edge times
  // ==========================================================================

  time func_edge_time [DOMAINS] = '{0, 0};
  int  func_rises [DOMAINS]     = '{0, 0};
  time scan_edge_time           = 0;
  int  scan_pulses              = 0;

  // The functional clocks run from the start and through shift, as the
  // tester leaves them.
  for (genvar domain = 0; domain < DOMAINS; domain++) begin : g_clock
    initial begin
      void'($value$plusargs(domain == 0 ? "bus_period_ps=%d" : "core_period_ps=%d", period_ps[domain]));
      #(1100 + 600 * domain);
      forever begin
        #(period_ps[domain] / 2);
        clk_func[domain]       = ~clk_func[domain];
        func_edge_time[domain] = $time;
        if (clk_func[domain]) begin
          func_rises[domain]++;
        end
      end
    end
  end

  task automatic scan_pulse();
    #(SCAN_HALF_PS);
    scan_clk       = 1'b1;
    scan_edge_time = $time;
    scan_pulses++;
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
  // Root and leaf monitors
  // ==========================================================================

  // Every change at a probe must be an edge of the clock that the mux
  // selects, taken in the same time step, with the same value.
  logic mux_sel;
  int   rises [DOMAINS][POINTS];

  assign mux_sel = scan_mode & scan_en;

  for (genvar domain = 0; domain < DOMAINS; domain++) begin : g_domain
    for (genvar point = 0; point < POINTS; point++) begin : g_point
      always @(probe[domain][point]) begin
        if (mux_sel) begin
          if (probe[domain][point] !== scan_clk || $time != scan_edge_time) begin
            fail($sformatf("%s %s went %b with scan_clk selected (scan_clk %b)", DOMAIN_NAME[domain],
                           POINT_NAME[domain][point], probe[domain][point], scan_clk));
          end
        end else begin
          if (probe[domain][point] !== clk_func[domain] || $time != func_edge_time[domain]) begin
            fail($sformatf("%s %s went %b with its functional clock selected (clock %b)",
                           DOMAIN_NAME[domain], POINT_NAME[domain][point], probe[domain][point],
                           clk_func[domain]));
          end
        end
      end

      always @(posedge probe[domain][point]) begin
        rises[domain][point]++;
      end
    end
  end

  // ==========================================================================
  // Test inputs
  // ==========================================================================

  // Through shift, every rising edge at a probe must come from scan_clk.
  int shift_rises [DOMAINS][POINTS];
  int shift_pulses;

  task automatic check_shift();
    for (int domain = 0; domain < DOMAINS; domain++) begin
      for (int point = 0; point < POINTS; point++) begin
        if (rises[domain][point] - shift_rises[domain][point] != scan_pulses - shift_pulses) begin
          fail($sformatf("%s %s: %0d rising edges in shift for %0d scan_clk pulses", DOMAIN_NAME[domain],
                         POINT_NAME[domain][point], rises[domain][point] - shift_rises[domain][point],
                         scan_pulses - shift_pulses));
        end
      end
    end
  endtask

  // The mux may switch only while scan_clk and the gate outputs are low.
  task automatic set_test(logic mode, logic enable);
    if ((mode & enable) != mux_sel) begin
      for (int domain = 0; domain < DOMAINS; domain++) begin
        if (gate_out[domain] !== 1'b0) begin
          fail($sformatf("%s gate output not low at a mux switch", DOMAIN_NAME[domain]));
        end
      end
      if (scan_clk !== 1'b0) begin
        fail("scan_clk not low at a mux switch");
      end
      if (mux_sel) begin
        check_shift();
      end else begin
        shift_rises  = rises;
        shift_pulses = scan_pulses;
      end
    end
    scan_mode = mode;
    scan_en   = enable;
  endtask

  task automatic wait_slot(int slot);
    @(posedge clk_func[0]);
    #(slot * period_ps[0] / SLOTS + SKEW_PS);
  endtask

  // ==========================================================================
  // Control bits by shift
  // ==========================================================================

  // The first of the six bits ends in u_occ_core.ctl_q[0], the last in
  // u_occ_bus.ctl_q[2].
  task automatic load_ctl(logic [2:0] bus_ctl, logic [2:0] core_ctl);
    logic [5:0] stream;

    stream = {bus_ctl, core_ctl};
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      scan_in[CHAIN] = stream[bit_index];
      scan_pulse();
    end
    #(SCAN_HALF_PS);
    if (ctl_read[0] !== bus_ctl || ctl_read[1] !== core_ctl) begin
      fail($sformatf("control bits read %b %b after the load, %b %b expected",
                     ctl_read[0], ctl_read[1], bus_ctl, core_ctl));
    end
  endtask

  // ==========================================================================
  // One capture
  // ==========================================================================

  int captures = 0;
  int setting_runs [DOMAINS][SETTINGS];
  int setting_misses [DOMAINS][SETTINGS];

  function automatic logic [2:0] setting_ctl(int setting, int filler);
    if (setting == 0) begin
      return {filler[1:0], 1'b0};
    end
    return {2'(setting - 1), 1'b1};
  endfunction

  // The controller under test takes the setting, the other one a setting
  // two further on, and both are counted.
  task automatic capture(int controller, int setting, int fall_slot, int rise_slot);
    int         settings [DOMAINS];
    logic [2:0] ctl [DOMAINS];
    int         start_rises [DOMAINS][POINTS];
    int         pulses;
    logic       missed;

    settings[controller]     = setting;
    settings[1 - controller] = (setting + 2) % SETTINGS;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      ctl[domain] = setting_ctl(settings[domain], fall_slot + domain);
    end
    load_ctl(ctl[0], ctl[1]);

    wait_slot(fall_slot);
    start_rises = rises;
    set_test(1'b1, 1'b0);

    repeat (CAPTURE_CYCLES) @(posedge clk_func[0]);
    #(rise_slot * period_ps[0] / SLOTS + SKEW_PS);
    set_test(1'b1, 1'b1);

    captures++;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      missed = 1'b0;
      for (int point = 0; point < POINTS; point++) begin
        pulses = rises[domain][point] - start_rises[domain][point];
        if (pulses != settings[domain]) begin
          missed = 1'b1;
          fail($sformatf("%s %s: %0d pulses in capture, %0d programmed (ctl %b %b, fall slot %0d, rise slot %0d)",
                         DOMAIN_NAME[domain], POINT_NAME[domain][point], pulses, settings[domain],
                         ctl[0], ctl[1], fall_slot, rise_slot));
        end
      end
      setting_runs[domain][settings[domain]]++;
      setting_misses[domain][settings[domain]] += missed;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int start_rises [DOMAINS][POINTS];
  int func_start [DOMAINS];

  initial begin
    for (int domain = 0; domain < DOMAINS; domain++) begin
      for (int point = 1; point < POINTS; point++) begin
        $display("probe %s %s", DOMAIN_NAME[domain], POINT_NAME[domain][point]);
      end
    end
    shift_rises  = rises;
    shift_pulses = scan_pulses;

    // Resets reach the flops directly while scan_mode is 1.
    #(RESET_PS + SKEW_PS);
    rst_bus_n  = 1'b1;
    rst_core_n = 1'b1;
    tap_trst_n = 1'b1;

    // Captures of each controller and count at several offsets
    for (int controller = 0; controller < DOMAINS; controller++) begin
      for (int setting = 0; setting < SETTINGS; setting++) begin
        for (int phase = 0; phase < PHASES; phase++) begin
          capture(controller, setting, (phase * 4 + setting * 7 + controller * 2) % SLOTS,
                  (phase * 5 + setting * 3 + 11) % SLOTS);
        end
      end
    end

    // Return to functional mode
    load_ctl(3'b000, 3'b000);
    wait_slot(3);
    set_test(1'b1, 1'b0);
    repeat (CAPTURE_CYCLES) @(posedge clk_func[0]);
    #(period_ps[0] * 5 / SLOTS + SKEW_PS);
    set_test(1'b0, 1'b0);
    repeat (2) @(posedge clk_func[0]);
    #(SKEW_PS);
    start_rises = rises;
    func_start  = func_rises;
    repeat (FUNC_CYCLES) @(posedge clk_func[0]);
    #(SKEW_PS);
    for (int domain = 0; domain < DOMAINS; domain++) begin
      for (int point = 0; point < POINTS; point++) begin
        if (rises[domain][point] - start_rises[domain][point] != func_rises[domain] - func_start[domain]) begin
          fail($sformatf("functional mode: %s %s: %0d rising edges for %0d clock cycles", DOMAIN_NAME[domain],
                         POINT_NAME[domain][point], rises[domain][point] - start_rises[domain][point],
                         func_rises[domain] - func_start[domain]));
        end
      end
    end

    // Test entry with the functional clocks running
    #(period_ps[0] * 9 / SLOTS + SKEW_PS);
    set_test(1'b1, 1'b0);
    start_rises = rises;
    repeat (CAPTURE_CYCLES) @(posedge clk_func[0]);
    #(period_ps[0] * 11 / SLOTS + SKEW_PS);
    for (int domain = 0; domain < DOMAINS; domain++) begin
      for (int point = 0; point < POINTS; point++) begin
        if (rises[domain][point] != start_rises[domain][point]) begin
          fail($sformatf("test entry: %s %s: %0d rising edges after the gate closed", DOMAIN_NAME[domain],
                         POINT_NAME[domain][point], rises[domain][point] - start_rises[domain][point]));
        end
      end
    end
    set_test(1'b1, 1'b1);
    capture(0, 3, 6, 13);
    capture(1, 3, 6, 13);
    #(SCAN_HALF_PS);
    check_shift();

    // Result
    $display("controller  setting  ctl  expected  captures  misses");
    for (int domain = 0; domain < DOMAINS; domain++) begin
      for (int setting = 0; setting < SETTINGS; setting++) begin
        $display("%10s  %7d  %3b  %8d  %8d  %6d", DOMAIN_NAME[domain], setting, setting_ctl(setting, 0),
                 setting, setting_runs[domain][setting], setting_misses[domain][setting]);
      end
    end
    if (errors == 0) begin
      $display("OCC FINAL PASS bus_period_ps=%0d core_period_ps=%0d captures=%0d scan_pulses=%0d",
               period_ps[0], period_ps[1], captures, scan_pulses);
      $finish;
    end else begin
      $display("OCC FINAL FAIL bus_period_ps=%0d core_period_ps=%0d captures=%0d errors=%0d",
               period_ps[0], period_ps[1], captures, errors);
      $fatal(1, "clock controller layout check failed");
    end
  end

  // Watchdog
  initial begin
    #(1_000_000_000);
    $display("OCC FINAL FAIL watchdog");
    $fatal(1, "clock controller layout check timed out");
  end

endmodule
