// ============================================================================
// scan_shift_tb.sv    Shift through all 16 scan chains
// ============================================================================

`timescale 1ps/1ps

module scan_shift_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int CHAINS        = 16;
  localparam int SCAN_PERIOD   = 40000;
  localparam int BUS_HALF      = 3750;
  localparam int CORE_HALF     = 3000;
  localparam int TCK_HALF      = 25000;
  localparam int RESET_TIME    = 120000;
  localparam int PATTERN_BITS  = 69;
  localparam int FLUSH_MARGIN  = 8;
  localparam int ERROR_PRINTS  = 20;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic          clk_bus    = 1'b0;
  logic          clk_core   = 1'b0;
  logic          tck        = 1'b0;
  logic          scan_clk   = 1'b0;
  logic          rst_bus_n  = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          tap_trst_n = 1'b0;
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
  // Free-running clocks
  // ==========================================================================

  // The functional clocks and tck keep running through shift, as the tester
  // leaves them. Only scan_clk may move the chains.
  initial begin
    #(1100);
    forever #(BUS_HALF) clk_bus = ~clk_bus;
  end

  initial begin
    #(1700);
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

  initial begin
    #(SCAN_PERIOD);
    forever #(TCK_HALF) tck = ~tck;
  end

  // ==========================================================================
  // Chain lengths and patterns
  // ==========================================================================

  int chain_length[CHAINS];
  int longest = 0;
  int flush_bits;

  // Walking one over eight bytes, behind a marker bit and the chain number.
  function automatic logic pattern_bit(int chain, int index);
    int walk;
    if (index == 0) begin
      return 1'b1;
    end
    if (index < 5) begin
      return chain[4 - index];
    end
    walk = index - 5;
    return (walk % 8) == (walk / 8);
  endfunction

  // Zeros, the pattern, its complement, then zeros again.
  function automatic logic stream_bit(int chain, int index);
    int offset;
    offset = index - flush_bits;
    if (offset < 0) begin
      return 1'b0;
    end
    if (offset < PATTERN_BITS) begin
      return pattern_bit(chain, offset);
    end
    if (offset < 2 * PATTERN_BITS) begin
      return ~pattern_bit(chain, offset - PATTERN_BITS);
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Error count
  // ==========================================================================

  int errors = 0;
  int chain_errors[CHAINS];
  int marker_edge[CHAINS];

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int cycles;
  logic expected;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain])) begin
        $display("SCAN SHIFT FAIL no length for chain %0d", chain);
        $fatal(1, "chain length missing");
      end
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
      marker_edge[chain] = -1;
    end
    flush_bits = longest + FLUSH_MARGIN;
    cycles     = flush_bits + 2 * PATTERN_BITS + longest + FLUSH_MARGIN;

    // Resets reach the flops directly while scan_mode is 1.
    #(RESET_TIME);
    rst_bus_n  = 1'b1;
    rst_core_n = 1'b1;
    tap_trst_n = 1'b1;
    #(SCAN_PERIOD);

    // Edge j is the j-th rising edge of scan_clk. After it the output of a
    // chain of length L shows the bit that entered at edge j - L + 1.
    for (int edge_index = 1; edge_index <= cycles; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_bit(chain, edge_index - 1);
      end
      #(SCAN_PERIOD / 4);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 4 - 2000);

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index < chain_length[chain]) begin
          continue;
        end
        expected = stream_bit(chain, edge_index - chain_length[chain]);
        if (scan_out[chain] === 1'b1 && marker_edge[chain] < 0) begin
          marker_edge[chain] = edge_index;
        end
        if (scan_out[chain] !== expected) begin
          chain_errors[chain]++;
          fail($sformatf("chain %0d edge %0d: scan_out %b, expected %b", chain, edge_index,
                         scan_out[chain], expected));
        end
      end
      #(2000);
    end

    // Result
    $display("chain  length  measured  errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %8d  %6d", chain, chain_length[chain],
               (marker_edge[chain] < 0) ? -1 : marker_edge[chain] - flush_bits,
               chain_errors[chain]);
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS chains=%0d edges=%0d", CHAINS, cycles);
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL chains=%0d edges=%0d errors=%0d", CHAINS, cycles, errors);
      $fatal(1, "scan shift check failed");
    end
  end

endmodule
