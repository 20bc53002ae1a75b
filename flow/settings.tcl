# ============================================================================
# settings.tcl    Layout settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Common
# ----------------------------------------------------------------------------
set common(top)              dtu
set common(threads)          8
set common(pdk)              $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set common(rc_file)          $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set common(corner)           slow_1p08V_125C
set common(sram_masters)     {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set common(site)             CoreSite
set common(signal_layers)    Metal2-Metal5
set common(dont_use)         {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Standard-cell area with scan flops in um2, frozen with the RTL. While it is
# empty the outline follows the area of the current netlist.
set floorplan(cell_area)         {}
set floorplan(utilization)       0.55
set floorplan(max_die_area)      7.0e6
set floorplan(core_margin)       10.0
set floorplan(halo)              40.0
set floorplan(trace_channel)     120.0
set floorplan(fifo_gap)          120.0
set floorplan(north_channel)     240.0
set floorplan(south_band)        1000.0
set floorplan(min_logic_band)    400.0
set floorplan(track_pitch_x)     0.48
set floorplan(track_pitch_y)     0.42
set floorplan(pin_layer_ns)      Metal4
set floorplan(pin_layer_we)      Metal3
set floorplan(west_pin_pitch)    4.8

# Port order on the west and north edges, south to north and west to east.
set floorplan(west_ports) {
    core_ret_pc*  core_ret_valid  core_ret_mem  core_ret_store
    clk_core  rst_core_n  core_halt_req  core_ret_addr*
}
set floorplan(north_ports) {
    scan_clk  scan_mode  scan_en  scan_in*  scan_out*
    tck  tap_trst_n  tap_tms  tap_tdi  tap_tdo  dump_shift*  dump_in*  dump_out
    clk_bus  rst_bus_n  evt_irq  evt_clk_stop_req
    ahb_hsel  ahb_htrans*  ahb_hwrite  ahb_hsize*  ahb_hburst*  ahb_hprot*  ahb_hready
    ahb_haddr*  ahb_hwdata*  ahb_hreadyout  ahb_hresp  ahb_hrdata*
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan(chains)             16
set scan(map) {
    sg13g2_dfrbpq_1          sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2          sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1           sg13g2_sdfrbp_1
    sg13g2_dfrbp_2           sg13g2_sdfrbp_2
}
set scan(exclude)            {*pgen_* *ctl_q*}
set scan(control_bits)       {u_occ_bus.*ctl_q* u_occ_core.*ctl_q*}
set scan(sync_patterns)      {*u_sync*}
set scan(domains) {
    bus                      u_occ_bus.u_mux*
    core                     u_occ_core.u_mux*
    tck                      u_tck_mux*
}
set scan(enable_port)        scan_en
set scan(in_port)            scan_in
set scan(out_port)           scan_out
set scan(lockup_cell)        sg13g2_dllrq_1
set scan(tie_high_cell)      sg13g2_tiehi
set scan(curve_order)        10

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set pdn(rail_width)          0.44
set pdn(tm1_width)           3.0
set pdn(tm1_pitch)           75.6
set pdn(tm1_offset)          18.9
set pdn(tm2_width)           4.0
set pdn(tm2_pitch)           75.6
set pdn(tm2_offset)          18.9
set pdn(m5_width)            2.0
set pdn(m5_pitch)            20.0
set pdn(m5_offset)           5.0
set pdn(tm2_wide_limit)      5.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place(density)           0.50
set place(timing_driven)     1
set place(routability)       1
set place(repair_timing)     1
set place(setup_margin)      0.0
set place(layer_adjustment)  {Metal2 0.5 Metal3 0.4 Metal4 0.2 Metal5 0.2}
set place(wns_target)        {clk_bus -0.375 clk_core -0.300}
set place(route_estimate)    1
