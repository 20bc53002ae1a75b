{
  "top": "dtu",
  "files": [
    "rtl/dtu.sv",
    "rtl/dtu_ahb_slave.sv",
    "rtl/dtu_bus_cmp.sv",
    "rtl/dtu_cdc_fifo.sv",
    "rtl/dtu_cfg_reg.sv",
    "rtl/dtu_clk_mux.sv",
    "rtl/dtu_core.sv",
    "rtl/dtu_core_cmp.sv",
    "rtl/dtu_core_in.sv",
    "rtl/dtu_core_link.sv",
    "rtl/dtu_core_rec.sv",
    "rtl/dtu_halt.sv",
    "rtl/dtu_icg.sv",
    "rtl/dtu_occ.sv",
    "rtl/dtu_packer.sv",
    "rtl/dtu_regs.sv",
    "rtl/dtu_rst_mux.sv",
    "rtl/dtu_rst_sync.sv",
    "rtl/dtu_seq.sv",
    "rtl/dtu_sram_2p256x32.sv",
    "rtl/dtu_sram_sp512x64.sv",
    "rtl/dtu_sync.sv",
    "rtl/dtu_tap.sv",
    "rtl/dtu_tap_status.sv",
    "rtl/dtu_trace_buf.sv",
    "rtl/dtu_trace_sel.sv",
    "rtl/dtu_tstamp.sv",
    "rtl/dtu_wb_in.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_bus",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_core",
      "period_ns": 6.0,
      "target_ns": 6.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_bus_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_core_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dtu_tb",
    "files": [
      "model/dtu_model.sv",
      "tb/dtu_tb_pkg.sv",
      "tb/dtu_tb_ahb.sv",
      "tb/dtu_tb_fabric.sv",
      "tb/dtu_tb_retire.sv",
      "tb/dtu_tb_jtag.sv",
      "tb/dtu_tb_chains.sv",
      "tb/dtu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=bus_cmp+stale_sample +seed=2",
      "+test=tap+clock_select+stop_state_clocks+stop_state_trst +seed=3",
      "+test=core_events+core_dropped +seed=4",
      "+test=reset_bus+halt_reset+halt_enable_change +seed=5",
      "+test=reset_core+final_state_change +seed=6",
      "+test=reset_cdc+reset_in_read +seed=7",
      "+test=post_trigger+clock_stop_change +seed=8",
      "+test=status_sync +seed=9",
      "+test=ahb +seed=10",
      "+test=fifo +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dtu_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_trace_gbps",
    "claimed": 17.07
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
