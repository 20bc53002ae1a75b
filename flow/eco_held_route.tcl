# ============================================================================
# eco_held_route.tcl    Route of the ECO nets beside held wires
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set started [clock milliseconds]
set step_start $started

proc step_done {name} {
    global step_start
    set now [clock milliseconds]
    puts [format "held: %-16s %8.1f s" $name [expr {($now - $step_start) / 1000.0}]]
    set step_start $now
}

# ----------------------------------------------------------------------------
# Scratch design
# ----------------------------------------------------------------------------
# Every net that keeps its wires is a special net in the scratch DEF, so
# the routers see its wires as fixed shapes and route only the open nets.
read_libraries
read_def $::env(ECO_SCRATCH_DEF)

set_thread_count [expr {min($eco(threads), [thread_count])}]
set_routing_layers -signal $common(signal_layers)
foreach {layer adjustment} $route(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set open_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr open_nets
    }
}
puts "held: $open_nets nets to route"
step_done read

# ----------------------------------------------------------------------------
# Held nets that must move
# ----------------------------------------------------------------------------
# A held net named in a router violation is let go: its fixed wires are
# removed and it is routed with the open nets. The first check finds the
# release wires that new cells now overlap.
proc violations {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return [regexp -all -inline -line {^\s*srcs:.*$} $text]
}

proc free_held_nets {file} {
    global block freed
    set count 0
    foreach line [violations $file] {
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach wire [$net getSWires] {
                odb::dbSWire_destroy $wire
            }
            foreach iterm [$net getITerms] {
                $iterm clearSpecial
            }
            $net clearSpecial
            lappend freed $name
            incr count
        }
    }
    return $count
}

# Held nets with wires within the reach of a violation that names no held
# net, for a hot spot that the router cannot clear among the new wires
proc free_nets_near {file reach} {
    global block freed
    set dbu [$block getDbUnitsPerMicron]
    set grid [expr {10 * $dbu}]
    set margin [expr {round($reach * $dbu)}]
    set handle [open $file]
    set text [read $handle]
    close $handle
    set spots {}
    set tech [ord::get_db_tech]
    foreach {- x1 y1 x2 y2 layer} [regexp -all -inline \
            {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
        set layer [$tech findLayer $layer]
        set level [expr {[$layer getType] eq "ROUTING" ? [$layer getRoutingLevel]
                         : [[$layer getLowerLayer] getRoutingLevel]}]
        set box [list [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
                     [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}] $level]
        for {set i [expr {[lindex $box 0] / $grid}]} {$i <= [lindex $box 2] / $grid} {incr i} {
            for {set j [expr {[lindex $box 1] / $grid}]} {$j <= [lindex $box 3] / $grid} {incr j} {
                dict lappend spots $i,$j $box
            }
        }
    }
    set near {}
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia]} {
                    continue
                }
                set level [[$shape getTechLayer] getRoutingLevel]
                lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] left bottom right top
                for {set i [expr {$left / $grid}]} {$i <= $right / $grid} {incr i} {
                    for {set j [expr {$bottom / $grid}]} {$j <= $top / $grid} {incr j} {
                        if {![dict exists $spots $i,$j]} {
                            continue
                        }
                        foreach box [dict get $spots $i,$j] {
                            lassign $box xl yl xh yh spot_level
                            if {$left < $xh && $right > $xl && $bottom < $yh && $top > $yl
                                && abs($level - $spot_level) <= 1} {
                                lappend near $net
                            }
                        }
                    }
                }
            }
        }
    }
    set count 0
    foreach net [lsort -unique $near] {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach iterm [$net getITerms] {
            $iterm clearSpecial
        }
        $net clearSpecial
        lappend freed [$net getName]
        incr count
    }
    return $count
}

set freed {}
detailed_route -check_only \
    -bottom_routing_layer $route(bottom_layer) \
    -top_routing_layer    $route(top_layer) \
    -output_drc           $build_dir/reports/held_start_drc.rpt
puts "held: [free_held_nets $build_dir/reports/held_start_drc.rpt] held nets let go at the start"
step_done start_check

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Rounds let go of the held nets that the router reports beside new wires.
# Each round runs in full: rounds cut to a few iterations left violations
# and antenna faults in the last one.
set rounds 0
while {1} {
    incr rounds
    global_route -allow_congestion -critical_nets_percentage $route(critical_nets) \
        -congestion_report_file $build_dir/reports/held_congestion.rpt
    detailed_route \
        -bottom_routing_layer $route(bottom_layer) \
        -top_routing_layer    $route(top_layer) \
        -droute_end_iter      $route(end_iteration) \
        -output_drc           $build_dir/reports/held_drc.rpt \
        -verbose              1
    set violations [llength [violations $build_dir/reports/held_drc.rpt]]
    puts "held: route round $rounds: $violations router violations"
    step_done route_$rounds
    if {$violations == 0 || $rounds >= $eco(held_rounds)} {
        break
    }
    set count [free_held_nets $build_dir/reports/held_drc.rpt]
    if {$count == 0} {
        set count [free_nets_near $build_dir/reports/held_drc.rpt $eco(held_reach)]
    }
    puts "held: $count held nets let go after round $rounds"
    if {$count == 0} {
        break
    }
}

# ----------------------------------------------------------------------------
# Checks and result
# ----------------------------------------------------------------------------
set antennas [check_antennas -report_file $build_dir/reports/held_antenna.rpt]

set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
write_def $::env(ECO_ROUTED_DEF)
set handle [open $::env(ECO_FREED_NETS) w]
foreach name [lsort -unique $freed] {
    puts $handle $name
}
close $handle
step_done checks

puts "held: [llength [lsort -unique $freed]] held nets let go, $violations router violations,\
    $antennas antenna violations, $unrouted nets unrouted"
puts [format "held: done in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
if {$violations || $antennas || $unrouted} {
    exit 1
}
