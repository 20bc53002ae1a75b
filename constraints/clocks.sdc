# ==============================================================================
# clocks.sdc    Clocks and their uncertainty
# ==============================================================================

# ==============================================================================
# Clocks
# ==============================================================================

# Each clock is defined on its port in every mode. The mode's case analysis on
# scan_mode and scan_en sets the clock muxes and so decides what each reaches.
create_clock -name clk_bus  -period  7.5 [get_ports clk_bus]
create_clock -name clk_core -period  6.0 [get_ports clk_core]
create_clock -name tck      -period 50.0 [get_ports tck]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==============================================================================
# Clock-path slew
# ==============================================================================

# Binds at the slow corner. At typical it keeps the register clock pins well
# inside 0.150 ns (derivation in the plan, section on clock trees).
set clock_path_slew 0.175
set_max_transition $clock_path_slew -clock_path [all_clocks]

# ==============================================================================
# Uncertainty
# ==============================================================================

# Setup 3% of the period
set_clock_uncertainty -setup 0.225 [get_clocks clk_bus]
set_clock_uncertainty -setup 0.180 [get_clocks clk_core]
set_clock_uncertainty -setup 1.500 [get_clocks tck]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]

set_clock_uncertainty -hold  0.050 [all_clocks]
