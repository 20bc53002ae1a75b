# ============================================================================
# route.tcl    Global and detailed routing with antennas and fill
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] extract.tcl]

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------
set cells $common(pdk)/sg13g2_stdcell
set srams $common(pdk)/sg13g2_sram

read_lef $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
foreach master $common(sram_masters) {
    read_lef $srams/lef/$master.lef
}
set libraries {}
dict for {corner names} $cts(corners) {
    lassign $names cell_corner sram_corner
    set files [list $cells/lib/sg13g2_stdcell_$cell_corner.lib]
    foreach master $common(sram_masters) {
        lappend files $srams/lib/${master}_$sram_corner.lib
    }
    foreach file $files {
        read_liberty $file
    }
    dict set libraries $corner $files
}

read_db $build_dir/4_cts.odb

# ----------------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------------
# Every mode is timed at both corners, so repairs also see the reset and
# scan paths that only shift and capture constrain. Port budgets count from
# the mean clock arrival of the built trees.
set ::clock_tree_built 1
set sdc_dir [file dirname $::env(SDC_FILE)]
foreach mode $route(modes) {
    read_sdc -mode $mode $sdc_dir/$mode.sdc
}
foreach mode $route(modes) {
    dict for {corner files} $libraries {
        define_scene ${mode}_$corner -mode $mode -liberty $files
    }
}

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
# One line for each scene and clock, and one for all path groups together,
# which also holds the recovery and maximum-delay checks: worst setup slack,
# total negative slack, failing endpoints and worst hold slack.
proc timing_line {scene label groups} {
    set late  [find_timing_paths {*}$groups -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
                   -slack_max 0.0]
    set worst [find_timing_paths {*}$groups -scenes $scene -group_path_count 1 -sort_by_slack]
    set early [find_timing_paths {*}$groups -scenes $scene -group_path_count 1 -sort_by_slack -path_delay min]
    set tns 0.0
    foreach path $late {
        set tns [expr {$tns + min(0.0, [get_property $path slack])}]
    }
    set wns  none
    set hold none
    if {[llength $worst]} {
        set wns [format %.3f [tcl::mathfunc::min {*}[lmap path $worst {get_property $path slack}]]]
    }
    if {[llength $early]} {
        set hold [format %.3f [tcl::mathfunc::min {*}[lmap path $early {get_property $path slack}]]]
    }
    return [format "%-14s %-10s wns %8s  tns %9.3f  failing %5d  hold %8s" \
                $scene $label $wns $tns [llength $late] $hold]
}

proc report_stage_timing {stage} {
    global route cts build_dir
    set report [open $build_dir/reports/${stage}_timing.rpt w]
    foreach mode $route(modes) {
        foreach corner [dict keys $cts(corners)] {
            set scene ${mode}_$corner
            set lines {}
            foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
                lappend lines [timing_line $scene $clock [list -path_group $clock]]
            }
            lappend lines [timing_line $scene all {}]
            foreach line $lines {
                puts "$stage: $line"
                puts $report $line
            }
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
# Port buffers
# ----------------------------------------------------------------------------
# Sign-off asks for a buffer between every switching port and its logic,
# capture and launch registers included. Clock ports, unread or constant
# ports and ports whose net meets a single buffer or delay cell are left as
# they are.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set core   [$block getCoreArea]
set dbu    [$block getDbUnitsPerMicron]
set margin [expr {round(5.0 * $dbu)}]
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [plain_name [$bterm getName]] in $clock_ports} {
        continue
    }
    set masters {}
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {$master ne $route(antenna_cell)} {
            lappend masters $master
        }
    }
    if {[llength $masters] == 0 || [string match {sg13g2_tie*} [lindex $masters 0]]} {
        continue
    }
    if {[llength $masters] == 1 && [regexp {^sg13g2_(buf|dlygate)} [lindex $masters 0]]} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin) / double($dbu)}]
    set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin) / double($dbu)}]
    if {[$bterm getIoType] eq "OUTPUT"} {
        set target [list -load_pins [get_ports [plain_name [$bterm getName]]]]
    } else {
        set target [list -net [$net getName]]
    }
    insert_buffer {*}$target -buffer_cell $route(port_buffer) \
        -buffer_name port_buffer -net_name port_net -location [list $x $y]
    incr buffered
}
detailed_placement
puts "route: $buffered port buffers"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
global_route -allow_congestion -critical_nets_percentage $route(critical_nets) \
    -congestion_report_file $build_dir/reports/route_congestion.rpt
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
    global_route -end_incremental -allow_congestion -critical_nets_percentage $route(critical_nets) \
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

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
    -bottom_routing_layer $route(bottom_layer) \
    -top_routing_layer    $route(top_layer) \
    -droute_end_iter      $route(end_iteration) \
    -verbose              1

extract_layout -for_timing
report_stage_timing routed

# ----------------------------------------------------------------------------
# Clock trim
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] clock_trim.tcl]

# Repair on extracted wires, with routing and extraction after each round
run_hook route_repair

# ----------------------------------------------------------------------------
# Setup ECO at the maximum RC
# ----------------------------------------------------------------------------
# Sign-off times the slow corner with 12% more capacitance than the nominal
# extraction, which the long comparator nets feel most. Paths under the
# margin there get larger cells only, with no buffers, moves or clock changes,
# and the changes are routed as an ECO.
extract_routed
report_stage_timing eco_before
global_route -start_incremental
repair_timing -setup -setup_margin $route(eco_setup_margin) -sequence size \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_last_gasp
route_eco
extract_routed
report_stage_timing eco_after

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill cells only, because the decap cells of the PDK break rule M1.b.
filler_placement $route(fill_cells)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
detailed_route -check_only -output_drc $build_dir/reports/route_drc.rpt
set antennas [check_antennas -report_file $build_dir/reports/route_antenna.rpt]

set drc [open $build_dir/reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc]]
close $drc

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

# Extraction drops the router's patches, so the database is written first.
save_stage 5_route

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_layout -for_timing
write_spef $build_dir/5_route.spef
report_stage_timing route
report_design_area > $build_dir/reports/route_area.rpt

set summary [open $build_dir/reports/route_summary.rpt w]
foreach {label value} [list \
        "global route overflow" [format %.0f $overflow] \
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
