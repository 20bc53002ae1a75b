# ==============================================================================
# crossings.sdc    Crossings between clock domains
# ==============================================================================

# Each crossing is bounded from the launching register to the far end and has
# no hold check. Nothing else between the clocks is excepted, so a crossing
# that is missing here stays timed between unrelated clocks and fails.
# 6.0 ns is the shortest destination period, so the bits of a Gray count
# reach the synchronizer within one sampling edge of each other.
set crossing_delay 6.0

# ==============================================================================
# Synchronizers
# ==============================================================================

# Each synchronizer input is bounded from the registers that launch it, named
# by their clock pins: the Gray count registers and the level registers of
# the handshakes.
set gray_to_bus  [get_pins {u_cdc_fifo.u_wr_sync.meta_q*/D u_core_link.u_evt_sync.meta_q*/D}]
set gray_to_core [get_pins {u_cdc_fifo.u_free_sync.meta_q*/D}]
set gray_counts  [get_pins {u_cdc_fifo.wr_gray*/CLK u_core.evt_gray*/CLK}]
set free_count   [get_pins {u_cdc_fifo.free_gray*/CLK}]

# Gray counts into two-flop synchronizers: the FIFO write pointer and the core
# event count towards clk_bus, the FIFO free pointer towards clk_core
set_max_delay $crossing_delay -ignore_clock_latency -from $gray_counts -to $gray_to_bus
set_false_path -hold                                -from $gray_counts -to $gray_to_bus
set_max_delay $crossing_delay -ignore_clock_latency -from $free_count  -to $gray_to_core
set_false_path -hold                                -from $free_count  -to $gray_to_core

# The core side's dropped-record count, a Gray count into a two-flop
# synchronizer on clk_bus for STATUS.CORE_DROPPED
set drop_count   [get_pins {u_core.u_core_rec.drop_gray*/CLK}]
set drop_to_bus  [get_pins {u_regs.u_drop_sync.meta_q*/D}]
set_max_delay $crossing_delay -ignore_clock_latency -from $drop_count -to $drop_to_bus
set_false_path -hold                                -from $drop_count -to $drop_to_bus

set request_to_core [get_pins {u_core.u_cmd_sync.meta_q*/D u_core.u_halt.u_act_sync.meta_q*/D}]
set ack_to_bus      [get_pins {u_core_link.u_cmd_ack_sync.meta_q*/D u_core_link.u_halt_ack_sync.meta_q*/D}]
set requests        [get_pins {u_core_link.cmd_req*/CLK u_core_link.halt_act_req*/CLK}]
set acknowledges    [get_pins {u_core.cmd_ack*/CLK u_core.u_halt.act_ack*/CLK}]

# Four-phase request and acknowledge levels of the core command and the halt
# action, each into a two-flop synchronizer
set_max_delay $crossing_delay -ignore_clock_latency -from $requests     -to $request_to_core
set_false_path -hold                                -from $requests     -to $request_to_core
set_max_delay $crossing_delay -ignore_clock_latency -from $acknowledges -to $ack_to_bus
set_false_path -hold                                -from $acknowledges -to $ack_to_bus

set status_to_tck [get_pins {u_tap.u_status.u_flag_sync.meta_q*/D u_tap.u_status.u_req_sync.meta_q*/D}]
set status_ack    [get_pins {u_tap.u_status.u_ack_sync.meta_q*/D}]
set status_levels [get_pins {u_seq.clk_stop*/CLK u_seq.stopped*/CLK u_seq.triggered*/CLK u_tap.u_status.req*/CLK}]
set snapshot_ack  [get_pins {u_tap.u_status.ack*/CLK}]

# Trigger, stop and clock-stop levels and the snapshot request into two-flop
# synchronizers on tck, and the acknowledge back into one on clk_bus
set_max_delay $crossing_delay -ignore_clock_latency -from $status_levels -to $status_to_tck
set_false_path -hold                                -from $status_levels -to $status_to_tck
set_max_delay $crossing_delay -ignore_clock_latency -from $snapshot_ack  -to $status_ack
set_false_path -hold                                -from $snapshot_ack  -to $status_ack

set stop_to_tck [get_pins {u_tap.u_status.u_stop_sync.meta_q*/D}]
set stop_states [get_pins {u_tap.u_status.stop_state*/CLK}]

# The state at the stop into a two-flop synchronizer on tck. It changes no
# earlier than one clk_bus period after clk_stop falls, and the bound is
# shorter than that period, so the fall of clk_stop reaches tck first.
set_max_delay $crossing_delay -ignore_clock_latency -from $stop_states -to $stop_to_tck
set_false_path -hold                                -from $stop_states -to $stop_to_tck

# ==============================================================================
# Qualified data
# ==============================================================================

set command_data [get_cells {u_core_link.cmd_code* u_core_link.g_shadow*.ctrl* u_core_link.g_shadow*.value* u_core_link.g_shadow*.mask*}]

# The command code and the configuration shadows are held from before cmd_req
# rises until its acknowledge returns, and the core side takes them only on the
# synchronized request.
set_max_delay $crossing_delay -ignore_clock_latency -from $command_data -to [get_clocks clk_core]
set_false_path -hold                                -from $command_data -to [get_clocks clk_core]

set status_snapshot [get_cells {u_tap.u_status.snapshot*}]

# The sequencer state snapshot is held from its request until the acknowledge
# returns, and the tck side takes it only on the synchronized request.
set_max_delay $crossing_delay -ignore_clock_latency -from $status_snapshot -to [get_clocks tck]
set_false_path -hold                                -from $status_snapshot -to [get_clocks tck]

# ==============================================================================
# Clock controllers
# ==============================================================================

set control_bits     [get_cells {u_occ_bus.ctl_q* u_occ_core.ctl_q*}]
set pulse_generators [get_cells {u_occ_bus.pgen_* u_occ_core.pgen_*}]

# The control bits shift on scan_clk only while the pulse generators are held
# in reset, and they are static whenever a pulse generator reads them. The
# path exists in shift. In func and capture the bits' clock gate is closed.
set_max_delay $crossing_delay -ignore_clock_latency -from $control_bits -to $pulse_generators
set_false_path -hold                                -from $control_bits -to $pulse_generators
