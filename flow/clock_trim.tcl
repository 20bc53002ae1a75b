# ============================================================================
# clock_trim.tcl    Trunk and SRAM branch trim on the routed layout
# ============================================================================

# The clock stage tunes the trunks and the SRAM branches on its placement
# estimate, which reads the routed trees 0.16 to 0.26 ns slower than their
# extraction, and the global routes read them slower still. Here each trunk
# and branch that the extraction finds off target is tuned again on the
# placement estimate, towards a goal moved by the difference between the
# two readings, and then routed as an ECO.
source [file join [file dirname [info script]] clock_procs.tcl]
set ::clock_scene    func_[lindex [dict keys $cts(corners)] 0]
set ::clock_estimate {estimate_parasitics -placement}

proc chain_from {net patterns} {
    set chain {}
    while {[llength [loads_of $net]] == 1} {
        set inst [[lindex [loads_of $net] 0] getInst]
        if {![matches_any [$inst getName] $patterns]} {
            break
        }
        lappend chain $inst
        set net [output_of $inst]
    }
    return $chain
}

proc chain_above {iterm patterns} {
    set chain  {}
    set driver [driver_of [$iterm getNet]]
    while {$driver ne "NULL" && [matches_any [[$driver getInst] getName] $patterns]} {
        set inst   [$driver getInst]
        set chain  [linsert $chain 0 $inst]
        set driver [driver_of [[$inst findITerm A] getNet]]
    }
    return [list $chain [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]]
}

# Controller muxes and trace SRAM clock pins
set trim_muxes {}
foreach {port controller} $cts(controllers) {
    foreach inst [$block getInsts] {
        if {[string match {sg13g2_mux2*} [[$inst getMaster] getName]]
            && [string match "$controller.u_mux*" [plain_name [$inst getName]]]} {
            dict set trim_muxes $port $inst
        }
    }
    if {![dict exists $trim_muxes $port]} {
        error "trim: no clock mux of $controller"
    }
}

set trim_srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![matches_any [$inst getName] $cts(early_macros)]} {
        continue
    }
    set pin NULL
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [driver_of $net] ne "NULL"
            && [string match {sram*} [plain_name [[[driver_of $net] getInst] getName]]]} {
            set pin $iterm
        }
    }
    if {$pin eq "NULL"} {
        error "trim: no clock branch at [$inst getName]"
    }
    lappend trim_srams [list $inst $pin [read_registers $inst]]
}

proc clock_figures {} {
    global trim_muxes trim_srams
    set figures {}
    dict for {port mux} $trim_muxes {
        dict set figures $port [mean_arrival [tree_sinks [output_of $mux]]]
    }
    foreach item $trim_srams {
        lassign $item inst pin registers
        dict set figures [$inst getName] [sram_leads $pin $registers]
    }
    return $figures
}

proc extract_routed {} {
    global route
    extract_parasitics -for_timing -ext_model_file $route(rc_rules)
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
set report [open $build_dir/reports/route_clock_trim.rpt w]
for {set round 1} {$round <= $route(trim_rounds)} {incr round} {
    extract_routed
    set routed [clock_figures]
    update_parasitics
    set estimated [clock_figures]

    set trunks {}
    dict for {port mux} $trim_muxes {
        set target [dict get $cts(insertion) $port]
        set mean   [dict get $routed $port]
        set line   [format "round %d  %-10s routed %.3f  estimated %.3f  target %.3f" \
                        $round $port $mean [dict get $estimated $port] $target]
        puts "trim: $line"
        puts $report $line
        if {abs($mean - $target) > $route(trim_insertion)} {
            lappend trunks $port
        }
    }
    set branches {}
    foreach item $trim_srams {
        lassign $item inst pin registers
        set name [$inst getName]
        set line [format "round %d  %-45s routed lead %.3f to %.3f  estimated %.3f to %.3f" \
                      $round [plain_name $name] {*}[dict get $routed $name] {*}[dict get $estimated $name]]
        puts "trim: $line"
        puts $report $line
        if {[lead_miss [dict get $routed $name]] > -$route(trim_lead_margin)} {
            lappend branches $item
        }
    }
    if {[llength $trunks] == 0 && [llength $branches] == 0} {
        break
    }

    global_route -start_incremental
    set trimmed {}
    foreach port $trunks {
        set mux    [dict get $trim_muxes $port]
        set goal   [expr {[dict get $cts(insertion) $port] + [dict get $estimated $port] - [dict get $routed $port]}]
        remove_chain [chain_from [output_of $mux] {trunk_* trim_*}]
        update_parasitics
        lassign [tune_trunk $mux $goal trim${round}_$port] chain sinks below mean final
        lappend trimmed {*}$chain
        set line [format "round %d  %-10s estimate goal %.3f  without trunk %.3f  after %.3f  cells %d" \
                      $round $port $goal $mean $final [llength $chain]]
        puts "trim: $line"
        puts $report $line
    }
    foreach item $branches {
        lassign $item inst pin registers
        set name   [$inst getName]
        lassign [dict get $routed $name] routed_first routed_last
        lassign [dict get $estimated $name] estimated_first estimated_last
        set offset [expr {($estimated_first + $estimated_last - $routed_first - $routed_last) / 2.0}]
        lassign [chain_above $pin {sram_delay* sram_trim* trim*_sram*}] chain branch
        if {$branch eq "NULL" || ![string match {sram_clk*} [plain_name [$branch getName]]]} {
            error "trim: no branch buffer above [pin_name $pin]"
        }
        unset_dont_touch [plain_name [$branch getName]]
        remove_chain $chain
        update_parasitics
        lassign [tune_sram_branch $pin $registers $branch trim${round}_sram $offset] chain cell leads
        lappend trimmed $branch {*}$chain
        set line [format "round %d  %-45s %-14s delay cells %d  estimated lead %.3f to %.3f, offset %.3f" \
                      $round [plain_name $name] $cell [llength $chain] {*}$leads $offset]
        puts "trim: $line"
        puts $report $line
    }
    foreach inst $trimmed {
        set_dont_touch [plain_name [$inst getName]]
    }

    detailed_placement
    global_route -end_incremental -allow_congestion -critical_nets_percentage $route(critical_nets) \
        -congestion_report_file $build_dir/reports/route_congestion.rpt
    detailed_route \
        -bottom_routing_layer $route(bottom_layer) \
        -top_routing_layer    $route(top_layer) \
        -droute_end_iter      $route(end_iteration) \
        -verbose              1
}

extract_routed
set final [clock_figures]
dict for {key value} $final {
    set line [format "final  %-45s %s" [plain_name $key] [join [lmap item $value {format %.3f $item}] " to "]]
    puts "trim: $line"
    puts $report $line
}
close $report
