// ============================================================================
// dtu_core.sv    Core side on clk_core
// ============================================================================

module dtu_core (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         rst_bus_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic         ret_valid,
  input  logic [31:0]  ret_pc,
  input  logic         ret_mem,
  input  logic         ret_store,
  input  logic [31:0]  ret_addr,
  output logic         halt_req,
  input  logic         cmd_req,
  input  logic [1:0]   cmd_code,
  input  logic [767:0] cfg_shadow,
  output logic         cmd_ack,
  input  logic         halt_act_req,
  output logic         halt_act_ack,
  output logic [2:0]   evt_gray,
  output logic [2:0]   drop_gray,
  output logic         fifo_wr_en,
  output logic [127:0] fifo_wr_data,
  input  logic         fifo_wr_full
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_async_n;
  logic rst_sync_n;
  logic rst_bus_far_n;
  logic link_rst_n;

  // Port capture and core_halt_req clear at once
  dtu_rst_sync #(
    .SYNC_ASSERT (1'b0)
  ) u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_async_n)
  );

  // Pipeline, configuration and record path clear on a clock edge
  dtu_rst_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_rst_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_sync_n)
  );

  // Far end of the bus-side crossings
  dtu_rst_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_rst_bus (
    .clk       (clk),
    .rst_in_n  (rst_bus_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_bus_far_n)
  );

  assign link_rst_n = rst_sync_n & rst_bus_far_n;

  // ==========================================================================
  // Command from the bus side
  // ==========================================================================

  logic cmd_sync;
  logic cmd_start;
  logic config_load;
  logic halt_clear;

  dtu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_cmd_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (cmd_req),
    .q     (cmd_sync)
  );

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      cmd_ack <= 1'b0;
    end else begin
      cmd_ack <= cmd_sync;
    end
  end

  // cmd_code and cfg_shadow stay stable from before cmd_req rises until
  // cmd_ack is seen, so they are read here without synchronizers.
  assign cmd_start   = cmd_sync & ~cmd_ack;
  assign config_load = cmd_start & cmd_code[0];
  assign halt_clear  = cmd_start & cmd_code[1];

  // ==========================================================================
  // C0: retire port
  // ==========================================================================

  logic        beat_valid;
  logic [31:0] beat_pc;
  logic        beat_mem;
  logic        beat_store;
  logic [31:0] beat_addr;
  logic [7:0]  cmp_enabled;
  logic        capture_en;

  // The capture also opens on the load, so the first beat compared with a
  // new configuration is a fresh one.
  assign capture_en = (|cmp_enabled) | config_load;

  dtu_core_in u_core_in (
    .clk        (clk),
    .rst_n      (rst_async_n),
    .scan_en    (scan_en),
    .capture_en (capture_en),
    .ret_valid  (ret_valid),
    .ret_pc     (ret_pc),
    .ret_mem    (ret_mem),
    .ret_store  (ret_store),
    .ret_addr   (ret_addr),
    .beat_valid (beat_valid),
    .beat_pc    (beat_pc),
    .beat_mem   (beat_mem),
    .beat_store (beat_store),
    .beat_addr  (beat_addr)
  );

  // ==========================================================================
  // C1: comparators
  // ==========================================================================

  logic [7:0] match;
  logic [7:0] halt_match;
  logic [7:0] event_match;
  logic [7:0] trace_match;

  // cfg_shadow holds {CMASK, CVALUE, CCTRL} in 96 bits per comparator
  for (genvar j = 0; j < 8; j++) begin : g_cmp
    dtu_core_cmp u_cmp (
      .clk          (clk),
      .rst_n        (rst_sync_n),
      .scan_en      (scan_en),
      .load         (config_load),
      .shadow_ctrl  (cfg_shadow[96*j +: 9]),
      .shadow_value (cfg_shadow[96*j+32 +: 32]),
      .shadow_mask  (cfg_shadow[96*j+64 +: 32]),
      .beat_valid   (beat_valid),
      .beat_pc      (beat_pc),
      .beat_mem     (beat_mem),
      .beat_store   (beat_store),
      .beat_addr    (beat_addr),
      .enabled      (cmp_enabled[j]),
      .match        (match[j]),
      .halt_match   (halt_match[j]),
      .event_match  (event_match[j]),
      .trace_match  (trace_match[j])
    );
  end

  // ==========================================================================
  // C2: halt
  // ==========================================================================

  dtu_halt u_halt (
    .clk        (clk),
    .rst_n      (rst_async_n),
    .link_rst_n (link_rst_n),
    .halt_match (halt_match),
    .clear      (halt_clear),
    .act_req    (halt_act_req),
    .act_ack    (halt_act_ack),
    .halt_req   (halt_req)
  );

  // ==========================================================================
  // C2: core event count
  // ==========================================================================

  logic [2:0] evt_count;
  logic [2:0] evt_next;

  assign evt_count = {evt_gray[2], evt_gray[2] ^ evt_gray[1], evt_gray[2] ^ evt_gray[1] ^ evt_gray[0]};
  assign evt_next  = evt_count + 3'd1;

  // The count is cleared by rst_bus_n only. A core reset stops new events
  // but leaves the count, so the bus side never sees a change from it.
  always_ff @(posedge clk or negedge rst_bus_far_n) begin
    if (!rst_bus_far_n) begin
      evt_gray <= 3'd0;
    end else if (|event_match) begin
      evt_gray <= evt_next ^ (evt_next >> 1);
    end
  end

  // ==========================================================================
  // C2, C3: core records
  // ==========================================================================

  dtu_core_rec u_core_rec (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .cnt_rst_n    (rst_bus_far_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_pc      (beat_pc),
    .beat_mem     (beat_mem),
    .beat_store   (beat_store),
    .beat_addr    (beat_addr),
    .match        (match),
    .trace_match  (trace_match),
    .fifo_wr_full (fifo_wr_full),
    .fifo_wr_en   (fifo_wr_en),
    .fifo_wr_data (fifo_wr_data),
    .drop_gray    (drop_gray)
  );

endmodule
