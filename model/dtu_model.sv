// ============================================================================
// dtu_model.sv    Reference model of the trigger and trace unit
// ============================================================================

package dtu_model_pkg;

  // ==========================================================================
  // Sizes and constants
  // ==========================================================================

  localparam int          GROUPS       = 16;
  localparam int          STATES       = 8;
  localparam int          CORE_CMPS    = 8;
  localparam int          MAX_BUS_CMPS = 32;
  localparam int          TRACE_DEPTH  = 2048;
  localparam int          FIFO_DEPTH   = 256;
  localparam logic [31:0] IDCODE       = 32'h1D7A_0001;
  localparam logic [15:0] ID_MAGIC     = 16'h4454;
  localparam logic [7:0]  ID_VERSION   = 8'h02;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam int A_ID         = 'h000;
  localparam int A_CTRL       = 'h004;
  localparam int A_STATUS     = 'h008;
  localparam int A_IRQ_CLEAR  = 'h00C;
  localparam int A_POST_COUNT = 'h010;
  localparam int A_POST_LIMIT = 'h014;
  localparam int A_WPTR       = 'h018;
  localparam int A_TRIG_PTR   = 'h01C;
  localparam int A_TSTAMP     = 'h020;
  localparam int A_CORE_CMD   = 'h024;
  localparam int A_SEQ        = 'h100;
  localparam int A_SHADOW     = 'h200;
  localparam int A_BUS_CMP    = 'h1000;
  localparam int A_TRACE      = 'h8000;

  // Sequencer registers of one state
  localparam int S_T0_MASK   = 0;
  localparam int S_T0_CTRL   = 1;
  localparam int S_T1_MASK   = 2;
  localparam int S_T1_CTRL   = 3;
  localparam int S_CNT_MASK  = 4;
  localparam int S_CNT_CTRL  = 5;
  localparam int S_CNT_LOAD  = 6;
  localparam int S_ACTION    = 7;

  // Bus comparator registers (word offset within 0x40)
  localparam int C_CTRL      = 0;
  localparam int C_VALUE_LO  = 2;
  localparam int C_VALUE_HI  = 3;
  localparam int C_MASK_LO   = 4;
  localparam int C_MASK_HI   = 5;
  localparam int C_LOW_LO    = 6;
  localparam int C_LOW_HI    = 7;
  localparam int C_HIGH_LO   = 8;
  localparam int C_HIGH_HI   = 9;

  // CTRL fields
  localparam int CTRL_ENABLE      = 0;
  localparam int CTRL_CORE_TRACE  = 1;
  localparam int CTRL_HALT_EN     = 2;
  localparam int CTRL_CLK_STOP_EN = 3;
  localparam int CTRL_GROUP_AUTO  = 6;

  // Record types
  localparam logic [1:0] REC_BUS    = 2'b01;
  localparam logic [1:0] REC_CORE   = 2'b10;
  localparam logic [1:0] REC_MARKER = 2'b11;

  typedef logic [127:0] record_t;

  typedef enum int {
    ACC_REG,
    ACC_TRACE,
    ACC_ERROR
  } access_t;

  // ==========================================================================
  // Records
  // ==========================================================================

  function automatic record_t bus_record(logic [3:0] group, logic [31:0] hits,
                                         logic [25:0] stamp, logic [63:0] value);
    record_t r;
    r = '0;
    r[127:126] = REC_BUS;
    r[125:122] = group;
    r[121:90]  = hits;
    r[89:64]   = stamp;
    r[63:0]    = value;
    return r;
  endfunction

  function automatic record_t core_record(logic [7:0] hits, logic mem, logic store,
                                          logic [25:0] stamp, logic [31:0] addr,
                                          logic [31:0] pc);
    record_t r;
    r = '0;
    r[127:126] = REC_CORE;
    r[125:118] = hits;
    r[117]     = mem;
    r[116]     = store;
    r[115:90]  = stamp;
    r[63:32]   = addr;
    r[31:0]    = pc;
    return r;
  endfunction

  function automatic record_t marker_record(logic [25:0] stamp, logic [15:0] dropped);
    record_t r;
    r = '0;
    r[127:126] = REC_MARKER;
    r[125:122] = 4'b0001;
    r[115:90]  = stamp;
    r[15:0]    = dropped;
    return r;
  endfunction

  function automatic logic [1:0] record_type(record_t r);
    return r[127:126];
  endfunction

  function automatic logic [25:0] bus_stamp(record_t r);
    return r[89:64];
  endfunction

  function automatic logic [25:0] core_stamp(record_t r);
    return r[115:90];
  endfunction

  function automatic string record_text(record_t r);
    case (r[127:126])
      REC_BUS:
        return $sformatf("bus group %0d match %08h stamp %0d value %016h",
                         r[125:122], r[121:90], r[89:64], r[63:0]);
      REC_CORE:
        return $sformatf("core match %02h mem %0b store %0b stamp %0d addr %08h pc %08h",
                         r[125:118], r[117], r[116], r[115:90], r[63:32], r[31:0]);
      REC_MARKER:
        return $sformatf("marker kind %0h stamp %0d dropped %0d",
                         r[125:122], r[115:90], r[15:0]);
      default:
        return $sformatf("invalid %032h", r);
    endcase
  endfunction

  // ==========================================================================
  // Address decode
  // ==========================================================================

  // Mask of the implemented bits of a mapped register, 0 for unmapped
  // offsets. Read-only and write-only registers return their read mask.
  function automatic logic [31:0] field_mask(int addr, int n_bus_cmp);
    int word;
    int index;
    if (addr >= A_TRACE)
      return 32'hFFFF_FFFF;
    if (addr < 'h100) begin
      case (addr)
        A_ID:         return 32'hFFFF_FFFF;
        A_CTRL:       return 32'h0007_0F7F;
        A_STATUS:     return 32'h0000_07FF;
        A_IRQ_CLEAR:  return 32'h0000_0000;
        A_POST_COUNT: return 32'h0000_07FF;
        A_POST_LIMIT: return 32'h00FF_FFFF;
        A_WPTR:       return 32'h0000_07FF;
        A_TRIG_PTR:   return 32'h0000_07FF;
        A_TSTAMP:     return 32'h03FF_FFFF;
        A_CORE_CMD:   return 32'h0000_0001;
        default:      return 32'h0;
      endcase
    end
    if (addr < 'h200) begin
      word = (addr - A_SEQ) / 4 % 8;
      case (word)
        S_T0_CTRL, S_T1_CTRL: return 32'h0000_007F;
        S_CNT_CTRL:           return 32'h0000_0007;
        S_CNT_LOAD:           return 32'h0000_FFFF;
        S_ACTION:             return 32'h0000_0001;
        default:              return 32'hFFFF_FFFF;
      endcase
    end
    if (addr < 'h280) begin
      word = (addr - A_SHADOW) / 4 % 4;
      case (word)
        0:       return 32'h0000_01FF;
        1, 2:    return 32'hFFFF_FFFF;
        default: return 32'h0;
      endcase
    end
    if (addr >= A_BUS_CMP && addr < 'h1800) begin
      index = (addr - A_BUS_CMP) / 'h40;
      word  = (addr - A_BUS_CMP) / 4 % 16;
      if (index >= n_bus_cmp)
        return 32'h0;
      case (word)
        C_CTRL:  return 32'h0000_0F0F;
        1:       return 32'h0;
        default: return (word <= C_HIGH_HI) ? 32'hFFFF_FFFF : 32'h0;
      endcase
    end
    return 32'h0;
  endfunction

  function automatic bit is_mapped(int addr, int n_bus_cmp);
    if (addr >= A_TRACE)
      return 1'b1;
    if (addr == A_IRQ_CLEAR)
      return 1'b1;
    return field_mask(addr, n_bus_cmp) != 0;
  endfunction

  function automatic bit is_read_only(int addr);
    return addr >= A_TRACE || addr == A_ID || addr == A_STATUS || addr == A_WPTR ||
           addr == A_TRIG_PTR || addr == A_TSTAMP;
  endfunction

  // Shadow registers and CORE_CMD wait for CORE_BUSY to clear
  function automatic bit waits_for_core(int addr);
    return addr == A_CORE_CMD || (addr >= A_SHADOW && addr < 'h280);
  endfunction

  function automatic access_t decode(int addr, bit write, logic [2:0] size, int n_bus_cmp);
    if (size != 3'b010 || addr[1:0] != 2'b00)
      return ACC_ERROR;
    if (!is_mapped(addr, n_bus_cmp))
      return ACC_ERROR;
    if (write && is_read_only(addr))
      return ACC_ERROR;
    if (addr >= A_TRACE)
      return ACC_TRACE;
    return ACC_REG;
  endfunction

  // ==========================================================================
  // Comparators
  // ==========================================================================

  typedef struct packed {
    logic [31:0] ctrl;
    logic [63:0] value;
    logic [63:0] mask;
    logic [63:0] low;
    logic [63:0] high;
  } bus_cmp_t;

  typedef struct packed {
    logic [31:0] cctrl;
    logic [31:0] cvalue;
    logic [31:0] cmask;
  } core_cmp_t;

  typedef struct packed {
    logic        mem;
    logic        store;
    logic [31:0] pc;
    logic [31:0] addr;
  } beat_t;

  function automatic logic [63:0] group_value(logic [1023:0] data, int group);
    return data[64*group +: 64];
  endfunction

  function automatic bit bus_cmp_match(bus_cmp_t c, logic [1023:0] data, logic [15:0] valid);
    logic [63:0] x;
    bit          in_range;
    int          group;
    group = int'(c.ctrl[11:8]);
    if (!c.ctrl[0] || !valid[group])
      return 1'b0;
    x = group_value(data, group);
    if (c.ctrl[1] && ((x ^ c.value) & c.mask) != 64'd0)
      return 1'b0;
    if (c.ctrl[2]) begin
      in_range = (x >= c.low) && (x <= c.high);
      if (in_range == c.ctrl[3])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit core_cmp_match(core_cmp_t c, beat_t b);
    logic [31:0] x;
    bit          in_range;
    if (!c.cctrl[0])
      return 1'b0;
    case (c.cctrl[5:4])
      2'd1: if (!(b.mem && !b.store)) return 1'b0;
      2'd2: if (!(b.mem && b.store)) return 1'b0;
      2'd3: if (!b.mem) return 1'b0;
      default: ;
    endcase
    if (c.cctrl[1] && !b.mem)
      return 1'b0;
    x = c.cctrl[1] ? b.addr : b.pc;
    if (c.cctrl[2]) begin
      in_range = (x >= c.cvalue) && (x <= c.cmask);
      return in_range != c.cctrl[3];
    end
    return ((x ^ c.cvalue) & c.cmask) == 32'd0;
  endfunction

  // ==========================================================================
  // Core side
  // ==========================================================================

  typedef struct {
    logic [7:0] hits;
    bit         halt;
    bit         event_;
    bit         trace;
  } core_result_t;

  class dtu_core_model;

    core_cmp_t cfg [CORE_CMPS];

    function new();
      disable_all();
    endfunction

    function void disable_all();
      foreach (cfg[j])
        cfg[j] = '0;
    endfunction

    function core_result_t compare(beat_t b);
      core_result_t r;
      r.hits    = '0;
      r.halt    = 1'b0;
      r.event_  = 1'b0;
      r.trace   = 1'b0;
      for (int j = 0; j < CORE_CMPS; j++) begin
        if (core_cmp_match(cfg[j], b)) begin
          r.hits[j] = 1'b1;
          r.halt   |= cfg[j].cctrl[6];
          r.event_ |= cfg[j].cctrl[7];
          r.trace  |= cfg[j].cctrl[8];
        end
      end
      return r;
    endfunction

  endclass

  // ==========================================================================
  // Bus side
  // ==========================================================================

  // Outcome of one watch-bus sample in the packer and sequencer
  typedef struct {
    bit          enabled;
    bit          bus_write;
    bit          free_slot;
    bit          core_allowed;
    record_t     record;
    logic [31:0] hits;
    int          state;
    int          next_state;
    int          counter;
  } step_t;

  class dtu_model;

    int          n_bus_cmp;
    logic [31:0] regs [int];

    // Run state
    int          state;
    int          counter;
    bit          running;
    bit          triggered;
    bit          stopped;
    bit          wrapped;
    bit          irq;
    bit          clk_stop;
    bit          halt_request;
    bit          core_dropped;
    bit          core_dropped_may;
    int          wptr;
    int          trig_ptr;
    int          post_written;
    int          post_cycles;
    logic [25:0] stamp;
    logic [25:0] first_stamp;
    int          records_written;
    int          lead_in;

    // Trace buffer as written
    record_t     trace [TRACE_DEPTH];
    bit          known [TRACE_DEPTH];

    function new(int n);
      n_bus_cmp   = n;
      first_stamp = '0;
      foreach (known[i])
        known[i] = 1'b0;
      bus_reset();
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void bus_reset();
      regs.delete();
      state           = 0;
      counter         = 0;
      running         = 1'b0;
      triggered       = 1'b0;
      stopped         = 1'b0;
      wrapped         = 1'b0;
      irq             = 1'b0;
      clk_stop        = 1'b0;
      halt_request    = 1'b0;
      wptr            = 0;
      trig_ptr        = 0;
      post_written    = 0;
      post_cycles     = 0;
      stamp           = '0;
      records_written = 0;
      lead_in         = 0;
      clear_dropped();
    endfunction

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    function logic [31:0] reg_value(int addr);
      if (regs.exists(addr))
        return regs[addr];
      return 32'h0;
    endfunction

    function logic [31:0] ctrl();
      return reg_value(A_CTRL);
    endfunction

    function logic [31:0] seq_reg(int s, int word);
      return reg_value(A_SEQ + 'h20 * s + 4 * word);
    endfunction

    function core_cmp_t shadow(int j);
      core_cmp_t c;
      c.cctrl  = reg_value(A_SHADOW + 'h10 * j);
      c.cvalue = reg_value(A_SHADOW + 'h10 * j + 4);
      c.cmask  = reg_value(A_SHADOW + 'h10 * j + 8);
      return c;
    endfunction

    function bus_cmp_t bus_cmp(int i);
      bus_cmp_t c;
      int       base;
      base    = A_BUS_CMP + 'h40 * i;
      c.ctrl  = reg_value(base);
      c.value = {reg_value(base + 4 * C_VALUE_HI), reg_value(base + 4 * C_VALUE_LO)};
      c.mask  = {reg_value(base + 4 * C_MASK_HI),  reg_value(base + 4 * C_MASK_LO)};
      c.low   = {reg_value(base + 4 * C_LOW_HI),   reg_value(base + 4 * C_LOW_LO)};
      c.high  = {reg_value(base + 4 * C_HIGH_HI),  reg_value(base + 4 * C_HIGH_LO)};
      return c;
    endfunction

    function logic [31:0] status(bit core_busy, bit halt_pending);
      logic [31:0] s;
      s      = '0;
      s[2:0] = state[2:0];
      s[3]   = triggered;
      s[4]   = stopped;
      s[5]   = wrapped;
      s[6]   = core_busy;
      s[7]   = halt_pending;
      s[8]   = clk_stop;
      s[9]   = irq;
      s[10]  = core_dropped;
      return s;
    endfunction

    // Value of a register without side effects; CORE_CMD and STATUS bits
    // that follow the handshakes are given by the caller.
    function logic [31:0] reg_read(int addr, bit core_busy, bit halt_pending);
      case (addr)
        A_ID:        return {ID_MAGIC, ID_VERSION, 8'(n_bus_cmp)};
        A_STATUS:    return status(core_busy, halt_pending);
        A_IRQ_CLEAR: return 32'h0;
        A_WPTR:      return 32'(wptr);
        A_TRIG_PTR:  return 32'(trig_ptr);
        A_TSTAMP:    return 32'(stamp);
        A_CORE_CMD:  return {31'h0, core_busy};
        default:     return reg_value(addr) & field_mask(addr, n_bus_cmp);
      endcase
    endfunction

    // Register write as the bus side takes it. CORE_CMD is handled by the
    // caller, since its effect is on the core side.
    function void reg_write(int addr, logic [31:0] data);
      logic [31:0] old_ctrl;
      if (addr == A_IRQ_CLEAR) begin
        if (data[0])
          irq = 1'b0;
        return;
      end
      if (addr == A_CORE_CMD || is_read_only(addr) || !is_mapped(addr, n_bus_cmp))
        return;
      old_ctrl   = ctrl();
      regs[addr] = data & field_mask(addr, n_bus_cmp);
      if (addr == A_CTRL) begin
        if (data[CTRL_ENABLE] && !old_ctrl[CTRL_ENABLE])
          start_run();
        if (!data[CTRL_ENABLE] && old_ctrl[CTRL_ENABLE]) begin
          running  = 1'b0;
          clk_stop = 1'b0;
        end
      end
    endfunction

    function void start_run();
      running         = 1'b1;
      state           = 0;
      counter         = int'(seq_reg(0, S_CNT_LOAD) & 32'hFFFF);
      triggered       = 1'b0;
      stopped         = 1'b0;
      wrapped         = 1'b0;
      wptr            = 0;
      trig_ptr        = 0;
      irq             = 1'b0;
      clk_stop        = 1'b0;
      post_written    = 0;
      post_cycles     = 0;
      stamp           = first_stamp;
      records_written = 0;
      clear_dropped();
    endfunction

    // ------------------------------------------------------------------------
    // Dropped core records
    // ------------------------------------------------------------------------

    // CORE_DROPPED follows the drops that the core side counts from the run
    // start on, or from rst_bus_n until the first run. Which clk_core cycle
    // drops a record depends on the phase of the clocks near a full FIFO, so
    // the caller hands over each drop as certain or only possible. STATUS
    // shows the certain ones; where only possible drops have come, the flag
    // is not known.
    function void clear_dropped();
      core_dropped     = 1'b0;
      core_dropped_may = 1'b0;
    endfunction

    function void core_drop(bit certain);
      core_dropped_may = 1'b1;
      if (certain)
        core_dropped = 1'b1;
    endfunction

    function bit core_dropped_known();
      return core_dropped || !core_dropped_may;
    endfunction

    // The packer may start a few cycles ahead of the first sample of a run.
    // Those cycles carry no bus record, but a core record can fill them.
    function void start_lead_in(int cycles);
      lead_in = cycles;
    endfunction

    // ------------------------------------------------------------------------
    // Comparators and sequencer
    // ------------------------------------------------------------------------

    function logic [31:0] match_vector(logic [1023:0] data, logic [15:0] valid);
      logic [31:0] m;
      m = '0;
      for (int i = 0; i < n_bus_cmp; i++)
        m[i] = bus_cmp_match(bus_cmp(i), data, valid);
      return m;
    endfunction

    function bit transition_fires(logic [31:0] mask, logic [31:0] tctrl,
                                  logic [31:0] hits, int core_events, bit expired);
      bit any_selected;
      bit any_true;
      bit all_true;
      if (!tctrl[0])
        return 1'b0;
      any_selected = (mask != 0) || tctrl[1] || tctrl[2];
      if (!any_selected)
        return 1'b0;
      any_true = ((hits & mask) != 0) || (tctrl[1] && core_events > 0) ||
                 (tctrl[2] && expired);
      all_true = ((hits & mask) == mask) && (!tctrl[1] || core_events > 0) &&
                 (!tctrl[2] || expired);
      return tctrl[3] ? all_true : any_true;
    endfunction

    function int next_state_of(logic [31:0] hits, int core_events);
      bit          expired;
      int          final_state;
      logic [31:0] c;
      logic [31:0] t0;
      logic [31:0] t1;
      c           = ctrl();
      final_state = int'(c[18:16]);
      if (state == final_state)
        return -1;
      expired = (counter == 0);
      t0      = seq_reg(state, S_T0_CTRL);
      t1      = seq_reg(state, S_T1_CTRL);
      if (transition_fires(seq_reg(state, S_T0_MASK), t0, hits, core_events, expired))
        return int'(t0[6:4]);
      if (transition_fires(seq_reg(state, S_T1_MASK), t1, hits, core_events, expired))
        return int'(t1[6:4]);
      return -1;
    endfunction

    function int traced_group(logic [31:0] hits);
      logic [31:0] c;
      bus_cmp_t    cmp;
      c = ctrl();
      if (c[CTRL_GROUP_AUTO]) begin
        for (int i = 0; i < n_bus_cmp; i++) begin
          if (hits[i]) begin
            cmp = bus_cmp(i);
            return int'(cmp.ctrl[11:8]);
          end
        end
      end
      return int'(c[11:8]);
    endfunction

    // ------------------------------------------------------------------------
    // One watch-bus sample
    // ------------------------------------------------------------------------

    // Evaluates a sample without changing the model. core_events is the
    // number of core events that meet this sample at the sequencer.
    function step_t evaluate(logic [1023:0] data, logic [15:0] valid, int core_events);
      step_t       st;
      logic [31:0] c;
      bit          trace_on;
      bit          qualified;
      logic [31:0] action;
      int          group;
      c               = ctrl();
      st.enabled      = running;
      st.hits         = match_vector(data, valid);
      st.state        = state;
      st.next_state   = state;
      st.counter      = counter;
      st.bus_write    = 1'b0;
      st.free_slot    = 1'b1;
      st.core_allowed = 1'b0;
      st.record       = '0;
      if (!running)
        return st;
      action   = seq_reg(state, S_ACTION);
      trace_on = !stopped && action[0];
      if (lead_in > 0) begin
        st.core_allowed = trace_on && c[CTRL_CORE_TRACE];
        return st;
      end
      group    = traced_group(st.hits);
      case (c[5:4])
        2'd0:    qualified = 1'b1;
        2'd1:    qualified = st.hits != 0;
        2'd2:    qualified = valid[group];
        default: qualified = 1'b0;
      endcase
      if (trace_on && qualified) begin
        st.bus_write = 1'b1;
        st.free_slot = 1'b0;
        st.record    = bus_record(4'(group), st.hits, stamp, group_value(data, group));
      end
      st.core_allowed = st.free_slot && trace_on && c[CTRL_CORE_TRACE];
      return st;
    endfunction

    // Applies an evaluated sample. core_record_written tells whether a core
    // record or marker took the free slot of this sample.
    function void commit(step_t st, logic [1023:0] data, logic [15:0] valid,
                         int core_events, bit core_record_written, record_t core_rec);
      int          next;
      int          decrement;
      logic [31:0] cnt_ctrl;
      logic [31:0] next_ctrl;
      logic [31:0] c;
      if (!running)
        return;
      c = ctrl();
      if (lead_in > 0) begin
        if (core_record_written && st.core_allowed)
          write_record(core_rec);
        lead_in--;

        // With FINAL_STATE 0 the trigger fires as the first sample is
        // evaluated, ahead of its record
        if (lead_in == 0 && state == int'(c[18:16]) && !triggered)
          fire_trigger();
        return;
      end

      // Post-trigger cycle count
      if (triggered && !stopped)
        post_cycles++;

      // Record write
      if (st.bus_write)
        write_record(st.record);
      else if (core_record_written && st.core_allowed)
        write_record(core_rec);

      // Post-trigger limits
      if (triggered && !stopped) begin
        if (st.bus_write || (core_record_written && st.core_allowed))
          post_written++;
        if (post_written >= int'(reg_value(A_POST_COUNT) & 32'h7FF))
          stop_trace();
        else if ((reg_value(A_POST_LIMIT) & 32'hFF_FFFF) != 0 &&
                 post_cycles >= int'(reg_value(A_POST_LIMIT) & 32'hFF_FFFF))
          stop_trace();
      end

      // Sequencer
      next     = next_state_of(st.hits, core_events);
      cnt_ctrl = seq_reg(state, S_CNT_CTRL);
      if (next >= 0)
        next_ctrl = seq_reg(next, S_CNT_CTRL);
      if (next >= 0 && next_ctrl[2]) begin
        counter = int'(seq_reg(next, S_CNT_LOAD) & 32'hFFFF);
      end else begin
        decrement = 0;
        if (cnt_ctrl[1] || (st.hits & seq_reg(state, S_CNT_MASK)) != 0)
          decrement = 1;
        if (cnt_ctrl[0])
          decrement += core_events;
        counter = (counter > decrement) ? counter - decrement : 0;
      end
      if (next >= 0)
        state = next;

      // FINAL_STATE written with the state that the sequencer holds also
      // fires the trigger, from the first sample that sees the write
      if (state == int'(c[18:16]) && !triggered)
        fire_trigger();

      stamp = stamp + 26'd1;
    endfunction

    // A record that the packer wrote ahead of the trigger after all
    function void trace_written(record_t r);
      write_record(r);
      trig_ptr = wptr;
    endfunction

    function int post_count();
      return int'(reg_value(A_POST_COUNT) & 32'h7FF);
    endfunction

    function void write_record(record_t r);
      trace[wptr] = r;
      known[wptr] = 1'b1;
      records_written++;
      if (wptr == TRACE_DEPTH - 1) begin
        wptr    = 0;
        wrapped = 1'b1;
      end else begin
        wptr++;
      end
    endfunction

    function void fire_trigger();
      logic [31:0] c;
      c            = ctrl();
      triggered    = 1'b1;
      irq          = 1'b1;
      trig_ptr     = wptr;
      post_written = 0;
      post_cycles  = 0;
      if (c[CTRL_HALT_EN])
        halt_request = 1'b1;
      if ((reg_value(A_POST_COUNT) & 32'h7FF) == 0)
        stop_trace();
    endfunction

    function void stop_trace();
      logic [31:0] c;
      c       = ctrl();
      stopped = 1'b1;
      if (c[CTRL_CLK_STOP_EN])
        clk_stop = 1'b1;
    endfunction

  endclass

endpackage
