// ============================================================================
// dtu_tb_check.svh    Scoreboard, replay and trace walker
// ============================================================================

  // ==========================================================================
  // Check accounting
  // ==========================================================================

  int checks     = 0;
  int errors     = 0;
  int error_stop = 40;

  function automatic void fail(string text);
    errors++;
    $error("%s", text);
  endfunction

  `define CHECK(cond, text) \
    begin \
      checks++; \
      if (!(cond)) \
        fail($sformatf text); \
    end

  // ==========================================================================
  // Register access
  // ==========================================================================

  logic [31:0] image [int];
  bit          core_busy_expected = 1'b0;
  bit          trace_quiet        = 1'b1;
  int          reads_with_conflict = 0;

  function automatic logic [31:0] image_value(int addr);
    if (image.exists(addr))
      return image[addr];
    return 32'h0;
  endfunction

  // Shadows as written, which APPLY copies at once
  function automatic core_cmp_t image_shadow(int j);
    core_cmp_t c;
    c.cctrl  = image_value(A_SHADOW + 'h10 * j);
    c.cvalue = image_value(A_SHADOW + 'h10 * j + 4);
    c.cmask  = image_value(A_SHADOW + 'h10 * j + 8);
    return c;
  endfunction

  // Wait states that the specification gives for an OKAY transfer
  function automatic bit waits_legal(xfer_t x, result_t r);
    if (x.write)
      return r.waits == 0 || (waits_for_core(x.addr) && core_busy_expected);
    if (x.addr >= A_TRACE)
      return r.waits == 3 || (r.waits == 4 && !trace_quiet);
    return r.waits == 2;
  endfunction

  // Checks one completed transfer against the decode and wait-state rules
  function automatic void check_response(xfer_t x, result_t r);
    access_t kind;
    if (x.other || r.cancelled)
      return;
    kind = decode(x.addr, x.write, x.size, n_bus_cmp);
    `CHECK(!r.bad_shape, ("AHB %s %04h: response does not follow AHB-Lite (waits %0d)",
                          x.write ? "write" : "read", x.addr, r.waits))
    if (kind == ACC_ERROR) begin
      `CHECK(r.error && r.waits == 1,
             ("AHB %s %04h size %0d: expected the two-cycle ERROR response, got error %0b after %0d waits",
              x.write ? "write" : "read", x.addr, x.size, r.error, r.waits))
    end else begin
      `CHECK(!r.error, ("AHB %s %04h: unexpected ERROR", x.write ? "write" : "read", x.addr))
      `CHECK(waits_legal(x, r), ("AHB %s %04h: %0d wait states", x.write ? "write" : "read",
                                 x.addr, r.waits))
      if (!x.write && x.addr >= A_TRACE && r.waits == 4)
        reads_with_conflict++;
    end
  endfunction

  // Register writes reach the model at the sample that they take effect
  // for, so inside an episode they are logged and applied by the replay.
  typedef struct {
    int          cycle;
    int          addr;
    logic [31:0] data;
  } write_log_t;

  localparam int EV_BUS_RESET = -1;

  bit         in_episode = 1'b0;
  write_log_t episode_writes[$];

  task automatic note_write(xfer_t x, result_t r);
    access_t kind;
    kind = decode(x.addr, x.write, x.size, n_bus_cmp);
    if (x.other || r.cancelled || kind == ACC_ERROR || !x.write)
      return;
    if (x.addr == A_CORE_CMD) begin
      core_command(x.wdata, r.done_cycle);
      return;
    end
    if (x.addr != A_IRQ_CLEAR)
      image[x.addr] = x.wdata & field_mask(x.addr, n_bus_cmp);
    if (x.addr == A_CTRL)
      note_ctrl(r.done_cycle, image[x.addr]);
    if (in_episode)
      episode_writes.push_back('{r.done_cycle, x.addr, x.wdata});
    else
      model.reg_write(x.addr, x.wdata);
  endtask

  // One process runs every AHB sequence. Each caller only queues its
  // transfers, which keeps the simulator from copying the master into every
  // call site.
  xfer_t   ahb_q[$];
  result_t ahb_res[$];
  int      ahb_req = 0;
  int      ahb_ack = 0;

  initial begin
    forever begin
      wait (ahb_req != ahb_ack);
      u_ahb.run(ahb_q, ahb_res);
      foreach (ahb_q[i]) begin
        check_response(ahb_q[i], ahb_res[i]);
        note_write(ahb_q[i], ahb_res[i]);
      end
      ahb_ack = ahb_req;
    end
  end

  task automatic transfers(ref xfer_t q[$], ref result_t res[$]);
    ahb_q = q;
    ahb_req++;
    wait (ahb_ack == ahb_req);
    res = ahb_res;
  endtask

  task automatic reg_write(int addr, logic [31:0] data);
    xfer_t   q[$];
    result_t res[$];
    q.push_back(xfer(addr, 1'b1, data));
    transfers(q, res);
  endtask

  task automatic reg_read(int addr, output logic [31:0] data);
    xfer_t   q[$];
    result_t res[$];
    q.push_back(xfer(addr, 1'b0));
    transfers(q, res);
    data = res[0].rdata;
  endtask

  // Reads a register whose value the bench knows
  task automatic reg_expect(int addr, logic [31:0] expected, string what = "");
    logic [31:0] data;
    reg_read(addr, data);
    `CHECK(data === expected, ("register %04h%s reads %08h, expected %08h", addr,
                               what == "" ? "" : {" (", what, ")"}, data, expected))
  endtask

  // Reads the records first..first+count-1 of the trace buffer
  task automatic read_records(int first, int count, ref record_t recs[$]);
    xfer_t   q[$];
    result_t res[$];
    int      index;
    recs.delete();
    for (int n = 0; n < count; n += 32) begin
      q.delete();
      for (int i = n; i < n + 32 && i < count; i++) begin
        index = (first + i) % TRACE_DEPTH;
        for (int w = 0; w < 4; w++)
          q.push_back(xfer(A_TRACE + 16 * index + 4 * w, 1'b0));
      end
      transfers(q, res);
      for (int i = 0; i < q.size() / 4; i++)
        recs.push_back({res[4*i+3].rdata, res[4*i+2].rdata, res[4*i+1].rdata, res[4*i].rdata});
    end
  endtask

  // ==========================================================================
  // Core side
  // ==========================================================================

  // Expected core record of one beat, under the old and the new
  // configuration where an update was in flight
  typedef struct {
    bit      flush;
    int      epoch;
    int      cycle;
    bit      has_old;
    bit      has_new;
    record_t rec_old;
    record_t rec_new;
  } core_item_t;

  dtu_core_model core_now;
  dtu_core_model core_old;
  bit            apply_pending    = 1'b0;
  bit            config_either    = 1'b0;
  realtime       apply_start      = 0;
  realtime       apply_end        = 0;
  bit            clear_pending    = 1'b0;
  realtime       clear_end        = -1000;
  int            core_epoch       = 0;
  int            core_accept_edge = 0;
  core_item_t    core_items[$];
  realtime       core_event_times[$];
  int            core_event_count = 0;
  bit            halt_action_open = 1'b0;
  bit            halt_action_optional = 1'b0;
  realtime       halt_action_time = 0;
  int            halt_latency_max = -1;
  int            halt_seen        = 0;
  int            halt_rises       = 0;
  int            halt_falls       = 0;
  bit            halt_prev        = 1'b0;
  bit            core_judge       = 1'b0;
  int            halt_due[$];
  int            halt_may[$];
  int            halt_meas_from[$];
  bit            halt_hold_check  = 1'b0;
  realtime       core_reset_time  = -1000;
  realtime       bus_reset_time   = -1000;
  realtime       halt_grace_end   = -1000;

  task automatic core_command(logic [31:0] data, int done_cycle);
    core_busy_expected = 1'b1;
    if (data[0]) begin
      core_old = new();
      core_old.cfg = core_now.cfg;
      for (int j = 0; j < CORE_CMPS; j++)
        core_now.cfg[j] = image_shadow(j);
      apply_pending = 1'b1;
      apply_start   = $realtime;
    end
    if (data[1])
      clear_pending = 1'b1;
  endtask

  // Called once CORE_BUSY reads 0 after a command
  function automatic void core_command_done();
    core_busy_expected = 1'b0;
    if (apply_pending) begin
      apply_pending = 1'b0;
      config_either = 1'b0;
      apply_end     = $realtime;
    end
    if (clear_pending) begin
      clear_pending = 1'b0;
      clear_end     = $realtime;
    end
  endfunction

  function automatic bit halt_due_at(int m);
    foreach (halt_due[i])
      if (halt_due[i] == m)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit halt_may_at(int m);
    foreach (halt_may[i])
      if (halt_may[i] == m)
        return 1'b1;
    return 1'b0;
  endfunction

  // Beat n is judged at core tick n+3, when its halt must show
  initial begin
    int           n;
    int           m;
    beat_t        b;
    core_result_t now_result;
    core_result_t old_result;
    bit           either;
    bit           taken;
    bit           halt;
    core_item_t   item;
    realtime      sample_time;
    forever begin
      @(posedge clk_core);
      #(2.0);
      m = u_ret.cycle;
      n = m - 3;
      halt = core_halt_req;
      if (!core_judge || n < 1)
        continue;

      // Reset of the core side
      if (rst_core_n !== 1'b1) begin
        `CHECK(halt === 1'b0, ("core_halt_req is %b while rst_core_n is low", halt))
        halt_prev = 1'b0;
        halt_due.delete();
        halt_may.delete();
        halt_meas_from.delete();
        continue;
      end

      // Beat n as the core side compares it
      sample_time = u_ret.edge_time[(n + 1) % u_ret.HISTORY];
      taken       = u_ret.hist_valid[n % u_ret.HISTORY] && (n + 1) >= core_accept_edge &&
                    sample_time > core_reset_time;
      if (taken) begin
        b          = u_ret.hist_beat[n % u_ret.HISTORY];
        now_result = core_now.compare(b);
        either     = config_either || apply_pending ||
                     (sample_time >= apply_start - 1.0 && sample_time <= apply_end + 1.0);
        old_result = either ? core_old.compare(b) : now_result;
        if (now_result.halt && old_result.halt)
          halt_due.push_back(n + 3);
        if (now_result.halt || old_result.halt)
          halt_may.push_back(n + 3);
        if ((now_result.halt || old_result.halt) && !halt_prev)
          halt_meas_from.push_back(n);
        if (now_result.event_ && old_result.event_) begin
          core_event_times.push_back(u_ret.edge_time[(n + 2) % u_ret.HISTORY]);
          core_event_count++;
        end
        if (now_result.trace || old_result.trace) begin
          item.flush   = 1'b0;
          item.epoch   = core_epoch;
          item.cycle   = n;
          item.has_old = old_result.trace;
          item.has_new = now_result.trace;
          item.rec_old = core_record(old_result.hits, b.mem, b.store, '0, b.addr, b.pc);
          item.rec_new = core_record(now_result.hits, b.mem, b.store, '0, b.addr, b.pc);
          core_items.push_back(item);
        end
      end

      // Halt request at the port
      if (halt === 1'b1 && halt_prev === 1'b0) begin
        halt_rises++;
        `CHECK(halt_may_at(m) || halt_action_open || $realtime <= halt_grace_end,
               ("core_halt_req rose in core cycle %0d with no halt match three cycles before and no halt action",
                m))
        if (halt_action_open && !halt_may_at(m))
          halt_action_open = 1'b0;
        foreach (halt_meas_from[i])
          if (m - halt_meas_from[i] > halt_latency_max)
            halt_latency_max = m - halt_meas_from[i];
        halt_meas_from.delete();
      end
      if (halt_due_at(m)) begin
        halt_seen++;
        `CHECK(halt === 1'b1, ("core_halt_req is %b in core cycle %0d, three cycles after a halt match",
                               halt, m))
      end
      if (halt === 1'b0 && halt_prev === 1'b1) begin
        halt_falls++;
        `CHECK(clear_pending || $realtime <= clear_end + 20.0,
               ("core_halt_req fell in core cycle %0d with no HALT_CLEAR in flight", m))
        `CHECK(!halt_hold_check, ("core_halt_req fell in core cycle %0d while halt matches continued", m))
      end
      `CHECK(halt !== 1'bx, ("core_halt_req is unknown in core cycle %0d", m))
      halt_prev = halt;
      while (halt_due.size() > 0 && halt_due[0] <= m)
        void'(halt_due.pop_front());
      while (halt_may.size() > 0 && halt_may[0] <= m)
        void'(halt_may.pop_front());
      if (halt === 1'b1)
        halt_meas_from.delete();
    end
  end

  // ==========================================================================
  // Bus-side monitor
  // ==========================================================================

  // evt_irq rises this many edges after the sample that fired the trigger
  localparam int IRQ_LATENCY = 5;

  bit  bus_judge       = 1'b0;
  bit  irq_prev        = 1'b0;
  bit  stop_prev       = 1'b0;
  int  irq_rise_cycle  = -1;
  int  stop_rise_cycle = -1;
  int  stop_fall_cycle = -1;

  initial begin
    forever begin
      @(posedge clk_bus);
      #(1.2);
      if (!bus_judge)
        continue;
      `CHECK(!$isunknown({evt_irq, evt_clk_stop_req}),
             ("event outputs unknown in bus cycle %0d", u_fab.cycle))
      if (rst_bus_n !== 1'b1) begin
        `CHECK(evt_irq === 1'b0 && evt_clk_stop_req === 1'b0,
               ("event outputs %b%b while rst_bus_n is low", evt_irq, evt_clk_stop_req))
      end
      if (evt_irq === 1'b1 && !irq_prev) begin
        irq_rise_cycle = u_fab.cycle;
        if (ctrl_for_sample(u_fab.cycle - IRQ_LATENCY) & 32'h4) begin
          halt_action_open     = core_halt_req !== 1'b1;
          halt_action_optional = rst_core_n !== 1'b1;
          halt_action_time     = $realtime;
        end
      end
      // A core reset may drop a halt action that is in flight
      if (halt_action_open && rst_core_n !== 1'b1)
        halt_action_optional = 1'b1;
      if (halt_action_open && $realtime > halt_action_time + 40 * bus_period) begin
        if (!halt_action_optional && core_halt_req !== 1'b1)
          fail($sformatf("no core_halt_req %0d bus cycles after the trigger with HALT_EN", 40));
        halt_action_open = 1'b0;
      end
      if (evt_clk_stop_req === 1'b1 && !stop_prev)
        stop_rise_cycle = u_fab.cycle;
      if (evt_clk_stop_req === 1'b0 && stop_prev)
        stop_fall_cycle = u_fab.cycle;
      irq_prev  = evt_irq;
      stop_prev = evt_clk_stop_req;
    end
  end

  // ==========================================================================
  // Alignment of the bus side
  // ==========================================================================

  // A run starts with the sample captured write_offset cycles after the bus
  // edge that completes the CTRL write. Every other CTRL write, ENABLE 0
  // included, acts from disable_offset. Calibration measures both at the
  // start of each test and every later run is replayed with them.
  int write_offset   = 0;
  int disable_offset = 0;
  bit calibrated     = 1'b0;

  // CTRL as each sample saw it. The halt action of a trigger follows the
  // HALT_EN of the sample that fired it, not the register at the rise of
  // evt_irq.
  write_log_t ctrl_writes[$];

  function automatic void note_ctrl(int cycle, logic [31:0] data);
    ctrl_writes.push_back('{cycle, A_CTRL, data});
    while (ctrl_writes.size() > 16)
      void'(ctrl_writes.pop_front());
  endfunction

  function automatic logic [31:0] ctrl_for_sample(int k);
    logic [31:0] value;
    value = 32'h0;
    foreach (ctrl_writes[i])
      if (ctrl_writes[i].cycle + disable_offset <= k)
        value = ctrl_writes[i].data;
    return value;
  endfunction

  // A core event registered at time t is paired with the sample that the
  // sequencer evaluates two bus cycles later. The specification leaves this
  // free within four cycles, so no test depends on the exact sample.
  function automatic int event_sample(realtime t);
    int e;
    e = u_fab.cycle;
    while (e > 1 && u_fab.edge_time[e % u_fab.HISTORY] > t)
      e--;
    return e - 1;
  endfunction

  // ==========================================================================
  // Episodes
  // ==========================================================================

  int      episode_first;
  int      run_first_sample;
  int      replay_next;
  int      event_read;
  int      state_log [int];
  int      episode_start_state;
  int      episodes = 0;

  task automatic episode_begin();
    drops_settle();
    note_replay_start(-1);
    in_episode = 1'b1;
    episode_writes.delete();
    state_log.delete();
    episode_first = u_fab.cycle + 1;
    episode_start_state = model.state;
    replay_next   = episode_first;
    event_read    = core_event_times.size();
    trace_quiet   = 1'b0;
  endtask

  // A bus reset inside an episode reaches the model at its cycle, after the
  // drops counted before it
  realtime bus_reset_at[$];

  function automatic void note_bus_reset();
    image.delete();
    ctrl_writes.delete();
    if (in_episode) begin
      episode_writes.push_back('{u_fab.cycle, EV_BUS_RESET, 32'h0});
      bus_reset_at.push_back($realtime);
    end else begin
      drops_settle();
      note_model_reset($realtime);
      model.bus_reset();
    end
  endfunction

  // ==========================================================================
  // Trace walker
  // ==========================================================================

  record_t dut_recs[$];
  int      walk_pos;
  int      walk_oldest;
  bit      walk_active;
  bit      walk_blind;
  logic [25:0] walk_sync_stamp;
  int      walk_sync_index;
  int      core_ptr;
  int      core_balance;
  int      core_silent;
  bit      core_base_known [int];
  int      core_base       [int];
  int      core_records_seen;
  int      markers_seen;
  int      first_marker_count;
  bit      core_new_seen;

  function automatic bit same_core(record_t a, record_t b);
    a[115:90] = '0;
    b[115:90] = '0;
    return a === b;
  endfunction

  // Checks one core record or marker taken from the FIFO
  function automatic void core_observe(record_t r, int index);
    int cycle;
    int found;
    int skipped;
    if (record_type(r) == REC_MARKER) begin
      markers_seen++;
      `CHECK(r[125:122] == 4'b0001 && r[121:116] == '0 && r[89:16] == '0,
             ("record %0d: malformed marker %s", index, record_text(r)))
      `CHECK(r[15:0] != 0, ("record %0d: marker with a drop count of 0", index))
      if (markers_seen == 1)
        first_marker_count = int'(r[15:0]);
      core_balance -= int'(r[15:0]);
      return;
    end
    `CHECK(r[89:64] == '0, ("record %0d: core record with bits 89:64 set: %s", index, record_text(r)))
    core_records_seen++;
    found = -1;
    for (int i = core_ptr; i < core_items.size(); i++) begin
      if (core_items[i].flush)
        continue;
      if (core_base_known.exists(core_items[i].epoch)) begin
        cycle = core_base[core_items[i].epoch] + int'(core_stamp(r));
        if (core_items[i].cycle == cycle) begin
          found = i;
          break;
        end
      end else if ((core_items[i].has_new && same_core(core_items[i].rec_new, r)) ||
                   (core_items[i].has_old && same_core(core_items[i].rec_old, r))) begin
        found = i;
        core_base_known[core_items[i].epoch] = 1'b1;
        core_base[core_items[i].epoch]       = core_items[i].cycle - int'(core_stamp(r));
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("record %0d: core record with no matching retire beat: %s", index, record_text(r)));
      return;
    end
    checks++;
    if (core_items[found].has_old == core_items[found].has_new &&
        core_items[found].rec_old === core_items[found].rec_new)
      core_new_seen = 1'b0;
    if (core_items[found].has_new && same_core(core_items[found].rec_new, r)) begin
      if (!(core_items[found].has_old && same_core(core_items[found].rec_old, r)))
        core_new_seen = 1'b1;
    end else if (core_items[found].has_old && same_core(core_items[found].rec_old, r)) begin
      `CHECK(!core_new_seen, ("record %0d: beat of core cycle %0d used the old configuration after a later beat used the new one",
                              index, core_items[found].cycle))
    end else begin
      fail($sformatf("record %0d: core record differs from its beat (cycle %0d)\n  seen     %s\n  expected %s",
                     index, core_items[found].cycle, record_text(r),
                     record_text(core_items[found].has_new ? core_items[found].rec_new
                                                           : core_items[found].rec_old)));
    end
    `CHECK(found >= core_ptr, ("record %0d: core records out of order", index))
    skipped = 0;
    for (int i = core_ptr; i < found; i++) begin
      if (core_items[i].flush)
        core_silent++;
      else if (core_items[i].has_old && core_items[i].has_new)
        skipped++;
    end
    core_balance += skipped;
    if (core_silent > 0) begin
      core_balance = 0;
    end else begin
      `CHECK(core_balance >= 0 && core_balance <= 1,
             ("record %0d: %0d core records missing against the drop counts of the markers",
              index, core_balance))
      if (core_balance < 0)
        core_balance = 0;
    end
    core_silent     = 0;
    core_ptr        = found + 1;
  endfunction

  // Starts the walk over the records the unit holds now
  function automatic void walk_start(int wptr, bit wrapped, int limit);
    int count;
    walk_active      = 1'b1;
    walk_pos         = 0;
    walk_oldest      = wrapped ? wptr : 0;
    count            = wrapped ? TRACE_DEPTH : wptr;
    walk_blind       = wrapped || limit < count;
    walk_sync_stamp  = '0;
    walk_sync_index  = -1;
    core_balance     = 0;
    core_silent      = 1;
    core_new_seen    = 1'b0;
    if (walk_blind) begin
      // First bus record of the window fixes its sample through the stamp
      foreach (dut_recs[i]) begin
        if (record_type(dut_recs[i]) == REC_BUS) begin
          walk_sync_index = i;
          walk_sync_stamp = bus_stamp(dut_recs[i]);
          break;
        end
      end
    end
  endfunction

  // A core record cannot fill the slot of sample k if its beat came after
  // the latest time the packer can write that slot.
  function automatic bit core_too_late(record_t r, int k);
    int epoch;
    int cycle;
    if (core_ptr >= core_items.size())
      return 1'b0;
    epoch = core_items[core_ptr].epoch;
    if (!core_base_known.exists(epoch))
      return 1'b0;
    cycle = core_base[epoch] + int'(core_stamp(r));
    if (cycle < 1 || cycle + 1 > u_ret.cycle)
      return 1'b0;
    return u_ret.edge_time[(cycle + 1) % u_ret.HISTORY] > u_fab.edge_time[(k + 8) % u_fab.HISTORY];
  endfunction

  // Decides for one sample whether a core record took its free slot
  function automatic bit walk_slot(step_t st, int k, ref record_t rec);
    if (!walk_active || !st.enabled)
      return 1'b0;
    if (walk_blind) begin
      if (walk_sync_index < 0 || !st.bus_write || model.stamp != walk_sync_stamp)
        return 1'b0;
      // Records ahead of the first bus record of the window
      model.wptr = (walk_oldest + walk_sync_index) % TRACE_DEPTH;
      for (int i = 0; i < walk_sync_index; i++) begin
        core_observe(dut_recs[i], (walk_oldest + i) % TRACE_DEPTH);
        model.trace[(walk_oldest + i) % TRACE_DEPTH] = dut_recs[i];
        model.known[(walk_oldest + i) % TRACE_DEPTH] = 1'b1;
      end
      walk_pos   = walk_sync_index;
      walk_blind = 1'b0;
      return 1'b0;
    end
    if (st.free_slot && !st.core_allowed) begin
      core_silent++;
      return 1'b0;
    end
    if (st.core_allowed && walk_pos < dut_recs.size() &&
        record_type(dut_recs[walk_pos]) inside {REC_CORE, REC_MARKER} &&
        !core_too_late(dut_recs[walk_pos], k)) begin
      rec = dut_recs[walk_pos];
      core_observe(rec, (walk_oldest + walk_pos) % TRACE_DEPTH);
      walk_pos++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Core records written around the trigger may fall on either side of
  // TRIG_PTR, since the packer and the sequencer see them in different
  // cycles. Bus records may not.
  logic [10:0] dut_trig_ptr;

  function automatic void walk_trigger();
    int target;
    int back;
    if (!walk_active || walk_blind)
      return;
    target = (int'(dut_trig_ptr) - walk_oldest + TRACE_DEPTH) % TRACE_DEPTH;
    while (walk_pos < target && walk_pos < dut_recs.size() &&
           record_type(dut_recs[walk_pos]) inside {REC_CORE, REC_MARKER}) begin
      core_observe(dut_recs[walk_pos], (walk_oldest + walk_pos) % TRACE_DEPTH);
      model.trace_written(dut_recs[walk_pos]);
      walk_pos++;
    end
    // Records already taken that the unit counts after the trigger
    back = walk_pos;
    while (back > target && back > 0 &&
           record_type(dut_recs[back - 1]) inside {REC_CORE, REC_MARKER} &&
           model.post_written < model.post_count()) begin
      back--;
      model.trig_ptr = (model.trig_ptr + TRACE_DEPTH - 1) % TRACE_DEPTH;
      model.post_written++;
    end
  endfunction

  function automatic void walk_bus(step_t st, int k);
    int index;
    if (!walk_active || walk_blind || !st.bus_write)
      return;
    index = (walk_oldest + walk_pos) % TRACE_DEPTH;
    if (walk_pos >= dut_recs.size()) begin
      fail($sformatf("sample %0d: the model writes record %0d (%s), the unit wrote no more records",
                     k, index, record_text(st.record)));
      walk_active = 1'b0;
      return;
    end
    checks++;
    if (dut_recs[walk_pos] !== st.record) begin
      fail($sformatf("record %0d (sample %0d, state %0d):\n  seen     %s\n  expected %s",
                     index, k, st.state, record_text(dut_recs[walk_pos]), record_text(st.record)));
      walk_active = 1'b0;
      return;
    end
    walk_pos++;
  endfunction

  // ==========================================================================
  // Replay
  // ==========================================================================

  int events_per_sample [int];
  int wptr_before_reset = 0;

  function automatic void collect_events();
    int k;
    while (event_read < core_event_times.size()) begin
      k = event_sample(core_event_times[event_read]);
      if (events_per_sample.exists(k))
        events_per_sample[k]++;
      else
        events_per_sample[k] = 1;
      event_read++;
    end
  endfunction

  // Runs the model over samples replay_next..last
  function automatic void replay_to(int last);
    step_t   st;
    record_t rec;
    bit      core_written;
    int      events;
    logic [1023:0] data;
    logic [15:0]   valid;
    bit            was_triggered;
    bit            starting;
    logic [31:0]   c;
    collect_events();
    for (int k = replay_next; k <= last; k++) begin
      while (episode_writes.size() > 0 &&
             (episode_writes[0].addr == EV_BUS_RESET ? episode_writes[0].cycle :
              episode_writes[0].cycle + effect_offset(episode_writes[0])) <= k) begin
        if (episode_writes[0].addr == EV_BUS_RESET) begin
          wptr_before_reset = model.wptr;
          if (bus_reset_at.size() > 0) begin
            drops_to_model(bus_reset_at[0]);
            note_model_reset(bus_reset_at.pop_front());
          end
          model.bus_reset();
        end
        else begin
          c = model.ctrl();
          starting = episode_writes[0].addr == A_CTRL && episode_writes[0].data[CTRL_ENABLE] &&
                     !c[CTRL_ENABLE];
          model.reg_write(episode_writes[0].addr, episode_writes[0].data);
          if (starting) begin
            model.start_lead_in(write_offset - disable_offset);
            run_first_sample = k + write_offset - disable_offset;
            note_replay_start(k);
          end
        end
        void'(episode_writes.pop_front());
      end
      drops_at_sample(k);
      data   = u_fab.data_at(k);
      valid  = u_fab.valid_at(k);
      events = events_per_sample.exists(k) ? events_per_sample[k] : 0;
      st     = model.evaluate(data, valid, events);
      slot_replayed(k, st.bus_write);
      rec    = '0;
      core_written = walk_slot(st, k, rec);
      walk_bus(st, k);
      was_triggered = model.triggered;
      model.commit(st, data, valid, events, core_written, rec);
      if (!was_triggered && model.triggered)
        walk_trigger();
      state_log[k] = model.state;
    end
    replay_next = last + 1;
  endfunction

  // The earlier offset applies the write, and a run started by it keeps
  // the packer open for the cycles up to its first sample.
  function automatic int effect_offset(write_log_t w);
    if (w.addr == A_CTRL)
      return disable_offset < write_offset ? disable_offset : write_offset;
    return write_offset;
  endfunction

  // Ends an episode: reads the unit back, replays the model and compares.
  // limit bounds the number of records read (the newest ones).
  int check_limit;
  int check_req = 0;
  int check_ack = 0;

  task automatic episode_check(int limit = TRACE_DEPTH);
    check_limit = limit;
    check_req++;
    wait (check_ack == check_req);
  endtask

  // Ends an episode that a bus reset cut short: only the model runs
  task automatic episode_abandon();
    check_limit = -1;
    check_req++;
    wait (check_ack == check_req);
  endtask

  initial begin
    forever begin
      wait (check_req != check_ack);
      if (check_limit < 0) begin
        bus_cycles(4);
        walk_active = 1'b0;
        replay_to(bus_cycle - 1);
        slots_after_replay(bus_cycle);
        in_episode  = 1'b0;
        trace_quiet = 1'b1;
      end else begin
        episode_check_now(check_limit);
      end
      check_ack = check_req;
    end
  end

  task automatic episode_check_now(int limit);
    logic [31:0] wptr;
    logic [31:0] trig_ptr;
    logic [31:0] status;
    logic [31:0] expected;
    realtime     status_time;
    int          count;
    int          first;
    int          last;

    repeat (4)
      @(posedge clk_bus);
    last = u_fab.cycle - 1;
    reg_read(A_WPTR, wptr);
    reg_read(A_TRIG_PTR, trig_ptr);
    reg_read(A_STATUS, status);
    status_time = $realtime;
    dut_trig_ptr = trig_ptr[10:0];
    count = status[5] ? TRACE_DEPTH : int'(wptr[10:0]);
    if (count > limit)
      count = limit;
    first = (int'(wptr[10:0]) - count + TRACE_DEPTH) % TRACE_DEPTH;
    read_records(first, count, dut_recs);
    walk_start(int'(wptr[10:0]), status[5] || count < int'(wptr[10:0]), count);
    if (status[5] || count < int'(wptr[10:0]))
      walk_oldest = first;
    replay_to(last);
    slots_after_replay(last + 1);
    episodes++;

    // Every record the unit holds must have been explained
    if (walk_active) begin
      `CHECK(walk_pos == dut_recs.size(),
             ("episode %0d: the unit holds %0d records, the model explains %0d", episodes,
              dut_recs.size(), walk_pos))
    end
    `CHECK(wptr === 32'(model.wptr), ("episode %0d: WPTR %0d, model %0d", episodes, wptr, model.wptr))
    if (model.triggered) begin
      `CHECK(trig_ptr === 32'(model.trig_ptr), ("episode %0d: TRIG_PTR %0d, model %0d", episodes,
                                               trig_ptr, model.trig_ptr))
    end
    expected = model.status(1'b0, 1'b0);
    status_compare(status, expected, 32'h0000_033F, status_time, $sformatf("episode %0d", episodes));
    `CHECK(evt_irq === model.irq && evt_clk_stop_req === model.clk_stop,
           ("episode %0d: evt_irq %b evt_clk_stop_req %b, model %b %b", episodes, evt_irq,
            evt_clk_stop_req, model.irq, model.clk_stop))
    walk_active = 1'b0;
    in_episode  = 1'b0;
    trace_quiet = !model.running || model.stopped;
  endtask

  // Re-reads records that an earlier check saw and compares them
  record_t kept_recs[$];
  int      kept_first;

  function automatic void keep_trace();
    kept_recs  = dut_recs;
    kept_first = walk_oldest;
  endfunction

  task automatic check_kept_trace(int samples, string when);
    record_t recs[$];
    int      pick;
    if (kept_recs.size() == 0)
      return;
    for (int n = 0; n < samples; n++) begin
      pick = rng.range(0, kept_recs.size() - 1);
      read_records((kept_first + pick) % TRACE_DEPTH, 1, recs);
      `CHECK(recs[0] === kept_recs[pick], ("record %0d changed %s:\n  now    %s\n  before %s",
                                           (kept_first + pick) % TRACE_DEPTH, when,
                                           record_text(recs[0]), record_text(kept_recs[pick])))
    end
  endtask
