# ============================================================================
# route.tcl    Global and detailed routing with antennas and fill
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------
set cells $common(pdk)/sg13g2_stdcell
set srams $common(pdk)/sg13g2_sram

define_corners {*}[dict keys $cts(corners)]
read_lef $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
foreach master $common(sram_masters) {
    read_lef $srams/lef/$master.lef
}
dict for {corner names} $cts(corners) {
    lassign $names cell_corner sram_corner
    read_liberty -corner $corner $cells/lib/sg13g2_stdcell_$cell_corner.lib
    foreach master $common(sram_masters) {
        read_liberty -corner $corner $srams/lib/${master}_$sram_corner.lib
    }
}

read_db $build_dir/4_cts.odb

# Port budgets count from the mean clock arrival of the built trees.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $common(rc_file)
set_thread_count $common(threads)
set_dont_use $common(dont_use)

set_routing_layers -signal $common(signal_layers)
foreach {layer adjustment} $route(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

run_hook route_setup

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# One line for each corner and clock: worst setup slack, total negative
# slack, failing endpoints and worst hold slack.
proc report_stage_timing {stage} {
    global cts build_dir
    set report [open $build_dir/reports/${stage}_timing.rpt w]
    foreach corner [dict keys $cts(corners)] {
        foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
            set late [find_timing_paths -path_group $clock -group_path_count 1000000 -endpoint_path_count 1 \
                          -slack_max 0.0 -corner $corner]
            set tns 0.0
            foreach path $late {
                set tns [expr {$tns + min(0.0, [get_property $path slack])}]
            }
            set worst [find_timing_paths -path_group $clock -group_path_count 1 -sort_by_slack -corner $corner]
            set early [find_timing_paths -path_delay min -path_group $clock -group_path_count 1 -sort_by_slack \
                           -corner $corner]
            set wns  none
            set hold none
            if {[llength $worst]} {
                set wns [format %.3f [get_property [lindex $worst 0] slack]]
            }
            if {[llength $early]} {
                set hold [format %.3f [get_property [lindex $early 0] slack]]
            }
            set line [format "%-6s %-10s wns %8s  tns %9.3f  failing %5d  hold %8s" \
                          $corner $clock $wns $tns [llength $late] $hold]
            puts "$stage: $line"
            puts $report $line
        }
    }
    close $report
}

# Usage above capacity summed over the gcells of each signal layer
proc report_overflow {stage} {
    global block tech common build_dir
    set grid  [$block getGCellGrid]
    set nx    [llength [$grid getGridX]]
    set ny    [llength [$grid getGridY]]
    lassign [split $common(signal_layers) -] lowest highest
    set first [[$tech findLayer $lowest] getRoutingLevel]
    set last  [[$tech findLayer $highest] getRoutingLevel]
    set total 0.0
    set report [open $build_dir/reports/${stage}_overflow.rpt w]
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level < $first || $level > $last} {
            continue
        }
        set overflow 0.0
        set hot 0
        for {set i 0} {$i < $nx} {incr i} {
            for {set j 0} {$j < $ny} {incr j} {
                set excess [expr {[$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j]}]
                if {$excess > 0} {
                    set overflow [expr {$overflow + $excess}]
                    incr hot
                }
            }
        }
        set total [expr {$total + $overflow}]
        set line [format "%-8s overflow %8.0f  gcells over capacity %5.2f%%" \
                      [$layer getName] $overflow [expr {100.0 * $hot / ($nx * $ny)}]]
        puts "$stage: $line"
        puts $report $line
    }
    puts $report [format "%-8s overflow %8.0f" total $total]
    close $report
    return $total
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
global_route -allow_congestion -congestion_report_file $build_dir/reports/route_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing global

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
if {$route(repair_timing)} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $route(setup_margin)
    repair_timing -hold -hold_margin $route(hold_margin)
    detailed_placement
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $build_dir/reports/route_congestion.rpt
    estimate_parasitics -global_routing
    report_stage_timing repaired
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $route(antenna_cell) -ratio_margin $route(antenna_margin)
check_placement -verbose
global_connect

set overflow [report_overflow global]
save_stage 5_1_global
if {$overflow > 0} {
    error "route: global route ends with an overflow of $overflow tracks"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill cells only, because the decap cells of the PDK break rule M1.b.
# They go in before detailed routing, so the router sees them.
filler_placement $route(fill_cells)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
    -output_drc           $build_dir/reports/route_drc.rpt \
    -bottom_routing_layer $route(bottom_layer) \
    -top_routing_layer    $route(top_layer) \
    -droute_end_iter      $route(end_iteration) \
    -verbose              1

set antennas [check_antennas -report_file $build_dir/reports/route_antenna.rpt]
global_connect

# Nets with two or more pins and no wire
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}

# The router's patches go with extraction, so the database is written first.
save_stage 5_route

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $route(rc_rules)
report_stage_timing route
run_hook route_post

set violations 0
if {[file exists $build_dir/reports/route_drc.rpt]} {
    set drc [open $build_dir/reports/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
}

set summary [open $build_dir/reports/route_summary.rpt w]
foreach {label value} [list \
        "global route overflow" $overflow \
        "router violations"     $violations \
        "antenna violations"    $antennas \
        "unrouted nets"         [llength $unrouted]] {
    puts [format "route: %-22s %s" $label $value]
    puts $summary [format "%-22s %s" $label $value]
}
foreach name [lrange $unrouted 0 19] {
    puts $summary "  unrouted [plain_name $name]"
}
close $summary
