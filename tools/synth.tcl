# ============================================================================
# synth.tcl    Synthesis of dtu at the slow corner
# ============================================================================

set top     $::env(TOP)
set out     $::env(SYNTH_DIR)
set sdc     $::env(SDC_FILE)
set pdk     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner  slow_1p08V_125C
set srams   {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The standard cells come first, since the first library sets the units.
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach sram $srams {
    read_liberty $pdk/sg13g2_sram/lib/${sram}_$corner.lib
}
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $pdk/sg13g2_sram/lef/$sram.lef
}

set_thread_count 8

# Scan twins stay free for the flow, which swaps every flop after the
# floorplan. Clock gates come only from the RTL wrappers.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set params {}
if {[info exists ::env(N_BUS_CMP)] && $::env(N_BUS_CMP) ne ""} {
    lappend params -parameter N_BUS_CMP=$::env(N_BUS_CMP)
}
read_rtl -top $top {*}$params {*}$::env(RTL_FILES)
# The constraints source the sign-off SDC procedures from their install folder.
read_sdc -read_dir /opt/signoff $sdc

# Keep the clock gates and clock muxes that the RTL places, even where an
# enable is tied on.
set placed_cells [get_cells -hierarchical -filter {ref_name =~ sg13g2_slgcp* || ref_name =~ sg13g2_mux2*}]
if {[llength $placed_cells] > 0} {
    set_dont_touch $placed_cells
}
puts "synth: [llength $placed_cells] clock gates and clock muxes kept"

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -stages $out/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/$top.v

# Cell counts and areas for sizing, with each flop taken as its scan twin.
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set cells 0
set buffers 0
set flops 0
set cell_area 0.0
set buffer_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach cell [get_cells *] {
    set ref  [get_property $cell ref_name]
    set area [get_property $cell area]
    if {$ref in $srams} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[get_property $cell is_buffer]} {
        incr buffers
        set buffer_area [expr {$buffer_area + $area}]
    }
    set name [get_full_name $cell]
    if {[dict exists $scan_twin $ref] && ![string match *pgen_* $name] && ![string match *ctl_q* $name]} {
        incr flops
        set twin [get_lib_cells */[dict get $scan_twin $ref]]
        set scan_area [expr {$scan_area + [get_property $twin area] - $area}]
    }
}
set scan_area [expr {$scan_area + $cell_area}]
set core_area [expr {($scan_area + $macro_area) / 0.55}]

set counts [open $out/counts.rpt w]
puts $counts [format "%-44s %12d" "cells with buffers" $cells]
puts $counts [format "%-44s %12d" "buffers" $buffers]
puts $counts [format "%-44s %12d" "cells without buffers" [expr {$cells - $buffers}]]
puts $counts [format "%-44s %12d" "flops to take a scan twin" $flops]
puts $counts [format "%-44s %12.0f" "cell area (um2)" $cell_area]
puts $counts [format "%-44s %12.0f" "cell area without buffers (um2)" [expr {$cell_area - $buffer_area}]]
puts $counts [format "%-44s %12.0f" "cell area with scan (um2)" $scan_area]
puts $counts [format "%-44s %12.0f" "macro area (um2)" $macro_area]
puts $counts [format "%-44s %12.0f" "core area at 55% utilization (um2)" $core_area]
close $counts
