// ============================================================================
// dtu.sv    Debug trigger and trace unit, top level
// ============================================================================

module dtu #(
  parameter int N_BUS_CMP = 32
) (
  input  logic          clk_bus,
  input  logic          rst_bus_n,
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          tck,
  input  logic          tap_trst_n,
  input  logic          scan_clk,

  input  logic [1023:0] wb_data,
  input  logic [15:0]   wb_valid,

  input  logic          core_ret_valid,
  input  logic [31:0]   core_ret_pc,
  input  logic          core_ret_mem,
  input  logic          core_ret_store,
  input  logic [31:0]   core_ret_addr,
  output logic          core_halt_req,

  input  logic          ahb_hsel,
  input  logic [15:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [2:0]    ahb_hburst,
  input  logic [3:0]    ahb_hprot,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  output logic          evt_irq,
  output logic          evt_clk_stop_req,

  input  logic          tap_tms,
  input  logic          tap_tdi,
  output logic          tap_tdo,

  output logic [3:0]    dump_shift,
  input  logic [3:0]    dump_in,
  output logic          dump_out,

  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  localparam int N = N_BUS_CMP;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk_bus_root;
  logic clk_core_root;
  logic tck_root;
  logic occ_chain;
  logic tck_select;

  // The controllers' control bits start scan chain 15. The flow continues
  // the chain from u_occ_core.ctl_so and stitches every other chain.
  dtu_occ u_occ_bus (
    .clk_func  (clk_bus),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .ctl_si    (scan_in[15]),
    .ctl_so    (occ_chain),
    .clk_root  (clk_bus_root)
  );

  dtu_occ u_occ_core (
    .clk_func  (clk_core),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .ctl_si    (occ_chain),
    .ctl_so    (),
    .clk_root  (clk_core_root)
  );

  assign tck_select = scan_mode & scan_en;

  dtu_clk_mux u_tck_mux (
    .clk0    (tck),
    .clk1    (scan_clk),
    .sel     (tck_select),
    .clk_out (tck_root)
  );

  assign scan_out = 16'd0;

  // ==========================================================================
  // Bus-side resets
  // ==========================================================================

  logic rst_bus_sync_n;
  logic rst_trace_n;

  dtu_rst_sync u_rst_bus (
    .clk       (clk_bus_root),
    .rst_in_n  (rst_bus_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_bus_sync_n)
  );

  // Synchronously asserted, for the SRAM pin registers and the stage ahead
  dtu_rst_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_rst_trace (
    .clk       (clk_bus_root),
    .rst_in_n  (rst_bus_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_trace_n)
  );

  // ==========================================================================
  // Register access
  // ==========================================================================

  logic [15:2]  reg_addr;
  logic         reg_write;
  logic [31:0]  reg_rd_data;
  logic [2:0]   drop_gray;
  logic         reg_busy;
  logic         cfg_wr_en;
  logic [15:2]  cfg_addr;
  logic [31:0]  cfg_wr_data;
  logic [15:2]  cfg_rd_addr;
  logic [31:0]  cmp_rd_any;
  logic [31:0]  seq_rd_data;
  logic [31:0]  link_rd_data;
  logic         trace_rd_req;
  logic [12:0]  trace_rd_addr;
  logic         trace_rd_ready;
  logic [31:0]  trace_rd_data;

  logic         run_enable;
  logic         run_start;
  logic         run_stop;
  logic         core_trace;
  logic         halt_en;
  logic         clk_stop_en;
  logic [1:0]   qual;
  logic         group_auto;
  logic [3:0]   ctrl_group;
  logic [2:0]   final_state;
  logic [10:0]  post_count;
  logic [23:0]  post_limit;
  logic         irq_clear;

  logic         core_busy;
  logic         halt_pending;
  logic [2:0]   seq_state;
  logic         triggered;
  logic         stopped;
  logic         wrapped;
  logic [10:0]  wptr;
  logic [10:0]  trig_ptr;
  logic [25:0]  tstamp;
  logic [25:0]  sample_stamp;

  dtu_ahb_slave #(
    .N_BUS_CMP (N)
  ) u_ahb (
    .clk            (clk_bus_root),
    .rst_n          (rst_bus_sync_n),
    .rst_trace_n    (rst_trace_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .reg_addr       (reg_addr),
    .reg_write      (reg_write),
    .reg_rd_data    (reg_rd_data),
    .core_busy      (reg_busy),
    .trace_rd_req   (trace_rd_req),
    .trace_rd_addr  (trace_rd_addr),
    .trace_rd_ready (trace_rd_ready),
    .trace_rd_data  (trace_rd_data)
  );

  dtu_regs #(
    .N_BUS_CMP (N)
  ) u_regs (
    .clk          (clk_bus_root),
    .rst_n        (rst_bus_sync_n),
    .scan_en      (scan_en),
    .reg_addr     (reg_addr),
    .reg_write    (reg_write),
    .hwdata       (ahb_hwdata),
    .reg_rd_data  (reg_rd_data),
    .busy         (reg_busy),
    .cfg_wr_en    (cfg_wr_en),
    .cfg_addr     (cfg_addr),
    .cfg_wr_data  (cfg_wr_data),
    .cfg_rd_addr  (cfg_rd_addr),
    .cmp_rd_data  (cmp_rd_any),
    .seq_rd_data  (seq_rd_data),
    .link_rd_data (link_rd_data),
    .core_busy    (core_busy),
    .halt_pending (halt_pending),
    .seq_state    (seq_state),
    .triggered    (triggered),
    .stopped      (stopped),
    .wrapped      (wrapped),
    .clk_stop     (evt_clk_stop_req),
    .irq          (evt_irq),
    .wptr         (wptr),
    .trig_ptr     (trig_ptr),
    .tstamp       (tstamp),
    .drop_gray    (drop_gray),
    .run_enable   (run_enable),
    .run_start    (run_start),
    .run_stop     (run_stop),
    .core_trace   (core_trace),
    .halt_en      (halt_en),
    .clk_stop_en  (clk_stop_en),
    .qual         (qual),
    .group_auto   (group_auto),
    .group        (ctrl_group),
    .final_state  (final_state),
    .post_count   (post_count),
    .post_limit   (post_limit),
    .irq_clear    (irq_clear)
  );

  // ==========================================================================
  // Watch bus and comparators
  // ==========================================================================

  logic [1023:0]        sample_data;
  logic [15:0]          sample_valid;
  logic                 sample_live;
  logic [N-1:0][3:0]    cmp_group;
  logic [N-1:0]         cmp_stage2_match;
  logic [N-1:0][63:0]   cmp_stage2_value;
  logic [N-1:0]         cmp_match;
  logic [N-1:0][31:0]   cmp_rd_data;

  dtu_wb_in u_wb_in (
    .clk          (clk_bus_root),
    .rst_n        (rst_bus_sync_n),
    .scan_en      (scan_en),
    .enable       (run_enable),
    .wb_data      (wb_data),
    .wb_valid     (wb_valid),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .sample_live  (sample_live)
  );

  for (genvar i = 0; i < N; i++) begin : g_cmp
    dtu_bus_cmp #(
      .INDEX (i)
    ) u_cmp (
      .clk          (clk_bus_root),
      .rst_n        (rst_bus_sync_n),
      .scan_en      (scan_en),
      .run_enable   (run_enable),
      .sample_data  (sample_data),
      .sample_valid (sample_valid),
      .sample_live  (sample_live),
      .cfg_wr_en    (cfg_wr_en),
      .cfg_addr     (cfg_addr),
      .cfg_wr_data  (cfg_wr_data),
      .cfg_rd_addr  (cfg_rd_addr),
      .cfg_rd_data  (cmp_rd_data[i]),
      .group        (cmp_group[i]),
      .stage2_match (cmp_stage2_match[i]),
      .stage2_value (cmp_stage2_value[i]),
      .match        (cmp_match[i])
    );
  end

  // Comparator read-back, registered in u_regs
  always_comb begin
    cmp_rd_any = 32'd0;
    for (int i = 0; i < N; i++) begin
      cmp_rd_any = cmp_rd_any | cmp_rd_data[i];
    end
  end

  // ==========================================================================
  // Sequencer, packer and trace buffer
  // ==========================================================================

  logic [N-1:0]  match_vector;
  logic          traced_live;
  logic [3:0]    traced_group;
  logic          traced_valid;
  logic [63:0]   traced_value;
  logic          trace_enable;
  logic          trigger;
  logic          record_write;
  logic          halt_trigger;
  logic [1:0]    core_evt_delta;
  logic          fifo_rd_valid;
  logic [127:0]  fifo_rd_data;
  logic          fifo_rd_take;
  logic          rec_valid;
  logic [10:0]   rec_index;
  logic [127:0]  rec_data;

  dtu_trace_sel #(
    .N_BUS_CMP (N)
  ) u_trace_sel (
    .clk              (clk_bus_root),
    .rst_n            (rst_bus_sync_n),
    .scan_en          (scan_en),
    .run_enable       (run_enable),
    .run_start        (run_start),
    .sample_data      (sample_data),
    .sample_valid     (sample_valid),
    .sample_live      (sample_live),
    .ctrl_group       (ctrl_group),
    .group_auto       (group_auto),
    .cmp_group        (cmp_group),
    .cmp_stage2_match (cmp_stage2_match),
    .cmp_stage2_value (cmp_stage2_value),
    .cmp_match        (cmp_match),
    .match_vector     (match_vector),
    .traced_live      (traced_live),
    .traced_group     (traced_group),
    .traced_valid     (traced_valid),
    .traced_value     (traced_value)
  );

  dtu_seq #(
    .N_BUS_CMP (N)
  ) u_seq (
    .clk            (clk_bus_root),
    .rst_n          (rst_bus_sync_n),
    .scan_en        (scan_en),
    .cfg_wr_en      (cfg_wr_en),
    .cfg_addr       (cfg_addr),
    .cfg_wr_data    (cfg_wr_data),
    .cfg_rd_addr    (cfg_rd_addr),
    .cfg_rd_data    (seq_rd_data),
    .run_enable     (run_enable),
    .run_start      (run_start),
    .run_stop       (run_stop),
    .final_state    (final_state),
    .halt_en        (halt_en),
    .clk_stop_en    (clk_stop_en),
    .post_count     (post_count),
    .post_limit     (post_limit),
    .irq_clear      (irq_clear),
    .match_vector   (match_vector),
    .core_evt_delta (core_evt_delta),
    .record_write   (record_write),
    .trace_enable   (trace_enable),
    .trigger        (trigger),
    .state          (seq_state),
    .triggered      (triggered),
    .stopped        (stopped),
    .irq            (evt_irq),
    .clk_stop       (evt_clk_stop_req),
    .halt_trigger   (halt_trigger)
  );

  dtu_tstamp u_tstamp (
    .clk          (clk_bus_root),
    .rst_n        (rst_bus_sync_n),
    .run_enable   (run_enable),
    .run_start    (run_start),
    .count        (tstamp),
    .sample_stamp (sample_stamp)
  );

  dtu_packer #(
    .N_BUS_CMP (N)
  ) u_packer (
    .clk           (clk_bus_root),
    .rst_n         (rst_trace_n),
    .scan_en       (scan_en),
    .run_start     (run_start),
    .trace_enable  (trace_enable),
    .trigger       (trigger),
    .qual          (qual),
    .core_trace    (core_trace),
    .match_vector  (match_vector),
    .traced_live   (traced_live),
    .traced_group  (traced_group),
    .traced_valid  (traced_valid),
    .traced_value  (traced_value),
    .sample_stamp  (sample_stamp),
    .fifo_rd_valid (fifo_rd_valid),
    .fifo_rd_data  (fifo_rd_data),
    .fifo_rd_take  (fifo_rd_take),
    .record_write  (record_write),
    .rec_valid     (rec_valid),
    .rec_index     (rec_index),
    .rec_data      (rec_data),
    .wptr          (wptr),
    .trig_ptr      (trig_ptr),
    .wrapped       (wrapped)
  );

  dtu_trace_buf u_trace_buf (
    .clk       (clk_bus_root),
    .rst_n     (rst_trace_n),
    .scan_en   (scan_en),
    .rec_valid (rec_valid),
    .rec_index (rec_index),
    .rec_data  (rec_data),
    .rd_req    (trace_rd_req),
    .rd_addr   (trace_rd_addr),
    .rd_ready  (trace_rd_ready),
    .rd_data   (trace_rd_data)
  );

  // ==========================================================================
  // Core side, FIFO and TAP
  // ==========================================================================

  logic          cmd_req;
  logic [1:0]    cmd_code;
  logic [767:0]  cfg_shadow;
  logic          cmd_ack;
  logic          halt_act_req;
  logic          halt_act_ack;
  logic [2:0]    evt_gray;
  logic          fifo_wr_en;
  logic [127:0]  fifo_wr_data;
  logic          fifo_wr_full;

  dtu_core u_core (
    .clk          (clk_core_root),
    .rst_core_n   (rst_core_n),
    .rst_bus_n    (rst_bus_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .ret_valid    (core_ret_valid),
    .ret_pc       (core_ret_pc),
    .ret_mem      (core_ret_mem),
    .ret_store    (core_ret_store),
    .ret_addr     (core_ret_addr),
    .halt_req     (core_halt_req),
    .cmd_req      (cmd_req),
    .cmd_code     (cmd_code),
    .cfg_shadow   (cfg_shadow),
    .cmd_ack      (cmd_ack),
    .halt_act_req (halt_act_req),
    .halt_act_ack (halt_act_ack),
    .evt_gray     (evt_gray),
    .drop_gray    (drop_gray),
    .fifo_wr_en   (fifo_wr_en),
    .fifo_wr_data (fifo_wr_data),
    .fifo_wr_full (fifo_wr_full)
  );

  dtu_core_link u_core_link (
    .clk            (clk_bus_root),
    .rst_bus_n      (rst_bus_n),
    .rst_core_n     (rst_core_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .cfg_wr_en      (cfg_wr_en),
    .cfg_addr       (cfg_addr),
    .cfg_wr_data    (cfg_wr_data),
    .cfg_rd_addr    (cfg_rd_addr),
    .cfg_rd_data    (link_rd_data),
    .core_busy      (core_busy),
    .halt_trigger   (halt_trigger),
    .halt_pending   (halt_pending),
    .core_evt_delta (core_evt_delta),
    .cmd_req        (cmd_req),
    .cmd_code       (cmd_code),
    .cfg_shadow     (cfg_shadow),
    .cmd_ack        (cmd_ack),
    .halt_act_req   (halt_act_req),
    .halt_act_ack   (halt_act_ack),
    .evt_gray       (evt_gray)
  );

  dtu_cdc_fifo u_cdc_fifo (
    .wr_clk     (clk_core_root),
    .rd_clk     (clk_bus_root),
    .rst_core_n (rst_core_n),
    .rst_bus_n  (rst_bus_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .wr_en      (fifo_wr_en),
    .wr_data    (fifo_wr_data),
    .wr_full    (fifo_wr_full),
    .rd_valid   (fifo_rd_valid),
    .rd_data    (fifo_rd_data),
    .rd_take    (fifo_rd_take)
  );

  dtu_tap u_tap (
    .tck        (tck_root),
    .tap_trst_n (tap_trst_n),
    .clk_bus    (clk_bus_root),
    .rst_bus_n  (rst_bus_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .tms        (tap_tms),
    .tdi        (tap_tdi),
    .tdo        (tap_tdo),
    .dump_shift (dump_shift),
    .dump_in    (dump_in),
    .dump_out   (dump_out),
    .seq_state  (seq_state),
    .triggered  (triggered),
    .stopped    (stopped),
    .clk_stop   (evt_clk_stop_req)
  );

endmodule
