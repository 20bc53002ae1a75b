# ==============================================================================
# shift.sdc    Scan shift mode
# ==============================================================================

set dtu_mode shift

# The files beside this one, also where a copy of the tree is read from
# another folder
set constraint_dir [file dirname [info script]]

source $constraint_dir/clocks.sdc

# ==============================================================================
# Mode select
# ==============================================================================

# In shift every clock mux passes scan_clk, the gate of the controllers'
# control bits is open, and scan_mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The PDK's scan flops put no 'when !SCE' condition on their functional data
# checks, so with scan_en held at 1 the functional paths, crossings among them,
# would be timed on scan_clk between the domains' trees. Those checks are
# disabled in this mode.
set_disable_timing -from CLK -to D [get_lib_cells */sg13g2_sdf*]

# clk_bus and clk_core stay defined in shift although no scan flop sees them.
# They clock the controllers' pulse generators, which are non-scan flops on the
# free-running functional clock, held in reset while scan_en is 1, and their
# paths into the controllers' gates must still be timed.

# ==============================================================================
# Ports
# ==============================================================================

source $constraint_dir/common.sdc
source /opt/signoff/sdc.tcl

source $constraint_dir/scan_ports.sdc

# ==============================================================================
# Crossings and resets
# ==============================================================================

source $constraint_dir/crossings.sdc
source $constraint_dir/resets.sdc
