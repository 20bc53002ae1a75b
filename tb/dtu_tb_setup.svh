// ============================================================================
// dtu_tb_setup.svh    Configuration, resets and calibration
// ============================================================================

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic bus_cycles(int n);
    repeat (n)
      @(posedge clk_bus);
  endtask

  task automatic core_cycles(int n);
    repeat (n)
      @(posedge clk_core);
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  task automatic write_block(int addrs[$], logic [31:0] values[$]);
    xfer_t   q[$];
    result_t res[$];
    foreach (addrs[i])
      q.push_back(xfer(addrs[i], 1'b1, values[i]));
    transfers(q, res);
  endtask

  task automatic set_bus_cmp(int i, logic [31:0] ctrl, logic [63:0] value, logic [63:0] mask,
                             logic [63:0] low, logic [63:0] high);
    int          base;
    int          addrs[$];
    logic [31:0] values[$];
    base   = A_BUS_CMP + 'h40 * i;
    addrs  = '{base, base + 8, base + 12, base + 16, base + 20, base + 24, base + 28,
               base + 32, base + 36};
    values = '{ctrl, value[31:0], value[63:32], mask[31:0], mask[63:32], low[31:0], low[63:32],
               high[31:0], high[63:32]};
    write_block(addrs, values);
  endtask

  task automatic disable_bus_cmps();
    int          addrs[$];
    logic [31:0] values[$];
    for (int i = 0; i < n_bus_cmp; i++) begin
      addrs.push_back(A_BUS_CMP + 'h40 * i);
      values.push_back(32'h0);
    end
    write_block(addrs, values);
  endtask

  // Transition control word
  function automatic logic [31:0] tctrl(bit en, bit core, bit count, bit all, int target);
    return {25'h0, 3'(target), all, count, core, en};
  endfunction

  task automatic set_state(int s, logic [31:0] t0_mask, logic [31:0] t0_ctrl,
                           logic [31:0] t1_mask, logic [31:0] t1_ctrl,
                           logic [31:0] cnt_mask, logic [31:0] cnt_ctrl,
                           logic [31:0] cnt_load, logic [31:0] action);
    int          base;
    int          addrs[$];
    logic [31:0] values[$];
    base = A_SEQ + 'h20 * s;
    for (int w = 0; w < 8; w++)
      addrs.push_back(base + 4 * w);
    values = '{t0_mask, t0_ctrl, t1_mask, t1_ctrl, cnt_mask, cnt_ctrl, cnt_load, action};
    write_block(addrs, values);
  endtask

  task automatic clear_states(bit trace = 1'b0);
    for (int s = 0; s < STATES; s++)
      set_state(s, 0, 0, 0, 0, 0, 0, 0, trace);
  endtask

  task automatic set_shadow(int j, logic [31:0] cctrl, logic [31:0] cvalue, logic [31:0] cmask);
    int          base;
    int          addrs[$];
    logic [31:0] values[$];
    base   = A_SHADOW + 'h10 * j;
    addrs  = '{base, base + 4, base + 8};
    values = '{cctrl, cvalue, cmask};
    write_block(addrs, values);
  endtask

  function automatic logic [31:0] cctrl(bit en, bit sel_addr, bit range, bit outside, int kind,
                                        bit halt, bit event_, bit trace);
    return {23'h0, trace, event_, halt, 2'(kind), outside, range, sel_addr, en};
  endfunction

  // Waits until CORE_BUSY reads 0
  task automatic wait_core_idle(int limit = 200);
    logic [31:0] data;
    int          n;
    n = 0;
    do begin
      reg_read(A_CORE_CMD, data);
      n++;
    end while (data[0] !== 1'b0 && n < limit);
    `CHECK(data[0] === 1'b0, ("CORE_BUSY still set after %0d reads", n))
    core_command_done();
  endtask

  task automatic core_apply();
    reg_write(A_CORE_CMD, 32'h1);
    wait_core_idle();
  endtask

  task automatic halt_clear();
    reg_write(A_CORE_CMD, 32'h2);
    wait_core_idle();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_start(logic [31:0] ctrl);
    episode_begin();
    reg_write(A_CTRL, ctrl | 32'h1);
  endtask

  task automatic run_stop();
    reg_write(A_CTRL, image_value(A_CTRL) & ~32'h1);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void push_flush();
    core_item_t item;
    item.flush   = 1'b1;
    item.epoch   = core_epoch;
    item.cycle   = core_cycle;
    item.has_old = 1'b0;
    item.has_new = 1'b0;
    item.rec_old = '0;
    item.rec_new = '0;
    core_items.push_back(item);
  endfunction

  // Effects of rst_bus_n on what the bench expects of the core side
  function automatic void bus_reset_effects();
    note_bus_reset();
    push_flush();
    if (apply_pending)
      config_either = 1'b1;
    apply_pending      = 1'b0;
    core_busy_expected = 1'b0;
    if (clear_pending || halt_action_open) begin
      clear_end      = $realtime + 400.0;
      halt_grace_end = $realtime + 400.0;
    end
    clear_pending    = 1'b0;
    halt_action_open = 1'b0;
    bus_reset_time   = $realtime;
  endfunction

  function automatic void core_reset_effects();
    core_now.disable_all();
    core_old.disable_all();
    apply_pending      = 1'b0;
    config_either      = 1'b0;
    clear_pending      = 1'b0;
    core_busy_expected = 1'b0;
    halt_action_optional = 1'b1;
    core_epoch++;
    push_flush();
    core_reset_time  = $realtime;
    core_accept_edge = 1 << 30;
  endfunction

  task automatic assert_bus_reset();
    rst_bus_n = 1'b0;
    bus_reset_effects();
  endtask

  task automatic assert_core_reset();
    rst_core_n = 1'b0;
    core_reset_effects();
  endtask

  // The first beat taken after a core reset is the one sampled at the
  // third rising edge of clk_core after the release.
  task automatic release_core();
    rst_core_n = 1'b1;
    @(posedge clk_core);
    #(1.0);
    core_accept_edge = core_cycle + 2;
  endtask

  // ==========================================================================
  // Power-on
  // ==========================================================================

  task automatic power_on();
    logic [31:0] id;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = '0;
    rst_bus_n  = 1'b0;
    rst_core_n = 1'b0;
    tap_trst_n = 1'b0;
    core_reset_effects();
    #(150.0 + real'(rng.range(0, 9000)) / 1000.0);
    tap_trst_n = 1'b1;
    #(real'(rng.range(100, 3000)) / 1000.0);
    fork
      release_core();
    join_none
    #(real'(rng.range(100, 3000)) / 1000.0);
    rst_bus_n = 1'b1;
    bus_cycles(6);
    bus_judge  = 1'b1;
    core_judge = 1'b1;

    // Identification
    reg_read(A_ID, id);
    n_bus_cmp = int'(id[7:0]);
    `CHECK(id[31:8] === {ID_MAGIC, ID_VERSION}, ("ID reads %08h", id))
    `CHECK(n_bus_cmp >= 10 && n_bus_cmp <= 32, ("ID gives N_BUS_CMP %0d, outside 10 to 32", n_bus_cmp))
    if (n_bus_cmp < 10 || n_bus_cmp > 32)
      n_bus_cmp = 24;
    model = new(n_bus_cmp);

    // Reset values
    reg_expect(A_CTRL, 32'h0, "CTRL after reset");
    reg_expect(A_STATUS, 32'h0, "STATUS after reset");
    reg_expect(A_WPTR, 32'h0, "WPTR after reset");
    reg_expect(A_CORE_CMD, 32'h0, "CORE_CMD after reset");
    `CHECK(core_halt_req === 1'b0 && evt_irq === 1'b0 && evt_clk_stop_req === 1'b0,
           ("outputs after reset: halt %b irq %b clock stop %b", core_halt_req, evt_irq,
            evt_clk_stop_req))
  endtask

  // ==========================================================================
  // Calibration
  // ==========================================================================

  // Random comparator set: sparse masks give hits in a useful share of
  // the samples.
  task automatic random_bus_cmps(int sparse_bits = 3);
    logic [63:0] value;
    logic [63:0] mask;
    logic [63:0] low;
    logic [63:0] high;
    logic [31:0] ctrl;
    for (int i = 0; i < n_bus_cmp; i++) begin
      value = rng.next64();
      mask  = '0;
      for (int b = 0; b < sparse_bits; b++)
        mask[rng.range(0, 63)] = 1'b1;
      low   = rng.next64();
      high  = rng.next64();
      if (low > high) begin
        value = low;
        low   = high;
        high  = value;
      end
      // One draw per statement keeps the stimulus the same in every simulator
      ctrl       = '0;
      ctrl[11:8] = 4'(rng.range(0, 15));
      ctrl[3]    = rng.chance(20);
      ctrl[2]    = rng.chance(40);
      ctrl[1]    = 1'b1;
      ctrl[0]    = rng.chance(90);
      set_bus_cmp(i, ctrl, rng.next64(), mask, low, high);
    end
  endtask

  // Measures, once per test, the sample at which a CTRL write takes effect
  // and the stamp of the first sample of a run. The same figures must hold
  // in every later run.
  task automatic calibrate();
    logic [31:0] wptr;
    record_t     recs[$];
    record_t     expected;
    logic [31:0] hits;
    int          group;
    int          enable_cycle;
    int          disable_cycle;
    int          first;
    int          count;

    u_fab.random_mode   = 1'b1;
    u_fab.valid_percent = 60;
    random_bus_cmps();
    clear_states(1'b1);
    group = rng.range(0, 15);

    run_start({13'h0, 3'd7, 4'h0, 4'(group), 8'h00});
    enable_cycle = u_ahb.last_done;
    bus_cycles(rng.range(20, 40));
    reg_write(A_CTRL, {13'h0, 3'd7, 4'h0, 4'(group), 8'h00});
    disable_cycle = u_ahb.last_done;
    bus_cycles(8);
    reg_read(A_WPTR, wptr);
    count = int'(wptr[10:0]);
    read_records(0, 1, recs);

    // Sample of the first record
    first = -1000;
    for (int k = enable_cycle - 6; k <= enable_cycle + 8; k++) begin
      hits     = model.match_vector(u_fab.data_at(k), u_fab.valid_at(k));
      expected = bus_record(4'(group), hits, bus_stamp(recs[0]),
                            group_value(u_fab.data_at(k), group));
      if (expected === recs[0])
        first = k;
    end
    `CHECK(first > -1000, ("calibration: record 0 (%s) matches no sample near the CTRL write",
                           record_text(recs[0])))
    if (first == -1000)
      first = enable_cycle + 1;
    write_offset      = first - enable_cycle;
    disable_offset    = first + count - disable_cycle;
    model.first_stamp = bus_stamp(recs[0]);
    calibrated        = 1'b1;
    $display("calibration: a run starts with sample W%s%0d, other CTRL writes act from sample W%s%0d, first stamp %0d",
             write_offset < 0 ? "-" : "+", write_offset < 0 ? -write_offset : write_offset,
             disable_offset < 0 ? "-" : "+", disable_offset < 0 ? -disable_offset : disable_offset,
             model.first_stamp);
    `CHECK(write_offset == 2, ("calibration: a run starts with sample W + %0d, not W + 2", write_offset))
    `CHECK(disable_offset == -2, ("calibration: CTRL writes act from sample W + %0d, not W - 2", disable_offset))
    `CHECK(model.first_stamp == 0, ("calibration: first sample of a run has stamp %0d, not 0", model.first_stamp))
    episode_check();
  endtask
