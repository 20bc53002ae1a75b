# ============================================================================
# check_floorplan.tcl    Placed layout against floorplan and scan targets
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl

set build_dir     [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root/build/dtu"}]
set placed_def    [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$build_dir/3_place.def"}]
set floorplan_def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$build_dir/1_floorplan.def"}]

set failures 0

proc fail {check message} {
    incr ::failures
    puts "FAIL  $check: $message"
}

proc pass {check message} {
    puts "pass  $check: $message"
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [plain $name]]} {
            return 1
        }
    }
    return 0
}

foreach file [list $placed_def $floorplan_def] {
    if {![file exists $file]} {
        puts "FAIL  inputs: $file is missing"
        exit 2
    }
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
set cells_dir $common(pdk)/sg13g2_stdcell/lef
read_lef $cells_dir/sg13g2_tech.lef
read_lef $cells_dir/sg13g2_stdcell.lef
foreach master $common(sram_masters) {
    read_lef $common(pdk)/sg13g2_sram/lef/$master.lef
}
read_def $placed_def

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set halo  [expr {round($floorplan(halo) * $dbu)}]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set top_signal [lindex [split $common(signal_layers) -] end]
if {$top_signal ni $layers} {
    fail settings "signal layers $common(signal_layers) go above Metal5"
} elseif {$floorplan(utilization) != 0.55} {
    fail settings "utilization target is $floorplan(utilization), not 0.55"
} elseif {$floorplan(halo) < 40.0} {
    fail settings "macro halo is $floorplan(halo) um, under 40 um"
} elseif {$scan(chains) != 16} {
    fail settings "$scan(chains) scan chains, not 16"
} else {
    pass settings "utilization 0.55, halo $floorplan(halo) um, 16 chains, signals on $common(signal_layers)"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Starting utilization: the netlist with scan flops, before placement adds
# buffers, read from the floorplan DEF. The placed figure is reported too.
set area_of {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        dict set area_of [$master getName] [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set start_area 0.0
set in_components 0
set text [open $floorplan_def r]
while {[gets $text line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
        set start_area [expr {$start_area + [dict get $area_of $master]}]
    }
}
close $text

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set die_area  [expr {[um [$die dx]] * [um [$die dy]]}]
# Fill carries no logic and is left out of the placed figure.
set placed_area 0.0
foreach inst [concat $cells $macros] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    set placed_area [expr {$placed_area + [dict get $area_of [[$inst getMaster] getName]]}]
}
set start_util  [expr {$start_area / $core_area}]
set placed_util [expr {$placed_area / $core_area}]
set summary [format "start %.4f, placed %.4f, core %.0f um2, die %.0f um2" $start_util $placed_util $core_area $die_area]
if {abs($start_util - $floorplan(utilization)) > 0.01} {
    fail utilization "starting utilization is not within 1 point of 0.55 ($summary)"
} elseif {$placed_util > 0.65} {
    fail utilization "placement filled the core beyond 65% ($summary)"
} elseif {$die_area >= $floorplan(max_die_area)} {
    fail utilization "die is not under $floorplan(max_die_area) um2 ($summary)"
} else {
    pass utilization $summary
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set halo_boxes {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend halo_boxes [list [plain [$macro getName]] \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

set errors 0
foreach entry $halo_boxes {
    lassign $entry name x0 y0 x1 y1
    foreach other $macros {
        if {[plain [$other getName]] eq $name} {
            continue
        }
        set box [$other getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            fail keep-outs "[plain [$other getName]] lies in the halo of $name"
            incr errors
        }
    }
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= max($x0, [$core xMin]) && [$box yMin] <= max($y0, [$core yMin])
            && [$box xMax] >= min($x1, [$core xMax]) && [$box yMax] >= min($y1, [$core yMax])} {
            set covered 1
        }
    }
    if {!$covered} {
        fail keep-outs "no placement blockage covers the halo of $name"
        incr errors
    }
}
foreach cell $cells {
    set box [$cell getBBox]
    foreach entry $halo_boxes {
        lassign $entry name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            if {$errors < 20} {
                fail keep-outs "cell [plain [$cell getName]] lies within $floorplan(halo) um of $name"
            }
            incr errors
        }
    }
}
if {$errors == 0} {
    pass keep-outs "[llength $macros] macros, each with a clear halo of $floorplan(halo) um"
}

# ----------------------------------------------------------------------------
# Macro placement and orientation
# ----------------------------------------------------------------------------
set row  [lindex [$block getRows] 0]
set site_w [[$row getSite] getWidth]
set row_h  [[$row getSite] getHeight]

# Edge of a macro that holds its signal pins, after orientation.
proc pin_edge {inst} {
    set box [$inst getBBox]
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set x0 [expr {min($x0, [$pin xMin])}]
        set y0 [expr {min($y0, [$pin yMin])}]
        set x1 [expr {max($x1, [$pin xMax])}]
        set y1 [expr {max($y1, [$pin yMax])}]
    }
    set distance [dict create \
        south [expr {$y1 - [$box yMin]}] north [expr {[$box yMax] - $y0}] \
        west  [expr {$x1 - [$box xMin]}] east  [expr {[$box xMax] - $x0}]]
    set best south
    dict for {edge value} $distance {
        if {$value < [dict get $distance $best]} {
            set best $edge
        }
    }
    return $best
}

set errors 0
set trace_rows {}
set fifo_macros {}
foreach macro $macros {
    set name [plain [$macro getName]]
    set box  [$macro getBBox]
    if {([$box xMin] - [$core xMin]) % $site_w != 0 || ([$box yMin] - [$core yMin]) % $row_h != 0} {
        fail macros "$name is off the placement grid"
        incr errors
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macros "$name lies outside the core"
        incr errors
    }
    if {[regexp {g_bank\[\d+\]} $name]} {
        dict lappend trace_rows [$box yMin] [list $macro [pin_edge $macro]]
    } elseif {[regexp {g_slice\[\d+\]} $name]} {
        lappend fifo_macros $macro
    } else {
        fail macros "$name belongs to neither the trace buffer nor the FIFO"
        incr errors
    }
}

# Trace buffer: four rows of two; from the bottom, rows 0 and 1 and rows 2
# and 3 face their pin edges across a channel.
set rows [lsort -integer [dict keys $trace_rows]]
if {[llength $rows] != 4} {
    fail macros "trace buffer has [llength $rows] rows, not 4"
    incr errors
} else {
    foreach index {0 1 2 3} want {north south north south} {
        foreach item [dict get $trace_rows [lindex $rows $index]] {
            lassign $item macro edge
            if {[llength [dict get $trace_rows [lindex $rows $index]]] != 2} {
                fail macros "trace row $index does not hold two SRAMs"
                incr errors
            }
            if {$edge ne $want} {
                fail macros "[plain [$macro getName]] in trace row $index has its pins on the $edge edge, not $want"
                incr errors
            }
        }
    }
}

# FIFO: pin edges face south, towards the core-side logic, with no macro in
# the channel below.
if {[llength $fifo_macros] != 4} {
    fail macros "FIFO has [llength $fifo_macros] SRAMs, not 4"
    incr errors
}
foreach macro $fifo_macros {
    set edge [pin_edge $macro]
    if {$edge ne "south"} {
        fail macros "[plain [$macro getName]] has its pins on the $edge edge, not south"
        incr errors
    }
}
if {$errors == 0} {
    pass macros "on the placement grid, trace rows paired by pin edge, FIFO pins facing south"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc expected_side {name} {
    global floorplan
    foreach {prefix side} {wb_ south core_ west ahb_ north evt_ north tap_ north dump_ north scan_ north} {
        if {[string match "$prefix*" $name]} {
            return $side
        }
    }
    if {[matches_any $name $floorplan(west_ports)]} {
        return west
    }
    if {[matches_any $name $floorplan(north_ports)]} {
        return north
    }
    return any
}

set errors 0
set south_order {}
set supply_pins 0
foreach bterm [$block getBTerms] {
    set name [plain [$bterm getName]]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne "TopMetal2"} {
                    fail pins "supply pin $name is on $layer, not TopMetal2"
                    incr errors
                }
                incr supply_pins
                continue
            }
            if {$layer ni $layers} {
                fail pins "$name is on $layer, above Metal5"
                incr errors
            }
            set cx [expr {([$box xMin] + [$box xMax]) / 2}]
            set cy [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box yMin] <= [$die yMin]} {
                set side south
            } elseif {[$box yMax] >= [$die yMax]} {
                set side north
            } elseif {[$box xMin] <= [$die xMin]} {
                set side west
            } elseif {[$box xMax] >= [$die xMax]} {
                set side east
            } else {
                set side inside
            }
            set want [expected_side $name]
            if {$want ne "any" && $side ne $want} {
                fail pins "$name is on the $side side, not $want"
                incr errors
            }
            if {[string match wb_data* $name]} {
                lappend south_order [list $cx $name]
            }
        }
    }
}
if {$supply_pins == 0} {
    fail pins "the block has no supply pins"
    incr errors
}

# Watch-bus pins interleaved: bit b of groups 0 to 15 side by side.
set position 0
foreach item [lsort -integer -index 0 $south_order] {
    set bit   [expr {$position / 16}]
    set group [expr {$position % 16}]
    set want  "wb_data\[[expr {64 * $group + $bit}]\]"
    if {[lindex $item 1] ne $want} {
        fail pins "south pin $position is [lindex $item 1], not $want"
        incr errors
        break
    }
    incr position
}
if {$errors == 0} {
    pass pins "every port on its side, watch bus bit-interleaved, supply pins on TopMetal2"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set scan_masters [dict values $scan(map)]

proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] getName] in $::scan_masters}]
}

# Repair's delay cells on scan paths pass the data as buffers do.
proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Clock root of a clock net, through buffers, inverters and clock gates.
proc clock_domain {net} {
    global scan
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return "port"
        }
        set inst [$driver getInst]
        foreach {name pattern} $scan(domains) {
            if {[matches_any [$inst getName] [list $pattern]]} {
                return $name
            }
        }
        set upstream [$inst findITerm CLK]
        if {$upstream eq "NULL"} {
            set upstream [$inst findITerm A]
        }
        if {$upstream eq "NULL" || [$upstream getNet] eq "NULL"} {
            return "unknown"
        }
        set net [$upstream getNet]
    }
    return "unknown"
}

proc is_sync_first_stage {inst} {
    global scan
    set name [plain [$inst getName]]
    if {![matches_any $name $scan(sync_patterns)]} {
        return 0
    }
    set prefix [string range $name 0 [string last . $name]]
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    set driver [driver_of $net]
    while {$driver ne "NULL" && ([is_buffer [$driver getInst]] || [is_inverter [$driver getInst]])} {
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq "NULL"} {
        return 1
    }
    set source [$driver getInst]
    return [expr {!([is_scan_flop $source] && [string first $prefix [plain [$source getName]]] == 0)}]
}

proc is_inverter {inst} {
    return [string match {sg13g2_inv_*} [[$inst getMaster] getName]]
}

# Scan sinks reached from a net through buffers and inverter pairs: scan
# data pins, lockup latch inputs, control bits and scan output ports. A sink
# behind an odd number of inverters is returned as inverted.
proc scan_sinks {net} {
    global scan
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net parity
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match "$scan(out_port)*" [plain [$bterm getName]]]} {
                lappend found [list port [plain [$bterm getName]] $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD" && [is_scan_flop $inst]} {
                lappend found [list flop $inst $parity]
            } elseif {$pin eq "D" && $master eq $scan(lockup_cell)} {
                lappend found [list lockup $inst $parity]
            } elseif {$pin eq "D" && [matches_any [$inst getName] $scan(control_bits)]} {
                lappend found [list control $inst $parity]
            } elseif {$pin eq "A" && ([is_buffer $inst] || [is_inverter $inst])} {
                set out [$inst findITerm [expr {[is_buffer $inst] ? "X" : "Y"}]]
                if {[$out getNet] ne "NULL"} {
                    lappend queue [list [$out getNet] [expr {$parity ^ [is_inverter $inst]}]]
                }
            }
        }
    }
    return $found
}

# Chains differ by one cell at most after stitching. An ECO may add up to
# its own spread.
set chain_spread [expr {[info exists ::env(CHAIN_SPREAD)] ? $::env(CHAIN_SPREAD) : 1}]
set errors 0
set on_chain 0
set lengths {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set in_name "$scan(in_port)\[$chain\]"
    set bterm [$block findBTerm $in_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail chains "$in_name is missing or unconnected"
        incr errors
        continue
    }
    set net [$bterm getNet]
    set count 0
    set last_flop ""
    set domain ""
    set end ""
    for {set step 0} {$step < 100000} {incr step} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            fail chains "chain $chain forks or breaks after $count cells at net [plain [$net getName]] ([llength $sinks] scan sinks)"
            incr errors
            break
        }
        lassign [lindex $sinks 0] kind item inverted
        if {$inverted} {
            fail chains "chain $chain is inverted after $count cells"
            incr errors
        }
        if {$kind eq "port"} {
            set end $item
            break
        }
        switch $kind {
            flop {
                set here [clock_domain [[$item findITerm CLK] getNet]]
                if {$domain ne "" && $domain ne $here} {
                    fail chains "chain $chain passes from $domain to $here at [plain [$item getName]] without a lockup latch"
                    incr errors
                }
                set domain $here
                set last_flop $item
                incr count
                incr on_chain
                set net [[$item findITerm Q] getNet]
            }
            control {
                set domain control
                incr count
                set net [[$item findITerm Q] getNet]
            }
            lockup {
                set domain ""
                set net [[$item findITerm Q] getNet]
            }
        }
        if {$net eq "NULL"} {
            fail chains "chain $chain stops at an unconnected output after $count cells"
            incr errors
            break
        }
    }
    if {$end ne "" && $end ne "$scan(out_port)\[$chain\]"} {
        fail chains "chain $chain from $in_name ends on $end"
        incr errors
    }
    if {$last_flop ne "" && [is_sync_first_stage $last_flop]} {
        fail chains "chain $chain ends on the synchronizer first stage [plain [$last_flop getName]]"
        incr errors
    }
    lappend lengths $count
}

set scan_flops 0
foreach cell $cells {
    if {[is_scan_flop $cell]} {
        incr scan_flops
    }
}
if {$on_chain != $scan_flops} {
    fail chains "[expr {$scan_flops - $on_chain}] of $scan_flops scan flops are on no chain"
    incr errors
}
if {[llength $lengths] > 0} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    if {$longest - $shortest > $chain_spread} {
        fail chains "chains are unbalanced, $shortest to $longest cells"
        incr errors
    }
}
if {$errors == 0} {
    pass chains "$scan(chains) chains, $scan_flops scan flops, $shortest to $longest cells each"
}

# ----------------------------------------------------------------------------
# Routing layers and TopMetal2 spacing
# ----------------------------------------------------------------------------
# Signal wiring is read from the DEF text, since not every reader of the
# database gives a wire's shapes.
set errors 0
set wired 0
set text [open $placed_def r]
set in_nets 0
set net_name ""
set reported {}
while {[gets $text line] >= 0} {
    if {[regexp {^NETS\s} $line]} {
        set in_nets 1
        continue
    }
    if {!$in_nets} {
        continue
    }
    if {[string match "END NETS*" $line]} {
        break
    }
    if {[regexp {^\s*-\s+(\S+)} $line -> net_name]} {
        set routed 0
    }
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
        if {!$routed} {
            set routed 1
            incr wired
        }
        if {$layer ni $layers && $net_name ni $reported} {
            fail layers "net [plain $net_name] is routed on $layer"
            lappend reported $net_name
            incr errors
        }
    }
}
close $text

# TM2.bR: lines over 5 um wide keep 5 um from a neighbour that runs beside
# them for over 50 um.
set wide [expr {round($pdn(tm2_wide_limit) * $dbu)}]
set run  [expr {round(50.0 * $dbu)}]
set tm2 {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2"} {
                lappend tm2 [list [$sbox yMin] [$sbox yMax] [$sbox xMin] [$sbox xMax]]
            }
        }
    }
}
set tm2 [lsort -integer -index 0 $tm2]
for {set i 0} {$i < [llength $tm2]} {incr i} {
    lassign [lindex $tm2 $i] ay0 ay1 ax0 ax1
    for {set j [expr {$i + 1}]} {$j < [llength $tm2]} {incr j} {
        lassign [lindex $tm2 $j] by0 by1 bx0 bx1
        if {$by0 - $ay1 >= $wide} {
            break
        }
        set overlap [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set gap [expr {$by0 - $ay1}]
        if {$gap > 0 && $overlap > $run && ($ay1 - $ay0 > $wide || $by1 - $by0 > $wide) && $gap < $wide} {
            fail layers "TopMetal2 lines at y [um $ay0] and [um $by0] um break the wide-line spacing"
            incr errors
        }
    }
}
if {$errors == 0} {
    pass layers "signal wiring on Metal1 to Metal5 ($wired nets routed), [llength $tm2] TopMetal2 lines clear of TM2.bR"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
    puts "check_floorplan: $failures failure(s)"
    exit 1
}
puts "check_floorplan: all checks pass"
exit 0
