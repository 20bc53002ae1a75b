# ============================================================================
# clock_procs.tcl    Clock network queries and tuning
# ============================================================================

# Scene that arrivals are read at, and the parasitics estimate that follows
# each edit: placement in the clock stage, global routes in the routing stage.
if {![info exists ::clock_scene]} {
    set ::clock_scene ""
}
if {![info exists ::clock_estimate]} {
    set ::clock_estimate {estimate_parasitics -placement}
}

proc update_parasitics {} {
    {*}$::clock_estimate
}

# ----------------------------------------------------------------------------
# Clock network queries
# ----------------------------------------------------------------------------
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc master_of {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_clock_gate {inst} {
    return [string match {sg13g2_*lgcp*} [[$inst getMaster] getName]]
}

# Cells that pass a clock from their one clock input to their output.
proc passes_clock {iterm} {
    if {![$iterm isInputSignal]} {
        return 0
    }
    set master [master_of $iterm]
    set pin    [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        return 1
    }
    return [expr {[string match {sg13g2_*lgcp*} $master] && $pin eq "CLK"}]
}

# Register and macro clock pins below a net, through buffers and gates.
proc tree_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [loads_of $net] {
            if {[passes_clock $iterm]} {
                set next [output_of [$iterm getInst]]
                if {$next ne "NULL"} {
                    lappend queue $next
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Arrival of the rising clock edge at a pin, midway between early and late,
# which leaves the derates out.
proc arrival {iterm {corner ""}} {
    if {$corner eq ""} {
        set corner $::clock_scene
    }
    set pin [get_pins [plain_name [pin_name $iterm]]]
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no rising clock arrival at [pin_name $iterm]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [arrival $iterm]}]
    }
    return [expr {$total / [llength $iterms]}]
}

# Takes a buffer or delay cell out and joins its loads to its input net.
# The resizer's remove_buffers refused some trunk cells as not buffers, and
# given a name that it does not find it strips every buffer.
proc remove_cell {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [output_of $inst]
    if {$input eq "NULL" || $output eq "NULL"} {
        error "clock: [$inst getName] is not a connected buffer"
    }
    foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {$load ne $inst} {
            set held [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $input
            $load setDoNotTouch $held
        }
    }
    if {[llength [$output getBTerms]] > 0} {
        error "clock: [$inst getName] drives a port"
    }
    if {[$input getWire] ne "NULL"} {
        odb::dbWire_destroy [$input getWire]
    }
    $inst setDoNotTouch 0
    $output setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Adds cells after driver until the rising arrival at probe, a load of the
# driver's net, reaches goal. Cells go in from the longest delay down, and
# one that passes the goal is taken out again. With nearest, a cell of the
# shortest kind stays if it lands nearer to the goal than the chain without
# it. Returns the new instances, driver side first.
proc grow_chain {driver probe goal cell_list prefix location {nearest 1}} {
    global block
    set chain   {}
    set reached [arrival $probe]
    set last    [lindex $cell_list end]
    foreach cell $cell_list {
        while {$reached < $goal} {
            set end  [expr {[llength $chain] ? [lindex $chain end] : $driver}]
            set name [get_full_name [insert_buffer -net [[output_of $end] getName] -buffer_cell $cell \
                          -buffer_name ${prefix}_[llength $chain] \
                          -net_name ${prefix}_net_[llength $chain] \
                          -location $location]]
            set inst [$block findInst $name]
            update_parasitics
            set after [arrival $probe]
            set keep  [expr {$nearest && $cell eq $last && abs($after - $goal) < abs($reached - $goal)}]
            if {$after > $goal && !$keep} {
                remove_cell $inst
                update_parasitics
                break
            }
            lappend chain $inst
            set reached $after
        }
    }
    return $chain
}

# Just outside the halo of a macro, in line with one of its pins
proc beside_pin {iterm} {
    global block floorplan
    set dbu  [$block getDbUnitsPerMicron]
    set box  [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - ($floorplan(halo) + 2.0) * $dbu}]
    } else {
        set y [expr {[$box yMax] + ($floorplan(halo) + 2.0) * $dbu}]
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc location_of {inst} {
    global block
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Nets from the clock pin of a register up to the root, nearest first.
proc nets_above {iterm} {
    set nets {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lappend nets $net
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set input NULL
        foreach candidate [[$driver getInst] getITerms] {
            if {[passes_clock $candidate]} {
                set input $candidate
            }
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $nets
}

# Worst slew at the inputs of a branch's cells and at the pin it drives
proc branch_slew {insts pin} {
    set pins [list [get_pins [plain_name [pin_name $pin]]]]
    foreach inst $insts {
        lappend pins [get_pins [plain_name [$inst getName]]/A]
    }
    set worst 0.0
    foreach item $pins {
        set worst [expr {max($worst, [get_property $item slew_max])}]
    }
    return $worst
}


proc read_registers {macro} {
    set found {}
    foreach iterm [$macro getITerms] {
        if {![string match {*_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set queue [list [$iterm getNet]]
        while {[llength $queue] > 0} {
            set net   [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach load [loads_of $net] {
                set inst [$load getInst]
                if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
                    lappend queue [output_of $inst]
                } elseif {[[$load getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
                    lappend found [$inst findITerm CLK]
                }
            }
        }
    }
    return $found
}


# Rising arrivals at the read registers less the arrival at the SRAM's clock
# pin: the smallest and largest lead.
proc sram_leads {pin registers} {
    set at    [arrival $pin]
    set leads [lmap register $registers {expr {[arrival $register] - $at}}]
    return [list [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

# How far the worse end of a lead range lies outside a window; below zero
# inside it.
proc lead_miss {leads window} {
    lassign $window lead_min lead_max
    lassign $leads first last
    return [expr {max($lead_min - $first, $last - $lead_max)}]
}

# Takes cells of a chain out, last first, with their dont-touch lifted.
proc remove_chain {chain} {
    foreach inst [lreverse $chain] {
        unset_dont_touch [plain_name [$inst getName]]
        remove_cell $inst
    }
}

# Delay chain between a controller's mux and the top of its tree, grown until
# the mean arrival at the tree's sinks reaches target. Returns the chain and
# the figures before and after.
proc tune_trunk {mux target prefix} {
    global cts
    set net   [output_of $mux]
    set sinks [tree_sinks $net]
    set probe [lindex [loads_of $net] 0]
    set mean  [mean_arrival $sinks]
    set below [expr {$mean - [arrival $probe]}]
    set goal  [expr {$target - $below}]
    set chain [grow_chain $mux $probe $goal $cts(trunk_cells) $prefix [location_of $mux]]
    return [list $chain [llength $sinks] $below $mean [mean_arrival $sinks]]
}

# Delay cells after an SRAM's branch buffer down to the middle of a lead
# window, then one more buffer at the pin or none and the size of the branch
# buffer, whichever pair leaves the read registers' leads deepest inside the
# window. Returns the chain, the branch buffer's cell and the leads.
proc place_sram_chain {pin registers branch prefix window shift} {
    global cts block
    lassign $window lead_min lead_max
    set lead_mid [expr {($lead_min + $lead_max) / 2.0}]
    set name  [plain_name [$branch getName]]
    set goal  [expr {[mean_arrival $registers] - $lead_mid + $shift}]
    set chain [grow_chain $branch $pin $goal $cts(trunk_cells) ${prefix}_delay [beside_pin $pin]]

    set fits {}
    foreach extra [concat [list {}] $cts(macro_sizes)] {
        set added {}
        if {$extra ne {}} {
            set end   [expr {[llength $chain] ? [lindex $chain end] : $branch}]
            set added [$block findInst [get_full_name [insert_buffer -net [[output_of $end] getName] \
                           -buffer_cell $extra -buffer_name ${prefix}_trim -net_name ${prefix}_trim_net \
                           -location [beside_pin $pin]]]]
        }
        foreach cell $cts(macro_sizes) {
            replace_cell $name $cell
            update_parasitics
            set miss [lead_miss [sram_leads $pin $registers] $window]
            set slew [branch_slew [concat [list $branch] $chain $added] $pin]
            if {$slew <= $cts(branch_slew)} {
                lappend fits [list $miss $cell $extra]
            }
        }
        if {$added ne {}} {
            remove_cell $added
        }
    }
    if {[llength $fits] == 0} {
        set fits [list [list 0 [lindex $cts(macro_sizes) end] {}]]
    }
    lassign [lindex [lsort -real -index 0 $fits] 0] miss cell extra
    replace_cell $name $cell
    if {$extra ne {}} {
        set end [expr {[llength $chain] ? [lindex $chain end] : $branch}]
        lappend chain [$block findInst [get_full_name [insert_buffer -net [[output_of $end] getName] \
                           -buffer_cell $extra -buffer_name ${prefix}_trim -net_name ${prefix}_trim_net \
                           -location [beside_pin $pin]]]]
    }
    update_parasitics

    # The steps above can be coarser than the window. The last delay cell
    # then takes whichever delay or buffer cell leaves the leads deepest
    # inside it.
    if {[llength $chain] > 0} {
        set last  [plain_name [[lindex $chain end] getName]]
        set best  [list [lead_miss [sram_leads $pin $registers] $window] [[[lindex $chain end] getMaster] getName]]
        foreach master $cts(last_cells) {
            replace_cell $last $master
            update_parasitics
            set miss [lead_miss [sram_leads $pin $registers] $window]
            set slew [branch_slew [concat [list $branch] $chain] $pin]
            if {$slew <= $cts(branch_slew) && $miss < [lindex $best 0]} {
                set best [list $miss $master]
            }
        }
        replace_cell $last [lindex $best 1]
        update_parasitics
    }
    return [list $chain $cell [sram_leads $pin $registers]]
}

# The delay cells' steps can leave the leads outside a narrow window or near
# its edge. The chain is then built again towards a moved goal, so that it
# ends a cell shorter or longer, and the better of the two is kept.
proc tune_sram_branch {pin registers branch prefix window} {
    global route
    lassign $window lead_min lead_max
    set first [place_sram_chain $pin $registers $branch $prefix $window 0.0]
    lassign $first chain cell leads
    set miss [lead_miss $leads $window]
    if {$miss <= -$route(trim_lead_margin)} {
        return $first
    }
    # The goal moves by half the difference between the room left at the two
    # edges of the window, which would centre the leads.
    lassign $leads lead_first lead_last
    set shift [expr {(($lead_first - $lead_min) - ($lead_max - $lead_last)) / 2.0}]
    remove_chain $chain
    update_parasitics
    set second [place_sram_chain $pin $registers $branch $prefix $window $shift]
    if {[lead_miss [lindex $second 2] $window] < $miss} {
        return $second
    }
    remove_chain [lindex $second 0]
    update_parasitics
    return [place_sram_chain $pin $registers $branch $prefix $window 0.0]
}

