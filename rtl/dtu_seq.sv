// ============================================================================
// dtu_seq.sv    Trigger sequencer and post-trigger control
// ============================================================================

module dtu_seq #(
  parameter int N_BUS_CMP = 24
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 cfg_wr_en,
  input  logic [15:2]          cfg_addr,
  input  logic [31:0]          cfg_wr_data,
  input  logic [15:2]          cfg_rd_addr,
  output logic [31:0]          cfg_rd_data,

  input  logic                 run_enable,
  input  logic                 run_start,
  input  logic                 run_stop,
  input  logic [2:0]           final_state,
  input  logic                 halt_en,
  input  logic                 clk_stop_en,
  input  logic [10:0]          post_count,
  input  logic [23:0]          post_limit,
  input  logic                 irq_clear,

  input  logic [N_BUS_CMP-1:0] match_vector,
  input  logic [1:0]           core_evt_delta,
  input  logic                 record_write,

  output logic                 trace_enable,
  output logic                 trigger,
  output logic [2:0]           state,
  output logic                 triggered,
  output logic                 stopped,
  output logic                 irq,
  output logic                 clk_stop,
  output logic                 halt_trigger
);

  localparam int N = N_BUS_CMP;

  // ==========================================================================
  // Configuration, eight states of eight words
  // ==========================================================================

  logic [7:0][N-1:0]  t0_mask;
  logic [7:0][6:0]    t0_ctrl;
  logic [7:0][N-1:0]  t1_mask;
  logic [7:0][6:0]    t1_ctrl;
  logic [7:0][N-1:0]  cnt_mask;
  logic [7:0][2:0]    cnt_ctrl;
  logic [7:0][15:0]   cnt_load;
  logic [7:0]         action;
  logic               write_region;

  assign write_region = cfg_wr_en && cfg_addr[15:8] == 8'h01;

  for (genvar s = 0; s < 8; s++) begin : g_state
    logic       state_select;
    logic [7:0] word_write;

    assign state_select = write_region && cfg_addr[7:5] == 3'(s);

    always_comb begin
      for (int w = 0; w < 8; w++) begin
        word_write[w] = state_select && cfg_addr[4:2] == 3'(w);
      end
    end

    dtu_cfg_reg #(.WIDTH (N))  u_t0_mask  (.clk (clk), .rst_n (rst_n), .scan_en (scan_en), .write (word_write[0]), .d (cfg_wr_data[N-1:0]),  .q (t0_mask[s]));
    dtu_cfg_reg #(.WIDTH (7))  u_t0_ctrl  (.clk (clk), .rst_n (rst_n), .scan_en (scan_en), .write (word_write[1]), .d (cfg_wr_data[6:0]),    .q (t0_ctrl[s]));
    dtu_cfg_reg #(.WIDTH (N))  u_t1_mask  (.clk (clk), .rst_n (rst_n), .scan_en (scan_en), .write (word_write[2]), .d (cfg_wr_data[N-1:0]),  .q (t1_mask[s]));
    dtu_cfg_reg #(.WIDTH (7))  u_t1_ctrl  (.clk (clk), .rst_n (rst_n), .scan_en (scan_en), .write (word_write[3]), .d (cfg_wr_data[6:0]),    .q (t1_ctrl[s]));
    dtu_cfg_reg #(.WIDTH (N))  u_cnt_mask (.clk (clk), .rst_n (rst_n), .scan_en (scan_en), .write (word_write[4]), .d (cfg_wr_data[N-1:0]),  .q (cnt_mask[s]));
    dtu_cfg_reg #(.WIDTH (3))  u_cnt_ctrl (.clk (clk), .rst_n (rst_n), .scan_en (scan_en), .write (word_write[5]), .d (cfg_wr_data[2:0]),    .q (cnt_ctrl[s]));
    dtu_cfg_reg #(.WIDTH (16)) u_cnt_load (.clk (clk), .rst_n (rst_n), .scan_en (scan_en), .write (word_write[6]), .d (cfg_wr_data[15:0]),   .q (cnt_load[s]));
    dtu_cfg_reg #(.WIDTH (1))  u_action   (.clk (clk), .rst_n (rst_n), .scan_en (scan_en), .write (word_write[7]), .d (cfg_wr_data[0]),      .q (action[s]));
  end

  // Read-back
  logic [2:0]  read_state;
  logic [31:0] read_word;

  assign read_state = cfg_rd_addr[7:5];

  always_comb begin
    read_word = 32'd0;
    case (cfg_rd_addr[4:2])
      3'd0:    read_word[N-1:0] = t0_mask[read_state];
      3'd1:    read_word[6:0]   = t0_ctrl[read_state];
      3'd2:    read_word[N-1:0] = t1_mask[read_state];
      3'd3:    read_word[6:0]   = t1_ctrl[read_state];
      3'd4:    read_word[N-1:0] = cnt_mask[read_state];
      3'd5:    read_word[2:0]   = cnt_ctrl[read_state];
      3'd6:    read_word[15:0]  = cnt_load[read_state];
      default: read_word[0]     = action[read_state];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rd_data <= 32'd0;
    end else begin
      cfg_rd_data <= cfg_rd_addr[15:8] == 8'h01 ? read_word : 32'd0;
    end
  end

  // ==========================================================================
  // Run warm-up
  // ==========================================================================

  // The first sample of a run reaches the sequencer in the fifth cycle of the
  // run. The cycles before carry no sample, so the sequencer, its counter and
  // the trace wait for it.
  logic [2:0] warm;
  logic       live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warm <= 3'd0;
    end else if (run_start) begin
      warm <= 3'd4;
    end else if (warm != 3'd0) begin
      warm <= warm - 3'd1;
    end
  end

  assign live = run_enable & (warm == 3'd0);

  // A transition taken on the last sample of a run lands in the cycle after
  // it, when the run may already be over. The trigger and the post-trigger
  // count still act in that cycle.
  logic live_last;
  logic acting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_last <= 1'b0;
    end else begin
      live_last <= live;
    end
  end

  assign acting = live | live_last;

  // ==========================================================================
  // Transitions
  // ==========================================================================

  logic [15:0] counter;
  logic        core_event;
  logic        expired;
  logic        in_final;
  logic        take0;
  logic        take1;
  logic        entered;
  logic [2:0]  target;

  assign core_event = core_evt_delta != 2'd0;
  assign expired    = counter == 16'd0;
  assign in_final   = state == final_state;

  // The trigger of a sample is decided in the cycle after the sample, when
  // its transition has landed. FINAL_STATE, HALT_EN and CLK_STOP_EN reach
  // that decision one register later, so that they apply from the same
  // sample as every other field of CTRL.
  logic [2:0] trig_final_state;
  logic       trig_halt_en;
  logic       trig_clk_stop_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_final_state <= 3'd0;
      trig_halt_en     <= 1'b0;
      trig_clk_stop_en <= 1'b0;
    end else begin
      trig_final_state <= final_state;
      trig_halt_en     <= halt_en;
      trig_clk_stop_en <= clk_stop_en;
    end
  end

  // T_CTRL: [0] EN, [1] CORE, [2] COUNT, [3] ALL, [6:4] TARGET
  function automatic logic fires(input logic [N-1:0] mask, input logic [3:0] ctrl,
                                 input logic [N-1:0] match_bits, input logic core, input logic expiry);
    logic any_event;
    logic all_events;
    logic selected;
    any_event  = (|(match_bits & mask)) | (ctrl[1] & core) | (ctrl[2] & expiry);
    all_events = (&(match_bits | ~mask)) & (~ctrl[1] | core) & (~ctrl[2] | expiry);
    selected   = (|mask) | ctrl[1] | ctrl[2];
    return ctrl[0] & selected & (ctrl[3] ? all_events : any_event);
  endfunction

  assign take0   = ~in_final & fires(t0_mask[state], t0_ctrl[state][3:0], match_vector, core_event, expired);
  assign take1   = ~in_final & ~take0 & fires(t1_mask[state], t1_ctrl[state][3:0], match_vector, core_event, expired);
  assign entered = take0 | take1;
  assign target  = take0 ? t0_ctrl[state][6:4] : t1_ctrl[state][6:4];

  // ==========================================================================
  // Occurrence counter
  // ==========================================================================

  logic [2:0]  count_events;
  logic [15:0] counter_less;
  logic        reload;

  // CNT_CTRL: [0] CORE, [1] CYCLES, [2] RELOAD
  assign count_events = {2'd0, cnt_ctrl[state][1] | (|(match_vector & cnt_mask[state]))}
                      + (cnt_ctrl[state][0] ? {1'b0, core_evt_delta} : 3'd0);
  assign counter_less = counter > 16'(count_events) ? counter - 16'(count_events) : 16'd0;
  assign reload       = entered & cnt_ctrl[target][2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= 3'd0;
      counter <= 16'd0;
    end else if (run_start) begin
      state   <= 3'd0;
      counter <= cnt_load[0];
    end else if (live) begin
      if (entered) begin
        state <= target;
      end
      counter <= reload ? cnt_load[target] : counter_less;
    end
  end

  // ==========================================================================
  // Trigger and post-trigger phase
  // ==========================================================================

  logic        post_phase;
  logic [10:0] remaining;
  logic [10:0] remaining_now;
  logic [23:0] limit;
  logic [23:0] limit_now;
  logic        limit_on;
  logic        limit_on_now;
  logic        post_open;
  logic        stop_now;
  logic        stop_at_trigger;
  logic        stop_clk_en;
  logic        stop_delay1;
  logic        stop_delay2;

  assign trigger       = acting & (state == trig_final_state) & ~triggered;
  assign post_phase    = triggered | trigger;
  assign remaining_now = trigger ? post_count : remaining;
  assign limit_now     = trigger ? post_limit : limit;
  assign limit_on_now  = trigger ? post_limit != 24'd0 : limit_on;
  assign post_open     = ~post_phase | remaining_now != 11'd0;
  assign trace_enable  = live & ~stopped & action[state] & post_open;

  assign stop_now = acting & ~stopped & post_phase
                  & (remaining_now == 11'd0
                     | (record_write & remaining_now == 11'd1)
                     | (limit_on_now & limit_now == 24'd1));

  // A stop with POST_COUNT 0 belongs to the trigger's sample. Every other
  // stop belongs to the sample evaluated in its own cycle.
  assign stop_at_trigger = trigger & (remaining_now == 11'd0);
  assign stop_clk_en     = stop_at_trigger ? trig_clk_stop_en : clk_stop_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      triggered <= 1'b0;
      stopped   <= 1'b0;
      remaining <= 11'd0;
      limit     <= 24'd0;
      limit_on  <= 1'b0;
    end else if (run_start) begin
      triggered <= 1'b0;
      stopped   <= 1'b0;
    end else begin
      triggered <= triggered | trigger;
      stopped   <= stopped | stop_now;
      if (acting & post_phase & ~stopped) begin
        remaining <= remaining_now - 11'(record_write);
        limit     <= limit_now - 24'(limit_now != 24'd0);
        limit_on  <= limit_on_now;
      end
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  // The clock stop request waits two cycles after the stop, until the last
  // record has passed the packer and the bank registers into the SRAM.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq          <= 1'b0;
      halt_trigger <= 1'b0;
      stop_delay1  <= 1'b0;
      stop_delay2  <= 1'b0;
      clk_stop     <= 1'b0;
    end else if (run_start) begin
      irq          <= 1'b0;
      halt_trigger <= 1'b0;
      stop_delay1  <= 1'b0;
      stop_delay2  <= 1'b0;
      clk_stop     <= 1'b0;
    end else begin
      irq          <= trigger | (irq & ~irq_clear);
      halt_trigger <= trigger & trig_halt_en;
      stop_delay1  <= stop_now & stop_clk_en & run_enable & ~run_stop;
      stop_delay2  <= stop_delay1 & ~run_stop;
      clk_stop     <= (clk_stop | stop_delay2) & ~run_stop;
    end
  end

endmodule
