# ==============================================================================
# scan_ports.sdc    Ports timed on scan_clk
# ==============================================================================

# 40% of the scan_clk period
set scan_budget  16.0
set scan_outside [at_mean_arrival scan_clk]

# ==============================================================================
# Test ports
# ==============================================================================

set test_inputs  [get_ports {scan_in[*] scan_en scan_mode}]
set test_outputs [get_ports {scan_out[*]}]

set_input_delay {*}$scan_outside -max $scan_budget $test_inputs
set_input_delay {*}$scan_outside -min 0.0          $test_inputs

if {$dtu_mode eq "shift"} {
    set_output_delay {*}$scan_outside -max $scan_budget $test_outputs
    set_output_delay {*}$scan_outside -min 0.0          $test_outputs
} else {
    # With scan_en at 0 each scan output carries the last register of its
    # chain, in that register's own domain. It is bounded instead of being
    # timed against scan_clk, which would be a crossing from every domain.
    # The outputs have no output delay here, so no hold check ends there.
    set_max_delay 6.0 -ignore_clock_latency -to $test_outputs
}

# ==============================================================================
# Functional ports in shift
# ==============================================================================

# The tester drives and samples every functional port from scan_clk while the
# chains shift, so each one takes the scan budget in this mode.
if {$dtu_mode eq "shift"} {
    set shifted_inputs  [get_ports -filter "direction == input" {wb_* core_* ahb_* tap_tms tap_tdi dump_*}]
    set shifted_outputs [get_ports -filter "direction == output" {core_* ahb_* evt_* tap_* dump_*}]

    set_input_delay  {*}$scan_outside -max $scan_budget $shifted_inputs
    set_input_delay  {*}$scan_outside -min 0.0          $shifted_inputs
    set_output_delay {*}$scan_outside -max $scan_budget $shifted_outputs
    set_output_delay {*}$scan_outside -min 0.0          $shifted_outputs
}
