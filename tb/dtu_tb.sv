// ============================================================================
// dtu_tb.sv    Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module dtu_tb;

  import dtu_model_pkg::*;
  import dtu_tb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  string   test_name   = "workload";
  int      seed        = 1;
  real     bus_period  = 7.5;
  real     core_period = 6.0;
  real     tck_period  = 50.0;
  real     core_phase;
  real     tck_phase;
  int      n_bus_cmp   = 32;
  rng_t    rng;
  dtu_model model;

  // ==========================================================================
  // Ports of the unit
  // ==========================================================================

  logic          clk_bus    = 1'b0;
  logic          clk_core   = 1'b0;
  logic          tck        = 1'b0;
  logic          scan_clk   = 1'b0;
  logic          rst_bus_n  = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          tap_trst_n = 1'b0;

  logic [1023:0] wb_data;
  logic [15:0]   wb_valid;

  logic          core_ret_valid;
  logic [31:0]   core_ret_pc;
  logic          core_ret_mem;
  logic          core_ret_store;
  logic [31:0]   core_ret_addr;
  logic          core_halt_req;

  logic          ahb_hsel;
  logic [15:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [2:0]    ahb_hburst;
  logic [3:0]    ahb_hprot;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;

  logic          evt_irq;
  logic          evt_clk_stop_req;

  logic          tap_tms;
  logic          tap_tdi;
  logic          tap_tdo;
  logic [3:0]    dump_shift;
  logic [3:0]    dump_in;
  logic          dump_out;

  logic          scan_en    = 1'b0;
  logic          scan_mode  = 1'b0;
  logic [15:0]   scan_in    = '0;
  logic [15:0]   scan_out;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit  bus_clock_on  = 1'b1;
  bit  core_clock_on = 1'b1;
  bit  tck_on        = 1'b1;
  real core_stretch  = 0.0;
  real tck_stretch   = 0.0;

  initial begin
    forever begin
      #(bus_period / 2.0);
      if (clk_bus)
        clk_bus = 1'b0;
      else if (bus_clock_on)
        clk_bus = 1'b1;
    end
  end

  // A stretch lengthens one low phase of clk_core, which moves its phase
  // against clk_bus without ever shortening a period. With core_clock_on
  // low, clk_core stays low.
  initial begin
    #(core_phase);
    forever begin
      if (core_clock_on)
        clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
      if (core_stretch > 0.0) begin
        #(core_stretch);
        core_stretch = 0.0;
      end
    end
  end

  // tck stretches go into the high phase, so the host can sample 1 ns
  // before every rising edge. With tck_on low, tck stays low.
  initial begin
    #(tck_phase);
    forever begin
      if (tck_on)
        tck = 1'b1;
      #(tck_period / 2.0 + tck_stretch);
      tck_stretch = 0.0;
      tck = 1'b0;
      #(tck_period / 2.0);
    end
  end

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  dtu dut (
    .clk_bus          (clk_bus),
    .rst_bus_n        (rst_bus_n),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .tck              (tck),
    .tap_trst_n       (tap_trst_n),
    .scan_clk         (scan_clk),
    .wb_data          (wb_data),
    .wb_valid         (wb_valid),
    .core_ret_valid   (core_ret_valid),
    .core_ret_pc      (core_ret_pc),
    .core_ret_mem     (core_ret_mem),
    .core_ret_store   (core_ret_store),
    .core_ret_addr    (core_ret_addr),
    .core_halt_req    (core_halt_req),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hburst       (ahb_hburst),
    .ahb_hprot        (ahb_hprot),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .evt_irq          (evt_irq),
    .evt_clk_stop_req (evt_clk_stop_req),
    .tap_tms          (tap_tms),
    .tap_tdi          (tap_tdi),
    .tap_tdo          (tap_tdo),
    .dump_shift       (dump_shift),
    .dump_in          (dump_in),
    .dump_out         (dump_out),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Bench components
  // ==========================================================================

  int bus_cycle;
  int core_cycle;

  dtu_tb_fabric u_fab (
    .clk          (clk_bus),
    .clk_stop_req (evt_clk_stop_req),
    .cycle        (bus_cycle),
    .wb_data      (wb_data),
    .wb_valid     (wb_valid)
  );

  dtu_tb_ahb u_ahb (
    .clk       (clk_bus),
    .cycle     (bus_cycle),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  dtu_tb_retire u_ret (
    .clk            (clk_core),
    .cycle          (core_cycle),
    .core_ret_valid (core_ret_valid),
    .core_ret_pc    (core_ret_pc),
    .core_ret_mem   (core_ret_mem),
    .core_ret_store (core_ret_store),
    .core_ret_addr  (core_ret_addr)
  );

  dtu_tb_jtag u_jtag (
    .tck        (tck),
    .tms        (tap_tms),
    .tdi        (tap_tdi),
    .tdo        (tap_tdo),
    .dump_shift (dump_shift),
    .dump_in    (dump_in),
    .dump_out   (dump_out)
  );

  dtu_tb_chains u_chains (
    .tck        (tck),
    .dump_shift (dump_shift),
    .dump_out   (dump_out),
    .dump_in    (dump_in)
  );

  `include "dtu_tb_check.svh"
  `include "dtu_tb_drops.svh"
  `include "dtu_tb_setup.svh"
  `include "dtu_tb_tests.svh"

  // ==========================================================================
  // Watchdog and verdict
  // ==========================================================================

  realtime watchdog_ns = 2_000_000.0;
  string   tests [$];
  int      wanted_checks = 0;

  initial begin
    #1;
    #(watchdog_ns);
    $error("watchdog: test %s still running at %0t", test_name, $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // Each test ends with this call; the verdict waits for the last test of
  // the run.
  task automatic finish_bench(int minimum);
    int total;
    wanted_checks += minimum;
    if (tests.size() > 0)
      return;
    total   = checks + u_jtag.checks + u_chains.checks;
    errors += u_jtag.errors + u_chains.errors;
    $display("test %s: CORE_DROPPED judged in %0d STATUS reads and open in %0d, %0d drops certain and %0d possible",
             test_name, dropped_judged, dropped_open, drops_certain, drops_possible);
    $display("test %s: %0d checks, %0d errors, %0d episodes, %0.1f us", test_name, total, errors,
             episodes, $realtime / 1000.0);
    if (total < wanted_checks)
      $display("test %s: only %0d checks ran, %0d expected", test_name, total, wanted_checks);
    if (errors == 0 && total >= wanted_checks)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // A run may chain tests (+test=tap+clock_select). The random source is
  // seeded from the first name, so the first test draws what it draws alone.
  function automatic void split_tests(string list);
    int from;
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == "+") begin
        tests.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  initial begin
    string name;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", bus_period));
    split_tests(test_name);
    rng         = new(longint'(seed) * 1000003 + longint'(tests[0].len()) * 7919 +
                      longint'(tests[0][0]) * 131);
    core_phase  = 0.37 + real'(rng.range(0, 5600)) / 1000.0;
    tck_phase   = 1.13 + real'(rng.range(0, 40000)) / 1000.0;
    u_fab.rng   = new(rng.next64());
    u_ret.rng   = new(rng.next64());
    core_now    = new();
    core_old    = new();
    $display("test %s seed %0d: clk_bus %0.2f ns, clk_core phase %0.3f ns, tck phase %0.3f ns",
             test_name, seed, bus_period, core_phase, tck_phase);

    power_on();
    calibrate();
    while (tests.size() > 0) begin
      name = tests.pop_front();
      case (name)
        "workload":           test_workload();
        "bus_cmp":            test_bus_cmp();
        "tap":                test_tap();
        "core_events":        test_core_events();
        "reset_bus":          test_reset_bus();
        "reset_core":         test_reset_core();
        "reset_cdc":          test_reset_cdc();
        "post_trigger":       test_post_trigger();
        "status_sync":        test_status_sync();
        "ahb":                test_ahb();
        "fifo":               test_fifo();
        "random":             test_random();
        "clock_select":       test_clock_select();
        "stale_sample":       test_stale_sample();
        "halt_reset":         test_halt_reset();
        "core_dropped":       test_core_dropped();
        "final_state_change": test_final_state_change();
        "halt_enable_change": test_halt_enable_change();
        "clock_stop_change":  test_clock_stop_change();
        "stop_state_clocks":  test_stop_state_clocks();
        "stop_state_trst":    test_stop_state_trst();
        "reset_in_read":      test_reset_in_read();
        default: begin
          fail($sformatf("unknown test %s", name));
          finish_bench(0);
        end
      endcase
    end
  end

endmodule
