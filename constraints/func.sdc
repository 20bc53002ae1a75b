# ==============================================================================
# func.sdc    Functional mode
# ==============================================================================

set dtu_mode func

source constraints/clocks.sdc

# ==============================================================================
# Mode select
# ==============================================================================

# In functional mode the clock muxes pass clk_bus, clk_core and tck, the
# controllers' gates are held open and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The PDK's scan flops put no 'when SCE' condition on their scan data checks,
# so with scan_en held at 0 the chains would still be timed, as crossings
# between domains. Those checks are disabled in this mode.
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdf*]

# ==============================================================================
# Ports
# ==============================================================================

source constraints/common.sdc
source /opt/signoff/sdc.tcl

source constraints/watch_bus.sdc
source constraints/retire_port.sdc
source constraints/ahb_events.sdc
source constraints/jtag_dump.sdc
source constraints/scan_ports.sdc

# ==============================================================================
# Crossings and resets
# ==============================================================================

source constraints/crossings.sdc
source constraints/resets.sdc
