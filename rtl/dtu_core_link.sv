// ============================================================================
// dtu_core_link.sv    Bus-side end of the core crossings
// ============================================================================

module dtu_core_link (
  input  logic         clk,
  input  logic         rst_bus_n,
  input  logic         rst_core_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic         cfg_wr_en,
  input  logic [15:2]  cfg_addr,
  input  logic [31:0]  cfg_wr_data,
  input  logic [15:2]  cfg_rd_addr,
  output logic [31:0]  cfg_rd_data,
  output logic         core_busy,
  input  logic         halt_trigger,
  output logic         halt_pending,
  output logic [1:0]   core_evt_delta,
  output logic         cmd_req,
  output logic [1:0]   cmd_code,
  output logic [767:0] cfg_shadow,
  input  logic         cmd_ack,
  output logic         halt_act_req,
  input  logic         halt_act_ack,
  input  logic [2:0]   evt_gray
);

  localparam logic [15:7] SHADOW_BASE = 9'h004;
  localparam logic [15:2] CORE_CMD    = 14'h0009;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_async_n;
  logic rst_core_far_n;
  logic rst_bus_sync_n;
  logic rst_shadow_n;
  logic link_rst_n;

  dtu_rst_sync #(
    .SYNC_ASSERT (1'b0)
  ) u_rst_bus (
    .clk       (clk),
    .rst_in_n  (rst_bus_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_async_n)
  );

  // Far end of the core-side crossings
  dtu_rst_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_far_n)
  );

  // The shadows clear at the fourth clk_bus edge after rst_bus_n falls, at
  // least 22.5 ns later. The core side stops loading them within 12 ns, so
  // a bus reset never tears a configuration copy in progress.
  dtu_rst_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_rst_bus_sync (
    .clk       (clk),
    .rst_in_n  (rst_bus_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_bus_sync_n)
  );

  dtu_rst_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_rst_shadow (
    .clk       (clk),
    .rst_in_n  (rst_bus_sync_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_shadow_n)
  );

  assign link_rst_n = rst_async_n & rst_core_far_n;

  // ==========================================================================
  // Shadow registers
  // ==========================================================================

  logic        shadow_hit;
  logic        shadow_clear;
  logic [8:0]  shadow_ctrl  [8];
  logic [31:0] shadow_value [8];
  logic [31:0] shadow_mask  [8];

  assign shadow_hit = cfg_wr_en & (cfg_addr[15:7] == SHADOW_BASE);

  // The gates also open during reset. A simulation that starts from random
  // values sees no reset edge when the reset net starts low, so the shadows
  // clear only on a clock edge.
  assign shadow_clear = ~rst_shadow_n;

  for (genvar j = 0; j < 8; j++) begin : g_shadow
    logic        slot_hit;
    logic        ctrl_clk;
    logic        value_clk;
    logic        mask_clk;
    logic [8:0]  ctrl;
    logic [31:0] value;
    logic [31:0] mask;

    assign slot_hit = shadow_hit & (cfg_addr[6:4] == 3'(j));

    // CCTRL
    dtu_icg u_ctrl_gate (
      .clk  (clk),
      .en   ((slot_hit & (cfg_addr[3:2] == 2'd0)) | shadow_clear),
      .te   (scan_en),
      .gclk (ctrl_clk)
    );

    always_ff @(posedge ctrl_clk or negedge rst_shadow_n) begin
      if (!rst_shadow_n) begin
        ctrl <= 9'd0;
      end else begin
        ctrl <= cfg_wr_data[8:0];
      end
    end

    // CVALUE
    dtu_icg u_value_gate (
      .clk  (clk),
      .en   ((slot_hit & (cfg_addr[3:2] == 2'd1)) | shadow_clear),
      .te   (scan_en),
      .gclk (value_clk)
    );

    always_ff @(posedge value_clk or negedge rst_shadow_n) begin
      if (!rst_shadow_n) begin
        value <= 32'd0;
      end else begin
        value <= cfg_wr_data;
      end
    end

    // CMASK
    dtu_icg u_mask_gate (
      .clk  (clk),
      .en   ((slot_hit & (cfg_addr[3:2] == 2'd2)) | shadow_clear),
      .te   (scan_en),
      .gclk (mask_clk)
    );

    always_ff @(posedge mask_clk or negedge rst_shadow_n) begin
      if (!rst_shadow_n) begin
        mask <= 32'd0;
      end else begin
        mask <= cfg_wr_data;
      end
    end

    assign shadow_ctrl[j]         = ctrl;
    assign shadow_value[j]        = value;
    assign shadow_mask[j]         = mask;
    assign cfg_shadow[96*j +: 96] = {mask, value, 23'd0, ctrl};
  end

  // ==========================================================================
  // Core command (APPLY, HALT_CLEAR)
  // ==========================================================================

  logic cmd_ack_sync;
  logic cmd_idle;
  logic cmd_write;

  dtu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_cmd_ack_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (cmd_ack),
    .q     (cmd_ack_sync)
  );

  assign cmd_idle  = ~cmd_req & ~cmd_ack_sync;
  assign cmd_write = cfg_wr_en & (cfg_addr == CORE_CMD) & (|cfg_wr_data[1:0]);

  // Four-phase handshake
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      cmd_req <= 1'b0;
    end else if (cmd_req & cmd_ack_sync) begin
      cmd_req <= 1'b0;
    end else if (cmd_write & cmd_idle) begin
      cmd_req <= 1'b1;
    end
  end

  // The code needs no reset: the core side reads it only while cmd_req is
  // high, and a reset here would change it under that read.
  always_ff @(posedge clk) begin
    if (cmd_write & cmd_idle) begin
      cmd_code <= cfg_wr_data[1:0];
    end
  end

  // Busy also while the core side is held in reset, so that shadow and
  // CORE_CMD writes wait instead of being lost.
  assign core_busy = cmd_req | cmd_ack_sync | ~rst_core_far_n;

  // ==========================================================================
  // Halt action
  // ==========================================================================

  logic halt_ack_sync;
  logic halt_idle;
  logic halt_want;
  logic halt_again;

  dtu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_halt_ack_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (halt_act_ack),
    .q     (halt_ack_sync)
  );

  assign halt_idle = ~halt_act_req & ~halt_ack_sync;
  assign halt_want = halt_trigger | halt_again;

  // A trigger that comes while the previous handshake returns to zero is
  // kept and sent after it.
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      halt_act_req <= 1'b0;
      halt_again   <= 1'b0;
    end else begin
      halt_again <= halt_want & ~halt_idle;
      if (halt_act_req & halt_ack_sync) begin
        halt_act_req <= 1'b0;
      end else if (halt_want & halt_idle) begin
        halt_act_req <= 1'b1;
      end
    end
  end

  assign halt_pending = halt_act_req | halt_again;

  // ==========================================================================
  // Core events
  // ==========================================================================

  logic [2:0] evt_sync;
  logic [2:0] evt_seen;
  logic [1:0] evt_now;
  logic [1:0] evt_before;

  dtu_sync #(
    .WIDTH       (3),
    .RESET_VALUE (3'd0)
  ) u_evt_sync (
    .clk   (clk),
    .rst_n (rst_async_n),
    .d     (evt_gray),
    .q     (evt_sync)
  );

  // Low two bits of the binary counts
  assign evt_now    = {evt_sync[2] ^ evt_sync[1], evt_sync[2] ^ evt_sync[1] ^ evt_sync[0]};
  assign evt_before = {evt_seen[2] ^ evt_seen[1], evt_seen[2] ^ evt_seen[1] ^ evt_seen[0]};

  // At most two events arrive per clk_bus cycle, three when one was sampled
  // late, so the difference modulo 4 is exact.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      evt_seen       <= 3'd0;
      core_evt_delta <= 2'd0;
    end else begin
      evt_seen       <= evt_sync;
      core_evt_delta <= evt_now - evt_before;
    end
  end

  // ==========================================================================
  // Read-back
  // ==========================================================================

  logic [2:0]  read_slot;
  logic [31:0] read_value;

  assign read_slot = cfg_rd_addr[6:4];

  always_comb begin
    read_value = 32'd0;
    if (cfg_rd_addr[15:7] == SHADOW_BASE) begin
      case (cfg_rd_addr[3:2])
        2'd0:    read_value = {23'd0, shadow_ctrl[read_slot]};
        2'd1:    read_value = shadow_value[read_slot];
        2'd2:    read_value = shadow_mask[read_slot];
        default: read_value = 32'd0;
      endcase
    end else if (cfg_rd_addr == CORE_CMD) begin
      read_value = {31'd0, core_busy};
    end
  end

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      cfg_rd_data <= 32'd0;
    end else begin
      cfg_rd_data <= read_value;
    end
  end

endmodule
