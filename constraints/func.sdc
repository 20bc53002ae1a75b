# ==============================================================================
# func.sdc    Functional mode
# ==============================================================================

set dtu_mode func

# The files beside this one, also where a copy of the tree is read from
# another folder
set constraint_dir [file dirname [info script]]

source $constraint_dir/clocks.sdc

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

source $constraint_dir/common.sdc
source /opt/signoff/sdc.tcl

source $constraint_dir/watch_bus.sdc
source $constraint_dir/retire_port.sdc
source $constraint_dir/ahb_events.sdc
source $constraint_dir/jtag_dump.sdc
source $constraint_dir/scan_ports.sdc

# ==============================================================================
# Crossings and resets
# ==============================================================================

source $constraint_dir/crossings.sdc
source $constraint_dir/resets.sdc
