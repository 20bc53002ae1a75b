// ============================================================================
// tap_capture_tb.sv    Scan capture of the TAP on tck
// ============================================================================

`timescale 1ps/1ps

module tap_capture_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int CHAINS        = 16;
  localparam int CASES         = 22;
  localparam int SCAN_PERIOD   = 40000;
  localparam int BUS_HALF      = 3750;
  localparam int CORE_HALF     = 3000;
  localparam int TCK_HALF      = 25000;
  localparam int RESET_TIME    = 120000;
  localparam int ERROR_PRINTS  = 20;
  localparam int FAIL_NAMES    = 5;

  // scan_en stays low for twice this time, beyond the 75 ns that the clock
  // controllers need to finish a burst.
  localparam int CAPTURE_WAIT  = 100000;

  // TAP states and instructions
  localparam logic [3:0] EXIT2_DR    = 4'h0;
  localparam logic [3:0] EXIT1_DR    = 4'h1;
  localparam logic [3:0] SHIFT_DR    = 4'h2;
  localparam logic [3:0] PAUSE_DR    = 4'h3;
  localparam logic [3:0] SELECT_IR   = 4'h4;
  localparam logic [3:0] UPDATE_DR   = 4'h5;
  localparam logic [3:0] CAPTURE_DR  = 4'h6;
  localparam logic [3:0] SELECT_DR   = 4'h7;
  localparam logic [3:0] EXIT2_IR    = 4'h8;
  localparam logic [3:0] EXIT1_IR    = 4'h9;
  localparam logic [3:0] SHIFT_IR    = 4'hA;
  localparam logic [3:0] PAUSE_IR    = 4'hB;
  localparam logic [3:0] RUN_IDLE    = 4'hC;
  localparam logic [3:0] UPDATE_IR   = 4'hD;
  localparam logic [3:0] CAPTURE_IR  = 4'hE;
  localparam logic [3:0] RESET_STATE = 4'hF;
  localparam logic [3:0] IR_IDCODE   = 4'b0001;
  localparam logic [3:0] IR_STATUS   = 4'b0010;
  localparam logic [3:0] IR_DUMP_SEL = 4'b0011;
  localparam logic [3:0] IR_DUMP     = 4'b0100;
  localparam logic [3:0] IR_BYPASS   = 4'b1111;

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Each case loads its own pattern, with the TAP's state and instruction
  // set by name, and pulses tck once. In a shift case scan_en stays high, so
  // the TAP must hold. Every instruction is captured and shifted once, with
  // tdi at both values and its own random pattern, so that each gate of the
  // data register's next-state logic sees more than one input combination.
  // Every state of the controller is loaded at least once, the others with
  // tms at the value that the first cases do not give them.
  typedef struct {
    string      label;
    logic       shift;
    logic       tms;
    logic       tdi;
    logic       trst_n;
    logic [3:0] dump_in;
    logic [3:0] state;
    logic [3:0] ir;
  } case_t;

  case_t cases[CASES];

  initial begin
    cases[0] = '{"Shift-DR, IDCODE",   1'b0, 1'b0, 1'b1, 1'b1, 4'b0110, SHIFT_DR,   IR_IDCODE};
    cases[1] = '{"Capture-DR, STATUS", 1'b0, 1'b1, 1'b0, 1'b1, 4'b1001, CAPTURE_DR, IR_STATUS};
    cases[2] = '{"Shift-DR, DUMP",     1'b1, 1'b0, 1'b1, 1'b1, 4'b0101, SHIFT_DR,   IR_DUMP};
    cases[3] = '{"Shift-DR, STATUS",   1'b0, 1'b0, 1'b0, 1'b1, 4'b0011, SHIFT_DR,   IR_STATUS};
    cases[4] = '{"Capture-DR, IDCODE", 1'b0, 1'b0, 1'b1, 1'b1, 4'b1100, CAPTURE_DR, IR_IDCODE};
    cases[5] = '{"Shift-DR, DUMP_SEL", 1'b0, 1'b0, 1'b1, 1'b1, 4'b1010, SHIFT_DR,   IR_DUMP_SEL};
    cases[6] = '{"Capture-DR, DUMP_SEL", 1'b0, 1'b1, 1'b0, 1'b1, 4'b0110, CAPTURE_DR, IR_DUMP_SEL};
    cases[7] = '{"Shift-DR, BYPASS",   1'b0, 1'b1, 1'b1, 1'b1, 4'b1001, SHIFT_DR,   IR_BYPASS};
    cases[8] = '{"Update-DR, DUMP_SEL", 1'b0, 1'b0, 1'b0, 1'b1, 4'b0101, UPDATE_DR,  IR_DUMP_SEL};
    cases[9] = '{"Shift-IR, STATUS",   1'b0, 1'b0, 1'b1, 1'b1, 4'b1110, SHIFT_IR,   IR_STATUS};
    cases[10] = '{"Exit1-DR, IDCODE",  1'b0, 1'b0, 1'b0, 1'b1, 4'b0001, EXIT1_DR,   IR_IDCODE};
    cases[11] = '{"Pause-DR, STATUS",  1'b0, 1'b1, 1'b1, 1'b1, 4'b0010, PAUSE_DR,   IR_STATUS};
    cases[12] = '{"Select-DR, DUMP",   1'b0, 1'b0, 1'b0, 1'b1, 4'b0100, SELECT_DR,  IR_DUMP};
    cases[13] = '{"Run-Test/Idle, IDCODE", 1'b0, 1'b1, 1'b1, 1'b1, 4'b1000, RUN_IDLE, IR_IDCODE};
    cases[14] = '{"Exit2-IR, STATUS",  1'b0, 1'b0, 1'b0, 1'b1, 4'b0111, EXIT2_IR,   IR_STATUS};
    cases[15] = '{"Capture-IR, DUMP_SEL", 1'b0, 1'b1, 1'b1, 1'b1, 4'b1011, CAPTURE_IR, IR_DUMP_SEL};
    cases[16] = '{"Test-Logic-Reset, IDCODE", 1'b0, 1'b0, 1'b0, 1'b1, 4'b1101, RESET_STATE, IR_IDCODE};
    cases[17] = '{"Select-IR, BYPASS", 1'b0, 1'b1, 1'b1, 1'b1, 4'b1111, SELECT_IR,  IR_BYPASS};
    cases[18] = '{"Pause-IR, DUMP",    1'b0, 1'b0, 1'b0, 1'b1, 4'b0000, PAUSE_IR,   IR_DUMP};
    cases[19] = '{"Exit2-DR, STATUS",  1'b0, 1'b1, 1'b1, 1'b1, 4'b1001, EXIT2_DR,   IR_STATUS};
    cases[20] = '{"Update-IR, IDCODE", 1'b0, 1'b0, 1'b1, 1'b1, 4'b0110, UPDATE_IR,  IR_IDCODE};
    cases[21] = '{"Exit1-IR, DUMP_SEL", 1'b0, 1'b1, 1'b0, 1'b1, 4'b1010, EXIT1_IR,   IR_DUMP_SEL};
  end

  // ==========================================================================
  // Layout netlist
  // ==========================================================================

  logic          clk_bus    = 1'b0;
  logic          clk_core   = 1'b0;
  logic          tck        = 1'b0;
  logic          scan_clk   = 1'b0;
  logic          rst_bus_n  = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          tap_trst_n = 1'b0;
  logic          tap_tms    = 1'b1;
  logic          tap_tdi    = 1'b0;
  logic [3:0]    dump_in    = 4'd0;
  logic          scan_mode  = 1'b1;
  logic          scan_en    = 1'b1;
  logic [15:0]   scan_in    = '0;
  logic [15:0]   scan_out;

  logic          core_halt_req;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic          evt_irq;
  logic          evt_clk_stop_req;
  logic          tap_tdo;
  logic [3:0]    dump_shift;
  logic          dump_out;

  dtu dut (
    .clk_bus          (clk_bus),
    .rst_bus_n        (rst_bus_n),
    .clk_core         (clk_core),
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
  // RTL reference of the TAP
  // ==========================================================================

  logic [2:0] seq_state  = '0;
  logic       triggered  = 1'b0;
  logic       stopped    = 1'b0;
  logic       clk_stop   = 1'b0;

  // clk_bus stays low because the bus controller's capture enable is loaded
  // off. scan_en stays low also in a shift case, where the reference gives
  // the values that a capture would have taken.
  dtu_tap reference (
    .tck        (tck),
    .tap_trst_n (tap_trst_n),
    .clk_bus    (1'b0),
    .rst_bus_n  (rst_bus_n),
    .scan_mode  (1'b1),
    .scan_en    (1'b0),
    .tms        (tap_tms),
    .tdi        (tap_tdi),
    .tdo        (),
    .dump_shift (),
    .dump_in    (dump_in),
    .dump_out   (),
    .seq_state  (seq_state),
    .triggered  (triggered),
    .stopped    (stopped),
    .clk_stop   (clk_stop)
  );

  // ==========================================================================
  // Free-running clocks
  // ==========================================================================

  // The functional clocks run throughout, as the tester leaves them, so only
  // the clock controllers keep their domains still in capture. tck and
  // scan_clk stay low while scan_en changes.
  initial begin
    #(1100);
    forever #(BUS_HALF) clk_bus = ~clk_bus;
  end

  initial begin
    #(1700);
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

  // ==========================================================================
  // Errors
  // ==========================================================================

  int    errors = 0;
  string failed_names[$];

  function automatic void fail(string name, string message);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
    if (name != "" && failed_names.size() < FAIL_NAMES && !(name inside {failed_names})) begin
      failed_names.push_back(name);
    end
  endfunction

  function automatic void stop(string message);
    $display("TAP CAPTURE FAIL %s", message);
    $fatal(1, "tap capture check could not run");
  endfunction

  // ==========================================================================
  // Chain cells
  // ==========================================================================

  // A register that resets to 1 sits in its flop as the complement, since
  // the kit's scan flops reset to 0 only. The chains shift flop values.
  string cell_name[CHAINS][$];
  int    chain_of[string];
  int    index_of[string];
  bit    inverted[string];
  int    chain_length[CHAINS];
  int    longest = 0;
  int    cell_count = 0;

  task automatic read_cells();
    string path;
    string name;
    int    file;
    int    chain;
    int    position;
    int    complement;
    int    fields;

    if (!$value$plusargs("cells=%s", path)) begin
      stop("no +cells file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      stop($sformatf("cannot open %s", path));
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %s %d\n", chain, position, name, complement);
      if (fields != 4) begin
        stop($sformatf("unparsed line %0d of %s", cell_count + 1, path));
      end
      if (chain < 0 || chain >= CHAINS || position != cell_name[chain].size() + 1) begin
        stop($sformatf("%s: %s out of order", path, name));
      end
      cell_name[chain].push_back(name);
      chain_of[name] = chain;
      index_of[name] = position - 1;
      inverted[name] = complement[0];
      cell_count++;
    end
    $fclose(file);

    for (int index = 0; index < CHAINS; index++) begin
      chain_length[index] = cell_name[index].size();
      longest = (chain_length[index] > longest) ? chain_length[index] : longest;
      if (chain_length[index] == 0) begin
        stop($sformatf("chain %0d has no cells", index));
      end
    end
  endtask

  // ==========================================================================
  // Patterns
  // ==========================================================================

  logic loaded[CASES][CHAINS][$];
  logic expected[CHAINS][$];
  int   current = 0;

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic void set_bit(int case_index, string name, logic value);
    if (!chain_of.exists(name)) begin
      stop($sformatf("%s is on no chain", name));
    end
    loaded[case_index][chain_of[name]][index_of[name]] = value ^ inverted[name];
  endfunction

  function automatic void set_register(int case_index, string name, logic [3:0] value);
    for (int index = 0; index < 4; index++) begin
      set_bit(case_index, $sformatf("%s[%0d]", name, index), value[index]);
    end
  endfunction

  // Both capture enables are off, so the bus and core domains get no pulse.
  task automatic make_patterns();
    logic [31:0] state;
    for (int case_index = 0; case_index < CASES; case_index++) begin
      state = 32'h2545_F491 ^ (case_index * 32'h9E37_79B9);
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int index = 0; index < chain_length[chain]; index++) begin
          state = xorshift(state);
          loaded[case_index][chain].push_back(state[16]);
        end
      end
      set_bit(case_index, "u_occ_bus.ctl_q[0]", 1'b0);
      set_bit(case_index, "u_occ_core.ctl_q[0]", 1'b0);
      set_register(case_index, "u_tap.state", cases[case_index].state);
      set_register(case_index, "u_tap.ir", cases[case_index].ir);
    end
  endtask

  function automatic logic loaded_bit(string name);
    if (!chain_of.exists(name)) begin
      stop($sformatf("%s is on no chain", name));
    end
    return loaded[current][chain_of[name]][index_of[name]] ^ inverted[name];
  endfunction

  // ==========================================================================
  // Expected values from the reference
  // ==========================================================================

  int tap_moved[CASES];
  int case_errors[CASES];

  // Values from the reference are register values, turned into flop values
  // here.
  function automatic void reference_bit(string name, logic value);
    int   chain = chain_of[name];
    int   index = index_of[name];
    logic flop;
    if (value !== 1'b0 && value !== 1'b1) begin
      case_errors[current]++;
      fail(name, $sformatf("case %0d: the reference gives %b for %s", current, value, name));
      return;
    end
    flop = value ^ inverted[name];
    if (flop !== loaded[current][chain][index]) begin
      tap_moved[current]++;
    end
    if (!cases[current].shift) begin
      expected[chain][index] = flop;
    end
  endfunction

  function automatic void reference_alias(string rtl_name, string name, logic value);
    logic flop = value ^ inverted[name];
    if (flop !== expected[chain_of[name]][index_of[name]] && !cases[current].shift) begin
      case_errors[current]++;
      fail(rtl_name, $sformatf("case %0d: merged %s takes %b in the reference, unlike %s", current,
                               rtl_name, value, name));
    end
  endfunction

  function automatic void reference_constant(string rtl_name, logic constant, logic value);
    if (value !== constant) begin
      case_errors[current]++;
      fail(rtl_name, $sformatf("case %0d: constant %s takes %b in the reference", current, rtl_name, value));
    end
  endfunction

  `include "tap_reference.svh"

  // ==========================================================================
  // Shift and capture
  // ==========================================================================

  // One pass of the longest chain's length: the captured state of case
  // unload_case leaves while the pattern of case load_case enters. -1 skips
  // either side.
  task automatic shift_pass(int unload_case, int load_case);
    int   position;
    int   index;
    logic value;
    for (int edge_index = 1; edge_index <= longest; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = longest - edge_index;
        scan_in[chain] = (load_case >= 0 && position < chain_length[chain])
                       ? loaded[load_case][chain][position] : 1'b0;
        if (unload_case < 0 || edge_index > chain_length[chain]) begin
          continue;
        end
        index = chain_length[chain] - edge_index;
        value = expected[chain][index];
        if (scan_out[chain] !== value) begin
          case_errors[unload_case]++;
          fail(cell_name[chain][index],
               $sformatf("case %0d: %s (chain %0d cell %0d) unloads %b, expected %b, loaded %b",
                         unload_case, cell_name[chain][index], chain, index + 1, scan_out[chain],
                         value, loaded[unload_case][chain][index]));
        end
      end
      #(SCAN_PERIOD / 4);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 4);
    end
  endtask

  task automatic capture(int case_index);
    current = case_index;
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected[chain] = loaded[case_index][chain];
    end

    // Sequencer outputs into the TAP
    seq_state = {loaded_bit("u_seq.state[2]"), loaded_bit("u_seq.state[1]"), loaded_bit("u_seq.state[0]")};
    triggered = loaded_bit("u_seq.triggered");
    stopped   = loaded_bit("u_seq.stopped");
    clk_stop  = loaded_bit("u_seq.clk_stop");
    load_reference();

    tap_tms    = cases[case_index].tms;
    tap_tdi    = cases[case_index].tdi;
    tap_trst_n = cases[case_index].trst_n;
    dump_in    = cases[case_index].dump_in;

    #(SCAN_PERIOD / 4);
    scan_en = cases[case_index].shift;
    #(CAPTURE_WAIT);
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
    #(CAPTURE_WAIT);
    scan_en = 1'b1;
    read_reference();
    #(SCAN_PERIOD / 4);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #1;
    read_cells();
    make_patterns();
    $display("tap capture: %0d cells on %0d chains, longest %0d", cell_count, CHAINS, longest);

    // Resets reach the flops directly while scan_mode is 1.
    #(RESET_TIME);
    rst_bus_n  = 1'b1;
    rst_core_n = 1'b1;
    tap_trst_n = 1'b1;
    #(SCAN_PERIOD);

    shift_pass(-1, 0);
    for (int case_index = 0; case_index < CASES; case_index++) begin
      capture(case_index);
      shift_pass(case_index, (case_index + 1 < CASES) ? case_index + 1 : -1);
    end

    // A case in which no TAP flop would move cannot tell capture from hold.
    for (int case_index = 0; case_index < CASES; case_index++) begin
      if (tap_moved[case_index] == 0) begin
        fail("", $sformatf("case %0d: no TAP flop moves in the reference", case_index));
      end
    end

    // Result
    $display("case  scan_en  tms  tdi  trst_n  dump_in  tap_moved  errors  loaded");
    for (int case_index = 0; case_index < CASES; case_index++) begin
      $display("%4d  %7d  %3d  %3d  %6d     %4b  %9d  %6d  %s", case_index, cases[case_index].shift,
               cases[case_index].tms, cases[case_index].tdi, cases[case_index].trst_n,
               cases[case_index].dump_in, tap_moved[case_index], case_errors[case_index],
               cases[case_index].label);
    end
    if (errors == 0) begin
      $display("TAP CAPTURE PASS cases=%0d cells=%0d", CASES, cell_count);
      $finish;
    end else begin
      $display("TAP CAPTURE FAIL cases=%0d errors=%0d first: %s", CASES, errors,
               join_names(failed_names));
      $fatal(1, "tap capture check failed");
    end
  end

  function automatic string join_names(string names[$]);
    string text = "";
    foreach (names[index]) begin
      text = {text, (index == 0) ? "" : ", ", names[index]};
    end
    return text;
  endfunction

endmodule
