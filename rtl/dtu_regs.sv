// ============================================================================
// dtu_regs.sv    Control registers, write bus and read tree
// ============================================================================

module dtu_regs #(
  parameter int N_BUS_CMP = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [15:2] reg_addr,
  input  logic        reg_write,
  input  logic [31:0] hwdata,
  output logic [31:0] reg_rd_data,
  output logic        busy,

  output logic        cfg_wr_en,
  output logic [15:2] cfg_addr,
  output logic [31:0] cfg_wr_data,
  output logic [15:2] cfg_rd_addr,
  input  logic [31:0] cmp_rd_data,
  input  logic [31:0] seq_rd_data,
  input  logic [31:0] link_rd_data,

  input  logic        core_busy,
  input  logic        halt_pending,
  input  logic [2:0]  seq_state,
  input  logic        triggered,
  input  logic        stopped,
  input  logic        wrapped,
  input  logic        clk_stop,
  input  logic        irq,
  input  logic [10:0] wptr,
  input  logic [10:0] trig_ptr,
  input  logic [25:0] tstamp,
  input  logic [2:0]  drop_gray,

  output logic        run_enable,
  output logic        run_start,
  output logic        run_stop,
  output logic        core_trace,
  output logic        halt_en,
  output logic        clk_stop_en,
  output logic [1:0]  qual,
  output logic        group_auto,
  output logic [3:0]  group,
  output logic [2:0]  final_state,
  output logic [10:0] post_count,
  output logic [23:0] post_limit,
  output logic        irq_clear
);

  // Word addresses of the control block
  localparam logic [15:2] ADDR_ID         = 14'h0000;
  localparam logic [15:2] ADDR_CTRL       = 14'h0001;
  localparam logic [15:2] ADDR_STATUS     = 14'h0002;
  localparam logic [15:2] ADDR_IRQ_CLEAR  = 14'h0003;
  localparam logic [15:2] ADDR_POST_COUNT = 14'h0004;
  localparam logic [15:2] ADDR_POST_LIMIT = 14'h0005;
  localparam logic [15:2] ADDR_WPTR       = 14'h0006;
  localparam logic [15:2] ADDR_TRIG_PTR   = 14'h0007;
  localparam logic [15:2] ADDR_TSTAMP     = 14'h0008;
  localparam logic [15:2] ADDR_CORE_CMD   = 14'h0009;

  // ==========================================================================
  // Write bus
  // ==========================================================================

  logic bus_clk;

  dtu_icg u_bus_gate (
    .clk  (clk),
    .en   (reg_write),
    .te   (scan_en),
    .gclk (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    cfg_addr    <= reg_addr;
    cfg_wr_data <= hwdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_wr_en <= 1'b0;
    end else begin
      cfg_wr_en <= reg_write;
    end
  end

  assign cfg_rd_addr = reg_addr;

  // ==========================================================================
  // CTRL, POST_COUNT, POST_LIMIT
  // ==========================================================================

  logic        ctrl_write;
  logic [13:0] ctrl_q;

  assign ctrl_write = cfg_wr_en && cfg_addr == ADDR_CTRL;

  dtu_cfg_reg #(
    .WIDTH (14)
  ) u_ctrl (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (ctrl_write),
    .d       ({cfg_wr_data[18:16], cfg_wr_data[11:8], cfg_wr_data[6:0]}),
    .q       (ctrl_q)
  );

  assign {final_state, group, group_auto, qual, clk_stop_en, halt_en, core_trace, run_enable} = ctrl_q;

  dtu_cfg_reg #(
    .WIDTH (11)
  ) u_post_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (cfg_wr_en && cfg_addr == ADDR_POST_COUNT),
    .d       (cfg_wr_data[10:0]),
    .q       (post_count)
  );

  dtu_cfg_reg #(
    .WIDTH (24)
  ) u_post_limit (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (cfg_wr_en && cfg_addr == ADDR_POST_LIMIT),
    .d       (cfg_wr_data[23:0]),
    .q       (post_limit)
  );

  assign run_start = ctrl_write & cfg_wr_data[0] & ~run_enable;
  assign run_stop  = ctrl_write & ~cfg_wr_data[0];
  assign irq_clear = cfg_wr_en && cfg_addr == ADDR_IRQ_CLEAR && cfg_wr_data[0];

  // ==========================================================================
  // Core command in flight
  // ==========================================================================

  // CORE_BUSY must read 1 from the write of a command on, but the core link
  // raises it only after the write bus has carried the command. These flops
  // cover that gap, so a shadow write right behind APPLY also waits.
  logic       command_now;
  logic [2:0] command_sent;
  logic       busy_flag;

  assign command_now = reg_write && reg_addr == ADDR_CORE_CMD && hwdata[1:0] != 2'b00;
  assign busy_flag   = core_busy | (|command_sent);
  assign busy        = busy_flag | command_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_sent <= 3'd0;
    end else begin
      command_sent <= {command_sent[1:0], command_now};
    end
  end

  // ==========================================================================
  // CORE_DROPPED
  // ==========================================================================

  // The core side's Gray count of dropped records crosses through two flops.
  // A run start takes the synchronized count as it stands at that edge and
  // clears the flag, which from the next edge on sets whenever the count
  // differs from the one taken, and holds until the next run start.
  logic [2:0] drop_sync;
  logic [2:0] drop_start;
  logic       core_dropped;

  dtu_sync #(
    .WIDTH       (3),
    .RESET_VALUE (3'd0)
  ) u_drop_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (drop_gray),
    .q     (drop_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_start   <= 3'd0;
      core_dropped <= 1'b0;
    end else if (run_start) begin
      drop_start   <= drop_sync;
      core_dropped <= 1'b0;
    end else if (drop_sync != drop_start) begin
      core_dropped <= 1'b1;
    end
  end

  // ==========================================================================
  // Read tree
  // ==========================================================================

  logic        control_region;
  logic [31:0] cmp_answer;
  logic        forward;
  logic [31:0] forward_mask;
  logic        storage_word;
  logic [31:0] unit_data;
  logic [31:0] local_data;

  assign control_region = reg_addr[15:8] == 8'h00;

  // Plain storage words of the sequencer, core shadows and bus comparators,
  // with their implemented bits
  always_comb begin
    storage_word = 1'b1;
    forward_mask = 32'hFFFF_FFFF;
    if (reg_addr[15:8] == 8'h01) begin
      case (reg_addr[4:2])
        3'd0, 3'd2, 3'd4: forward_mask = 32'((64'd1 << N_BUS_CMP) - 64'd1);
        3'd1, 3'd3:       forward_mask = 32'h0000_007F;
        3'd5:             forward_mask = 32'h0000_0007;
        3'd6:             forward_mask = 32'h0000_FFFF;
        default:          forward_mask = 32'h0000_0001;
      endcase
    end else if (reg_addr[15:7] == 9'h004) begin
      if (reg_addr[3:2] == 2'd0) begin
        forward_mask = 32'h0000_01FF;
      end
    end else if (reg_addr[15:11] == 5'b00010) begin
      if (reg_addr[5:2] == 4'd0) begin
        forward_mask = 32'h0000_0F0F;
      end
    end else begin
      storage_word = 1'b0;
    end
  end

  // A read right behind a write to the same word samples the units in the
  // cycle the write lands, so the written value is passed on here instead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_answer <= 32'd0;
      forward    <= 1'b0;
    end else begin
      cmp_answer <= cmp_rd_data;
      forward    <= cfg_wr_en && cfg_addr == reg_addr && storage_word;
    end
  end

  assign unit_data = forward ? cfg_wr_data & forward_mask : cmp_answer | seq_rd_data | link_rd_data;

  always_comb begin
    case (reg_addr)
      ADDR_ID:         local_data = {16'h4454, 8'h02, 8'(N_BUS_CMP)};
      ADDR_CTRL:       local_data = {13'd0, final_state, 4'd0, group, 1'b0, group_auto, qual,
                                     clk_stop_en, halt_en, core_trace, run_enable};
      ADDR_STATUS:     local_data = {21'd0, core_dropped, irq, clk_stop, halt_pending, busy_flag, wrapped,
                                     stopped, triggered, seq_state};
      ADDR_POST_COUNT: local_data = {21'd0, post_count};
      ADDR_POST_LIMIT: local_data = {8'd0, post_limit};
      ADDR_WPTR:       local_data = {21'd0, wptr};
      ADDR_TRIG_PTR:   local_data = {21'd0, trig_ptr};
      ADDR_TSTAMP:     local_data = {6'd0, tstamp};
      ADDR_CORE_CMD:   local_data = {31'd0, busy_flag};
      default:         local_data = 32'd0;
    endcase
  end

  assign reg_rd_data = control_region ? local_data : unit_data;

endmodule
