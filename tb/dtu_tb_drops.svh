// ============================================================================
// dtu_tb_drops.svh    Dropped core records and STATUS.CORE_DROPPED
// ============================================================================

  // The bench cannot see the FIFO, so it follows the number of records in it
  // (core records and markers) between a lower and an upper bound: the beats
  // that produce core records fill it on clk_core, and the samples whose
  // slot the packer leaves free empty it on clk_bus. A record that meets a
  // full FIFO or outstanding drops is dropped (Chiavari-DTU interface
  // specification, section 6). The bounds leave room for what the
  // specification leaves open: the core side sees a record leave two or
  // three clk_core edges late, and a record reaches the packer some clk_bus
  // cycles after it was written. Each drop is then certain or only
  // possible, and it is counted at one of two clk_core edges: at the edge
  // that ends the cycle in which the record enters the FIFO, or one edge
  // later when the FIFO refuses it.
  //
  // The drops go to the model at the sample that the replay is at, so a run
  // start takes the drops of its own run only. A drop counted before clk_bus
  // edge W-1 of the CTRL write belongs to the earlier run (Chiavari-DTU
  // interface specification, section 5.2).

  localparam int      SLOT_FREE     = 0;
  localparam int      SLOT_BUSY     = 1;
  localparam int      SLOT_OPEN     = 2;

  // Time in which a record that left the FIFO may still count as in it on
  // the core side (three clk_core periods and a margin)
  localparam realtime TRK_UNSEEN    = 20.0;

  // Age at which a record written into the FIFO has surely reached the
  // packer, which then takes it in the first free slot
  localparam realtime TRK_VISIBLE   = 52.5;

  // The packer decides on the slot of sample k in the cycle that ends at
  // clk_bus edge k + SLOT_LAG, where a record taken leaves the FIFO.
  localparam int      SLOT_LAG      = 4;

  localparam int      TRK_HISTORY   = 65536;

  // Edges of the two clocks this close together coincide (1 ps steps)
  localparam realtime SAME_EDGE     = 0.0005;

  typedef struct {
    realtime early;
    realtime late;
    bit      certain;
  } drop_t;

  typedef struct {
    realtime at;
    bit      bus;
    bit      level;
  } reset_event_t;

  // Slot of each sample: free, taken by a bus record, or not known
  byte          slot_note [TRK_HISTORY];

  // Records in the FIFO, in the branch without outstanding drops on the
  // core side (none) and in the branch with them (pend)
  bit           trk_none         = 1'b1;
  bit           trk_pend         = 1'b0;
  int           trk_lo0          = 0;
  int           trk_hi0          = 0;
  int           trk_lo1          = 0;
  int           trk_hi1          = 0;

  // Position of the follower
  int           trk_core_edge    = 1;
  int           trk_bus_edge     = 1;
  int           trk_item         = 0;
  realtime      trk_at           = 0;
  realtime      trk_recent[$];
  realtime      trk_popped[$];

  // Resets as seen at the ports
  reset_event_t trk_resets[$];
  bit           trk_bus_low      = 1'b1;
  bit           trk_core_low     = 1'b1;
  realtime      trk_bus_fall     = 0;
  realtime      trk_bus_rise     = 0;
  realtime      trk_core_fall    = 0;
  realtime      trk_core_rise    = 0;
  int           trk_edges_up     = 0;

  // Drops found, and how many of them the model has
  drop_t        drop_log[$];
  int           drop_given       = 0;
  int           drops_certain    = 0;
  int           drops_possible   = 0;
  int           replay_start     = -1;
  realtime      model_reset_at   = -1.0;

  // STATUS reads whose CORE_DROPPED the bench could and could not judge
  int           dropped_judged   = 0;
  int           dropped_open     = 0;

  // ==========================================================================
  // Observation
  // ==========================================================================

  initial begin
    logic bus_level;
    logic core_level;
    bus_level  = 1'b0;
    core_level = 1'b0;
    forever begin
      @(rst_bus_n or rst_core_n);
      if (rst_bus_n !== bus_level) begin
        bus_level = rst_bus_n;
        trk_resets.push_back('{$realtime, 1'b1, rst_bus_n === 1'b1});
      end
      if (rst_core_n !== core_level) begin
        core_level = rst_core_n;
        trk_resets.push_back('{$realtime, 1'b0, rst_core_n === 1'b1});
      end
    end
  end

  // Outside an episode the slot of a sample is known at once: free unless a
  // run traces. Inside one the replay fills it in.
  initial begin
    forever begin
      @(posedge clk_bus);
      #(1.2);
      slot_note[u_fab.cycle % TRK_HISTORY] =
        (in_episode || (model != null && model.running && !model.stopped)) ? SLOT_OPEN : SLOT_FREE;
    end
  end

  function automatic int slot_of(int k);
    if (k < 1 || k > u_fab.cycle)
      return SLOT_OPEN;
    return int'(slot_note[k % TRK_HISTORY]);
  endfunction

  // Hit of the core record that clk_core edge c decides on: 0 none, 1 under
  // one of two configurations, 2 certain
  function automatic int trk_hit(int c);
    int hit;
    hit = 0;
    while (trk_item < core_items.size() &&
           (core_items[trk_item].flush || core_items[trk_item].cycle + 3 <= c)) begin
      if (!core_items[trk_item].flush && core_items[trk_item].cycle + 3 == c) begin
        if (core_items[trk_item].has_old && core_items[trk_item].has_new)
          hit = 2;
        else if (hit == 0)
          hit = 1;
      end
      trk_item++;
    end
    return hit;
  endfunction

  // ==========================================================================
  // Following the FIFO
  // ==========================================================================

  // A drop counted at clk_core edge t or at the edge after it, at t_next
  function automatic void trk_log(realtime t, realtime t_next, bit certain);
    drop_log.push_back('{t, t_next, certain});
    if (certain)
      drops_certain++;
    else
      drops_possible++;
  endfunction

  // Widest bounds over both branches
  function automatic int trk_lo();
    if (trk_none && trk_pend)
      return trk_lo0 < trk_lo1 ? trk_lo0 : trk_lo1;
    return trk_none ? trk_lo0 : trk_lo1;
  endfunction

  function automatic int trk_hi();
    if (trk_none && trk_pend)
      return trk_hi0 > trk_hi1 ? trk_hi0 : trk_hi1;
    return trk_none ? trk_hi0 : trk_hi1;
  endfunction

  function automatic void trk_empty();
    trk_lo0 = 0;
    trk_hi0 = 0;
    trk_lo1 = 0;
    trk_hi1 = 0;
    trk_recent.delete();
    trk_popped.delete();
  endfunction

  // Adds an outcome to the branch without (0) or with (1) outstanding drops
  function automatic void trk_add(ref bit seen[2], ref int lo[2], ref int hi[2], input int branch,
                                  input int new_lo, input int new_hi);
    if (new_hi > FIFO_DEPTH)
      new_hi = FIFO_DEPTH;
    if (new_lo > new_hi)
      new_lo = new_hi;
    if (!seen[branch]) begin
      seen[branch] = 1'b1;
      lo[branch]   = new_lo;
      hi[branch]   = new_hi;
    end else begin
      if (new_lo < lo[branch])
        lo[branch] = new_lo;
      if (new_hi > hi[branch])
        hi[branch] = new_hi;
    end
  endfunction

  // One clk_core edge at time t, which decides on a record (hit) and on a
  // marker, and counts the drops. The follower keeps two branches, one
  // without and one with outstanding drops, each with its own bounds.
  function automatic void trk_core(realtime t, realtime t_next, int hit);
    bit seen[2];
    int lo[2];
    int hi[2];
    int unseen;
    int from_lo;
    int from_hi;
    bit room_sure;
    bit full_sure;
    bit drop_any;
    bit drop_all;
    bit write_any;
    bit counting;
    bit certain_ok;

    // A core reset clears the record path two edges after it falls, so the
    // beats in flight until then may still make or drop a record.
    if (trk_core_low && t >= trk_core_fall + 3.0 * core_period ||
        !trk_core_low && t < trk_core_rise + 3.0 * core_period) begin
      trk_none = 1'b1;
      trk_pend = 1'b0;
      trk_empty();
      return;
    end
    certain_ok = 1'b1;
    if (trk_core_low) begin
      if (hit == 0)
        hit = 1;
      certain_ok = 1'b0;
    end

    // rst_bus_n empties the FIFO and clears the count of drops; the core
    // side runs on with its outstanding drops. Both ends on clk_core leave
    // the reset after the second clk_core edge after rst_bus_n rises, so a
    // record decided at the first edge is lost, and a drop counted at the
    // second edge may be lost.
    counting = 1'b1;
    if (!trk_bus_low)
      trk_edges_up++;
    if (trk_bus_low) begin
      counting = 1'b0;
      if (t >= trk_bus_fall + 3.0 * core_period)
        trk_empty();
    end else if (trk_edges_up <= 1) begin
      counting = 1'b0;
    end else if (trk_edges_up == 2) begin
      certain_ok = 1'b0;
    end

    while (trk_popped.size() > 0 && trk_popped[0] <= t - TRK_UNSEEN)
      void'(trk_popped.pop_front());
    unseen    = trk_popped.size();
    seen      = '{1'b0, 1'b0};
    drop_any  = 1'b0;
    drop_all  = 1'b1;
    write_any = 1'b0;
    for (int branch = 0; branch < 2; branch++) begin
      if (branch == 0 ? !trk_none : !trk_pend)
        continue;
      from_lo   = branch == 0 ? trk_lo0 : trk_lo1;
      from_hi   = branch == 0 ? trk_hi0 : trk_hi1;
      room_sure = from_hi + unseen < FIFO_DEPTH;
      full_sure = from_lo >= FIFO_DEPTH;
      for (int record = 0; record < 2; record++) begin
        if ((record == 0 && hit == 2) || (record == 1 && hit == 0))
          continue;
        if (branch == 0) begin
          if (record == 0) begin
            trk_add(seen, lo, hi, 0, from_lo, from_hi);
            drop_all = 1'b0;
          end else begin
            // The FIFO refuses the record, or takes it
            if (!room_sure) begin
              trk_add(seen, lo, hi, 1, from_lo > FIFO_DEPTH - unseen ? from_lo : FIFO_DEPTH - unseen, from_hi);
              drop_any = 1'b1;
            end
            if (!full_sure) begin
              trk_add(seen, lo, hi, 0, from_lo + 1, from_hi + 1);
              drop_all  = 1'b0;
              write_any = 1'b1;
            end
          end
        end else begin
          // A record meets the outstanding drops. The marker goes where
          // there is room and takes the drops with it.
          if (!full_sure) begin
            trk_add(seen, lo, hi, record, from_lo + 1, from_hi + 1);
            write_any = 1'b1;
          end
          if (!room_sure)
            trk_add(seen, lo, hi, 1, from_lo > FIFO_DEPTH - unseen ? from_lo : FIFO_DEPTH - unseen, from_hi);
          if (record == 1)
            drop_any = 1'b1;
          else
            drop_all = 1'b0;
        end
      end
    end
    if (counting && drop_any)
      trk_log(t, t_next, drop_all && certain_ok);
    if (write_any)
      trk_recent.push_back(t);
    trk_none = seen[0];
    trk_pend = seen[1];
    trk_lo0  = lo[0];
    trk_hi0  = hi[0];
    trk_lo1  = lo[1];
    trk_hi1  = hi[1];
    if (trk_bus_low ? t >= trk_bus_fall + 3.0 * core_period : trk_edges_up <= 1)
      trk_empty();
  endfunction

  // One clk_bus edge at time t: the packer takes a record in a free slot
  function automatic void trk_bus(realtime t, int edge_index);
    int slot;
    int recent;
    if (trk_bus_low || trk_core_low)
      return;
    slot = slot_of(edge_index - SLOT_LAG);
    while (trk_recent.size() > 0 && trk_recent[0] <= t - TRK_VISIBLE)
      void'(trk_recent.pop_front());
    recent = trk_recent.size();
    if (slot == SLOT_BUSY || trk_hi() == 0)
      return;
    trk_popped.push_back(t);
    trk_pop(trk_lo0, trk_hi0, slot, recent);
    trk_pop(trk_lo1, trk_hi1, slot, recent);
  endfunction

  // A record older than the visible age leaves in a free slot; the newer
  // ones may not have reached the packer yet.
  function automatic void trk_pop(ref int lo, ref int hi, input int slot, input int recent);
    if (lo > 0)
      lo--;
    if (slot == SLOT_FREE && hi > 0) begin
      hi--;
      if (hi < recent)
        hi = recent;
      if (hi < lo)
        hi = lo;
    end
  endfunction

  function automatic void trk_reset(reset_event_t r);
    if (r.bus) begin
      trk_bus_low = !r.level;
      if (r.level) begin
        trk_bus_rise = r.at;
        trk_edges_up = 0;
      end
      else
        trk_bus_fall = r.at;
    end else begin
      trk_core_low = !r.level;
      if (r.level)
        trk_core_rise = r.at;
      else
        trk_core_fall = r.at;
    end
  endfunction

  // Follows both clocks up to (not including) time upto
  function automatic void trk_advance(realtime upto);
    realtime tc;
    realtime tb;
    realtime tr;
    realtime t;
    if (upto > $realtime - 2.5)
      upto = $realtime - 2.5;
    forever begin
      tc = trk_core_edge <= u_ret.cycle ? u_ret.edge_time[trk_core_edge % u_ret.HISTORY] : 1.0e18;
      tb = trk_bus_edge <= u_fab.cycle ? u_fab.edge_time[trk_bus_edge % u_fab.HISTORY] : 1.0e18;
      tr = trk_resets.size() > 0 ? trk_resets[0].at : 1.0e18;
      t  = tc < tb ? tc : tb;
      if (tr <= t)
        t = tr;
      if (t >= upto)
        break;
      if (tr <= tc && tr <= tb) begin
        trk_reset(trk_resets.pop_front());
      end else if (tb < tc) begin
        trk_bus(tb, trk_bus_edge);
        trk_bus_edge++;
      end else begin
        trk_core(tc, trk_core_edge + 1 <= u_ret.cycle ? u_ret.edge_time[(trk_core_edge + 1) % u_ret.HISTORY]
                                                      : tc + core_period + 6.0,
                 trk_hit(trk_core_edge));
        trk_core_edge++;
      end
      trk_at = t;
    end
  endfunction

  // Whether a drop could come between the point the follower has reached
  // and time upto, judged without the slots: any record then may meet a
  // full FIFO or outstanding drops.
  function automatic bit trk_may_drop(realtime upto);
    int hits;
    int c;
    int i;
    if (trk_resets.size() > 0 && trk_resets[0].at < upto)
      return 1'b1;
    if (trk_core_low)
      return 1'b1;
    hits = 0;
    i    = trk_item;
    c    = trk_core_edge;
    while (c <= u_ret.cycle && u_ret.edge_time[c % u_ret.HISTORY] < upto) begin
      if (u_ret.edge_time[c % u_ret.HISTORY] > $realtime - 2.5) begin
        // Beat not yet judged
        if (u_ret.hist_valid[(c - 3) % u_ret.HISTORY])
          hits++;
      end else begin
        while (i < core_items.size() && (core_items[i].flush || core_items[i].cycle + 3 < c))
          i++;
        if (i < core_items.size() && core_items[i].cycle + 3 == c)
          hits++;
      end
      c++;
    end
    if (hits == 0)
      return 1'b0;
    return trk_pend || trk_hi() + trk_popped.size() + hits >= FIFO_DEPTH;
  endfunction

  // ==========================================================================
  // Drops into the model
  // ==========================================================================

  // A run started by a CTRL write that ends at clk_bus edge W takes the
  // drops from edge W-1 on, and the replay starts that run at sample W-2, so
  // a drop belongs to the new run when it comes at or after the edge that
  // ends the sample of the start.

  // Hands the model the drops counted before time upto. A drop that may
  // fall on either side of a run start, or at its edge, is only possible for
  // the new run.
  // One that may have come before the last rst_bus_n of the model is gone
  // with the count that the reset cleared.
  function automatic void drops_to_model(realtime upto);
    drop_t   d;
    bit      certain;
    realtime start_edge;
    trk_advance(upto);
    start_edge = replay_start >= 0 ? u_fab.edge_time[(replay_start + 1) % u_fab.HISTORY] : 0.0;
    while (drop_given < drop_log.size() && drop_log[drop_given].late < upto) begin
      d       = drop_log[drop_given];
      certain = d.certain;
      if (replay_start >= 0 && d.early < start_edge + SAME_EDGE && d.late > start_edge - SAME_EDGE)
        certain = 1'b0;
      if (model != null && d.early >= model_reset_at)
        model.core_drop(certain);
      drop_given++;
    end
  endfunction

  // Brings the model up to now, outside the replay
  function automatic void drops_settle();
    drops_to_model($realtime - 2.5);
  endfunction

  // rst_bus_n as the model takes it, at time t
  function automatic void note_model_reset(realtime t);
    model_reset_at = t;
  endfunction

  // Called by the replay at sample k, after the writes that act there
  function automatic void drops_at_sample(int k);
    realtime upto;
    upto = (k + 2 <= u_fab.cycle) ? u_fab.edge_time[(k + 2) % u_fab.HISTORY] : $realtime;
    drops_to_model(upto);
  endfunction

  function automatic void slot_replayed(int k, bit bus_write);
    slot_note[k % TRK_HISTORY] = bus_write ? SLOT_BUSY : SLOT_FREE;
  endfunction

  function automatic void note_replay_start(int k);
    replay_start = k;
  endfunction

  // Slots after the replay, where the model shows that no run traces
  function automatic void slots_after_replay(int first);
    if (model.running && !model.stopped)
      return;
    for (int k = first; k <= u_fab.cycle; k++)
      slot_note[k % TRK_HISTORY] = SLOT_FREE;
  endfunction

  // Expected CORE_DROPPED for a STATUS read that ended at time r: the
  // model's flag, unless a drop it does not have yet could show.
  function automatic void dropped_expect(realtime r, output bit value, output bit known);
    value = model.core_dropped;
    known = model.core_dropped_known();
    if (!value && trk_may_drop(r))
      known = 1'b0;
  endfunction

  // Compares STATUS with the model: the fields the bench always knows, and
  // CORE_DROPPED where the drops are known
  function automatic void status_compare(logic [31:0] status, logic [31:0] expected, logic [31:0] mask,
                                         realtime r, string what);
    bit    value;
    bit    known;
    string how;
    dropped_expect(r, value, known);
    how = known ? "known" : "not known";
    expected[10] = value;
    if (known) begin
      mask[10] = 1'b1;
      dropped_judged++;
    end else begin
      mask[10] = 1'b0;
      dropped_open++;
    end
    `CHECK((status & mask) === (expected & mask),
           ("%s: STATUS %03h, model %03h (CORE_DROPPED %s)", what, status, expected, how))
  endfunction

  // Reads STATUS outside an episode and compares it with the model. The
  // model takes the drops up to three clk_bus cycles before the call, which
  // the read surely shows; later ones leave the flag open.
  task automatic status_expect(string what, logic [31:0] mask = 32'h0000_03FF);
    logic [31:0] status;
    drops_to_model($realtime - 3.0 * bus_period - 1.0);
    reg_read(A_STATUS, status);
    status_compare(status, model.status(1'b0, 1'b0), mask, $realtime, what);
  endtask
