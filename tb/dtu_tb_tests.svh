// ============================================================================
// dtu_tb_tests.svh    Test sequences
// ============================================================================

  // ==========================================================================
  // Common pieces
  // ==========================================================================

  function automatic logic [31:0] ctrl_word(bit core_trace, bit halt_en, bit clk_stop_en,
                                            int qual, bit group_auto, int group, int final_state);
    return {13'h0, 3'(final_state), 4'h0, 4'(group), 1'b0, group_auto, 2'(qual),
            clk_stop_en, halt_en, core_trace, 1'b0};
  endfunction

  // Sample of a bus record, from its stamp
  function automatic int sample_of(record_t r);
    return run_first_sample + int'(26'(bus_stamp(r) - model.first_stamp));
  endfunction

  // Keeps the halt request cleared while a workload runs
  task automatic clear_halts_for(int cycles);
    int left;
    left = cycles;
    while (left > 0) begin
      bus_cycles(64);
      left -= 64;
      if (core_halt_req === 1'b1) begin
        halt_clear();
        left -= 30;
      end
    end
  endtask

  // ==========================================================================
  // Sustained workload
  // ==========================================================================

  task automatic workload_core_config();
    logic [31:0] pc_halt;
    pc_halt = u_ret.pc_base + 32'(4 * 37);
    set_shadow(0, cctrl(1, 0, 1, 0, 0, 0, 0, 1), u_ret.pc_base, u_ret.pc_base + 32'h7F);
    set_shadow(1, cctrl(1, 0, 0, 0, 2, 0, 1, 1), 32'h0, 32'h0);
    set_shadow(2, cctrl(1, 0, 0, 0, 0, 1, 0, 0), pc_halt, 32'hFFFF_FFFF);
    set_shadow(3, cctrl(1, 1, 1, 0, 1, 0, 1, 0), u_ret.addr_base, u_ret.addr_base + 32'h3_FFFF);
    set_shadow(4, cctrl(1, 1, 1, 1, 3, 0, 0, 0), u_ret.addr_base, u_ret.addr_base + 32'h1_FFFF);
    set_shadow(5, cctrl(1, 0, 0, 0, 0, 0, 0, 0), u_ret.pc_base, 32'hFFFF_FF0F);
    set_shadow(6, cctrl(1, 0, 1, 1, 0, 0, 0, 0), u_ret.pc_base + 32'h40, u_ret.pc_base + 32'hBF);
    set_shadow(7, cctrl(0, 0, 0, 0, 0, 1, 1, 1), 32'h0, 32'h0);
    core_apply();
  endtask

  // CORE_DROPPED after the continuous trace, with no marker in the buffer:
  // the walk above explains the newest records, and the type of every older
  // one is read here.
  task automatic workload_dropped();
    logic [31:0] status;
    xfer_t       q[$];
    result_t     res[$];
    int          older;
    int          markers;
    reg_read(A_STATUS, status);
    `CHECK(status[10] === 1'b1, ("workload: CORE_DROPPED %b after the continuous trace dropped records", status[10]))
    older   = model.wptr - dut_recs.size();
    markers = 0;
    q.delete();
    for (int r = 0; r < older; r++)
      q.push_back(xfer(A_TRACE + 16 * r + 12, 1'b0));
    transfers(q, res);
    foreach (res[i])
      if (res[i].rdata[31:30] === REC_MARKER)
        markers++;
    `CHECK(!model.wrapped && older > 0 && markers == 0,
           ("workload: %0d markers in the %0d records before the walked ones (wrapped %b)", markers, older,
            model.wrapped))
  endtask

  task automatic test_workload();
    int          first_bus;
    int          last_bus;
    realtime     window_ns;
    real         gbps;
    int          records;
    int          group;
    int          markers_before;

    random_bus_cmps(4);
    set_state(0, 32'h0000_000F, tctrl(1, 0, 0, 0, 1), 0, 0, 32'h0000_00F0, 32'h2, 32'd100, 1);
    // Core events only count down in state 1: their arrival cycle at the
    // sequencer is free within four bus cycles.
    set_state(1, 32'h0000_00F0, tctrl(1, 0, 0, 0, 0), 32'h0000_0300, tctrl(1, 0, 0, 1, 2),
              32'h0000_000F, 32'h1, 32'd50, 1);
    set_state(2, 32'h0000_0F00, tctrl(1, 0, 0, 0, 0), 0, 0, 0, 32'h4, 32'd20, 1);
    workload_core_config();
    u_ret.random_beats  = 1'b1;
    u_ret.valid_percent = 70;
    u_fab.random_mode   = 1'b1;
    u_fab.valid_percent = 70;

    // Continuous trace. Bus records take every slot (QUAL 0), so core records
    // are dropped and the marker waits for room, which comes only after the
    // trace stops, when the packer empties the FIFO without writing.
    markers_before = markers_seen;
    run_start(ctrl_word(1, 0, 0, 0, 1, 0, 7));
    clear_halts_for(1600);
    run_stop();
    episode_check(640);
    workload_dropped();

    // Throughput over the window the buffer holds
    first_bus = -1;
    last_bus  = -1;
    foreach (dut_recs[i]) begin
      if (record_type(dut_recs[i]) == REC_BUS) begin
        if (first_bus < 0)
          first_bus = i;
        last_bus = i;
      end
    end
    `CHECK(markers_seen == markers_before, ("workload: %0d markers among the walked records of the continuous trace",
                                            markers_seen - markers_before))
    `CHECK(first_bus >= 0 && last_bus - first_bus >= 600,
           ("workload: only %0d bus records in the window", last_bus - first_bus))
    if (first_bus >= 0 && last_bus > first_bus) begin
      window_ns = u_fab.edge_time[sample_of(dut_recs[last_bus]) % u_fab.HISTORY] -
                  u_fab.edge_time[sample_of(dut_recs[first_bus]) % u_fab.HISTORY];
      records   = last_bus - first_bus;
      gbps      = real'(records) * 128.0 / window_ns;
      $display("FIGURE trace_gbps %0.2f", gbps);
      `CHECK(gbps >= 17.0, ("workload: %0.2f Gb/s of continuous trace", gbps))
    end

    // Halt latency, port to port, from the halts of the continuous trace
    $display("FIGURE halt_latency_cycles %0d", halt_latency_max);
    `CHECK(halt_seen >= 8 && halt_latency_max >= 0 && halt_latency_max <= 5,
           ("workload: %0d halts seen, largest latency %0d core cycles", halt_seen, halt_latency_max))

    // Core records in the cycles without a bus record
    group = rng.range(0, 15);
    u_fab.valid_percent = 80;
    run_start(ctrl_word(1, 0, 0, 2, 0, group, 7));
    clear_halts_for(2400);
    run_stop();
    episode_check(1100);
    `CHECK(core_records_seen > 100, ("workload: only %0d core records merged", core_records_seen))

    u_ret.random_beats = 1'b0;
    core_cycles(20);
    if (core_halt_req === 1'b1)
      halt_clear();
    `CHECK(halt_latency_max <= 5, ("workload: largest halt latency %0d core cycles", halt_latency_max))
    finish_bench(8000);
  endtask

  // ==========================================================================
  // Bus comparators at their bounds
  // ==========================================================================

  function automatic logic [63:0] edge_value(int n);
    case (n)
      0:       return 64'h0000_0000_0000_00FF;
      1:       return 64'h0000_0000_0000_0100;
      2:       return 64'h0000_0000_0000_01FF;
      3:       return 64'hFFFF_FFFF_FFFF_FFFF;
      4:       return 64'h0000_0000_0000_0000;
      5:       return 64'h0000_0000_00FF_FFFF;
      6:       return 64'h0000_0000_0100_0000;
      7:       return 64'h0000_00FF_FFFF_FFFF;
      8:       return 64'h0000_0100_0000_0000;
      9:       return 64'h7FFF_FFFF_FFFF_FFFF;
      10:      return 64'h8000_0000_0000_0000;
      11:      return {rng.next32(), 32'h00FF_FFFF};
      12:      return {rng.next32(), 16'h01FF, 16'hFFFF};
      default: return rng.next64();
    endcase
  endfunction

  task automatic test_bus_cmp();
    logic [63:0]   low  [32];
    logic [63:0]   high [32];
    logic [63:0]   value[32];
    logic [63:0]   mask [32];
    logic [31:0]   ctrl [32];
    logic [63:0]   probes[$];
    logic [1023:0] data;
    logic [15:0]   valid;
    int            group;
    int            mode;

    u_fab.random_mode   = 1'b0;
    clear_states(1'b1);
    for (int round = 0; round < 5; round++) begin
      for (int i = 0; i < n_bus_cmp; i++) begin
        group = rng.range(0, 15);
        if (round == 0 && i == 0) begin
          low[i]  = 64'h01FF;
          high[i] = '1;
          mode    = 0;
        end else begin
          low[i]  = edge_value(round < 4 ? rng.range(0, 12) : 13);
          high[i] = edge_value(round < 4 ? rng.range(0, 12) : 13);
          if (rng.chance(75) && low[i] > high[i]) begin
            value[i] = low[i];
            low[i]   = high[i];
            high[i]  = value[i];
          end
          mode = rng.range(0, 5);
        end
        value[i] = rng.next64();
        mask[i]  = rng.chance(50) ? rng.next64() : (rng.chance(50) ? 64'hFFFF_FFFF_0000_00FF : '1);
        case (mode)
          0, 1:    ctrl[i] = {20'h0, 4'(group), 4'h0, 4'b0101};
          2:       ctrl[i] = {20'h0, 4'(group), 4'h0, 4'b1101};
          3:       ctrl[i] = {20'h0, 4'(group), 4'h0, 4'b0011};
          4:       ctrl[i] = {20'h0, 4'(group), 4'h0, 4'b0111};
          default: ctrl[i] = {20'h0, 4'(group), 4'h0, 3'b000, rng.chance(80)};
        endcase
        if (mode == 4)
          value[i] = low[i] + 64'(rng.range(0, 3));
        set_bus_cmp(i, ctrl[i], value[i], mask[i], low[i], high[i]);
      end

      // Each comparator gets its bounds and masked probes in its own group.
      // Only samples with a match are traced, so the model also checks that
      // the others had none.
      run_start(ctrl_word(0, 0, 0, 1, 1, 0, 7));
      for (int i = 0; i < n_bus_cmp; i++) begin
        probes = '{low[i] - 1, low[i], low[i] + 1, high[i] - 1, high[i], high[i] + 1,
                   value[i], value[i] ^ (~mask[i] & rng.next64()),
                   value[i] ^ (64'h1 << rng.range(0, 63))};
        foreach (probes[p]) begin
          data  = u_fab.random_data();
          valid = u_fab.random_valid();
          group = int'(ctrl[i][11:8]);
          data[64*group +: 64] = probes[p];
          valid[group] = !(p == 8 && rng.chance(50));
          u_fab.push(data, valid);
        end
      end
      while (u_fab.queue_data.size() > 0)
        bus_cycles(16);
      bus_cycles(8);
      run_stop();
      episode_check();
    end
    finish_bench(n_bus_cmp * 5 * 4);
  endtask


  // ==========================================================================
  // TAP, status register and dump port
  // ==========================================================================

  localparam logic [3:0] IR_IDCODE   = 4'b0001;
  localparam logic [3:0] IR_STATUS   = 4'b0010;
  localparam logic [3:0] IR_DUMP_SEL = 4'b0011;
  localparam logic [3:0] IR_DUMP     = 4'b0100;
  localparam logic [3:0] IR_BYPASS   = 4'b1111;

  task automatic tap_ir(logic [3:0] code);
    logic [3:0] captured;
    u_jtag.shift_ir(code, captured);
    `CHECK(captured === 4'b0001, ("TAP: Capture-IR shifted out %b, expected 0001", captured))
  endtask

  task automatic tap_expect_idcode(string when);
    logic [63:0] out;
    u_jtag.shift_dr_value(32, {32'h0, rng.next32()}, out);
    `CHECK(out[31:0] === IDCODE, ("TAP: IDCODE %08h %s", out[31:0], when))
  endtask

  task automatic tap_status(output logic [7:0] value);
    logic [63:0] out;
    u_jtag.shift_dr_value(8, 64'(rng.next32()), out);
    value = out[7:0];
  endtask

  task automatic tap_bypass(logic [3:0] code);
    bit in_bits[$];
    bit out_bits[$];
    int length;
    length = rng.range(12, 30);
    tap_ir(code);
    for (int i = 0; i < length; i++)
      in_bits.push_back(rng.chance(50));
    u_jtag.shift_dr(length, in_bits, out_bits);
    `CHECK(out_bits[0] === 1'b0, ("TAP: BYPASS under code %b captured %b", code, out_bits[0]))
    for (int i = 1; i < length; i++)
      `CHECK(out_bits[i] === in_bits[i - 1], ("TAP: BYPASS under code %b, bit %0d is %b, expected %b",
                                              code, i, out_bits[i], in_bits[i - 1]))
  endtask

  // One DUMP scan of chain c: reads its content and writes a new one
  task automatic tap_dump(int c, ref bit content[4][$]);
    bit         in_bits[$];
    bit         out_bits[$];
    bit         now_bits[$];
    bit         other[$];
    int         n;
    int         shifts[4];
    logic [3:0] onehot;
    logic [63:0] out;

    tap_ir(IR_DUMP_SEL);
    u_jtag.shift_dr_value(2, 64'(c), out);
    tap_ir(IR_DUMP);
    n = int'(u_chains.length[c]) + 1;
    for (int i = 0; i < n; i++)
      in_bits.push_back(rng.chance(50));
    foreach (shifts[d])
      shifts[d] = u_chains.shifts[d];
    u_jtag.shift_dr(n, in_bits, out_bits);
    onehot = 4'b0001 << c;

    // dump_shift is high exactly in the cycles spent in Shift-DR
    `CHECK(u_jtag.hook_shift[0] === 4'b0000, ("DUMP: dump_shift %b in Capture-DR", u_jtag.hook_shift[0]))
    for (int i = 1; i <= n; i++)
      `CHECK(u_jtag.hook_shift[i] === onehot, ("DUMP chain %0d: dump_shift %b in Shift-DR cycle %0d",
                                                c, u_jtag.hook_shift[i], i))
    `CHECK(u_jtag.hook_shift[n + 1] === 4'b0000 && u_jtag.hook_shift[n + 2] === 4'b0000,
           ("DUMP: dump_shift %b %b now_bits Shift-DR", u_jtag.hook_shift[n + 1], u_jtag.hook_shift[n + 2]))
    for (int d = 0; d < 4; d++)
      `CHECK(u_chains.shifts[d] - shifts[d] == (d == c ? n : 0),
             ("DUMP chain %0d: chain %0d shifted %0d times", c, d, u_chains.shifts[d] - shifts[d]))

    // Registered paths in both directions
    for (int i = 0; i < n; i++) begin
      `CHECK(out_bits[i] === u_jtag.hook_dump_in[i][c],
             ("DUMP chain %0d: tap_tdo at shift %0d is %b, dump_in one edge earlier was %b", c, i,
              out_bits[i], u_jtag.hook_dump_in[i][c]))
      `CHECK(u_jtag.hook_dump_out[i + 1] === u_jtag.hook_tdi[i],
             ("DUMP chain %0d: dump_out %b does not follow tap_tdi %b one edge later", c,
              u_jtag.hook_dump_out[i + 1], u_jtag.hook_tdi[i]))
    end

    // Content read and content written
    `CHECK(out_bits[0] === content[c][0], ("DUMP chain %0d: first bit %b, chain holds %b", c, out_bits[0],
                                          content[c][0]))
    for (int i = 1; i < n; i++)
      `CHECK(out_bits[i] === content[c][i - 1], ("DUMP chain %0d: bit %0d reads %b, chain held %b", c, i - 1,
                                                out_bits[i], content[c][i - 1]))
    u_chains.contents(c, now_bits);
    for (int i = 0; i < int'(u_chains.length[c]); i++)
      `CHECK(now_bits[i] === in_bits[i], ("DUMP chain %0d: bit %0d written as %b holds %b", c, i, in_bits[i],
                                       now_bits[i]))
    for (int d = 0; d < 4; d++) begin
      if (d == c)
        continue;
      u_chains.contents(d, other);
      `CHECK(other == content[d], ("DUMP chain %0d: chain %0d changed", c, d))
    end
    content[c] = now_bits;
  endtask

  task automatic test_tap();
    bit          chain[4][$];
    logic [7:0]  status;
    logic [31:0] reg_status;

    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < int'(u_chains.length[c]); i++)
        chain[c].push_back(rng.chance(50));
      u_chains.load(c, chain[c]);
    end

    // After tap_trst_n the IR holds IDCODE
    tap_expect_idcode("after tap_trst_n");
    tap_bypass(IR_BYPASS);
    tap_bypass(4'b0000);
    tap_bypass(4'b0101);
    tap_bypass(4'b1000);
    tap_bypass(4'b1110);
    tap_ir(IR_IDCODE);
    tap_expect_idcode("under IDCODE");
    tap_ir(IR_BYPASS);
    u_jtag.reset_by_tms();
    tap_expect_idcode("after Test-Logic-Reset by TMS");

    // STATUS with the sequencer idle
    tap_ir(IR_STATUS);
    tap_status(status);
    `CHECK(status === 8'h00, ("TAP: STATUS %02h with the unit idle", status))

    // Trigger, stop and clock-stop request
    disable_bus_cmps();
    set_bus_cmp(0, {20'h0, 4'd2, 8'h03}, 64'hC0FF_EE00_1234_5678, '1, '0, '0);
    clear_states(1'b1);
    set_state(0, 32'h1, tctrl(1, 0, 0, 0, 3), 0, 0, 0, 0, 0, 1);
    reg_write(A_POST_COUNT, 32'd12);
    u_fab.random_mode   = 1'b1;
    u_fab.valid_percent = 50;
    run_start(ctrl_word(0, 0, 1, 0, 0, 2, 3));
    bus_cycles(40);
    begin
      logic [1023:0] data;
      logic [15:0]   valid;
      data  = u_fab.random_data();
      valid = '1;
      data[64*2 +: 64] = 64'hC0FF_EE00_1234_5678;
      u_fab.push(data, valid);
    end
    for (int i = 0; i < 200 && evt_clk_stop_req !== 1'b1; i++)
      bus_cycles(1);
    `CHECK(evt_clk_stop_req === 1'b1, ("TAP test: no clock-stop request after the trigger"))
    bus_cycles(4);
    `CHECK(u_fab.frozen, ("fabric did not freeze"))
    tap_status(status);
    `CHECK(status === 8'h3B, ("TAP: STATUS %02h after the trigger, expected 3b", status))

    // The SoC stops clk_bus; the levels must stay readable
    bus_clock_on = 1'b0;
    #(200.0);
    tap_status(status);
    `CHECK(status === 8'h3B, ("TAP: STATUS %02h with clk_bus stopped, expected 3b", status))
    for (int c = 0; c < 4; c++)
      tap_dump(c, chain);
    tap_dump(2, chain);
    tap_dump(0, chain);

    // tap_trst_n in the middle of a scan
    tap_ir(IR_DUMP_SEL);
    begin
      logic [63:0] out;
      u_jtag.shift_dr_value(2, 64'd3, out);
    end
    tap_ir(IR_DUMP);
    fork
      begin
        bit in_bits[$];
        bit out_bits[$];
        for (int i = 0; i < 40; i++)
          in_bits.push_back(1'b1);
        u_jtag.shift_dr(40, in_bits, out_bits);
      end
      begin
        #(400.0 + real'(rng.range(0, 50000)) / 1000.0);
        tap_trst_n = 1'b0;
        #(1.0);
        `CHECK(dump_shift === 4'b0000, ("dump_shift %b at tap_trst_n", dump_shift))
        #(110.0);
        tap_trst_n = 1'b1;
      end
    join
    u_jtag.resync();
    u_chains.contents(0, chain[0]);
    u_chains.contents(1, chain[1]);
    u_chains.contents(2, chain[2]);
    u_chains.contents(3, chain[3]);
    tap_expect_idcode("after tap_trst_n during a DUMP scan");
    begin
      bit   in_bits[$];
      bit   out_bits[$];
      tap_ir(IR_DUMP);
      for (int i = 0; i < 4; i++)
        in_bits.push_back(1'b0);
      u_jtag.shift_dr(4, in_bits, out_bits);
      `CHECK(u_jtag.hook_shift[1] === 4'b0001, ("DUMP_SEL after tap_trst_n selects %b, expected chain 0",
                                                u_jtag.hook_shift[1]))
      u_chains.contents(0, chain[0]);
    end

    // Bus side did not see the TAP reset
    bus_clock_on = 1'b1;
    bus_cycles(4);
    reg_read(A_STATUS, reg_status);
    `CHECK((reg_status[9:0] & 10'h31F) === 10'h31B, ("STATUS %03h after tap_trst_n, expected 31b or 33b",
                                                     reg_status[9:0]))
    episode_check();
    keep_trace();

    // Event outputs drop with rst_bus_n even while clk_bus is stopped
    bus_clock_on = 1'b0;
    #(100.0);
    assert_bus_reset();
    #(0.5);
    `CHECK(evt_irq === 1'b0 && evt_clk_stop_req === 1'b0,
           ("evt_irq %b evt_clk_stop_req %b right after rst_bus_n with clk_bus stopped", evt_irq,
            evt_clk_stop_req))
    #(50.0);
    bus_clock_on = 1'b1;
    #(125.0);
    rst_bus_n = 1'b1;
    u_fab.frozen = 1'b0;
    bus_cycles(8);
    reg_expect(A_STATUS, 32'h0, "after rst_bus_n");
    check_kept_trace(16, "by rst_bus_n");
    tap_ir(IR_STATUS);
    tap_status(status);
    `CHECK(status === 8'h00, ("TAP: STATUS %02h after rst_bus_n", status))
    finish_bench(1500);
  endtask

  // ==========================================================================
  // Core events at full rate
  // ==========================================================================

  localparam logic [63:0] PROBE = 64'h0000_0000_0000_C0DE;

  task automatic push_probe();
    logic [1023:0] data;
    logic [15:0]   valid;
    data  = u_fab.random_data();
    valid = '0;
    data[63:0] = PROBE;
    valid[0]   = 1'b1;
    u_fab.push(data, valid);
  endtask

  // Counts the probe samples it takes to leave state `from`; each probe
  // is one count event of the current state.
  task automatic probe_counter(int from, int limit, output int probes);
    logic [31:0] status;
    probes = 0;
    reg_read(A_STATUS, status);
    while (int'(status[2:0]) == from && probes < limit) begin
      push_probe();
      probes++;
      bus_cycles(10);
      reg_read(A_STATUS, status);
    end
  endtask

  localparam logic [63:0] PARTNER = 64'h0000_0000_0000_BEEF;

  // Probe in group 0, with PARTNER or its complement in group 2
  task automatic push_pair(bit partner);
    logic [1023:0] data;
    logic [15:0]   valid;
    data  = u_fab.random_data();
    valid = '0;
    data[63:0]       = PROBE;
    data[64*2 +: 64] = partner ? PARTNER : ~PARTNER;
    valid[0]         = 1'b1;
    valid[2]         = 1'b1;
    u_fab.push(data, valid);
  endtask

  task automatic push_event_beats(logic [31:0] pc, int count);
    beat_t b;
    b.mem   = 1'b0;
    b.store = 1'b0;
    b.pc    = pc;
    u_ret.push_idle(rng.range(1, 4));
    for (int i = 0; i < count; i++) begin
      b.addr = rng.next32();
      u_ret.push(1'b1, b);
    end
    u_ret.push_idle(2);
  endtask

  task automatic test_core_events();
    logic [31:0] pc_event;
    logic [31:0] status;
    int          load;
    int          probes;
    int          stays;

    u_fab.random_mode = 1'b0;
    pc_event = 32'h0000_4D00;
    set_shadow(0, cctrl(1, 0, 0, 0, 0, 0, 1, 0), pc_event, 32'hFFFF_FFFF);
    core_apply();
    disable_bus_cmps();
    set_bus_cmp(0, {20'h0, 4'd0, 8'h03}, PROBE, '1, '0, '0);
    clear_states();

    for (int run = 1; run <= 16; run++) begin
      for (int variant = 0; variant < 2; variant++) begin
        load = (variant == 0) ? run : run + rng.range(1, 3);
        set_state(0, 0, tctrl(1, 0, 1, 0, 1), 0, 0, 32'h1, 32'h1, 32'(load), 0);
        run_start(ctrl_word(0, 0, 0, 0, 0, 0, 7));
        bus_cycles(6);
        core_stretch = real'(rng.range(0, 5900)) / 1000.0;
        core_cycles(2);
        push_event_beats(pc_event, run);
        while (u_ret.pending() > 0)
          core_cycles(4);
        bus_cycles(12);
        reg_read(A_STATUS, status);
        `CHECK(int'(status[2:0]) == (run >= load ? 1 : 0),
               ("%0d core events against a count of %0d: state %0d", run, load, status[2:0]))
        if (run < load) begin
          probe_counter(0, load + 2, probes);
          `CHECK(probes == load - run, ("%0d core events against a count of %0d: %0d count events left, expected %0d",
                                        run, load, probes, load - run))
        end
        run_stop();
        episode_check();
      end
    end

    // Counter loaded on entry, two events per bus cycle at most
    set_state(0, 0, tctrl(1, 1, 0, 0, 2), 0, 0, 0, 0, 0, 0);
    set_state(2, 0, tctrl(1, 0, 1, 0, 3), 0, 0, 32'h1, 32'h5, 32'd9, 0);
    run_start(ctrl_word(0, 0, 0, 0, 0, 0, 7));
    bus_cycles(4);
    push_event_beats(pc_event, 1);
    while (u_ret.pending() > 0)
      core_cycles(4);
    bus_cycles(12);
    reg_expect(A_STATUS, 32'h2, "one core event leaves state 0");
    push_event_beats(pc_event, 7);
    while (u_ret.pending() > 0)
      core_cycles(4);
    bus_cycles(12);
    probe_counter(2, 12, probes);
    `CHECK(probes == 2, ("state 2: 7 core events against 9: %0d count events left, expected 2", probes))
    run_stop();
    episode_check();

    // A run starts with the first sample after the CTRL write: the cycle
    // count and the samples already in the comparators play no part.
    for (int variant = 0; variant < 2; variant++) begin
      load = rng.range(2, 9);
      set_state(0, 32'h1, tctrl(1, 0, 1, 0, 1), 0, 0, 0, 32'h2, 32'(load), 1);
      set_state(1, 0, 0, 0, 0, 0, 0, 0, 0);
      set_state(2, 0, 0, 0, 0, 0, 0, 0, 0);
      if (variant == 1) begin
        set_state(0, 32'h1, tctrl(1, 0, 0, 0, 1), 0, 0, 0, 0, 0, 1);
        push_probe();
        push_quiet(2);
      end
      run_start(ctrl_word(0, 0, 0, 0, 0, 0, 7));
      bus_cycles(30);
      run_stop();
      episode_check();
    end

    // ALL without CORE, in transition 0 and in transition 1. The other
    // transition selects only comparator 2, which stays disabled.
    set_bus_cmp(1, {20'h0, 4'd2, 8'h03}, PARTNER, '1, '0, '0);
    for (int all_in = 0; all_in < 2; all_in++) begin
      clear_states();
      if (all_in == 0) begin
        set_state(0, 32'h3, tctrl(1, 0, 0, 1, 1), 32'h4, tctrl(1, 0, 0, 0, 3), 0, 0, 0, 0);
        set_state(1, 0, tctrl(1, 0, 1, 1, 2), 32'h4, tctrl(1, 0, 0, 0, 3), 0, 32'h6, 32'd60, 0);
      end else begin
        set_state(0, 32'h4, tctrl(1, 0, 0, 0, 3), 32'h3, tctrl(1, 0, 0, 1, 1), 0, 0, 0, 0);
        set_state(1, 32'h4, tctrl(1, 0, 0, 0, 3), 0, tctrl(1, 0, 1, 1, 2), 0, 32'h6, 32'd60, 0);
      end
      run_start(ctrl_word(0, 0, 0, 3, 0, 0, 7));
      bus_cycles(6);

      // One of the two bus matches
      push_pair(1'b0);
      bus_cycles(12);
      reg_read(A_STATUS, status);
      `CHECK(status[2:0] == 3'd0, ("transition %0d with ALL over comparators 0 and 1 fired on comparator 0 alone: state %0d",
                                   all_in, status[2:0]))

      // Both bus matches and no core event
      push_pair(1'b1);
      bus_cycles(12);
      reg_read(A_STATUS, status);
      `CHECK(status[2:0] == 3'd1, ("transition %0d with ALL over comparators 0 and 1, no core event: state %0d, expected 1",
                                   all_in, status[2:0]))

      // Expiry alone, with COUNT the only selected event
      bus_cycles(70);
      reg_read(A_STATUS, status);
      `CHECK(status[2:0] == 3'd2, ("transition %0d with ALL and COUNT after the expiry: state %0d, expected 2",
                                   all_in, status[2:0]))
      run_stop();
      episode_check();
    end
    finish_bench(80);
  endtask

  // ==========================================================================
  // Post-trigger phase and clock stop
  // ==========================================================================

  localparam logic [63:0] TRIGGER = 64'hFACE_0000_7777_0001;

  task automatic push_trigger();
    logic [1023:0] data;
    logic [15:0]   valid;
    data  = u_fab.random_data();
    valid = u_fab.random_valid();
    data[64*1 +: 64] = TRIGGER;
    valid[1]         = 1'b1;
    u_fab.push(data, valid);
  endtask

  task automatic wait_stopped(int limit);
    logic [31:0] status;
    int          n;
    n = 0;
    do begin
      bus_cycles(16);
      reg_read(A_STATUS, status);
      n += 20;
    end while (!status[4] && n < limit);
    `CHECK(status[4] === 1'b1, ("trace not stopped after %0d cycles", limit))
  endtask

  // Post-trigger records of the last check: count, distinct samples, and
  // all of them captured before the fabric froze
  task automatic check_post_records(int post_count);
    logic [31:0] trig_ptr;
    int          start;
    int          k;
    int          last_sample;
    logic [63:0] values[$];
    reg_read(A_TRIG_PTR, trig_ptr);
    start = (int'(trig_ptr) - walk_oldest + TRACE_DEPTH) % TRACE_DEPTH;
    `CHECK(dut_recs.size() - start == post_count,
           ("%0d post-trigger records, POST_COUNT %0d", dut_recs.size() - start, post_count))
    last_sample = -1;
    for (int i = start; i < dut_recs.size(); i++) begin
      if (record_type(dut_recs[i]) != REC_BUS)
        continue;
      values.push_back(dut_recs[i][63:0]);
      k = sample_of(dut_recs[i]);
      if (k > last_sample)
        last_sample = k;
    end
    values.sort();
    for (int i = 1; i < values.size(); i++)
      `CHECK(values[i] != values[i - 1], ("post-trigger records repeat the sample value %016h", values[i]))
    if (u_fab.frozen_cycle >= 0)
      `CHECK(last_sample < u_fab.frozen_cycle,
             ("post-trigger sample %0d taken after the fabric froze at %0d", last_sample, u_fab.frozen_cycle))
  endtask

  task automatic test_post_trigger();
    int          post;
    int          limit;
    int          rise;
    int          rose_first;
    int          never_rose;
    logic [31:0] status;
    string       when;

    disable_bus_cmps();
    set_bus_cmp(0, {20'h0, 4'd1, 8'h03}, TRIGGER, '1, '0, '0);
    set_bus_cmp(1, {20'h0, 4'd5, 8'h01}, '0, '0, '0, '0);
    clear_states(1'b1);
    set_state(0, 32'h1, tctrl(1, 0, 0, 0, 5), 0, 0, 0, 0, 0, 1);
    u_fab.random_mode   = 1'b1;
    u_fab.valid_percent = 50;

    // Programmed count after a wrap, fabric frozen by the request
    post = rng.range(150, 400);
    reg_write(A_POST_COUNT, 32'(post));
    reg_write(A_POST_LIMIT, 32'h0);
    run_start(ctrl_word(0, 0, 1, 0, 0, 1, 5));
    bus_cycles(2080);
    push_trigger();
    wait_stopped(post + 200);
    bus_cycles(8);
    `CHECK(evt_clk_stop_req === 1'b1 && u_fab.frozen, ("no clock-stop request after POST_COUNT %0d", post))
    episode_check(post + 24);
    check_post_records(post);
    reg_write(A_IRQ_CLEAR, 32'h1);
    bus_cycles(3);
    `CHECK(evt_irq === 1'b0, ("evt_irq %b after IRQ_CLEAR", evt_irq))
    run_stop();
    bus_cycles(3);
    `CHECK(evt_clk_stop_req === 1'b0, ("evt_clk_stop_req %b after ENABLE 0", evt_clk_stop_req))
    u_fab.frozen       = 1'b0;
    u_fab.frozen_cycle = -1;

    // POST_COUNT 0
    reg_write(A_POST_COUNT, 32'h0);
    run_start(ctrl_word(0, 0, 1, 0, 0, 1, 5));
    bus_cycles(rng.range(50, 300));
    push_trigger();
    wait_stopped(200);
    episode_check(24);
    check_post_records(0);
    run_stop();
    u_fab.frozen       = 1'b0;
    u_fab.frozen_cycle = -1;

    // POST_COUNT 2,047
    reg_write(A_POST_COUNT, 32'd2047);
    run_start(ctrl_word(0, 0, 1, 0, 0, 1, 5));
    bus_cycles(rng.range(20, 400));
    push_trigger();
    wait_stopped(2300);
    episode_check();
    check_post_records(2047);
    `CHECK(model.wptr == (model.trig_ptr + TRACE_DEPTH - 1) % TRACE_DEPTH,
           ("POST_COUNT 2047 leaves WPTR %0d against TRIG_PTR %0d", model.wptr, model.trig_ptr))
    run_stop();
    u_fab.frozen       = 1'b0;
    u_fab.frozen_cycle = -1;

    // POST_LIMIT with records
    limit = rng.range(30, 90);
    reg_write(A_POST_COUNT, 32'd2000);
    reg_write(A_POST_LIMIT, 32'(limit));
    run_start(ctrl_word(0, 0, 1, 0, 0, 1, 5));
    bus_cycles(rng.range(20, 100));
    push_trigger();
    wait_stopped(400);
    episode_check(limit + 24);
    check_post_records(limit);
    run_stop();
    u_fab.frozen       = 1'b0;
    u_fab.frozen_cycle = -1;

    // POST_LIMIT expiry on a quiet bus: only matches are traced
    limit = rng.range(40, 120);
    reg_write(A_POST_LIMIT, 32'(limit));
    u_fab.random_mode = 1'b0;
    run_start(ctrl_word(0, 0, 1, 1, 0, 1, 5));
    bus_cycles(20);
    irq_rise_cycle  = -1;
    stop_rise_cycle = -1;
    push_trigger();
    for (int i = 0; i < limit + 100 && evt_clk_stop_req !== 1'b1; i++)
      bus_cycles(1);
    bus_cycles(2);
    rise = stop_rise_cycle - irq_rise_cycle;
    `CHECK(evt_clk_stop_req === 1'b1 && irq_rise_cycle > 0 && rise >= limit - 2 && rise <= limit + 4,
           ("POST_LIMIT %0d on a quiet bus: clock stop %0d cycles after the interrupt", limit, rise))
    episode_check();
    run_stop();
    u_fab.frozen       = 1'b0;
    u_fab.frozen_cycle = -1;

    // ENABLE 0 written in each cycle around a stop at the trigger. From the
    // edge at which CTRL takes the write, evt_clk_stop_req stays low, also
    // when the stop came just before it. The sweep must see both a request
    // that rose before that edge and a stop that raised none.
    reg_write(A_POST_COUNT, 32'h0);
    reg_write(A_POST_LIMIT, 32'h0);
    u_fab.random_mode = 1'b0;
    rose_first = 0;
    never_rose = 0;
    for (int delay = 0; delay < 12; delay++) begin
      run_start(ctrl_word(0, 0, 1, 3, 0, 1, 5));
      bus_cycles(8);
      stop_rise_cycle = -1;
      push_trigger();
      bus_cycles(delay);
      run_stop();
      when = $sformatf("ENABLE 0 at step %0d of the sweep", delay);
      expect_clock_stop_low(u_ahb.last_done + 2, 12, when);
      reg_read(A_STATUS, status);
      `CHECK(status[2:0] != 3'd5 || status[3] === 1'b1,
             ("%s: STATE is the final state 5 but TRIGGERED is 0 (STATUS %03h)", when, status[9:0]))
      if (stop_rise_cycle >= 0)
        rose_first++;
      else if (status[4])
        never_rose++;
      episode_check();
      u_fab.frozen       = 1'b0;
      u_fab.frozen_cycle = -1;
    end
    `CHECK(rose_first > 0 && never_rose > 0,
           ("ENABLE 0 around the stop: %0d requests rose before the write, %0d stops raised none", rose_first,
            never_rose))
    finish_bench(6000);
  endtask

  // Samples evt_clk_stop_req after each of the bus edges first_edge to
  // first_edge + edges - 1
  task automatic expect_clock_stop_low(int first_edge, int edges, string when);
    `CHECK(u_fab.cycle < first_edge, ("%s: bus edge %0d passed before its check", when, first_edge))
    while (u_fab.cycle < first_edge + edges - 1) begin
      @(posedge clk_bus);
      #(1.2);
      if (u_fab.cycle >= first_edge)
        `CHECK(evt_clk_stop_req === 1'b0, ("%s: evt_clk_stop_req high at bus edge %0d, ENABLE 0 took effect at %0d",
                                           when, u_fab.cycle, first_edge))
    end
  endtask

  // ==========================================================================
  // Status crossing into tck
  // ==========================================================================

  typedef struct {
    realtime     at;
    logic [7:0]  value;
  } capture_t;

  task automatic push_step(logic [63:0] value);
    logic [1023:0] data;
    logic [15:0]   valid;
    data  = u_fab.random_data();
    valid = '0;
    data[63:0] = value;
    valid[0]   = 1'b1;
    u_fab.push(data, valid);
  endtask

  task automatic push_quiet(int n);
    logic [1023:0] data;
    repeat (n) begin
      data = u_fab.random_data();
      u_fab.push(data, '0);
    end
  endtask

  function automatic int cycle_at(realtime t);
    int e;
    e = bus_cycle;
    while (e > 1 && u_fab.edge_time[e % u_fab.HISTORY] > t)
      e--;
    return e;
  endfunction

  task automatic test_status_sync();
    localparam logic [63:0] GO_A = 64'h11;
    localparam logic [63:0] GO_B = 64'h22;
    localparam int          FRESH = 140;
    capture_t   caps[$];
    bit         stepping;
    int         final_state;
    int         k;
    int         c;
    int         held;
    bit         seen[8];
    bit         steady;
    int         first_state;

    u_fab.random_mode = 1'b0;
    disable_bus_cmps();
    set_bus_cmp(0, {20'h0, 4'd0, 8'h03}, GO_A, '1, '0, '0);
    set_bus_cmp(1, {20'h0, 4'd0, 8'h03}, GO_B, '1, '0, '0);
    clear_states();
    tap_ir(IR_STATUS);

    for (int a = 0; a < 8; a++) begin
      for (int b = 0; b < 8; b++) begin
        if (a == b)
          continue;
        final_state = 7;
        while (final_state == a || final_state == b || final_state == 0)
          final_state--;
        set_state(a, 32'h2, tctrl(1, 0, 0, 0, b), 0, 0, 0, 0, 0, 0);
        set_state(b, 32'h1, tctrl(1, 0, 0, 0, a), 0, 0, 0, 0, 0, 0);
        if (a != 0 && b != 0)
          set_state(0, 32'h1, tctrl(1, 0, 0, 0, a), 0, 0, 0, 0, 0, 0);
        run_start(ctrl_word(0, 0, 0, 0, 0, 0, final_state));
        caps.delete();
        stepping = 1'b1;
        fork
          begin
            push_quiet(4);
            push_step(GO_A);
            repeat (3) begin
              push_quiet(rng.chance(50) ? FRESH + 20 : rng.range(0, 30));
              push_step(GO_B);
              if (rng.chance(50))
                push_quiet(rng.range(0, 1));
              push_step(GO_A);
            end
            push_quiet(FRESH + 20);
            while (u_fab.queue_data.size() > 0)
              bus_cycles(8);
            stepping = 1'b0;
          end
          begin
            logic [7:0] value;
            while (stepping) begin
              tck_stretch = real'(rng.range(0, 49000)) / 1000.0;
              tap_status(value);
              caps.push_back('{u_jtag.capture_time, value});
            end
          end
        join
        run_stop();
        episode_check();
        set_state(a, 0, 0, 0, 0, 0, 0, 0, 0);
        set_state(b, 0, 0, 0, 0, 0, 0, 0, 0);
        set_state(0, 0, 0, 0, 0, 0, 0, 0, 0);

        // Each capture shows a state held before it, and a state held
        // for FRESH cycles up to the capture
        foreach (caps[i]) begin
          c = cycle_at(caps[i].at);
          foreach (seen[s])
            seen[s] = 1'b0;
          steady = 1'b1;
          first_state = -1;
          for (k = c - 4 - FRESH; k <= c - 2; k++) begin
            held = state_log.exists(k) ? state_log[k] : episode_start_state;
            seen[held] = 1'b1;
            if (first_state < 0)
              first_state = held;
            else if (held != first_state)
              steady = 1'b0;
          end
          `CHECK(caps[i].value[7:3] === 5'b0, ("STATUS capture %02h shows flags", caps[i].value))
          `CHECK(seen[caps[i].value[2:0]],
                 ("pair %0d-%0d: STATUS captured state %0d at %0t, not held in the %0d cycles before",
                  a, b, caps[i].value[2:0], caps[i].at, FRESH))
          if (steady)
            `CHECK(int'(caps[i].value[2:0]) == first_state,
                   ("pair %0d-%0d: STATUS captured state %0d at %0t, state %0d held for %0d cycles",
                    a, b, caps[i].value[2:0], caps[i].at, first_state, FRESH))
        end
      end
    end
    finish_bench(56 * 8);
  endtask

  // ==========================================================================
  // AHB-Lite slave
  // ==========================================================================

  // Every register that takes writes
  function automatic void rw_registers(ref int addrs[$]);
    addrs = '{A_CTRL, A_POST_COUNT, A_POST_LIMIT};
    for (int s = 0; s < STATES; s++)
      for (int w = 0; w < 8; w++)
        addrs.push_back(A_SEQ + 'h20 * s + 4 * w);
    for (int j = 0; j < CORE_CMPS; j++)
      for (int w = 0; w < 3; w++)
        addrs.push_back(A_SHADOW + 'h10 * j + 4 * w);
    for (int i = 0; i < n_bus_cmp; i++) begin
      addrs.push_back(A_BUS_CMP + 'h40 * i);
      for (int w = C_VALUE_LO; w <= C_HIGH_HI; w++)
        addrs.push_back(A_BUS_CMP + 'h40 * i + 4 * w);
    end
  endfunction

  // Read data of a pipelined sequence, against the writes before each read
  function automatic void check_reads(ref xfer_t q[$], ref result_t res[$], input logic [31:0] start[int]);
    logic [31:0] local_image [int];
    logic [31:0] expected;
    access_t     kind;
    local_image = start;
    foreach (q[i]) begin
      if (q[i].other || res[i].cancelled)
        continue;
      kind = decode(q[i].addr, q[i].write, q[i].size, n_bus_cmp);
      if (kind != ACC_REG)
        continue;
      if (q[i].write) begin
        if (q[i].addr != A_CORE_CMD && q[i].addr != A_IRQ_CLEAR)
          local_image[q[i].addr] = q[i].wdata & field_mask(q[i].addr, n_bus_cmp);
      end else if (!is_read_only(q[i].addr) && q[i].addr != A_CORE_CMD && q[i].addr != A_IRQ_CLEAR) begin
        expected = local_image.exists(q[i].addr) ? local_image[q[i].addr] : 32'h0;
        `CHECK(res[i].rdata === expected, ("AHB read %04h returns %08h, expected %08h after the writes before it",
                                           q[i].addr, res[i].rdata, expected))
      end else if (q[i].addr == A_IRQ_CLEAR) begin
        `CHECK(res[i].rdata === 32'h0, ("IRQ_CLEAR reads %08h", res[i].rdata))
      end else if (q[i].addr == A_ID) begin
        `CHECK(res[i].rdata === {ID_MAGIC, ID_VERSION, 8'(n_bus_cmp)}, ("ID reads %08h", res[i].rdata))
      end
    end
  endfunction

  task automatic test_ahb();
    int          addrs[$];
    int          bad[$];
    xfer_t       q[$];
    result_t     res[$];
    xfer_t       x;
    logic [31:0] start[int];
    logic [31:0] data;
    record_t     reads[$];
    int          read_index[$];
    int          conflicts;
    int          read_only[$];
    int          readable[$];
    int          pick;
    bit          write;

    read_only = '{A_ID, A_STATUS, A_WPTR, A_TRIG_PTR, A_TSTAMP, A_TRACE, 'hFFF0, 'hA004};
    readable  = '{A_ID, A_STATUS, A_WPTR, A_TSTAMP, A_IRQ_CLEAR, A_CORE_CMD};
    rw_registers(addrs);

    // Every field, written and read back in one pipelined sequence. CTRL
    // keeps ENABLE 0 so that no run starts behind the bench's back.
    q.delete();
    foreach (addrs[i])
      q.push_back(xfer(addrs[i], 1'b1, addrs[i] == A_CTRL ? rng.next32() & ~32'h1 : rng.next32()));
    foreach (addrs[i])
      q.push_back(xfer(addrs[i], 1'b0));
    start = image;
    transfers(q, res);
    check_reads(q, res, start);

    // Error responses, each followed at once by a good transfer
    bad = '{'h028, 'h02C, 'h0FC, 'h20C, 'h27C, 'h280, 'hFFC, 'h1004, 'h1028, 'h103C, 'h17FC,
            'h1800, 'h7FFC, 'h0300};
    if (n_bus_cmp < 32)
      bad.push_back(A_BUS_CMP + 'h40 * n_bus_cmp);
    q.delete();
    foreach (bad[i]) begin
      x = xfer(bad[i], rng.chance(50), 32'hFFFF_FFFF);
      x.cancel_on_error = rng.chance(30);
      q.push_back(x);
      q.push_back(xfer(A_POST_LIMIT, 1'b0));
    end
    foreach (read_only[i]) begin
      q.push_back(xfer(read_only[i], 1'b1, 32'hFFFF_FFFF));
      q.push_back(xfer(A_CTRL, 1'b0));
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      x = xfer(A_POST_COUNT, size % 2 == 0, 32'h0000_0155);
      x.size = 3'(size);
      q.push_back(x);
      x = xfer(A_SEQ + 4 * rng.range(0, 63), 1'b1, 32'hFFFF_FFFF);
      x.size = 3'(size);
      q.push_back(x);
    end
    for (int offset = 1; offset < 4; offset++) begin
      q.push_back(xfer(A_CTRL + offset, 1'b1, 32'hFFFF_FFFF));
      q.push_back(xfer(A_BUS_CMP + 8 + offset, 1'b0));
      q.push_back(xfer(A_TRACE + 16 + offset, 1'b0));
    end
    start = image;
    transfers(q, res);
    check_reads(q, res, start);
    foreach (addrs[i])
      if (rng.chance(25))
        reg_expect(addrs[i], image_value(addrs[i]), "after refused writes");

    // Random pipelined traffic with gaps, BUSY cycles and a second slave
    q.delete();
    for (int i = 0; i < 300; i++) begin
      pick  = rng.range(0, addrs.size() - 1);
      write = rng.chance(50);
      x     = xfer(addrs[pick], write, rng.next32());
      if (x.addr == A_CTRL)
        x.wdata[CTRL_ENABLE] = 1'b0;
      if (rng.chance(10))
        x = xfer(readable[rng.range(0, readable.size() - 1)], 1'b0);
      if (rng.chance(8))
        x = xfer(A_TRACE + 4 * rng.range(0, 8191), 1'b0);
      if (rng.chance(5))
        x = xfer(bad[rng.range(0, bad.size() - 1)], 1'b1, rng.next32());
      x.idle_before = rng.chance(20) ? rng.range(1, 3) : 0;
      x.busy_before = (rng.chance(10) && x.idle_before == 0) ? rng.range(1, 2) : 0;
      x.seq         = x.busy_before > 0;
      x.other       = rng.chance(10);
      q.push_back(x);
    end
    start = image;
    transfers(q, res);
    check_reads(q, res, start);

    // The random writes may have started a run: end it
    reg_write(A_CTRL, 32'h0);
    reg_write(A_POST_COUNT, 32'h0);
    reg_write(A_POST_LIMIT, 32'h0);
    reg_write(A_IRQ_CLEAR, 32'h1);
    bus_cycles(8);
    u_fab.frozen       = 1'b0;
    u_fab.frozen_cycle = -1;
    if (core_halt_req === 1'b1)
      halt_clear();

    // Trace reads while the trace writes the same banks
    random_bus_cmps();
    clear_states(1'b1);
    u_fab.random_mode = 1'b1;
    run_start(ctrl_word(0, 0, 0, 0, 1, 0, 7));
    bus_cycles(2100);
    reads.delete();
    read_index.delete();
    conflicts = reads_with_conflict;
    for (int n = 0; n < 20; n++) begin
      reg_read(A_WPTR, data);
      q.delete();
      for (int w = 0; w < 8; w++) begin
        read_index.push_back((int'(data[10:0]) + 2 + w / 4) % TRACE_DEPTH);
        q.push_back(xfer(A_TRACE + 16 * read_index[read_index.size() - 1] + 4 * (w % 4), 1'b0));
      end
      transfers(q, res);
      foreach (res[i])
        reads.push_back({96'h0, res[i].rdata});
    end
    run_stop();
    episode_check();
    `CHECK(reads_with_conflict > conflicts, ("no trace read met a bank write (%0d reads)", reads.size()))

    // A read returns the new or the old record of its index
    foreach (reads[i]) begin
      int      pos;
      int      w;
      record_t now_rec;
      record_t old_rec;
      pos = (read_index[i] - walk_oldest + TRACE_DEPTH) % TRACE_DEPTH;
      w   = i % 4;
      now_rec = dut_recs[pos];
      old_rec = lap_before(now_rec);
      `CHECK(reads[i][31:0] === now_rec[32*w +: 32] || reads[i][31:0] === old_rec[32*w +: 32],
             ("trace read of record %0d word %0d returns %08h, neither %08h nor %08h", read_index[i], w,
              reads[i][31:0], now_rec[32*w +: 32], old_rec[32*w +: 32]))
    end

    // Shadow and CORE_CMD writes wait while CORE_BUSY is set
    set_shadow(0, cctrl(1, 0, 0, 0, 0, 1, 0, 0), 32'h0000_8000, 32'hFFFF_FFFF);
    core_apply();
    q.delete();
    q.push_back(xfer(A_CORE_CMD, 1'b1, 32'h1));
    q.push_back(xfer(A_CORE_CMD, 1'b1, 32'h1));
    q.push_back(xfer(A_SHADOW + 4, 1'b1, 32'h0000_8100));
    q.push_back(xfer(A_SHADOW + 4, 1'b0));
    q.push_back(xfer(A_CORE_CMD, 1'b0));
    start = image;
    transfers(q, res);
    check_reads(q, res, start);
    `CHECK(res[1].waits > 0 && res[2].waits > 0,
           ("writes during CORE_BUSY did not wait (%0d, %0d wait states)", res[1].waits, res[2].waits))
    `CHECK(res[3].rdata === 32'h0000_8100, ("shadow reads %08h after a held write", res[3].rdata))
    wait_core_idle();

    // The second APPLY copied the shadow as it was before the held write
    begin
      beat_t b;
      b    = '0;
      b.pc = 32'h0000_8100;
      u_ret.push(1'b1, b);
      b.pc = 32'h0000_8000;
      u_ret.push_idle(8);
      u_ret.push(1'b1, b);
      u_ret.push_idle(8);
      wait_beats();
      `CHECK(core_halt_req === 1'b1, ("APPLY during CORE_BUSY did not copy the shadows"))
      halt_clear();
      core_apply();
      b.pc = 32'h0000_8100;
      u_ret.push(1'b1, b);
      u_ret.push_idle(8);
      wait_beats();
      `CHECK(core_halt_req === 1'b1, ("third APPLY did not take the held shadow write"))
      halt_clear();
    end
    finish_bench(2500);
  endtask

  // Record that a continuous trace wrote 2,048 records earlier
  function automatic record_t lap_before(record_t r);
    int          k;
    logic [31:0] hits;
    k     = sample_of(r) - TRACE_DEPTH;
    hits  = model.match_vector(u_fab.data_at(k), u_fab.valid_at(k));
    return bus_record(4'(model.traced_group(hits)), hits, 26'(bus_stamp(r) - TRACE_DEPTH),
                      group_value(u_fab.data_at(k), model.traced_group(hits)));
  endfunction

  // ==========================================================================
  // FIFO, configuration updates and halt clear
  // ==========================================================================

  task automatic push_beats(int count, logic [31:0] pc_base, int pc_count, int valid_percent = 100);
    beat_t b;
    for (int i = 0; i < count; i++) begin
      b.mem   = rng.chance(50);
      b.store = b.mem && rng.chance(50);
      b.pc    = pc_base + 32'(4 * rng.range(0, pc_count - 1));
      b.addr  = 32'h3000_0000 + 32'(rng.next32() & 32'h00FF_FFFC);
      u_ret.push(rng.chance(valid_percent), b);
    end
  endtask

  task automatic wait_beats();
    while (u_ret.pending() > 0)
      core_cycles(8);
    core_cycles(8);
  endtask

  task automatic test_fifo();
    int          beats;
    int          before_marker;
    beat_t       b;
    logic [31:0] wptr;
    record_t     last[$];

    u_fab.random_mode = 1'b1;
    u_fab.valid_percent = 60;
    random_bus_cmps();
    clear_states(1'b1);

    // Full FIFO: continuous bus trace leaves no slot for core records
    set_shadow(0, cctrl(1, 0, 0, 0, 0, 0, 0, 1), 32'h0, 32'h0);
    for (int j = 1; j < CORE_CMPS; j++)
      set_shadow(j, 32'h0, 32'h0, 32'h0);
    core_apply();
    beats = FIFO_DEPTH + rng.range(20, 90);
    run_start(ctrl_word(1, 0, 0, 0, 0, 3, 7));
    bus_cycles(8);
    push_beats(beats, 32'h0000_2000, 256);
    wait_beats();
    bus_cycles(10);
    reg_write(A_CTRL, ctrl_word(1, 0, 0, 3, 0, 3, 7) | 32'h1);
    bus_cycles(FIFO_DEPTH + 60);
    run_stop();
    markers_seen       = 0;
    first_marker_count = -1;
    core_records_seen  = 0;
    episode_check();
    `CHECK(markers_seen == 1 && first_marker_count == beats - FIFO_DEPTH,
           ("%0d records into a full FIFO: %0d markers, first counts %0d, expected one counting %0d", beats,
            markers_seen, first_marker_count, beats - FIFO_DEPTH))
    `CHECK(core_records_seen == FIFO_DEPTH, ("%0d core records after a full FIFO, expected %0d",
                                             core_records_seen, FIFO_DEPTH))

    // Over 1,024 drops before the marker. Only the last two records are
    // read, since the walk above already covers the records themselves.
    beats = FIFO_DEPTH + rng.range(1030, 1200);
    run_start(ctrl_word(1, 0, 0, 0, 0, 3, 7));
    bus_cycles(8);
    push_beats(beats, 32'h0000_2000, 256);
    wait_beats();
    bus_cycles(10);
    reg_write(A_CTRL, ctrl_word(1, 0, 0, 3, 0, 3, 7) | 32'h1);
    bus_cycles(FIFO_DEPTH + 60);
    run_stop();
    episode_abandon();
    reg_read(A_WPTR, wptr);
    read_records((int'(wptr[10:0]) + TRACE_DEPTH - 2) % TRACE_DEPTH, 2, last);
    `CHECK(record_type(last[0]) == REC_CORE && record_type(last[1]) == REC_MARKER &&
           last[1][125:122] == 4'b0001 && int'(last[1][15:0]) == beats - FIFO_DEPTH,
           ("%0d records into a full FIFO: last records %s and %s, expected a marker counting %0d", beats,
            record_text(last[0]), record_text(last[1]), beats - FIFO_DEPTH))

    // Congested FIFO with drops, markers and core records merging
    run_start(ctrl_word(1, 0, 0, 2, 0, 3, 7));
    u_fab.valid_percent = 70;
    push_beats(1600, 32'h0000_2000, 256, 80);
    wait_beats();
    bus_cycles(300);
    run_stop();
    episode_check(1200);
    `CHECK(markers_seen > 1, ("congested FIFO gave only %0d markers", markers_seen))

    // Configuration update while every beat matches
    for (int n = 0; n < 4; n++) begin
      for (int j = 0; j < CORE_CMPS; j++)
        set_shadow(j, 32'h0, 32'h0, 32'h0);
      if (n % 2 == 0) begin
        set_shadow(0, cctrl(1, 0, 0, 0, 0, 0, 0, 1), 32'h0, 32'h0);
        set_shadow(1, cctrl(1, 0, 1, 0, 0, 0, 0, 1), 32'h0000_2000, 32'h0000_21FF);
        set_shadow(2, cctrl(1, 1, 0, 0, 3, 0, 0, 1), 32'h3000_0000, 32'hFF00_0000);
      end else begin
        set_shadow(4, cctrl(1, 0, 0, 0, 0, 0, 0, 1), 32'h0, 32'h0);
        set_shadow(5, cctrl(1, 0, 1, 1, 0, 0, 0, 1), 32'h0000_2000, 32'h0000_20FF);
        set_shadow(6, cctrl(1, 1, 1, 0, 2, 0, 0, 1), 32'h3000_0000, 32'h30FF_FFFF);
        set_shadow(7, cctrl(1, 0, 0, 0, 0, 1, 0, 0), 32'h0000_23FC, 32'hFFFF_FFFF);
      end
      if (n == 0) begin
        core_apply();
        run_start(ctrl_word(1, 0, 0, 3, 0, 3, 7));
        continue;
      end
      push_beats(150, 32'h0000_2000, 255);
      core_cycles(rng.range(20, 100));
      reg_write(A_CORE_CMD, 32'h1);
      wait_core_idle();
      wait_beats();
      if (core_halt_req === 1'b1)
        halt_clear();
    end
    bus_cycles(50);
    run_stop();
    core_new_seen = 1'b0;
    episode_check();

    // HALT_CLEAR with no halt match, then while matches continue
    set_shadow(0, cctrl(1, 0, 0, 0, 0, 1, 0, 0), 32'h0000_6000, 32'hFFFF_FFFF);
    for (int j = 1; j < CORE_CMPS; j++)
      set_shadow(j, 32'h0, 32'h0, 32'h0);
    core_apply();
    b    = '0;
    b.pc = 32'h0000_6000;
    u_ret.push(1'b1, b);
    wait_beats();
    `CHECK(core_halt_req === 1'b1, ("halt match did not raise core_halt_req"))
    halt_clear();
    core_cycles(4);
    `CHECK(core_halt_req === 1'b0, ("HALT_CLEAR left core_halt_req at %b", core_halt_req))
    for (int i = 0; i < 120; i++)
      u_ret.push(1'b1, b);
    core_cycles(8);
    halt_hold_check = 1'b1;
    halt_clear();
    wait_beats();
    halt_hold_check = 1'b0;
    `CHECK(core_halt_req === 1'b1, ("HALT_CLEAR during halt matches cleared core_halt_req"))
    halt_clear();
    `CHECK(core_halt_req === 1'b0, ("HALT_CLEAR left core_halt_req at %b", core_halt_req))

    // Halt action of the trigger
    disable_bus_cmps();
    set_bus_cmp(0, {20'h0, 4'd1, 8'h03}, TRIGGER, '1, '0, '0);
    set_state(0, 32'h1, tctrl(1, 0, 0, 0, 4), 0, 0, 0, 0, 0, 1);
    reg_write(A_POST_COUNT, 32'd4);
    run_start(ctrl_word(0, 1, 0, 0, 0, 1, 4));
    bus_cycles(10);
    push_trigger();
    bus_cycles(40);
    `CHECK(core_halt_req === 1'b1, ("trigger with HALT_EN did not raise core_halt_req"))
    episode_check();
    status_expect("after the halt action", 32'hFFFF_FBFF);
    halt_clear();
    run_stop();
    finish_bench(3000);
  endtask

  // ==========================================================================
  // Constrained random against the model
  // ==========================================================================

  // Draws one field per statement, so every simulator builds the same
  // configuration from a seed.
  function automatic logic [31:0] sparse32(int ands);
    logic [31:0] v;
    v = rng.next32();
    repeat (ands)
      v &= rng.next32();
    return v;
  endfunction

  function automatic logic [31:0] random_tctrl(int enable_percent, int count_percent);
    logic [31:0] t;
    t    = '0;
    t[0] = rng.chance(enable_percent);
    t[2] = rng.chance(count_percent);
    t[3] = rng.chance(20);
    t[6:4] = 3'(rng.range(0, 7));
    return t;
  endfunction

  task automatic random_sequencer();
    logic [31:0] r[8];
    for (int s = 0; s < STATES; s++) begin
      r[0] = sparse32(1);
      r[1] = random_tctrl(80, 30);
      r[2] = sparse32(1);
      r[3] = random_tctrl(60, 20);
      r[4] = sparse32(2);
      r[5] = '0;
      r[5][2] = rng.chance(40);
      r[5][1] = rng.chance(30);
      r[6] = 32'(rng.range(0, 40));
      r[7] = 32'(rng.chance(70));
      set_state(s, r[0], r[1], r[2], r[3], r[4], r[5], r[6], r[7]);
    end
  endtask

  task automatic random_core_config();
    logic [31:0] c;
    logic [31:0] low;
    logic [31:0] high;
    for (int j = 0; j < CORE_CMPS; j++) begin
      c     = '0;
      c[0]  = rng.chance(80);
      c[1]  = rng.chance(30);
      c[2]  = rng.chance(50);
      c[3]  = rng.chance(30);
      c[5:4] = 2'(rng.range(0, 3));
      c[6]  = rng.chance(5);
      c[7]  = rng.chance(30);
      c[8]  = rng.chance(50);
      low   = u_ret.pc_base + 32'(rng.range(0, 255));
      high  = u_ret.pc_base + 32'(rng.range(0, 511));
      set_shadow(j, c, low, high);
    end
    core_apply();
  endtask

  function automatic logic [31:0] random_ctrl(bit core_trace, int qual);
    logic [31:0] c;
    c        = '0;
    c[1]     = core_trace;
    c[3]     = rng.chance(50);
    c[5:4]   = 2'(qual);
    c[6]     = rng.chance(50);
    c[11:8]  = 4'(rng.range(0, 15));
    c[18:16] = 3'(rng.range(1, 7));
    return c;
  endfunction

  task automatic test_random();
    bit core_trace;
    for (int run = 0; run < 4; run++) begin
      random_bus_cmps(rng.range(2, 6));
      random_sequencer();
      random_core_config();
      reg_write(A_POST_COUNT, 32'(rng.range(0, 2047)));
      reg_write(A_POST_LIMIT, rng.chance(30) ? 32'(rng.range(1, 3000)) : 32'h0);
      u_fab.random_mode   = 1'b1;
      u_fab.valid_percent = rng.range(20, 90);
      u_ret.random_beats  = 1'b1;
      u_ret.valid_percent = rng.range(20, 90);
      core_trace = rng.chance(60);
      run_start(random_ctrl(core_trace, rng.range(0, 3)));
      clear_halts_for(rng.range(600, 2000));
      run_stop();
      u_ret.random_beats = 1'b0;
      wait_beats();
      episode_check();
      u_fab.frozen       = 1'b0;
      u_fab.frozen_cycle = -1;
      if (core_halt_req === 1'b1)
        halt_clear();
    end
    finish_bench(2000);
  endtask

  // ==========================================================================
  // Resets of one domain
  // ==========================================================================

  localparam realtime RESET_NS = 120.0;

  // Random configuration and traffic before a reset
  task automatic random_start(bit core_trace);
    random_bus_cmps(rng.range(2, 5));
    random_sequencer();
    random_core_config();
    reg_write(A_POST_COUNT, 32'(rng.range(100, 2047)));
    reg_write(A_POST_LIMIT, 32'h0);
    u_fab.random_mode   = 1'b1;
    u_fab.valid_percent = rng.range(30, 90);
    u_ret.random_beats  = 1'b1;
    u_ret.valid_percent = rng.range(30, 90);
    run_start(random_ctrl(core_trace, core_trace ? 2 : 0) & ~32'h8);
    bus_cycles(rng.range(100, 700));
  endtask

  // Counts core events in a fresh run: `events` events against a count of
  // `load` must leave exactly load - events count events.
  task automatic event_count_check(int events, int load, string when);
    logic [31:0] pc_event;
    int          probes;
    pc_event = 32'h0000_4D00;
    u_ret.random_beats = 1'b0;
    wait_beats();
    for (int j = 0; j < CORE_CMPS; j++)
      set_shadow(j, 32'h0, 32'h0, 32'h0);
    set_shadow(3, cctrl(1, 0, 0, 0, 0, 0, 1, 0), pc_event, 32'hFFFF_FFFF);
    core_apply();
    disable_bus_cmps();
    set_bus_cmp(0, {20'h0, 4'd0, 8'h03}, PROBE, '1, '0, '0);
    clear_states();
    set_state(0, 0, tctrl(1, 0, 1, 0, 1), 0, 0, 32'h1, 32'h1, 32'(load), 0);
    u_fab.random_mode = 1'b0;
    run_start(ctrl_word(0, 0, 0, 0, 0, 0, 7));
    bus_cycles(6);
    push_event_beats(pc_event, events);
    wait_beats();
    bus_cycles(12);
    probe_counter(0, load + 2, probes);
    `CHECK(probes == load - events, ("%s: %0d core events against a count of %0d left %0d count events, expected %0d",
                                     when, events, load, probes, load - events))
    run_stop();
    episode_check();
  endtask

  task automatic test_reset_bus();
    result_t     held;
    logic [31:0] value;
    int          release_cycle;
    beat_t       b;
    int          first;

    for (int round = 0; round < 3; round++) begin

      // Mid-traffic, halt set in some rounds
      random_start(1'b0);
      if (round != 1) begin
        b    = '0;
        b.pc = 32'h0000_7000;
        set_shadow(7, cctrl(1, 0, 0, 0, 0, 1, 0, 0), b.pc, 32'hFFFF_FFFF);
        core_apply();
        u_ret.push(1'b1, b);
        core_cycles(10);
      end
      value = rng.next32() & 32'h00FF_FFFF;
      fork
        begin
          #(real'(rng.range(0, 7500)) / 1000.0);
          assert_bus_reset();
          #(RESET_NS + real'(rng.range(0, 3000)) / 1000.0);
          rst_bus_n     = 1'b1;
          release_cycle = bus_cycle;
        end
        begin
          // Transfer addressed to the unit while it is in reset
          #(30.0);
          begin
            xfer_t   q[$];
            result_t res[$];
            q.push_back(xfer(A_POST_LIMIT, 1'b1, value));
            u_ahb.run(q, res);
            held = res[0];
          end
        end
      join
      `CHECK(!held.error && held.done_cycle > release_cycle,
             ("AHB write during rst_bus_n completed at %0d, reset released at %0d (error %0b)",
              held.done_cycle, release_cycle, held.error))
      episode_abandon();
      image[A_POST_LIMIT] = value;
      model.reg_write(A_POST_LIMIT, value);
      reg_expect(A_POST_LIMIT, value, "written during rst_bus_n");
      reg_expect(A_CTRL, 32'h0, "after rst_bus_n");
      reg_expect(A_STATUS, 32'h0, "after rst_bus_n");

      // Records written before the reset are still there
      first = wptr_before_reset > 300 ? wptr_before_reset - 300 : 0;
      if (wptr_before_reset - 8 > first) begin
        record_t recs[$];
        read_records(first, wptr_before_reset - 8 - first, recs);
        foreach (recs[i])
          `CHECK(recs[i] === model.trace[first + i], ("record %0d after rst_bus_n:\n  seen  %s\n  model %s",
                                                      first + i, record_text(recs[i]),
                                                      record_text(model.trace[first + i])))
      end

      // An access in the first cycle after the reset ends is held, then done
      bus_cycles(rng.range(5, 40));
      assert_bus_reset();
      #(RESET_NS + real'(rng.range(0, 7500)) / 1000.0);
      rst_bus_n = 1'b1;
      release_cycle = bus_cycle;
      begin
        xfer_t   q[$];
        result_t res[$];
        q.push_back(xfer(A_ID, 1'b0));
        q.push_back(xfer(A_POST_COUNT, 1'b1, 32'h0000_0123));
        q.push_back(xfer(A_POST_COUNT, 1'b0));
        u_ahb.run(q, res);
        `CHECK(res[0].rdata === {ID_MAGIC, ID_VERSION, 8'(n_bus_cmp)} && res[0].addr_cycle <= release_cycle + 3,
               ("first access after rst_bus_n: ID %08h, address phase at %0d, release at %0d", res[0].rdata,
                res[0].addr_cycle, release_cycle))
        `CHECK(res[2].rdata === 32'h0000_0123, ("POST_COUNT %08h after a write right after rst_bus_n",
                                                res[2].rdata))
        foreach (q[i])
          note_write(q[i], res[i]);
      end
      episode_abandon();
      if (core_halt_req === 1'b1)
        halt_clear();

      // No event from the reset reaches the new run
      event_count_check(rng.range(1, 5), 7, "after rst_bus_n");
    end
    finish_bench(400);
  endtask

  task automatic test_reset_core();
    logic [31:0] status_before;
    logic [31:0] status;
    logic [31:0] pc_event;
    logic [31:0] pc_halt;
    int          load;
    int          count_before;
    int          count_after;
    int          probes;
    int          addrs[$];
    beat_t       b;

    pc_event = 32'h0000_4D00;
    pc_halt  = 32'h0000_7000;
    rw_registers(addrs);
    for (int round = 0; round < 3; round++) begin

      // Random state, then a count of core events and a halt
      random_start(1'b1);
      run_stop();
      episode_check();
      u_ret.random_beats = 1'b0;
      wait_beats();
      for (int j = 3; j < CORE_CMPS; j++)
        set_shadow(j, 32'h0, 32'h0, 32'h0);
      set_shadow(0, cctrl(1, 0, 0, 0, 0, 0, 1, 0), pc_event, 32'hFFFF_FFFF);
      set_shadow(1, cctrl(1, 0, 0, 0, 0, 1, 0, 0), pc_halt, 32'hFFFF_FFFF);
      set_shadow(2, cctrl(1, 0, 1, 0, 0, 0, 0, 1), 32'h0000_1000, 32'h0000_10FF);
      core_apply();
      disable_bus_cmps();
      set_bus_cmp(0, {20'h0, 4'd0, 8'h03}, PROBE, '1, '0, '0);
      clear_states();
      load   = rng.range(8, 14);
      count_before = rng.range(1, 4);
      count_after  = rng.range(1, 3);
      set_state(0, 0, tctrl(1, 0, 1, 0, 1), 0, 0, 32'h1, 32'h1, 32'(load), 0);
      u_fab.random_mode = 1'b0;
      run_start(ctrl_word(1, 0, 0, 3, 0, 0, 7));
      bus_cycles(8);
      push_event_beats(pc_event, count_before);
      b    = '0;
      b.pc = pc_halt;
      u_ret.push(1'b1, b);
      wait_beats();
      bus_cycles(10);
      `CHECK(core_halt_req === 1'b1, ("halt match did not raise core_halt_req"))
      reg_read(A_STATUS, status_before);

      // Reset in mid-traffic: beats of the traced range continue through it
      u_ret.random_beats  = 1'b1;
      u_ret.valid_percent = 100;
      u_ret.pc_span       = 64;
      core_cycles(rng.range(5, 60));
      #(real'(rng.range(0, 6000)) / 1000.0);
      assert_core_reset();
      #(0.5);
      `CHECK(core_halt_req === 1'b0, ("core_halt_req %b right after rst_core_n", core_halt_req))
      fork
        begin
          #(RESET_NS + real'(rng.range(0, 3000)) / 1000.0);
          release_core();
        end
        begin
          reg_read(A_STATUS, status);
          `CHECK(status[5:0] === status_before[5:0] && status[9:8] === status_before[9:8],
                 ("STATUS %03h during rst_core_n, %03h before", status, status_before))
          `CHECK(evt_irq === status_before[9] && evt_clk_stop_req === status_before[8],
                 ("event outputs changed during rst_core_n"))
        end
      join
      core_cycles(40);
      reg_read(A_STATUS, status);
      `CHECK(status[5:0] === status_before[5:0], ("STATUS %03h after rst_core_n, %03h before", status,
                                                  status_before))
      `CHECK(status[7:6] === 2'b00, ("CORE_BUSY or HALT_PENDING set after rst_core_n: %03h", status))
      foreach (addrs[i])
        if (rng.chance(20))
          reg_expect(addrs[i], image_value(addrs[i]), "after rst_core_n");

      // The core side comes back disabled; the count goes on from where it was
      core_apply();
      core_cycles(30);
      u_ret.random_beats = 1'b0;
      wait_beats();
      push_event_beats(pc_event, count_after);
      wait_beats();
      bus_cycles(12);
      probe_counter(0, load + 2, probes);
      `CHECK(probes == load - count_before - count_after,
             ("%0d core events before and %0d after rst_core_n against %0d: %0d count events left, expected %0d",
              count_before, count_after, load, probes, load - count_before - count_after))
      run_stop();
      episode_check();
      `CHECK(core_halt_req === 1'b0, ("core_halt_req %b after rst_core_n", core_halt_req))
    end
    u_ret.pc_span = 64;
    finish_bench(300);
  endtask

  // ==========================================================================
  // Resets in each cycle of a transfer between clocks
  // ==========================================================================

  task automatic pulse_reset(int which);
    #(real'(rng.range(0, 5999)) / 1000.0);
    if (which != 1)
      assert_bus_reset();
    if (which != 0)
      assert_core_reset();
    #(RESET_NS + real'(rng.range(0, 2000)) / 1000.0);
    fork
      if (which != 1)
        rst_bus_n = 1'b1;
      if (which != 0)
        release_core();
    join
    bus_cycles(6);
  endtask

  task automatic test_reset_cdc();
    logic [31:0] pc_a;
    logic [31:0] pc_b;
    logic [31:0] status;
    beat_t       b;
    int          which;

    pc_a = 32'h0000_7A00;
    pc_b = 32'h0000_7B00;
    for (int k = 0; k < 8; k++) begin
      which = k % 2;

      // Configuration handshake
      for (int j = 0; j < CORE_CMPS; j++)
        set_shadow(j, 32'h0, 32'h0, 32'h0);
      set_shadow(0, cctrl(1, 0, 0, 0, 0, 1, 0, 0), pc_a, 32'hFFFF_FFFF);
      core_apply();
      set_shadow(0, cctrl(1, 0, 0, 0, 0, 1, 0, 0), pc_b, 32'hFFFF_FFFF);
      reg_write(A_CORE_CMD, 32'h1);
      bus_cycles(k);
      pulse_reset(which);
      if (which == 0)
        set_shadow(0, cctrl(1, 0, 0, 0, 0, 1, 0, 0), pc_b, 32'hFFFF_FFFF);
      reg_read(A_CORE_CMD, status);
      `CHECK(status[0] === 1'b0, ("CORE_BUSY %b after a reset in cycle %0d of APPLY", status[0], k))
      core_command_done();
      core_apply();
      b    = '0;
      b.pc = pc_b;
      u_ret.push(1'b1, b);
      wait_beats();
      `CHECK(core_halt_req === 1'b1, ("APPLY after a reset in cycle %0d of an APPLY did not take", k))
      halt_clear();

      // Halt clear handshake
      u_ret.push(1'b1, b);
      wait_beats();
      reg_write(A_CORE_CMD, 32'h2);
      bus_cycles(k);
      pulse_reset(which);
      core_command_done();
      if (which == 1)
        core_apply();
      halt_clear();
      core_cycles(10);
      `CHECK(core_halt_req === 1'b0, ("core_halt_req %b after a reset in cycle %0d of HALT_CLEAR", core_halt_req, k))

      // Halt action of the trigger
      disable_bus_cmps();
      set_bus_cmp(0, {20'h0, 4'd1, 8'h03}, TRIGGER, '1, '0, '0);
      clear_states();
      set_state(0, 32'h1, tctrl(1, 0, 0, 0, 4), 0, 0, 0, 0, 0, 0);
      reg_write(A_POST_COUNT, 32'd0);
      u_fab.random_mode = 1'b0;
      run_start(ctrl_word(0, 1, 0, 0, 0, 1, 4));
      push_trigger();
      bus_cycles(3 + k);
      pulse_reset(which);
      if (which == 0)
        episode_abandon();
      else begin
        run_stop();
        episode_check();
      end
      core_cycles(60);
      if (core_halt_req === 1'b1)
        halt_clear();
      core_cycles(60);
      `CHECK(core_halt_req === 1'b0, ("core_halt_req %b long after a reset in cycle %0d of a halt action",
                                      core_halt_req, k))
      reg_read(A_STATUS, status);
      `CHECK(status[7:6] === 2'b00, ("CORE_BUSY or HALT_PENDING set after resets: %03h", status))

      // FIFO with records in flight
      for (int j = 0; j < CORE_CMPS; j++)
        set_shadow(j, 32'h0, 32'h0, 32'h0);
      set_shadow(2, cctrl(1, 0, 0, 0, 0, 0, 0, 1), 32'h0, 32'h0);
      core_apply();
      clear_states(1'b1);
      run_start(ctrl_word(1, 0, 0, 3, 0, 0, 7));
      push_beats(200, 32'h0000_3000, 256);
      core_cycles(60 + k);
      pulse_reset(which);
      if (which == 0) begin
        episode_abandon();
        wait_beats();
        run_start(ctrl_word(1, 0, 0, 3, 0, 0, 7));
        push_beats(100, 32'h0000_3000, 256);
      end else begin
        core_apply();
        push_beats(100, 32'h0000_3000, 256);
      end
      wait_beats();
      bus_cycles(20);
      run_stop();
      episode_check();
    end

    // Both resets together from a traced run
    random_start(1'b0);
    run_stop();
    episode_check();
    keep_trace();
    u_ret.random_beats = 1'b1;
    pulse_reset(2);
    u_ret.random_beats = 1'b0;
    wait_beats();
    reg_expect(A_CTRL, 32'h0, "after both resets");
    reg_expect(A_STATUS, 32'h0, "after both resets");
    reg_expect(A_WPTR, 32'h0, "after both resets");
    `CHECK(core_halt_req === 1'b0 && evt_irq === 1'b0 && evt_clk_stop_req === 1'b0,
           ("outputs after both resets: halt %b irq %b clock stop %b", core_halt_req, evt_irq, evt_clk_stop_req))
    check_kept_trace(24, "by both resets");
    event_count_check(3, 6, "after both resets");
    finish_bench(300);
  endtask

  // ==========================================================================
  // Test modes: common pieces
  // ==========================================================================

  localparam realtime SCAN_HALF = 20.0;

  bit scan_running = 1'b0;

  // The event and halt monitors follow the model, which knows nothing of
  // scan, so they rest while scan moves the outputs.
  task automatic judge_outputs(bit on);
    irq_prev   = evt_irq === 1'b1;
    stop_prev  = evt_clk_stop_req === 1'b1;
    halt_prev  = core_halt_req === 1'b1;
    bus_judge  = on;
    core_judge = on;
  endtask

  // All three resets at their minimum length, with every clock running.
  // The fabric may have frozen on a clock-stop request that scan raised.
  task automatic reset_all();
    assert_bus_reset();
    assert_core_reset();
    tap_trst_n = 1'b0;
    #(RESET_NS);
    tap_trst_n = 1'b1;
    fork
      rst_bus_n = 1'b1;
      release_core();
    join
    u_fab.frozen = 1'b0;
    bus_cycles(6);
    u_jtag.resync();
  endtask

  // The tester holds tck and scan_clk low while scan_en changes
  task automatic hold_tck_low();
    tck_on = 1'b0;
    wait (tck === 1'b0);
    #(5.0);
  endtask

  // One scan_clk period, with the inputs already set: rising edge after
  // 15 ns, falling edge after 35 ns
  task automatic scan_pulse();
    #(SCAN_HALF - 5.0);
    scan_clk = 1'b1;
    #(SCAN_HALF);
    scan_clk = 1'b0;
    #(5.0);
  endtask

  // Free-running scan_clk, for capture
  task automatic scan_clock(bit on);
    scan_running = on;
    if (on) begin
      fork
        while (scan_running) begin
          scan_clk = 1'b1;
          #(SCAN_HALF);
          scan_clk = 1'b0;
          #(SCAN_HALF);
        end
      join_none
    end else begin
      wait (scan_clk === 1'b0);
      #(2.0 * SCAN_HALF);
    end
  endtask

  // scan_clk stands still in shift while tck gives a few pulses with TMS
  // high and both functional clocks run. Nothing of the unit may move.
  task automatic scan_pause(int pulses, output bit moved);
    logic [15:0] chains_before;
    logic [4:0]  outputs_before;
    chains_before  = scan_out;
    outputs_before = {tap_tdo, dump_out, ahb_hreadyout, core_halt_req, evt_irq};
    u_jtag.tms = 1'b1;
    u_jtag.tdi = ~u_jtag.tdi;
    tck_on = 1'b1;
    repeat (pulses)
      @(posedge tck);
    hold_tck_low();
    moved = scan_out !== chains_before ||
            {tap_tdo, dump_out, ahb_hreadyout, core_halt_req, evt_irq} !== outputs_before;
    u_jtag.tms = 1'b0;
  endtask

  // ==========================================================================
  // Clock selection in shift and capture
  // ==========================================================================

  localparam int SHIFT_CYCLES = 1400;
  localparam int READ_CYCLE   = 60;
  localparam int HALT_CYCLE   = 100;
  localparam int TCK_STEPS    = 24;

  // The RTL has no chains and ties scan_out low, so there each domain is
  // watched at its own work on scan_clk. Where scan_out moves, the chains
  // are in the netlist and each must carry scan_in to scan_out.
  task automatic test_clock_select();
    logic [15:0] chain_in  [SHIFT_CYCLES];
    logic [15:0] chain_out [SHIFT_CYCLES];
    logic        tdo       [SHIFT_CYCLES];
    logic        ready     [SHIFT_CYCLES];
    logic        halt      [SHIFT_CYCLES];
    logic        tdo_capture [TCK_STEPS];
    logic [31:0] read_data;
    logic [31:0] id;
    bit          sent[$];
    bit          moved[3];
    bit          chains;
    beat_t       b;
    int          step;
    int          bad;
    int          length;
    int          c;
    logic        want;

    id = {ID_MAGIC, ID_VERSION, 8'(n_bus_cmp)};
    u_ret.random_beats = 1'b0;
    wait_beats();
    judge_outputs(1'b0);
    u_chains.watching = 1'b0;
    u_ahb.hwdata = 32'h0;
    reset_all();

    // Shift with tck stopped
    hold_tck_low();
    scan_mode = 1'b1;
    #(20.0);
    scan_en = 1'b1;
    #(20.0);
    for (int n = 0; n < SHIFT_CYCLES; n++) begin
      chain_in[n] = 16'(rng.next32());
      scan_in     = chain_in[n];

      // Run-Test/Idle, Select-DR, Capture-DR, then Shift-DR for good
      u_jtag.tms = n == 1;
      u_jtag.tdi = rng.chance(50);
      if (n >= 4)
        sent.push_back(u_jtag.tdi);

      // ID read: address phase at edge READ_CYCLE, two wait states
      if (n == READ_CYCLE) begin
        u_ahb.hsel   = 1'b1;
        u_ahb.haddr  = 16'(A_ID);
        u_ahb.htrans = 2'b10;
        u_ahb.hwrite = 1'b0;
        u_ahb.hsize  = 3'b010;
      end
      if (n == READ_CYCLE + 1) begin
        u_ahb.hsel      = 1'b0;
        u_ahb.htrans    = 2'b00;
        u_ahb.phase_dtu = 1'b1;
      end
      if (n == READ_CYCLE + 3)
        u_ahb.phase_dtu = 1'b0;

      // In shift every clock gate is open, so HWDATA passes the write-data
      // register, the shadows and the core comparators' configuration one
      // edge apart. 0x41 sets EN and HALT, and value and mask 0x41 match
      // PC 0x41.
      if (n == HALT_CYCLE - 5) begin
        b    = '0;
        b.pc = 32'h0000_0041;
        repeat (240)
          u_ret.push(1'b1, b);
      end
      if (n == HALT_CYCLE)
        u_ahb.hwdata = 32'h0000_0041;
      if (n == HALT_CYCLE + 6)
        u_ahb.hwdata = 32'h0;

      #(SCAN_HALF - 6.0);
      chain_out[n] = scan_out;
      tdo[n]       = tap_tdo;
      ready[n]     = ahb_hreadyout;
      halt[n]      = core_halt_req;
      if (n == READ_CYCLE + 3)
        read_data = ahb_hrdata;
      #(1.0);
      scan_clk = 1'b1;
      #(SCAN_HALF);
      scan_clk = 1'b0;
      #(5.0);

      if (n == 20)
        scan_pause(6, moved[0]);
      if (n == READ_CYCLE + 1)
        scan_pause(6, moved[1]);
      if (n == HALT_CYCLE + 3)
        scan_pause(6, moved[2]);
    end

    // Capture: the TAP goes on shifting on tck while scan_clk runs freely
    scan_en = 1'b0;
    #(20.0);
    scan_clock(1'b1);
    for (int m = 0; m < TCK_STEPS; m++) begin
      u_jtag.tms = 1'b0;
      u_jtag.tdi = rng.chance(50);
      sent.push_back(u_jtag.tdi);
      tdo_capture[m] = tap_tdo;
      tck_on = 1'b1;
      @(posedge tck);
      @(negedge tck);
      #(1.0);
    end

    // A fresh TAP in capture reads IDCODE on tck, scan_clk still running
    tap_trst_n = 1'b0;
    #(110.0);
    tap_trst_n = 1'b1;
    #(10.0);
    u_chains.watching = 1'b1;
    u_jtag.resync();
    tap_expect_idcode("in capture with scan_clk running");
    hold_tck_low();
    scan_clock(1'b0);

    // Back to functional mode
    scan_mode = 1'b0;
    scan_in   = '0;
    tck_on    = 1'b1;
    #(20.0);
    reset_all();
    judge_outputs(1'b1);
    reg_expect(A_ID, id, "after the test modes");
    reg_expect(A_STATUS, 32'h0, "after the test modes and the resets");
    `CHECK(core_halt_req === 1'b0 && evt_irq === 1'b0 && evt_clk_stop_req === 1'b0,
           ("outputs after the test modes: halt %b irq %b clock stop %b", core_halt_req, evt_irq,
            evt_clk_stop_req))

    // Pauses of scan_clk in shift
    `CHECK(!moved[0] && !moved[1] && !moved[2],
           ("shift: an output moved while scan_clk stood still and tck, clk_bus and clk_core ran (pauses %b%b%b)",
            moved[0], moved[1], moved[2]))

    chains = 1'b0;
    foreach (chain_out[n])
      if (chain_out[n] !== 16'h0)
        chains = 1'b1;

    if (chains) begin
      // Each chain repeats scan_in at scan_out after a fixed number of edges
      $display("clock_select: scan_out carries chains, so each must repeat its scan_in");
      for (int k = 0; k < 16; k++) begin
        length = -1;
        for (int l = 1; l < SHIFT_CYCLES - 200 && length < 0; l++) begin
          c = 0;
          while (c + l < SHIFT_CYCLES && chain_out[c + l][k] === chain_in[c][k])
            c++;
          if (c + l == SHIFT_CYCLES)
            length = l;
        end
        `CHECK(length > 0, ("shift: scan_out[%0d] never repeats scan_in[%0d]", k, k))
        $display("clock_select: chain %0d, %0d scan_clk edges from scan_in to scan_out", k, length);
      end
    end else begin
      $display("clock_select: scan_out is tied low, so each domain is watched at work on scan_clk");
      // TAP: IDCODE, then TDI 32 steps late, in shift and on into capture
      bad = -1;
      for (int n = 0; n < SHIFT_CYCLES + TCK_STEPS; n++) begin
        step = n - 4;
        want = step < 0 ? 1'b0 : (step < 32 ? IDCODE[step] : sent[step - 32]);
        if ((n < SHIFT_CYCLES ? tdo[n] : tdo_capture[n - SHIFT_CYCLES]) !== want && bad < 0)
          bad = n;
      end
      checks += SHIFT_CYCLES + TCK_STEPS;
      if (bad >= 0)
        fail($sformatf("TAP: tap_tdo %b before %s edge %0d, expected %b; the TAP is not on scan_clk in shift or not on tck in capture",
                       bad < SHIFT_CYCLES ? tdo[bad] : tdo_capture[bad - SHIFT_CYCLES],
                       bad < SHIFT_CYCLES ? "scan_clk" : "tck",
                       bad < SHIFT_CYCLES ? bad : bad - SHIFT_CYCLES,
                       bad < 4 ? 1'b0 : (bad < 36 ? IDCODE[bad - 4] : sent[bad - 36])));

      // Bus side: ID read with two wait states on scan_clk
      bad = -1;
      for (int n = 0; n <= HALT_CYCLE; n++)
        if (ready[n] !== !(n == READ_CYCLE + 1 || n == READ_CYCLE + 2) && bad < 0)
          bad = n;
      `CHECK(bad < 0, ("shift: ahb_hreadyout %b before scan_clk edge %0d of an ID read from edge %0d",
                       bad >= 0 ? ready[bad] : 1'bx, bad, READ_CYCLE))
      `CHECK(read_data === id, ("shift: ID read on scan_clk gave %08h", read_data))

      // Core side: core_halt_req from the fifth edge with HWDATA 0x41
      bad = -1;
      for (int n = 0; n < HALT_CYCLE + 12; n++)
        if (halt[n] !== (n > HALT_CYCLE + 4) && bad < 0)
          bad = n;
      `CHECK(bad < 0, ("shift: core_halt_req %b before scan_clk edge %0d, with the comparator armed from edge %0d",
                       bad >= 0 ? halt[bad] : 1'bx, bad, HALT_CYCLE))
    end
    finish_bench(40);
  endtask

  // ==========================================================================
  // Samples left in the capture flops from before a run
  // ==========================================================================

  localparam logic [63:0] STALE = 64'h5A1E_0000_F00D_0001;

  // STALE in group g, every group valid
  task automatic push_stale(int group, int cycles);
    logic [1023:0] data;
    repeat (cycles) begin
      data = u_fab.random_data();
      data[64*group +: 64] = STALE;
      u_fab.push(data, '1);
    end
  endtask

  // Comparator 0 finds STALE, and state 0 goes to the final state 7 on it
  task automatic stale_config(int group);
    disable_bus_cmps();
    set_bus_cmp(0, {20'h0, 4'(group), 8'h03}, STALE, '1, '0, '0);
    clear_states(1'b1);
    set_state(0, 32'h1, tctrl(1, 0, 0, 0, 7), 0, 0, 0, 0, 0, 1);
    reg_write(A_POST_COUNT, 32'd6);
    reg_write(A_POST_LIMIT, 32'd0);
  endtask

  // Starts a run on a random watch bus while the capture flops still hold
  // STALE. Until STALE is sent again there may be no match, record or
  // trigger. Returns with the trigger on the STALE that was sent.
  task automatic stale_run(int group, logic [31:0] ctrl, string when);
    logic [31:0] status;
    logic [31:0] wptr;
    int          raised;
    u_fab.queue_data.delete();
    u_fab.queue_valid.delete();
    u_fab.random_mode   = 1'b1;
    u_fab.valid_percent = 60;
    bus_cycles(2);
    run_start(ctrl);

    // evt_irq of the run before clears at the edge after the CTRL write
    bus_cycles(1);
    raised = 0;
    repeat (24) begin
      bus_cycles(1);
      #(1.0);
      if (evt_irq !== 1'b0)
        raised++;
    end
    `CHECK(raised == 0, ("%s: evt_irq high in %0d of the first 24 cycles, with no STALE on the bus", when,
                         raised))
    reg_read(A_STATUS, status);
    `CHECK(status[3:0] === 4'h0, ("%s: STATUS %03h before STALE was sent", when, status))
    if (ctrl[5:4] == 2'd1) begin
      reg_read(A_WPTR, wptr);
      `CHECK(wptr === 32'h0, ("%s: %0d match-qualified records before STALE was sent", when, wptr))
    end
    push_stale(group, 1);
    for (int n = 0; n < 40 && evt_irq !== 1'b1; n++)
      bus_cycles(1);
    `CHECK(evt_irq === 1'b1, ("%s: no trigger on STALE", when))
  endtask

  // Ends the run with STALE on the bus, so the capture flops keep it
  task automatic stale_stop(int group);
    push_stale(group, 60);
    bus_cycles(12);
    run_stop();
    episode_check();
  endtask

  task automatic test_stale_sample();
    int group;

    group = rng.range(0, 15);
    u_ret.random_beats = 1'b0;
    u_fab.random_mode  = 1'b1;
    stale_config(group);

    // A run that ends on STALE, then one on a random bus
    run_start(ctrl_word(0, 0, 0, 1, 0, group, 7));
    stale_stop(group);
    stale_run(group, ctrl_word(0, 0, 0, 1, 0, group, 7), "run after a run");
    stale_stop(group);

    // Stop and start back to back with STALE on the bus throughout: the
    // trigger and the first record come from the first sample of the new
    // run. The first run writes no record (QUAL 3), since the trace walker
    // follows one run per check.
    run_start(ctrl_word(0, 0, 0, 3, 0, group, 7));
    push_stale(group, 80);
    bus_cycles(8);
    begin
      xfer_t   q[$];
      result_t res[$];
      q.push_back(xfer(A_CTRL, 1'b1, image_value(A_CTRL) & ~32'h1));
      q.push_back(xfer(A_CTRL, 1'b1, ctrl_word(0, 0, 0, 0, 0, group, 7) | 32'h1));
      transfers(q, res);
    end
    bus_cycles(30);
    run_stop();
    episode_check();

    // Bus reset alone with STALE in the capture flops, which have no reset
    push_stale(group, 60);
    bus_cycles(4);
    assert_bus_reset();
    #(RESET_NS + real'(rng.range(0, 7500)) / 1000.0);
    rst_bus_n = 1'b1;
    bus_cycles(6);
    reg_expect(A_CTRL, 32'h0, "after rst_bus_n");
    stale_config(group);
    stale_run(group, ctrl_word(0, 0, 0, 2, 0, group, 7), "first run after rst_bus_n");
    bus_cycles(12);
    run_stop();
    episode_check();
    finish_bench(40);
  endtask

  // ==========================================================================
  // Bus reset with a halt action pending
  // ==========================================================================

  // Comparator 0 finds TRIGGER in group 1, state 0 goes to the final state
  // 4 on it, and the trigger sends a halt action to the core side.
  task automatic halt_config();
    disable_bus_cmps();
    set_bus_cmp(0, {20'h0, 4'd1, 8'h03}, TRIGGER, '1, '0, '0);
    clear_states();
    set_state(0, 32'h1, tctrl(1, 0, 0, 0, 4), 0, 0, 0, 0, 0, 0);
    reg_write(A_POST_COUNT, 32'd0);
    reg_write(A_POST_LIMIT, 32'd0);
    u_fab.random_mode = 1'b0;
  endtask

  // Returns just after the clk_bus edge that raises evt_irq. The halt
  // action leaves the sequencer for the core side at the next edge.
  task automatic send_trigger();
    run_start(ctrl_word(0, 1, 0, 0, 0, 1, 4));
    bus_cycles(8);
    push_trigger();
    for (int n = 0; n < 40 && evt_irq !== 1'b1; n++) begin
      @(posedge clk_bus);
      #(0.1);
    end
    `CHECK(evt_irq === 1'b1, ("no trigger on TRIGGER"))
  endtask

  // Rises of core_halt_req in the next n bus cycles
  task automatic count_halts(int n, output int rises);
    bit was_high;
    was_high = core_halt_req === 1'b1;
    rises    = 0;
    repeat (n) begin
      bus_cycles(1);
      if (core_halt_req === 1'b1 && !was_high)
        rises++;
      was_high = core_halt_req === 1'b1;
    end
  endtask

  // A fresh trigger raises core_halt_req exactly once
  task automatic halt_once(string when);
    logic [31:0] status;
    int          rises;
    halt_config();
    `CHECK(core_halt_req === 1'b0, ("%s: core_halt_req %b before the trigger", when, core_halt_req))
    send_trigger();
    count_halts(60, rises);
    `CHECK(rises == 1 && core_halt_req === 1'b1, ("%s: a trigger raised core_halt_req %0d times", when, rises))
    reg_read(A_STATUS, status);
    `CHECK(status[7] === 1'b0, ("%s: HALT_PENDING still set after the halt", when))
    run_stop();
    episode_check();
    halt_clear();
    core_cycles(10);
    `CHECK(core_halt_req === 1'b0, ("%s: core_halt_req %b after HALT_CLEAR", when, core_halt_req))
  endtask

  task automatic test_halt_reset();
    logic [31:0] status;
    int          rises;
    bit          bits[6];

    u_ret.random_beats = 1'b0;
    wait_beats();
    if (core_halt_req === 1'b1)
      halt_clear();

    // Bus reset in each of the first cycles after the trigger: before the
    // action leaves, while it crosses, and after the halt
    for (int offset = 0; offset < 6; offset++) begin
      halt_config();
      send_trigger();
      repeat (offset)
        @(posedge clk_bus);
      #(real'(rng.range(100, 7400)) / 1000.0);
      assert_bus_reset();
      #(RESET_NS + real'(rng.range(0, 3000)) / 1000.0);
      rst_bus_n = 1'b1;
      count_halts(60, rises);
      `CHECK(rises == 0, ("core_halt_req rose after a bus reset %0d cycles after the trigger", offset))
      episode_abandon();
      reg_read(A_STATUS, status);
      `CHECK(status === 32'h0, ("STATUS %03h after a bus reset %0d cycles after the trigger", status, offset))
      if (core_halt_req === 1'b1)
        halt_clear();
    end
    halt_once("after bus resets");

    // In capture the reset synchronizers are bypassed, so a bus reset with
    // the clocks stopped is followed by capture pulses with no edge between.
    // Controller bits, first in: B enable, four B pulses, A enable, one A pulse.
    bits = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0};
    judge_outputs(1'b0);
    u_ahb.hwdata = 32'h0;
    hold_tck_low();
    scan_mode = 1'b1;
    #(20.0);
    scan_en = 1'b1;
    #(20.0);
    foreach (bits[i]) begin
      scan_in = {bits[i], 15'h0};
      scan_pulse();
    end
    scan_in   = '0;
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    #(100.0);
    tck_on = 1'b1;
    reset_all();
    judge_outputs(1'b1);

    // Freeze clk_bus at the edge that set the halt action, reset, capture
    halt_config();
    send_trigger();
    bus_clock_on = 1'b0;
    hold_tck_low();
    scan_mode = 1'b1;
    #(20.0);
    assert_bus_reset();
    #(RESET_NS);
    rst_bus_n = 1'b1;
    #(20.0);
    bus_clock_on = 1'b1;
    repeat (3) begin
      scan_en = 1'b1;
      #(40.0);
      scan_en = 1'b0;
      #(150.0);
    end
    `CHECK(core_halt_req === 1'b0, ("core_halt_req %b after captures that follow a bus reset in capture mode",
                                    core_halt_req))
    scan_mode = 1'b0;
    tck_on    = 1'b1;
    #(20.0);
    assert_bus_reset();
    #(RESET_NS);
    rst_bus_n = 1'b1;
    bus_cycles(6);
    episode_abandon();
    if (core_halt_req === 1'b1)
      halt_clear();
    halt_once("after a bus reset in capture mode");
    finish_bench(40);
  endtask

  // ==========================================================================
  // Dropped core records and CORE_DROPPED
  // ==========================================================================

  localparam logic [31:0] DROP_PC    = 32'h0000_5000;
  localparam logic [31:0] DROP_LAST  = 32'h0000_5FFC;
  localparam logic [31:0] DROP_HALT  = 32'h0000_7000;

  // Bus cycles from the first beat of a sweep point to the call that writes
  // CTRL, which puts the middle of the sweep at edge W-1
  localparam int          DROP_LEAD  = 15;
  localparam int          DROP_BURST = 16;

  // Points of the sweep with markers, and records of its bursts after the
  // free slots are used up
  localparam int          MARKER_POINTS = 24;
  localparam int          MARKER_TAIL   = 30;

  // Beats of the burst left at the restart call. Shifts 0 to 2 place edge
  // W-1 from the last drop to about two clk_core periods after it, where a
  // refused marker comes, and shift 3 places it before the last drop.
  localparam int          MARKER_SHIFT [6] = '{1, 2, 0, 1, 3, 2};

  // Comparator 0 makes a core record of every beat, comparator 1 halts on
  // DROP_HALT. States 0 and 2 trace, and state 0 goes to state 2 after four
  // cycles, so a run shows a state other than the one a reset gives.
  task automatic drop_config();
    for (int j = 2; j < CORE_CMPS; j++)
      set_shadow(j, 32'h0, 32'h0, 32'h0);
    set_shadow(0, cctrl(1, 0, 0, 0, 0, 0, 0, 1), 32'h0, 32'h0);
    set_shadow(1, cctrl(1, 0, 0, 0, 0, 1, 0, 0), DROP_HALT, 32'hFFFF_FFFF);
    core_apply();
    clear_states();
    set_state(0, 0, tctrl(1, 0, 1, 0, 2), 0, 0, 0, 32'h2, 32'd4, 1);
    set_state(2, 0, 0, 0, 0, 0, 0, 0, 1);
  endtask

  // Beats in consecutive clk_core cycles, each one a core record; the last
  // one carries last_pc
  task automatic push_drop_beats(int count, logic [31:0] last_pc = DROP_PC);
    beat_t b;
    b = '0;
    for (int i = 0; i < count; i++) begin
      b.pc = (i == count - 1) ? last_pc : DROP_PC + 32'(4 * (i % 256));
      u_ret.push(1'b1, b);
    end
  endtask

  task automatic push_halt_beat();
    beat_t b;
    b    = '0;
    b.pc = DROP_HALT;
    u_ret.push(1'b1, b);
    u_ret.push_idle(4);
  endtask

  task automatic expect_dropped(bit value, string when);
    logic [31:0] status;
    reg_read(A_STATUS, status);
    `CHECK(status[10] === value, ("%s: CORE_DROPPED %b, expected %b (STATUS %03h)", when, status[10], value,
                                  status[10:0]))
  endtask

  // Waits until n beats are left to present
  task automatic beats_left(int n);
    while (u_ret.pending() > n)
      core_cycles(1);
  endtask

  // Latency of CORE_DROPPED. A register read is placed by the bus edge at
  // which it is called; its last wait cycle, where STATUS and TSTAMP are
  // sampled, starts read_lag edges later. TSTAMP, which is k in the cycle
  // that starts at edge W+1+k of its run, gives read_lag.
  int read_lag = -1;

  task automatic calibrate_read_lag(int w);
    logic [31:0] stamp;
    int          e;
    @(posedge clk_bus);
    #(1.2);
    e = u_fab.cycle;
    reg_read(A_TSTAMP, stamp);
    read_lag = w + 1 + int'(stamp[25:0]) - e;
  endtask

  // Reads STATUS so that its last wait cycle starts at bus edge x
  task automatic status_at_edge(int x, output logic [31:0] status);
    @(posedge clk_bus);
    #(1.2);
    while (u_fab.cycle < x - read_lag) begin
      @(posedge clk_bus);
      #(1.2);
    end
    `CHECK(u_fab.cycle == x - read_lag, ("STATUS read for bus edge %0d placed %0d edges late", x,
                                         u_fab.cycle - (x - read_lag)))
    reg_read(A_STATUS, status);
  endtask

  // Third bus edge after time t, -1 where a bus edge meets t
  function automatic int third_edge_after(realtime t);
    int      k;
    realtime at;
    k  = u_fab.cycle;
    at = u_fab.edge_time[k % u_fab.HISTORY];
    while (at <= t - 0.01) begin
      k++;
      at += bus_period;
    end
    if (at < t + 0.01)
      return -1;
    return k + 2;
  endfunction

  // Time from clk_core edge n+4 of a beat in the next cycle to the first
  // clk_bus edge after edge n+3
  function automatic realtime bus_gap(realtime early);
    realtime bus_at;
    bus_at = u_fab.edge_time[u_fab.cycle % u_fab.HISTORY];
    while (bus_at <= early)
      bus_at += bus_period;
    return bus_at - (early + core_period);
  endfunction

  // One core record into a full FIFO, at a clk_core cycle n known ahead;
  // gives the times of edges n+3 and n+4, where its drop is counted. Each
  // clk_core cycle moves by the difference of the periods (1.5 ns) against
  // clk_bus. A stretch of clk_core first puts the clk_bus edges half that
  // difference away from both edges of one of the next five cycles, and n
  // is that cycle, so that the third clk_bus edge after the drop is known.
  task automatic push_timed_beat(output int n, output realtime early, output realtime late);
    beat_t   b;
    realtime t0;
    realtime gap;
    realtime stretch;
    realtime step;
    int      wait_cycles;
    step = bus_period - core_period;
    @(posedge clk_core);
    #(2.0);
    gap     = bus_gap(u_ret.edge_time[u_ret.cycle % u_ret.HISTORY] + 4.0 * core_period);
    stretch = gap - step * $floor(gap / step) - step / 2.0;
    if (stretch < 0.0)
      stretch += step;
    if (stretch > 0.01) begin
      core_stretch = stretch;
      core_cycles(2);
      @(posedge clk_core);
      #(2.0);
    end
    t0          = u_ret.edge_time[u_ret.cycle % u_ret.HISTORY];
    wait_cycles = -1;
    for (int k = 0; k < 5; k++) begin
      gap = bus_gap(t0 + real'(k + 4) * core_period);
      if (gap > step / 4.0 && gap < 3.0 * step / 4.0)
        wait_cycles = k;
    end
    `CHECK(wait_cycles >= 0, ("no clk_core cycle of five keeps clk_bus edges away from the drop"))
    if (wait_cycles < 0)
      wait_cycles = 0;
    u_ret.push_idle(wait_cycles);
    n    = u_ret.cycle + 1 + wait_cycles;
    b    = '0;
    b.pc = DROP_LAST;
    u_ret.push(1'b1, b);
    early = t0 + real'(wait_cycles + 4) * core_period;
    late  = early + core_period;
  endtask

  // The timed beat went out as planned
  task automatic check_timed_beat(int n, realtime early, realtime late);
    wait (u_ret.cycle >= n + 5);
    `CHECK(u_ret.hist_valid[n % u_ret.HISTORY] && u_ret.hist_beat[n % u_ret.HISTORY].pc == DROP_LAST &&
           u_ret.edge_time[(n + 3) % u_ret.HISTORY] == early && u_ret.edge_time[(n + 4) % u_ret.HISTORY] == late,
           ("timed beat not in core cycle %0d as planned", n))
  endtask

  task automatic test_core_dropped();
    logic [31:0] status;
    logic [31:0] held;
    int          w;
    int          n_last;
    realtime     early;
    realtime     late;
    int          edge_w;

    u_ret.random_beats  = 1'b0;
    wait_beats();
    u_fab.random_mode   = 1'b1;
    u_fab.valid_percent = 60;
    if (core_halt_req === 1'b1)
      halt_clear();

    // The version of release 1.1
    reg_expect(A_ID, {16'h4454, 8'h02, 8'(n_bus_cmp)}, "ID of release 1.1");

    // rst_bus_n first, so the count of drops starts from 0 whatever ran
    // before
    assert_bus_reset();
    #(RESET_NS);
    rst_bus_n = 1'b1;
    bus_cycles(6);
    reg_expect(A_STATUS, 32'h0, "after rst_bus_n");
    drop_config();

    // A run in which bus records take every slot, so no record leaves the
    // FIFO: 256 records fill it, the next three are dropped. CORE_DROPPED is
    // 1 from the third clk_bus edge after the first drop, which is counted at
    // one of two clk_core edges with no clk_bus edge between them; a read
    // samples it at that third edge.
    run_start(ctrl_word(1, 0, 0, 0, 0, 0, 7));
    w = u_ahb.last_done;
    bus_cycles(8);
    push_drop_beats(FIFO_DEPTH);
    wait_beats();
    bus_cycles(8);
    expect_dropped(1'b0, "a full FIFO before any drop");
    calibrate_read_lag(w);
    push_timed_beat(n_last, early, late);
    edge_w = third_edge_after(late);
    if (edge_w > 0) begin
      status_at_edge(edge_w, status);
      `CHECK(status[10] === 1'b1, ("CORE_DROPPED %b at the third clk_bus edge after the drop", status[10]))
    end
    check_timed_beat(n_last, early, late);
    push_drop_beats(2);
    wait_beats();
    bus_cycles(6);
    expect_dropped(1'b1, "three records into a full FIFO");
    run_stop();
    episode_check(8);
    bus_cycles(FIFO_DEPTH + 20);
    expect_dropped(1'b1, "after the trace stopped and the FIFO drained");

    // A run without drops after the run with drops. No bus record is
    // written (QUAL 3), so the FIFO drains in every cycle.
    run_start(ctrl_word(0, 0, 0, 3, 0, 0, 7));
    bus_cycles(20);
    expect_dropped(1'b0, "a run without drops after a run with drops");

    // rst_core_n alone while records cross at half rate, with core_halt_req
    // set: the count of drops stays (three drops since rst_bus_n), so
    // CORE_DROPPED stays 0. The sequencer keeps its state 2.
    push_halt_beat();
    wait_beats();
    `CHECK(core_halt_req === 1'b1, ("halt match did not raise core_halt_req"))
    reg_read(A_STATUS, held);
    `CHECK(held[2:0] === 3'd2, ("run without drops: state %0d, expected 2", held[2:0]))
    for (int i = 0; i < 80; i++) begin
      push_drop_beats(1);
      u_ret.push_idle(1);
    end
    core_cycles(rng.range(20, 60));
    #(real'(rng.range(0, 5900)) / 1000.0);
    assert_core_reset();
    #(0.5);
    `CHECK(core_halt_req === 1'b0, ("core_halt_req %b right after rst_core_n", core_halt_req))
    #(RESET_NS + real'(rng.range(0, 3000)) / 1000.0);
    release_core();
    wait_beats();
    bus_cycles(10);
    reg_read(A_STATUS, status);
    `CHECK(status[10] === 1'b0, ("rst_core_n alone with the drops of an earlier run counted: CORE_DROPPED %b",
                                 status[10]))
    `CHECK(status[5:0] === held[5:0] && status[9:8] === held[9:8],
           ("rst_core_n alone: STATUS %03h, %03h before", status[10:0], held[10:0]))
    `CHECK(core_halt_req === 1'b0, ("core_halt_req %b after rst_core_n", core_halt_req))
    run_stop();
    episode_check(8);

    // rst_core_n alone while records are dropped: CORE_DROPPED holds 1
    core_apply();
    run_start(ctrl_word(0, 0, 0, 0, 0, 0, 7));
    bus_cycles(8);
    push_halt_beat();
    push_drop_beats(FIFO_DEPTH + 120);
    beats_left(60);
    `CHECK(core_halt_req === 1'b1, ("halt match did not raise core_halt_req"))
    expect_dropped(1'b1, "records dropped before rst_core_n");
    reg_read(A_STATUS, held);
    beats_left(40);
    #(real'(rng.range(0, 5900)) / 1000.0);
    assert_core_reset();
    #(RESET_NS + real'(rng.range(0, 3000)) / 1000.0);
    release_core();
    wait_beats();
    bus_cycles(10);
    reg_read(A_STATUS, status);
    `CHECK(status[10] === 1'b1, ("rst_core_n alone while records were dropped: CORE_DROPPED %b", status[10]))
    `CHECK(status[5:0] === held[5:0] && status[9:8] === held[9:8],
           ("rst_core_n alone while records were dropped: STATUS %03h, %03h before", status[10:0],
            held[10:0]))
    `CHECK(core_halt_req === 1'b0, ("core_halt_req %b after rst_core_n", core_halt_req))
    run_stop();
    episode_check(8);

    // rst_bus_n alone while records are dropped. The beats end inside the
    // reset, so no drop is outstanding after it. core_halt_req holds.
    core_apply();
    run_start(ctrl_word(0, 0, 0, 0, 0, 0, 7));
    bus_cycles(8);
    push_halt_beat();
    push_drop_beats(FIFO_DEPTH + 60);
    beats_left(30);
    expect_dropped(1'b1, "records dropped before rst_bus_n");
    beats_left(12);
    `CHECK(core_halt_req === 1'b1, ("halt match did not raise core_halt_req"))
    #(real'(rng.range(0, 5900)) / 1000.0);
    assert_bus_reset();
    #(RESET_NS + real'(rng.range(0, 3000)) / 1000.0);
    rst_bus_n = 1'b1;
    bus_cycles(6);
    episode_abandon();
    reg_expect(A_STATUS, 32'h0, "after rst_bus_n while records were dropped");
    `CHECK(core_halt_req === 1'b1, ("core_halt_req %b after rst_bus_n alone", core_halt_req))
    status_expect("after rst_bus_n while records were dropped", 32'hFFFF_FFFF);

    // With ENABLE 0 the packer takes a record in every clk_bus cycle, and a
    // record in every clk_core cycle fills the FIFO by one in five. Drops
    // after the reset set CORE_DROPPED again.
    push_drop_beats(200);
    wait_beats();
    status_expect("200 records after rst_bus_n", 32'hFFFF_FFFF);
    expect_dropped(1'b0, "200 records after rst_bus_n");
    push_drop_beats(1400);
    wait_beats();
    status_expect("1,600 records after rst_bus_n", 32'hFFFF_FFFF);
    expect_dropped(1'b1, "1,600 records after rst_bus_n");
    halt_clear();

    // Both resets together while records are dropped. rst_bus_n cleared the
    // shadows and the sequencer, so they are written again.
    drop_config();
    run_start(ctrl_word(0, 0, 0, 0, 0, 0, 7));
    bus_cycles(8);
    push_halt_beat();
    push_drop_beats(FIFO_DEPTH + 60);
    beats_left(30);
    expect_dropped(1'b1, "records dropped before both resets");
    beats_left(12);
    `CHECK(core_halt_req === 1'b1, ("halt match did not raise core_halt_req"))
    #(real'(rng.range(0, 5900)) / 1000.0);
    assert_bus_reset();
    assert_core_reset();
    #(RESET_NS + real'(rng.range(0, 3000)) / 1000.0);
    fork
      rst_bus_n = 1'b1;
      release_core();
    join
    bus_cycles(6);
    episode_abandon();
    reg_expect(A_STATUS, 32'h0, "after both resets while records were dropped");
    `CHECK(core_halt_req === 1'b0, ("core_halt_req %b after both resets", core_halt_req))
    status_expect("after both resets while records were dropped", 32'hFFFF_FFFF);

    // CORE_DROPPED is 0 until a drop after the release
    drop_config();
    run_start(ctrl_word(1, 0, 0, 0, 0, 0, 7));
    bus_cycles(8);
    push_drop_beats(FIFO_DEPTH);
    wait_beats();
    bus_cycles(8);
    expect_dropped(1'b0, "a full FIFO after both resets");

    // ... and not before the third clk_bus edge after the drop
    push_timed_beat(n_last, early, late);
    edge_w = third_edge_after(early);
    if (edge_w > 0) begin
      status_at_edge(edge_w - 1, status);
      `CHECK(status[10] === 1'b0, ("CORE_DROPPED %b before the third clk_bus edge after the drop", status[10]))
    end
    check_timed_beat(n_last, early, late);
    wait_beats();
    bus_cycles(6);
    expect_dropped(1'b1, "the first drop after both resets");
    run_stop();
    episode_check(8);
    bus_cycles(FIFO_DEPTH + 20);

    // A run that starts while records are dropped, in two sweeps. Every
    // point ends with a burst of records in consecutive clk_core cycles,
    // then stops the run and starts the next with two CTRL writes back to
    // back. In the first sweep bus records keep the FIFO full. In the second
    // the old run writes a bus record only where the traced group is valid
    // (QUAL 2), so about one clk_bus cycle in four takes a record from the
    // FIFO. Each slot that frees lets in one marker, and the marker sent
    // behind it is refused.
    run_start(ctrl_word(0, 0, 0, 0, 0, 0, 7));
    bus_cycles(8);
    push_drop_beats(FIFO_DEPTH + 4);
    wait_beats();
    sweep_clear();
    sweep_free = 0;
    for (int point = 0; point < 18; point++) begin
      if (point >= 9)
        core_stretch = real'(rng.range(500, 5500)) / 1000.0;
      start_sweep_point("full FIFO", point, point % 9, 1'b0);
    end
    sweep_close("full FIFO");
    sweep_clear();
    u_fab.valid_percent = 75;
    for (int point = 0; point < MARKER_POINTS; point++) begin
      core_stretch = real'(rng.range(0, 5900)) / 1000.0;
      start_sweep_point("markers", point, MARKER_SHIFT[point % 6], 1'b1);
    end
    u_fab.valid_percent = 60;
    sweep_close("markers");
    run_stop();
    episode_abandon();
    bus_cycles(FIFO_DEPTH + 20);
    finish_bench(60);
  endtask

  // ==========================================================================
  // Run start sweeps
  // ==========================================================================

  // Points of a sweep: run starts after the last drop, before it, and at
  // the same time, and the values read
  int sweep_old;
  int sweep_new;
  int sweep_either;
  int sweep_read0;
  int sweep_read1;

  // Bound on the free slots of the FIFO when the next burst starts
  int sweep_free;

  function automatic void sweep_clear();
    sweep_old    = 0;
    sweep_new    = 0;
    sweep_either = 0;
    sweep_read0  = 0;
    sweep_read1  = 0;
  endfunction

  task automatic sweep_close(string name);
    $display("core_dropped: %s sweep, %0d points with the last drop before edge W-1, %0d after it, %0d at it; %0d read 0 and %0d read 1",
             name, sweep_old, sweep_new, sweep_either, sweep_read0, sweep_read1);
    `CHECK(sweep_old > 0 && sweep_new > 0,
           ("%s sweep: %0d points with the last drop before edge W-1 and %0d after it, both must be seen", name,
            sweep_old, sweep_new))
  endtask

  // One point of a sweep. Only sweep_free records can enter the FIFO before
  // the burst's first drop, and the burst is longer, so its last record
  // meets outstanding drops and is counted at clk_core edge n+3 for its beat
  // in cycle n. A run start whose edge W-1 comes after that edge must read
  // CORE_DROPPED 0 in the new run, one whose W-1 comes before it must read
  // 1, and one whose W-1 coincides with it may read either.
  //
  // In the sweep with markers the FIFO drains from the QUAL write on. A
  // refused marker, which may follow the last drop by one or two clk_core
  // edges, is no drop and must leave the new run at 0.
  task automatic start_sweep_point(string name, int point, int shift, bit markers);
    xfer_t       q[$];
    result_t     res[$];
    logic [31:0] status;
    int          burst;
    int          full_at;
    int          w;
    int          n_last;
    realtime     counted;
    realtime     boundary;

    burst = markers ? sweep_free + MARKER_TAIL : DROP_BURST;
    `CHECK(burst >= sweep_free + 2,
           ("%s sweep, point %0d: %0d records after %0d free slots", name, point, burst, sweep_free))
    @(posedge clk_bus);
    #(0.2);
    if (!markers)
      u_ret.push_idle(shift);
    push_drop_beats(burst, DROP_LAST);

    // The first drop comes before any record leaves the FIFO
    if (markers) begin
      beats_left(burst - sweep_free - 1);
      reg_write(A_CTRL, ctrl_word(0, 0, 0, 2, 0, 0, 7) | 32'h1);
      full_at = u_ahb.last_done;
      beats_left(shift);
      @(posedge clk_bus);
      #(0.2);
    end else begin
      bus_cycles(DROP_LEAD);
    end
    q.delete();
    q.push_back(xfer(A_CTRL, 1'b1, ctrl_word(0, 0, 0, 0, 0, 0, 7)));
    q.push_back(xfer(A_CTRL, 1'b1, ctrl_word(0, 0, 0, 0, 0, 0, 7) | 32'h1));
    transfers(q, res);
    w = res[1].done_cycle;
    if (!markers)
      full_at = res[0].done_cycle;

    // No bus record is written from sample full_at-2 to sample w+1
    sweep_free = w - full_at + 4;
    wait_beats();
    bus_cycles(12);
    reg_read(A_STATUS, status);

    n_last = -1;
    for (int n = u_ret.cycle; n > u_ret.cycle - 400 && n_last < 0; n--)
      if (u_ret.hist_valid[n % u_ret.HISTORY] && u_ret.hist_beat[n % u_ret.HISTORY].pc == DROP_LAST)
        n_last = n;
    `CHECK(n_last > 0, ("%s sweep, point %0d: last beat not found", name, point))
    counted  = u_ret.edge_time[(n_last + 3) % u_ret.HISTORY];
    boundary = u_fab.edge_time[(w - 1) % u_fab.HISTORY];
    if (counted < boundary - SAME_EDGE) begin
      sweep_old++;
      `CHECK(status[10] === 1'b0,
             ("%s sweep, point %0d: last drop at %0.3f ns, edge W-1 at %0.3f ns: CORE_DROPPED %b in the new run, expected 0",
              name, point, counted, boundary, status[10]))
    end else if (counted > boundary + SAME_EDGE) begin
      sweep_new++;
      `CHECK(status[10] === 1'b1,
             ("%s sweep, point %0d: last drop at %0.3f ns, edge W-1 at %0.3f ns: CORE_DROPPED %b in the new run, expected 1",
              name, point, counted, boundary, status[10]))
    end else begin
      sweep_either++;
      `CHECK(status[10] !== 1'bx, ("%s sweep, point %0d: CORE_DROPPED unknown", name, point))
    end
    if (status[10] === 1'b1)
      sweep_read1++;
    else
      sweep_read0++;
  endtask

  // ==========================================================================
  // CTRL writes next to the trigger
  // ==========================================================================

  // Watches evt_irq after each of the bus edges first_edge to
  // first_edge + edges - 1
  task automatic expect_irq_low(int first_edge, int edges, string when);
    int high;
    `CHECK(u_fab.cycle < first_edge, ("%s: bus edge %0d passed before its check", when, first_edge))
    high = -1;
    while (u_fab.cycle < first_edge + edges - 1) begin
      @(posedge clk_bus);
      #(1.2);
      if (u_fab.cycle >= first_edge && evt_irq !== 1'b0 && high < 0)
        high = u_fab.cycle;
    end
    `CHECK(high < 0, ("%s: evt_irq high from bus edge %0d, no sample of the run fired the trigger", when, high))
  endtask

  // Latest bus edge that captured TRIGGER in group 1
  function automatic int trigger_edge();
    logic [15:0] valid;
    for (int k = u_fab.cycle; k > 0 && k > u_fab.cycle - 200; k--) begin
      valid = u_fab.valid_at(k);
      if (valid[1] && group_value(u_fab.data_at(k), 1) == TRIGGER)
        return k;
    end
    return -1;
  endfunction

  // Sends TRIGGER, captured at edge e, and writes CTRL with its data phase
  // ending at edge w = e + offset. Both start at one bus edge: a pushed
  // sample is driven after the next edge and captured at the one after, and
  // a write called at an edge ends its data phase three edges later.
  task automatic trigger_with_write(int offset, logic [31:0] ctrl, output int e, output int w);
    int lead;
    int wait_write;
    lead       = offset < 2 ? 2 - offset : 0;
    wait_write = offset < 2 ? 0 : offset - 2;
    bus_cycles(1);
    fork
      begin
        bus_cycles(lead);
        push_trigger();
      end
      begin
        bus_cycles(wait_write);
        reg_write(A_CTRL, ctrl);
      end
    join
    w = u_ahb.last_done;
    e = trigger_edge();
    `CHECK(e > 0 && w - e == offset, ("CTRL write meant for W = E%s%0d ended at bus edge %0d, TRIGGER captured at %0d",
                                      offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, w, e))
  endtask

  // Comparator 0 finds TRIGGER in group 1, and state 0 goes to the final
  // state 4 on it. States 0 and 4 trace.
  task automatic change_config(int post_count);
    disable_bus_cmps();
    set_bus_cmp(0, {20'h0, 4'd1, 8'h03}, TRIGGER, '1, '0, '0);
    clear_states();
    set_state(0, 32'h1, tctrl(1, 0, 0, 0, 4), 0, 0, 0, 0, 0, 1);
    set_state(4, 0, 0, 0, 0, 0, 0, 0, 1);
    reg_write(A_POST_COUNT, 32'(post_count));
    reg_write(A_POST_LIMIT, 32'h0);
    u_fab.random_mode   = 1'b0;
    u_fab.valid_percent = 50;
  endtask

  task automatic test_final_state_change();
    logic [31:0] endings[2];
    logic [31:0] status;
    logic [31:0] trig_ptr;
    int          rises;
    int          w;
    string       when;

    u_ret.random_beats = 1'b0;
    wait_beats();
    if (core_halt_req === 1'b1)
      halt_clear();
    disable_bus_cmps();
    clear_states(1'b1);
    reg_write(A_POST_COUNT, 32'h0);
    reg_write(A_POST_LIMIT, 32'h0);
    u_fab.random_mode   = 1'b1;
    u_fab.valid_percent = 50;

    // ENABLE 0 with FINAL_STATE 0 in state 0, with and without HALT_EN and
    // CLK_STOP_EN
    endings = '{32'h0000_000C, 32'h0000_0000};
    foreach (endings[i]) begin
      run_start(32'h0007_0000);
      bus_cycles(rng.range(10, 300));
      irq_rise_cycle = -1;
      rises          = halt_rises;
      reg_write(A_CTRL, endings[i]);
      w    = u_ahb.last_done;
      when = $sformatf("CTRL %08h written in state 0 at bus edge W = %0d", endings[i], w);
      expect_irq_low(w + 1, 12, when);
      reg_read(A_STATUS, status);
      `CHECK(status[3] === 1'b0 && status[9] === 1'b0,
             ("%s: STATUS %03h shows TRIGGERED %b and IRQ %b, expected no trigger", when, status[10:0], status[3],
              status[9]))
      reg_read(A_TRIG_PTR, trig_ptr);
      `CHECK(trig_ptr === 32'h0, ("%s: TRIG_PTR %0d, expected 0 with no trigger", when, trig_ptr))
      bus_cycles(40);
      rises = halt_rises - rises;
      `CHECK(rises == 0 && core_halt_req === 1'b0,
             ("%s: core_halt_req rose %0d times and is %b, expected no halt", when, rises, core_halt_req))
      episode_check();
      if (core_halt_req === 1'b1)
        halt_clear();
    end

    // FINAL_STATE written with the state held, ENABLE staying 1. The trigger
    // belongs to sample W-2 at the latest, so evt_irq rises by edge W+3.
    clear_states();
    run_start(32'h0007_0000);
    bus_cycles(rng.range(10, 300));
    irq_rise_cycle = -1;
    reg_write(A_CTRL, 32'h0000_0001);
    w    = u_ahb.last_done;
    when = $sformatf("FINAL_STATE 0 written in state 0 at bus edge W = %0d", w);
    bus_cycles(8);
    `CHECK(irq_rise_cycle > w && irq_rise_cycle <= w + 3,
           ("%s: evt_irq rose at bus edge %0d, expected by W+3", when, irq_rise_cycle))
    reg_read(A_STATUS, status);
    `CHECK((status & 32'h0000_021F) === 32'h0000_0218,
           ("%s: STATUS %03h, expected TRIGGERED, STOPPED and IRQ in state 0", when, status[10:0]))
    episode_check();
    run_stop();
    reg_write(A_IRQ_CLEAR, 32'h1);

    // A run with FINAL_STATE 0 fires on its first sample
    clear_states(1'b1);
    reg_write(A_POST_COUNT, 32'd6);
    run_start(32'h0000_0000);
    bus_cycles(40);
    episode_check();
    check_post_records(6);
    run_stop();
    reg_write(A_IRQ_CLEAR, 32'h1);
    finish_bench(30);
  endtask

  // HALT_EN set or cleared by a write that ends at W = E+1 to E+4 around
  // the trigger of sample E. The trigger takes the new value where W-2 <= E.
  task automatic test_halt_enable_change();
    int    e;
    int    w;
    int    rises;
    bit    old_value;
    bit    new_value;
    bit    expected;
    string when;

    u_ret.random_beats = 1'b0;
    wait_beats();
    if (core_halt_req === 1'b1)
      halt_clear();
    change_config(6);
    for (int offset = 1; offset <= 4; offset++) begin
      for (int setting = 0; setting < 2; setting++) begin
        new_value = setting == 1;
        old_value = !new_value;
        expected  = offset <= 2 ? new_value : old_value;
        when      = $sformatf("HALT_EN %0b to %0b at W = E+%0d", old_value, new_value, offset);
        run_start(ctrl_word(0, old_value, 0, 0, 0, 1, 4));
        bus_cycles(rng.range(8, 40));
        irq_rise_cycle = -1;
        rises          = halt_rises;
        trigger_with_write(offset, ctrl_word(0, new_value, 0, 0, 0, 1, 4) | 32'h1, e, w);
        bus_cycles(60);
        rises = halt_rises - rises;
        `CHECK(irq_rise_cycle == e + IRQ_LATENCY,
               ("%s: evt_irq rose at bus edge %0d, TRIGGER captured at %0d", when, irq_rise_cycle, e))
        `CHECK(rises == int'(expected) && core_halt_req === expected,
               ("%s: core_halt_req rose %0d times and is %b after the trigger, expected HALT_EN %0b of sample E",
                when, rises, core_halt_req, expected))
        run_stop();
        episode_check();
        if (core_halt_req === 1'b1)
          halt_clear();
      end
    end
    finish_bench(40);
  endtask

  // CLK_STOP_EN set or cleared the same way, with POST_COUNT 0, so the stop
  // belongs to the trigger's sample E
  task automatic test_clock_stop_change();
    int    e;
    int    w;
    bit    old_value;
    bit    new_value;
    bit    expected;
    bit    rose;
    string when;

    change_config(0);
    for (int offset = 1; offset <= 4; offset++) begin
      for (int setting = 0; setting < 2; setting++) begin
        new_value = setting == 1;
        old_value = !new_value;
        expected  = offset <= 2 ? new_value : old_value;
        when      = $sformatf("CLK_STOP_EN %0b to %0b at W = E+%0d", old_value, new_value, offset);
        run_start(ctrl_word(0, 0, old_value, 0, 0, 1, 4));
        bus_cycles(rng.range(8, 40));
        stop_rise_cycle = -1;
        trigger_with_write(offset, ctrl_word(0, 0, new_value, 0, 0, 1, 4) | 32'h1, e, w);
        while (u_fab.cycle < e + 12)
          bus_cycles(1);
        rose = stop_rise_cycle > e;
        `CHECK(rose == expected && evt_clk_stop_req === expected,
               ("%s: evt_clk_stop_req %s and is %b at bus edge %0d, expected CLK_STOP_EN %0b of sample E",
                when, rose ? $sformatf("rose at bus edge %0d", stop_rise_cycle) : "did not rise",
                evt_clk_stop_req, u_fab.cycle, expected))
        episode_check();
        run_stop();
        u_fab.frozen       = 1'b0;
        u_fab.frozen_cycle = -1;
      end
    end
    finish_bench(40);
  endtask

  // ==========================================================================
  // TAP status across a clock stop
  // ==========================================================================

  // The SoC answers evt_clk_stop_req: clk_bus stops after the edge that
  // raised it, clk_core two of its periods later
  task automatic soc_stop_clocks();
    bus_clock_on = 1'b0;
    #(2.0 * core_period);
    core_clock_on = 1'b0;
  endtask

  task automatic soc_start_clocks();
    core_clock_on = 1'b1;
    bus_clock_on  = 1'b1;
  endtask

  task automatic tap_status_expect(logic [7:0] expected, string when);
    logic [7:0] value;
    tap_status(value);
    `CHECK(value === expected, ("TAP: STATUS %02h %s, expected %02h", value, when, expected))
  endtask

  // Waits until the TAP shows state 0 with no flag, after a run start
  task automatic tap_wait_idle_state(string when);
    logic [7:0] value;
    int         n;
    n = 0;
    do begin
      tap_status(value);
      n++;
    end while (value !== 8'h00 && n < 20);
    `CHECK(value === 8'h00, ("TAP: STATUS %02h %s, still not state 0 after %0d reads", value, when, n))
  endtask

  // Group 0 valid alone, which comparator 0 of test stop_state_clocks finds
  task automatic push_group0();
    logic [1023:0] data;
    data = u_fab.random_data();
    u_fab.push(data, 16'h0001);
  endtask

  // State 0 goes to state 4 on TRIGGER and state 4 to the final state 5 on
  // the next sample. The clocks stop before the snapshot of state 4 has
  // crossed, so only the state held at the stop can show state 5.
  task automatic test_stop_state_clocks();
    int n;
    int first;

    u_ret.random_beats = 1'b0;
    wait_beats();
    soc_start_clocks();
    tck_on = 1'b1;
    if (core_halt_req === 1'b1)
      halt_clear();
    disable_bus_cmps();
    set_bus_cmp(0, {20'h0, 4'd0, 8'h01}, '0, '0, '0, '0);
    set_bus_cmp(1, {20'h0, 4'd1, 8'h03}, TRIGGER, '1, '0, '0);
    clear_states(1'b1);
    set_state(0, 32'h2, tctrl(1, 0, 0, 0, 4), 0, 0, 0, 0, 0, 1);
    set_state(4, 32'h1, tctrl(1, 0, 0, 0, 5), 0, 0, 0, 0, 0, 1);
    reg_write(A_POST_COUNT, 32'h0);
    reg_write(A_POST_LIMIT, 32'h0);
    u_fab.random_mode = 1'b0;
    tap_ir(IR_STATUS);

    run_start(ctrl_word(0, 0, 1, 0, 0, 0, 5));
    first = u_ahb.last_done + write_offset;
    tap_wait_idle_state("in the run");
    n = rng.range(200, 400);
    `CHECK(u_fab.cycle < first + n - 1, ("stop_state_clocks: %0d samples of the run passed before TRIGGER",
                                         u_fab.cycle - first))
    while (u_fab.cycle < first + n - 1)
      bus_cycles(1);
    push_trigger();
    push_group0();
    for (int i = 0; i < 40 && evt_clk_stop_req !== 1'b1; i++) begin
      @(posedge clk_bus);
      #(0.5);
    end
    `CHECK(evt_clk_stop_req === 1'b1, ("stop_state_clocks: no clock-stop request after state 5"))
    soc_stop_clocks();

    tap_ir(IR_STATUS);
    repeat (30)
      @(posedge tck);
    tap_status_expect(8'h3D, "30 tck cycles after STATUS was loaded, clocks stopped in state 5");
    repeat (60)
      @(posedge tck);
    tap_status_expect(8'h3D, "with the clocks still stopped in state 5");

    soc_start_clocks();
    repeat (30)
      @(posedge tck);
    tap_status_expect(8'h3D, "30 tck cycles after the clocks came back");
    episode_check();
    run_stop();
    u_fab.frozen       = 1'b0;
    u_fab.frozen_cycle = -1;
    finish_bench(4);
  endtask

  // tap_trst_n for 200 ns, then the host resets the TAP with TMS and
  // selects STATUS
  task automatic tap_reset_pulse();
    tap_trst_n = 1'b0;
    #(200.0);
    tap_trst_n = 1'b1;
    u_jtag.resync();
    tap_ir(IR_STATUS);
  endtask

  // tap_trst_n while both clocks are stopped resets the tck end, which has
  // to find the state at the stop again with no help from clk_bus
  task automatic test_stop_state_trst();
    logic [31:0] status;

    u_ret.random_beats = 1'b0;
    wait_beats();
    soc_start_clocks();
    tck_on = 1'b1;
    if (core_halt_req === 1'b1)
      halt_clear();
    disable_bus_cmps();
    set_bus_cmp(1, {20'h0, 4'd1, 8'h03}, TRIGGER, '1, '0, '0);
    clear_states(1'b1);
    set_state(0, 32'h2, tctrl(1, 0, 0, 0, 5), 0, 0, 0, 0, 0, 1);
    reg_write(A_POST_COUNT, 32'd300);
    reg_write(A_POST_LIMIT, 32'h0);
    u_fab.random_mode   = 1'b1;
    u_fab.valid_percent = 50;

    run_start(ctrl_word(0, 0, 1, 0, 0, 0, 5));
    bus_cycles(rng.range(20, 100));
    push_trigger();
    for (int i = 0; i < 400 && evt_clk_stop_req !== 1'b1; i++)
      bus_cycles(1);
    `CHECK(evt_clk_stop_req === 1'b1, ("stop_state_trst: no clock-stop request 300 records after the trigger"))
    tap_ir(IR_STATUS);
    tap_status_expect(8'h3D, "after the clock-stop request");

    // With clk_bus running, tap_trst_n also resets the bus end of the
    // handshake
    tap_reset_pulse();
    tap_status_expect(8'h3D, "after tap_trst_n with the clocks running");

    soc_stop_clocks();
    tap_status_expect(8'h3D, "with the clocks stopped");
    tap_reset_pulse();
    tap_status_expect(8'h3D, "after tap_trst_n with the clocks stopped");

    soc_start_clocks();
    bus_cycles(4);
    reg_read(A_STATUS, status);
    `CHECK((status & 32'h0000_031F) === 32'h0000_031D,
           ("stop_state_trst: STATUS %03h after the clocks came back, expected state 5 stopped", status[10:0]))
    repeat (30)
      @(posedge tck);
    tap_status_expect(8'h3D, "30 tck cycles after the clocks came back");
    episode_check();
    run_stop();
    u_fab.frozen       = 1'b0;
    u_fab.frozen_cycle = -1;
    finish_bench(7);
  endtask

  // ==========================================================================
  // rst_bus_n asserted across a read
  // ==========================================================================

  // One read of `addr`, with rst_bus_n asserted `offset` ns after the rising
  // clk_bus edge that opens the read's address phase, and held RESET_NS. The
  // master model takes the response 1.5 ns after an edge, so the response is
  // also sampled here 10 ps ahead of each edge, where an AHB master takes it.
  // A read that completes with OKAY must return `expected`.
  task automatic read_across_reset(int addr, realtime offset, logic [31:0] expected, string what,
                                   inout int n_before, inout int n_held);
    xfer_t       q[$];
    result_t     res[$];
    bit          aligned;
    bit          completed;
    logic        resp_at_edge;
    logic [31:0] data_at_edge;
    realtime     asserted_at;
    realtime     done_at;

    q.push_back(xfer(addr, 1'b0));
    aligned   = 1'b0;
    completed = 1'b0;
    // The master is run here, not through transfers(), whose wait-state
    // check does not allow for a read held in reset
    fork
      u_ahb.run(q, res);
      begin
        @(posedge clk_bus);
        #(offset);
        asserted_at = $realtime;
        assert_bus_reset();
        #(RESET_NS);
        rst_bus_n = 1'b1;
      end
      begin
        @(posedge clk_bus);
        #(bus_period - 0.01);
        aligned = ahb_hsel === 1'b1 && ahb_htrans === 2'b10 && ahb_hwrite === 1'b0 &&
                  ahb_haddr === 16'(addr) && ahb_hready === 1'b1;
        for (int i = 0; i < 400 && !completed; i++) begin
          @(posedge clk_bus);
          #(bus_period - 0.01);
          if (ahb_hreadyout === 1'b1) begin
            completed    = 1'b1;
            resp_at_edge = ahb_hresp;
            data_at_edge = ahb_hrdata;
            done_at      = $realtime + 0.01;
          end
        end
      end
    join
    `CHECK(aligned, ("reset_in_read: %s at offset %0.3f ns: the address phase was not in the cycle after the edge",
                     what, offset))
    `CHECK(completed && resp_at_edge === 1'b0 && data_at_edge === expected,
           ("reset_in_read: %s, rst_bus_n %0.3f ns after the address phase opened: completed %0b, HRESP %b, HRDATA %08h at the edge, expected OKAY and %08h",
            what, offset, completed, resp_at_edge, data_at_edge, expected))
    `CHECK(!res[0].error && res[0].rdata === expected,
           ("reset_in_read: %s at offset %0.3f ns: the master model took %08h (error %0b), expected %08h",
            what, offset, res[0].rdata, res[0].error, expected))
    if (completed && done_at < asserted_at + RESET_NS)
      n_before++;
    else
      n_held++;
    bus_cycles(4);
  endtask

  // Interface specification, section 3.2: a read is completed with OKAY only
  // with its value. rst_bus_n falls at each eighth of a clk_bus period (at
  // the middle of each eighth, so never on an edge) from the start of the
  // address phase to the end of the data phase, for a register read (ID)
  // and for a trace read of a record that a run has written.
  task automatic test_reset_in_read();
    logic [31:0] id;
    logic [31:0] word;
    logic [31:0] again;
    xfer_t       q[$];
    result_t     res[$];
    int          cycles;
    int          points;
    int          n_before;
    int          n_held;
    int          first_wptr;
    int          written;
    int          index;
    int          w;
    int          addr;
    record_t     rec;

    u_ret.random_beats = 1'b0;
    wait_beats();
    if (core_halt_req === 1'b1)
      halt_clear();
    points = 0;

    // Register read: its waits, from one read without a reset
    id = {ID_MAGIC, ID_VERSION, 8'(n_bus_cmp)};
    q.push_back(xfer(A_ID, 1'b0));
    transfers(q, res);
    `CHECK(res[0].rdata === id && !res[0].error, ("reset_in_read: ID reads %08h", res[0].rdata))
    cycles = 2 + res[0].waits;
    n_before = 0;
    n_held   = 0;
    for (int k = 0; k < 8 * cycles; k++)
      read_across_reset(A_ID, (real'(k) + 0.5) * bus_period / 8.0, id, "ID read", n_before, n_held);
    points += 8 * cycles;
    $display("reset_in_read: ID read, %0d cycles, %0d points: %0d completed while rst_bus_n was low, %0d held and performed after it rose",
             cycles, 8 * cycles, n_before, n_held);
    `CHECK(n_before > 0 && n_held > 0, ("reset_in_read: ID read: %0d completed in the reset and %0d after it",
                                    n_before, n_held))

    // A run writes records; ENABLE is written 0
    disable_bus_cmps();
    clear_states(1'b1);
    u_fab.random_mode   = 1'b1;
    u_fab.valid_percent = 70;
    first_wptr = model.wptr;
    run_start(ctrl_word(0, 0, 0, 0, 1, 0, 7));
    bus_cycles(160);
    run_stop();
    episode_check();
    written = model.wptr - first_wptr;
    if (written < 0)
      written += TRACE_DEPTH;
    `CHECK(written >= 64, ("reset_in_read: the run wrote %0d records, 64 wanted", written))

    // A word of one of the records that is not 0, read once without a reset
    word = '0;
    for (int tries = 0; tries < 64 && word == '0; tries++) begin
      index = (model.wptr - 1 - rng.range(0, 63) + TRACE_DEPTH) % TRACE_DEPTH;
      w     = rng.range(0, 3);
      rec   = model.trace[index];
      word  = rec[32 * w +: 32];
    end
    `CHECK(word != '0, ("reset_in_read: no record word other than 0 among the last 64"))
    addr = A_TRACE + 16 * index + 4 * w;
    q.delete();
    q.push_back(xfer(addr, 1'b0));
    transfers(q, res);
    `CHECK(res[0].rdata === word && !res[0].error,
           ("reset_in_read: word %0d of record %0d reads %08h, the model holds %08h", w, index, res[0].rdata, word))
    cycles = 2 + res[0].waits;
    n_before = 0;
    n_held   = 0;
    for (int k = 0; k < 8 * cycles; k++)
      read_across_reset(addr, (real'(k) + 0.5) * bus_period / 8.0, word,
                        $sformatf("trace read of word %0d of record %0d", w, index), n_before, n_held);
    points += 8 * cycles;
    $display("reset_in_read: trace read, %0d cycles, %0d points: %0d completed while rst_bus_n was low, %0d held and performed after it rose",
             cycles, 8 * cycles, n_before, n_held);
    `CHECK(n_before > 0 && n_held > 0, ("reset_in_read: trace read: %0d completed in the reset and %0d after it",
                                    n_before, n_held))

    // The record is unchanged in the buffer
    q.delete();
    q.push_back(xfer(addr, 1'b0));
    transfers(q, res);
    again = res[0].rdata;
    `CHECK(again === word, ("reset_in_read: the record word reads %08h after the resets, %08h before", again, word))
    finish_bench(3 * points + 7);
  endtask
