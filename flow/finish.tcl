# ============================================================================
# finish.tcl    Final database, netlist and parasitics
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] extract.tcl]

read_libraries
read_db $build_dir/5_route.odb

# The command line's thread count caps the setting.
set_thread_count [expr {min($common(threads), [thread_count])}]

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
global_connect
check_placement -verbose
save_stage final

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Fill cells carry no logic and are left out.
write_verilog -remove_cells $route(fill_cells) $build_dir/final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Nominal extraction. The clock report reads it as it is, and each timing
# view scales it to its own RC corner.
extract_layout
write_spef $build_dir/final.spef
