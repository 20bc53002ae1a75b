# ==============================================================================
# resets.sdc    Asynchronous reset inputs
# ==============================================================================

set reset_ports [get_ports {rst_bus_n rst_core_n tap_trst_n}]

# The resets are asserted asynchronously and released through two-flop reset
# synchronizers (straight through in scan_mode). Each is bounded, not timed to
# a clock, and has no hold check.
set_max_delay 6.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
