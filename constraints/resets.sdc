# ==============================================================================
# resets.sdc    Asynchronous reset inputs
# ==============================================================================

set reset_ports [get_ports {rst_bus_n rst_core_n tap_trst_n}]

# The resets are asserted asynchronously and released through two-flop reset
# synchronizers (straight through in scan_mode). Each is bounded, not timed to
# a clock. The ports have no input delay, so no hold check starts there.
set_max_delay 6.0 -ignore_clock_latency -from $reset_ports
