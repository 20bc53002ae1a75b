# ============================================================================
# settings.tcl    Layout settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Common
# ----------------------------------------------------------------------------
set common(top)              dtu
set common(threads)          6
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
# Standard-cell area with scan flops in um2, frozen with the RTL: the
# netlist of the freeze measured 1,921,343 um2. Left empty, the outline
# would follow the area of the current netlist.
set floorplan(cell_area)         1921343
set floorplan(utilization)       0.55
set floorplan(max_die_area)      7.0e6

# The FIFO and the low trace column stand on the core edge, so wires into the
# gaps beside them run in the core margin.
set floorplan(core_margin)       20.0
set floorplan(halo)              40.0
set floorplan(trace_channel)     120.0
set floorplan(trace_column_gap)  80.0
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
# First stage of every dtu_sync instance
set scan(sync_patterns)      {*meta_q*}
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
set place(density)             0.50
set place(timing_driven)       1
set place(routability)         1

# Routability aims under the full routing capacity, so that the route
# estimate keeps some room at the channel mouths.
set place(routability_target)  0.9
set place(repair_timing)       1
set place(setup_margin)        0.0
set place(layer_adjustment)    {Metal2 0.5 Metal3 0.4 Metal4 0.2 Metal5 0.2}
set place(wns_target)          {clk_bus -0.375 clk_core -0.300}
set place(route_estimate)      1

# Comparator array
set place(array_capture_rows)  12
set place(array_strip_rows)    9
set place(array_west_gap)      20.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Corner, standard-cell library and SRAM library. The first corner is the
# one that the insertion targets and the SRAM lead are set at.
set cts(corners) {
    slow                     {slow_1p08V_125C slow_1p08V_125C}
    fast                     {fast_1p32V_m40C fast_1p32V_m55C}
}
set cts(controllers)         {clk_bus u_occ_bus clk_core u_occ_core}
set cts(tck_port)            tck
set cts(scan_port)           scan_clk
set cts(scan_enable)         scan_en
set cts(buffers)             {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts(cluster_size)        8
set cts(fanout_limit)        8
# Register skew that the tree builder may reach. The SRAM lead of up to
# 0.5 ns comes on top of it within the 0.6 ns skew limit.
set cts(max_skew)            0.10
set cts(insertion)           {clk_bus 3.0 clk_core 2.7}
set cts(insertion_window)    0.15
set cts(skew_limit)          0.6
# The constraints limit clock-path slew to 0.175 ns at every corner, which
# binds at the slow corner. The builder works 0.010 ns inside it, the gap
# between its placement estimate and the extraction. Register clock pins
# must also stay within 0.150 ns at the typical corner.
# SRAM branches are short local nets, where the estimate comes within a few
# picoseconds of the extraction, so their delay cells may go nearer the limit.
set cts(slew_limit)          0.150
set cts(slow_slew)           0.165
set cts(branch_slew)         0.172
set cts(trunk_cells)         {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set cts(early_macros)        {u_trace_buf.g_bank*.u_hi.u_macro u_trace_buf.g_bank*.u_lo.u_macro}
set cts(macro_lead)          {0.40 0.50}
set cts(macro_taps)          3
set cts(macro_buffer)        sg13g2_buf_4
set cts(macro_sizes)         {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts(last_cells)          {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
                              sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts(setup_margin)        0.0
# Hold margin that the SRAM data and address inputs need
set cts(hold_margin)         0.1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Global-route capacity cut on each signal layer. Metal2 is kept the least
# crowded, since the detailed router spends most of its time there. Global
# routing runs without timing weights, which left the least overflow in the
# comparator array.
set route(layer_adjustment)  {Metal2 0.6 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set route(critical_nets)     0
set route(modes)             {func shift capture}
set route(repair_timing)     1
# The router's extraction reads up to 0.39 ns more setup slack than
# sign-off's on the comparator paths, and about 0.05 ns more hold slack, so
# repairs aim beyond zero by more than that.
set route(setup_margin)      0.5
set route(hold_margin)       0.1
set route(port_buffer)       sg13g2_buf_4
set route(antenna_cell)      sg13g2_antennanp
set route(antenna_margin)    10
set route(fill_cells)        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route(bottom_layer)      Metal1
set route(top_layer)         Metal5
set route(end_iteration)     64
# Clock trim on the routed layout: rounds, the insertion error and the
# margin inside the SRAM lead window that start a round, and the margins
# kept under the skew and slew limits (slew before the rounds and after),
# and the buffer that takes the wire of a trunk's delay cell
set route(trim_rounds)       4
set route(trim_insertion)    0.05
set route(trim_lead_margin)  0.015
set route(trim_skew_margin)  0.015
set route(trim_slew_margin)  {0.010 0.003}
set route(trim_slew_buffer)  sg13g2_buf_4
# Setup slack that the last ECO aims for at the slow corner's maximum RC
set route(eco_setup_margin)  0.05
set route(rc_rules)          $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
# Resistance of one cut of each via layer (ohms), as the kit's technology LEF
# and sign-off's extraction give it. The platform's RC script leaves the via
# layers at a thousandth of these values in the database, which would make
# every via free in extraction.
set route(via_res)           {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# ----------------------------------------------------------------------------
# Finishing and views
# ----------------------------------------------------------------------------
# Corner, standard-cell library and SRAM library of each timing view
set finish(view_corners) {
    slow                     {slow_1p08V_125C slow_1p08V_125C}
    typ                      {typ_1p20V_25C   typ_1p20V_25C}
    fast                     {fast_1p32V_m40C fast_1p32V_m55C}
}
set finish(view_mode)        func

# Capacitance scale of each view's parasitics, which the clock trim also
# reads the slow corner with. The kit has one set of extraction rules, so the
# slow and fast corners take its capacitance 12% up and down, the factors
# that sign-off states for its maximum and minimum RC corners on these rules.
set finish(view_rc) {
    slow                     1.12
    typ                      1.00
    fast                     0.88
}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Cells and nets that the ECO adds take the prefix, and the thread count is
# pinned so that a rerun gives the same layout.
set eco(prefix)              eco1
set eco(threads)             8
# A new register joins the nearest clock, reset or scan-enable leaf within
# this reach (um) that has room under the fanout limit. The ungated clock
# leaves near the new registers are full, and those with room lie 170 to
# 260 um away.
set eco(leaf_reach)          300.0
# A release net whose new loads lie further than this (um) from its driver
# drives them through a buffer of its own.
set eco(isolate_reach)       50.0
set eco(isolate_buffer)      sg13g2_buf_2
# New scan links longer than this (um), driver to scan input, keep double
# spacing to their neighbours.
set eco(spaced_length)       1000.0
# Chains may differ by this many cells at most.
set eco(chain_spread)        2
# A cone net that matches a layout net of the other polarity takes this
# inverter on the layout net.
set eco(match_inverter)      sg13g2_inv_1
# Rounds of antenna repair and detailed routing before the stage gives up
set eco(route_rounds)        4

# Held-wire route of the ECO: rounds of detailed routing before it gives
# up, and the reach (um) around a violation among new wires within which
# held nets are let go, on the violation's layer and the layers next to it
set eco(held_rounds)         4
set eco(held_reach)          1.0
