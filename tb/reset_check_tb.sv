// ============================================================================
// reset_check_tb.sv    Control outputs known after each reset
// ============================================================================

`timescale 1ps/1ps

module reset_check_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int BUS_HALF      = 3750;
  localparam int CORE_HALF     = 3000;
  localparam int TCK_HALF      = 25000;
  localparam int RESET_TIME    = 120000;
  localparam int READ_TIMEOUT  = 40;
  localparam int ERROR_PRINTS  = 20;
  localparam int REGISTERS     = 10;

  localparam logic [15:0] CTRL_ADDR = 16'h0004;

  // Control and status registers, 0x000 to 0x024
  localparam logic [15:0] REGISTER_ADDR [REGISTERS] = '{
    16'h0000, 16'h0004, 16'h0008, 16'h000C, 16'h0010,
    16'h0014, 16'h0018, 16'h001C, 16'h0020, 16'h0024
  };

  // ==========================================================================
  // Design
  // ==========================================================================

  logic          clk_bus    = 1'b0;
  logic          clk_core   = 1'b0;
  logic          tck        = 1'b0;
  logic          rst_bus_n  = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          tap_trst_n = 1'b0;

  logic          ahb_hsel   = 1'b0;
  logic [15:0]   ahb_haddr  = '0;
  logic [1:0]    ahb_htrans = 2'b00;
  logic          ahb_hwrite = 1'b0;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic          data_phase = 1'b0;

  logic          core_ret_valid = 1'b0;
  logic [31:0]   core_ret_pc    = '0;
  logic          core_halt_req;
  logic          tap_tms = 1'b1;
  logic          tap_tdi = 1'b0;
  logic          tap_tdo;
  logic [3:0]    dump_shift;
  logic          dump_out;
  logic          evt_irq;
  logic          evt_clk_stop_req;
  logic [15:0]   scan_out;

  // The bus returns the slave's own ready in a data phase to the unit.
  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  dtu dut (
    .clk_bus          (clk_bus),
    .rst_bus_n        (rst_bus_n),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .tck              (tck),
    .tap_trst_n       (tap_trst_n),
    .scan_clk         (1'b0),
    .wb_data          (1024'd0),
    .wb_valid         (16'd0),
    .core_ret_valid   (core_ret_valid),
    .core_ret_pc      (core_ret_pc),
    .core_ret_mem     (1'b0),
    .core_ret_store   (1'b0),
    .core_ret_addr    (32'd0),
    .core_halt_req    (core_halt_req),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (3'b010),
    .ahb_hburst       (3'd0),
    .ahb_hprot        (4'd0),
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
    .dump_in          (4'd0),
    .dump_out         (dump_out),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    #(1100);
    forever #(BUS_HALF) clk_bus = ~clk_bus;
  end

  initial begin
    #(1700);
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

  initial begin
    #(4300);
    forever #(TCK_HALF) tck = ~tck;
  end

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================

  int  errors = 0;
  int  unknown_events = 0;
  int  checks = 0;
  bit  watching = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
  endfunction

  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(core_halt_req))    names = {names, " core_halt_req"};
    if ($isunknown(ahb_hreadyout))    names = {names, " ahb_hreadyout"};
    if ($isunknown(ahb_hresp))        names = {names, " ahb_hresp"};
    if ($isunknown(evt_irq))          names = {names, " evt_irq"};
    if ($isunknown(evt_clk_stop_req)) names = {names, " evt_clk_stop_req"};
    if ($isunknown(tap_tdo))          names = {names, " tap_tdo"};
    if ($isunknown(dump_shift))       names = {names, " dump_shift"};
    if ($isunknown(dump_out))         names = {names, " dump_out"};
    return names;
  endfunction

  task automatic check_outputs(string when);
    string names;
    checks++;
    names = unknown_outputs();
    if (names != "") begin
      fail($sformatf("%s: unknown%s", when, names));
    end
  endtask

  // Once the power-on reset has run its minimum length, no control output
  // may become unknown again, in or out of a later reset.
  always @(core_halt_req, ahb_hreadyout, ahb_hresp, evt_irq, evt_clk_stop_req,
           tap_tdo, dump_shift, dump_out) begin
    if (watching && unknown_outputs() != "") begin
      unknown_events++;
      fail($sformatf("output went unknown:%s", unknown_outputs()));
    end
  end

  // ==========================================================================
  // AHB-Lite transfers
  // ==========================================================================

  task automatic ahb_transfer(logic write, logic [15:0] addr, logic [31:0] wdata,
                              output logic [31:0] rdata, output logic resp);
    int waits;

    @(posedge clk_bus);
    #(1000);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = addr;
    ahb_hwrite = write;
    @(posedge clk_bus);
    #(1000);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    data_phase = 1'b1;

    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < READ_TIMEOUT) begin
      @(posedge clk_bus);
      #(1000);
      waits++;
    end
    rdata = ahb_hrdata;
    resp  = ahb_hresp;
    if (waits >= READ_TIMEOUT) begin
      fail($sformatf("transfer to 0x%04h not completed in %0d cycles", addr, READ_TIMEOUT));
    end
    @(posedge clk_bus);
    #(1000);
    data_phase = 1'b0;
  endtask

  task automatic read_registers(string when);
    logic [31:0] data;
    logic        resp;
    foreach (REGISTER_ADDR[index]) begin
      ahb_transfer(1'b0, REGISTER_ADDR[index], 32'd0, data, resp);
      checks++;
      $display("%s: read 0x%03h  data %h  response %b", when, REGISTER_ADDR[index], data, resp);
      if ($isunknown(data) || $isunknown(resp)) begin
        fail($sformatf("%s: read of 0x%03h gave data %h, response %b", when,
                       REGISTER_ADDR[index], data, resp));
      end
    end
  endtask

  task automatic write_register(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    logic        resp;
    ahb_transfer(1'b1, addr, data, unused, resp);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic pulse_reset(bit bus, bit core, bit tap, string name);
    if (bus)  rst_bus_n  = 1'b0;
    if (core) rst_core_n = 1'b0;
    if (tap)  tap_trst_n = 1'b0;
    #(RESET_TIME);
    check_outputs($sformatf("end of %s", name));
    rst_bus_n  = 1'b1;
    rst_core_n = 1'b1;
    tap_trst_n = 1'b1;
    repeat (8) @(posedge clk_bus);
    check_outputs($sformatf("after %s", name));
    read_registers(name);
  endtask

  // Retire beats and TAP moves keep every domain busy between resets.
  initial begin
    forever begin
      @(posedge clk_core);
      #(500);
      core_ret_valid = ~core_ret_valid;
      core_ret_pc    = core_ret_pc + 32'd4;
    end
  end

  initial begin
    forever begin
      @(negedge tck);
      tap_tms = ($urandom_range(3) == 0);
      tap_tdi = $urandom_range(1);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    // Power-on: all three resets together, from an unknown state
    #(RESET_TIME);
    check_outputs("end of power-on reset");
    watching   = 1'b1;
    rst_bus_n  = 1'b1;
    rst_core_n = 1'b1;
    tap_trst_n = 1'b1;
    repeat (8) @(posedge clk_bus);
    check_outputs("after power-on reset");
    read_registers("power-on reset");

    // Each reset alone, with the unit running
    write_register(CTRL_ADDR, 32'h0000_000F);
    repeat (20) @(posedge clk_bus);
    #(2300);
    pulse_reset(1'b1, 1'b0, 1'b0, "rst_bus_n alone");

    write_register(CTRL_ADDR, 32'h0000_000F);
    repeat (20) @(posedge clk_core);
    #(1300);
    pulse_reset(1'b0, 1'b1, 1'b0, "rst_core_n alone");

    repeat (5) @(posedge tck);
    #(7100);
    pulse_reset(1'b0, 1'b0, 1'b1, "tap_trst_n alone");

    // All three again, mid-run
    write_register(CTRL_ADDR, 32'h0000_000F);
    repeat (10) @(posedge clk_bus);
    #(4100);
    pulse_reset(1'b1, 1'b1, 1'b1, "all three together");

    repeat (20) @(posedge clk_bus);
    check_outputs("end of run");

    // Result
    $display("checks %0d  unknown events %0d  errors %0d", checks, unknown_events, errors);
    if (errors == 0) begin
      $display("RESET CHECK PASS checks=%0d", checks);
      $finish;
    end else begin
      $display("RESET CHECK FAIL checks=%0d errors=%0d", checks, errors);
      $fatal(1, "reset check failed");
    end
  end

  // Watchdog
  initial begin
    #(100_000_000);
    $display("RESET CHECK FAIL watchdog");
    $fatal(1, "reset check timed out");
  end

endmodule
