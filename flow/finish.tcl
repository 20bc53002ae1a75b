# ============================================================================
# finish.tcl    Final database, netlist, abstract and parasitics
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $build_dir/5_route.odb
set_thread_count $common(threads)

set view_dir $build_dir/views
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
global_connect
check_placement -verbose
save_stage final

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Fill cells carry no logic and are left out of both netlists.
# The hand-off copy also has the supply connections.
write_verilog -remove_cells $route(fill_cells) $build_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $route(fill_cells) $view_dir/$common(top).v

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $view_dir/$common(top).lef

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The PDK has one set of extraction rules, so every corner gets the same
# resistance and capacitance. One file is written, and each corner's name
# is a hard link to it.
extract_parasitics -ext_model_file $route(rc_rules)
lassign [dict keys $finish(view_corners)] first
write_spef $view_dir/$common(top)_$first.spef
foreach corner [lrange [dict keys $finish(view_corners)] 1 end] {
    file delete $view_dir/$common(top)_$corner.spef
    file link -hard $view_dir/$common(top)_$corner.spef $view_dir/$common(top)_$first.spef
}
