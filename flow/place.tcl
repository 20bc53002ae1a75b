# ============================================================================
# place.tcl    Placement with scan chains stitched by location
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage 2_pdn
set_dont_use $common(dont_use)
set_routing_layers -signal $common(signal_layers)
foreach {layer adjustment} $place(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port gets a buffer of its own, so that the block's ports
# present one known load and drive. Clock ports are left to the clock tree.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Capture and launch flops of the west ports are fixed next to their pins
# before global placement, for the 1.92 ns that the retire port leaves
# inside the block. The watch-bus capture flops stay free: each feeds all
# comparators, and fixed at the south edge they added about a tenth to the
# routing overflow.
proc port_flop {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    if {[$bterm getIoType] eq "INPUT"} {
        lassign {X D} onward flop_pin
    } else {
        lassign {A Q} onward flop_pin
    }
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
                if {$pin ne $onward && [[$inst findITerm $onward] getNet] ne "NULL"} {
                    lappend queue [[$inst findITerm $onward] getNet]
                }
            } elseif {[[$inst getMaster] isSequential] && $pin eq $flop_pin} {
                return $inst
            }
        }
    }
    return NULL
}

set die    [$block getDieArea]
set core   [$block getCoreArea]
set row_h  [[[lindex [$block getRows] 0] getSite] getHeight]

set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

proc fix_at {inst x y} {
    $inst setOrient [dict get $::row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

set west {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pin [$bterm getBBox]
    if {[$pin xMin] != [$die xMin]} {
        continue
    }
    set flop [port_flop $bterm]
    if {$flop ne "NULL"} {
        lappend west [list [$pin yCenter] $flop]
    }
}

set taken {}
foreach item [lsort -integer -index 0 $west] {
    lassign $item y flop
    set row [expr {($y - [$core yMin]) / $row_h}]
    while {[dict exists $taken $row]} {
        incr row
    }
    dict set taken $row 1
    fix_at $flop [$core xMin] [expr {[$core yMin] + $row * $row_h}]
}
puts "place: [llength $west] west port flops fixed at their pins"

# ----------------------------------------------------------------------------
# Comparator array
# ----------------------------------------------------------------------------
# Comparator c takes a strip of rows above the capture rows. Its registers
# of bit b (select, value, mask, low, high and traced value, one a row) are
# fixed in slice b, under the 16 pins of that bit, and the select and compare
# gates are left free. Placed freely, each comparator gathers in one spot and
# the whole watch bus crosses the band to it. The array keeps a gap from
# the west edge, clear of the retire-port flops fixed there.
set site_w  [[[lindex [$block getRows] 0] getSite] getWidth]
set dbu     [$block getDbUnitsPerMicron]
set array_x [expr {[$core xMin] + round($place(array_west_gap) * $dbu / $site_w) * $site_w}]
set array_y [expr {[$core yMin] + $place(array_capture_rows) * $row_h}]
set slice_w [expr {([$core xMax] - $array_x) / 64.0}]
set strip_h [expr {$place(array_strip_rows) * $row_h}]

set slot {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    set name [plain_name [$inst getName]]
    if {![regexp {^g_cmp\[(\d+)\]\.u_cmp\.(.*)$} $name -> comparator local]} {
        continue
    }
    if {[regexp {^stage1_value\[(\d+)\]} $local -> bit]} {
        set row 0
    } elseif {[regexp {^g_word\[(\d+)\]\.u_word\.q\[(\d+)\]} $local -> word index]} {
        set bit [expr {($word % 2) * 32 + $index}]
        set row [expr {1 + $word / 2}]
    } elseif {[regexp {^stage2_value\[(\d+)\]} $local -> bit]} {
        set row 5
    } else {
        continue
    }
    dict set slot $comparator $bit $row $inst
}

set comparators [dict size $slot]
if {$array_y + $comparators * $strip_h > [$core yMax]} {
    error "place: $comparators comparator strips of $place(array_strip_rows) rows do not fit in the core"
}

set fixed 0
dict for {comparator bits} $slot {
    set strip_y [expr {$array_y + $comparator * $strip_h}]
    dict for {bit registers} $bits {
        dict for {row inst} $registers {
            set width [[$inst getMaster] getWidth]
            set x [expr {$bit * $slice_w + ($row % 2 ? $slice_w - $width : 0)}]
            set x [expr {$array_x + int(round($x / $site_w)) * $site_w}]
            fix_at $inst $x [expr {int($strip_y + $row * $row_h)}]
            incr fixed
        }
    }
}
puts [format "place: %d registers of %d comparators fixed in 64 slices, array from %.1f to %.1f um" \
    $fixed $comparators [expr {$array_y / double($dbu)}] [expr {($array_y + $comparators * $strip_h) / double($dbu)}]]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The ports are placed already. Placement with -skip_io would run without
# its timing and routability modes.
set options [list -density $place(density)]
if {$place(timing_driven)} {
    lappend options -timing_driven
}
if {$place(routability)} {
    lappend options -routability_driven -routability_target_rc_metric $place(routability_target)
}
global_placement {*}$options

# Array registers are released after global placement, so that
# legalization and later repairs can size and shift them.
dict for {comparator bits} $slot {
    dict for {bit registers} $bits {
        dict for {row inst} $registers {
            $inst setPlacementStatus PLACED
        }
    }
}

# ----------------------------------------------------------------------------
# SRAM read registers
# ----------------------------------------------------------------------------
# The SRAM read access leaves about 0.1 ns of the bus period, so each
# register behind a data output is moved to the row just outside the halo,
# in line with its pin. Legalization then packs them along the pin edge.

# Loads of a net, also those behind buffers and inverters. Timing-driven
# global placement can leave an inverter pair on a read data net.
proc loads_through_buffers {net} {
    set loads {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_inv_*} $master]} {
                set out [[$inst findITerm [expr {[string match {sg13g2_buf_*} $master] ? "X" : "Y"}]] getNet]
                if {$out ne "NULL"} {
                    lappend queue $out
                }
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

set halo  [expr {round($floorplan(halo) * [$block getDbUnitsPerMicron])}]
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set y [expr {[$box yMax] + $halo}]
    } else {
        set y [expr {[$box yMin] - $halo - $row_h}]
    }
    foreach iterm [$inst getITerms] {
        if {![string match {*_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin_x [lindex [$iterm getAvgXY] 1]
        foreach load [loads_through_buffers [$iterm getNet]] {
            set reader [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && [[$reader getMaster] isSequential]} {
                $reader setLocation [expr {$pin_x - [[$reader getMaster] getWidth] / 2}] $y
                incr moved
            }
        }
    }
}
puts "place: $moved SRAM read registers moved to their pin edges"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains are cut from one Hilbert-curve order of the flops, domain after
# domain, so each chain covers a compact region. A chain that passes from
# one clock tree to another gets a lockup latch on the launching clock.

proc is_scan_flop {inst} {
    global scan
    return [expr {[[$inst getMaster] getName] in [dict values $scan(map)]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_pin {inst names} {
    foreach name $names {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# Walks a clock net up through gates, buffers and inverters to a domain
# root. A flop behind an odd number of inverters takes the falling edge and
# gets a domain of its own, which no chain accepts.
proc clock_domain {net} {
    global scan domain_cache
    set trail {}
    set parity 0
    while {1} {
        if {[info exists domain_cache($net)]} {
            lassign $domain_cache($net) domain above
            set parity [expr {$parity ^ $above}]
            break
        }
        lappend trail [list $net $parity]
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            set domain [expr {[llength $bterms] ? "port:[[lindex $bterms 0] getName]" : "undriven"}]
            break
        }
        set inst [$driver getInst]
        set domain ""
        foreach {name pattern} $scan(domains) {
            if {[matches_any [$inst getName] [list $pattern]]} {
                set domain $name
            }
        }
        if {$domain ne ""} {
            break
        }
        if {[string match {sg13g2_inv_*} [[$inst getMaster] getName]]} {
            set parity [expr {$parity ^ 1}]
        }
        set upstream [input_pin $inst {CLK A}]
        if {$upstream eq "NULL" || [$upstream getNet] eq "NULL"} {
            set domain "unknown:[plain_name [$inst getName]]"
            break
        }
        set net [$upstream getNet]
    }
    foreach visited $trail {
        lassign $visited seen at
        set domain_cache($seen) [list $domain [expr {$parity ^ $at}]]
    }
    return [expr {$parity ? "$domain:falling" : $domain}]
}

proc hilbert_index {order x y} {
    set n [expr {1 << $order}]
    set d 0
    for {set s [expr {$n >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        set d [expr {$d + $s * $s * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$n - 1 - $x}]
                set y [expr {$n - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $d
}

# A first stage is a synchronizer flop whose data does not come from
# another flop of the same synchronizer.
proc is_sync_first_stage {inst} {
    global scan
    set name [plain_name [$inst getName]]
    if {![matches_any $name $scan(sync_patterns)]} {
        return 0
    }
    set prefix [string range $name 0 [string last . $name]]
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return 1
    }
    set source [$driver getInst]
    return [expr {!([is_scan_flop $source] && [string first $prefix [plain_name [$source getName]]] == 0)}]
}

proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$block makeNewNetName]]
        $iterm connect $net
    }
    return $net
}

# Removes buffers and tie cells left without loads.
proc sweep_net {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        return
    }
    set upstream {}
    foreach inst $drivers {
        if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]]
            && ![string match {sg13g2_tie*} [[$inst getMaster] getName]]} {
            return
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend upstream [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach next $upstream {
        sweep_net $next
    }
}

set span   [expr {max([$core dx], [$core dy])}]
set cells  [expr {1 << $scan(curve_order)}]

set domain_flops [dict create]
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    if {$domain ni [dict keys $scan(domains)]} {
        error "scan: [plain_name [$inst getName]] has no known clock root ($domain)"
    }
    lassign [$inst getLocation] x y
    set gx [expr {min($cells - 1, int(($x - [$core xMin]) * double($cells) / $span))}]
    set gy [expr {min($cells - 1, int(($y - [$core yMin]) * double($cells) / $span))}]
    dict lappend domain_flops $domain [list [hilbert_index $scan(curve_order) $gx $gy] $inst]
}

set ordered {}
foreach domain [dict keys $scan(domains)] {
    if {[dict exists $domain_flops $domain]} {
        foreach item [lsort -integer -index 0 [dict get $domain_flops $domain]] {
            lappend ordered [list [lindex $item 1] $domain]
        }
    }
}

# Control bits of the clock controllers: already a shift register from
# scan_in[15] in the RTL. Chain 15 goes on from its end.
set control {}
foreach inst [$block getInsts] {
    if {[matches_any [$inst getName] $scan(control_bits)]} {
        lappend control $inst
    }
}
set control_ends {}
foreach inst $control {
    set feeds_control 0
    set net [[$inst findITerm Q] getNet]
    if {$net ne "NULL"} {
        foreach iterm [loads_through_buffers $net] {
            if {[[$iterm getMTerm] getName] eq "D" && [lsearch -exact $control [$iterm getInst]] >= 0} {
                set feeds_control 1
            }
        }
    }
    if {!$feeds_control} {
        lappend control_ends $inst
    }
}
if {[llength $control_ends] != 1} {
    error "scan: expected one end of the control shift register, found [llength $control_ends]"
}
set control_end [lindex $control_ends 0]

set chains $scan(chains)
set total  [expr {[llength $ordered] + [llength $control]}]
set base   [expr {$total / $chains}]
set extra  [expr {$total % $chains}]

set lockup_master [$db findMaster $scan(lockup_cell)]
set tie_master    [$db findMaster $scan(tie_high_cell)]
set lockups 0
set position 0
set report [open $build_dir/reports/scan_chains.rpt w]

for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    if {$chain == $chains - 1} {
        set take [expr {$length - [llength $control]}]
    } else {
        set take $length
    }
    set members [lrange $ordered $position [expr {$position + $take - 1}]]
    incr position $take

    # Keep a synchronizer first stage off the end of the chain and off the
    # end of each clock domain's run, where a lockup latch follows.
    set count [llength $members]
    for {set end 0} {$end < $count} {incr end} {
        set domain [lindex $members $end 1]
        if {$end < $count - 1 && [lindex $members [expr {$end + 1}] 1] eq $domain} {
            continue
        }
        if {![is_sync_first_stage [lindex $members $end 0]]} {
            continue
        }
        set swap -1
        for {set i [expr {$end - 1}]} {$i >= 0 && [lindex $members $i 1] eq $domain} {incr i -1} {
            if {![is_sync_first_stage [lindex $members $i 0]]} {
                set swap $i
                break
            }
        }
        if {$swap < 0} {
            error "scan: chain $chain can only end a run of $domain on a synchronizer first stage"
        }
        set moved [lindex $members $swap]
        lset members $swap [lindex $members $end]
        lset members $end $moved
    }

    set in_bterm [$block findBTerm "$scan(in_port)\[$chain\]"]
    if {$chain == $chains - 1} {
        set source_net    [output_net $control_end Q]
        set source_domain control
        set source_clock  [[$control_end findITerm CLK] getNet]
    } else {
        set source_net [$in_bterm getNet]
        if {$source_net eq "NULL"} {
            set source_net [odb::dbNet_create $block "$scan(in_port)\[$chain\]"]
            $in_bterm connect $source_net
        }
        set source_domain port
        set source_clock  NULL
    }

    set chain_lockups 0
    set domains {}
    foreach member $members {
        lassign $member inst domain
        if {$source_domain ni [list port $domain]} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$chain_lockups"]
            set tie   [odb::dbInst_create $block $tie_master "scan_lockup_tie_${chain}_$chain_lockups"]
            set high  [odb::dbNet_create $block "scan_lockup_high_${chain}_$chain_lockups"]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm D] connect $source_net
            [$latch findITerm GATE_N] connect $source_clock
            set source_net [output_net $latch Q]
            foreach cell [list $latch $tie] {
                $cell setLocation {*}[$inst getLocation]
                $cell setPlacementStatus PLACED
            }
            incr chain_lockups
            incr lockups
        }
        [$inst findITerm SCD] connect $source_net
        set source_net    [output_net $inst Q]
        set source_domain $domain
        set source_clock  [[$inst findITerm CLK] getNet]
        if {$domain ni $domains} {
            lappend domains $domain
        }
    }

    set out_bterm [$block findBTerm "$scan(out_port)\[$chain\]"]
    set old_net [$out_bterm getNet]
    if {$old_net ne "NULL"} {
        $out_bterm disconnect
        sweep_net $old_net
    }
    $out_bterm connect $source_net

    set count [expr {[llength $members] + ($chain == $chains - 1 ? [llength $control] : 0)}]
    puts [format "scan: chain %2d  %5d cells  %d lockup  %s" $chain $count $chain_lockups $domains]
    puts $report [format "chain %2d  cells %5d  lockups %d  domains %s" $chain $count $chain_lockups $domains]
    foreach member $members {
        puts $report "  [plain_name [[lindex $member 0] getName]]"
    }
}
close $report

if {$position != [llength $ordered]} {
    error "scan: [expr {[llength $ordered] - $position}] flops were left off the chains"
}
puts "scan: [llength $ordered] flops and [llength $control] control bits on $chains chains, $lockups lockup latches"

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement

# The scan enable is held constant in every mode, which hides its fan-out
# from repair. Free it while the design rules are repaired so that it gets
# a buffer tree.
unset_case_analysis [get_ports $scan(enable_port)]
repair_design
read_sdc $::env(SDC_FILE)

detailed_placement
if {$place(repair_timing)} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $place(setup_margin)
    detailed_placement
}
optimize_mirroring
global_connect
check_placement -verbose

run_hook place_post

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement

set timing [open $build_dir/reports/place_timing.rpt w]
set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}
foreach clock [lsort $clocks] {
    set paths [find_timing_paths -path_group $clock -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
    set tns 0.0
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0.0} {
            set tns [expr {$tns + $slack}]
            incr failing
        }
    }
    set worst [find_timing_paths -path_group $clock -group_path_count 1 -sort_by_slack]
    set wns [expr {[llength $worst] ? [format %.3f [get_property [lindex $worst 0] slack]] : "none"}]
    set early [find_timing_paths -path_delay min -path_group $clock -group_path_count 1 -sort_by_slack]
    set hold [expr {[llength $early] ? [format %.3f [get_property [lindex $early 0] slack]] : "none"}]
    set line [format "%-12s wns %8s  tns %9.3f  failing %5d  hold %8s" $clock $wns $tns $failing $hold]
    foreach {name target} $place(wns_target) {
        if {[string match "${name}*" $clock] && $wns ne "none"} {
            append line [expr {$wns >= $target ? "  meets $target" : "  misses $target"}]
        }
    }
    puts "place: $line"
    puts $timing $line
}
close $timing

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $build_dir/reports/place_paths.rpt
report_design_area
report_design_area > $build_dir/reports/place_area.rpt

# Congestion estimate: a global route of the placed design, with the
# overflow of each signal layer summed over its gcells.
if {$place(route_estimate)} {
    global_route -allow_congestion -congestion_report_file $build_dir/reports/place_congestion.rpt

    set tech  [ord::get_db_tech]
    set grid  [$block getGCellGrid]
    set nx    [llength [$grid getGridX]]
    set ny    [llength [$grid getGridY]]
    lassign [split $common(signal_layers) -] lowest highest
    set first [[$tech findLayer $lowest] getRoutingLevel]
    set last  [[$tech findLayer $highest] getRoutingLevel]
    set total 0.0
    set congestion [open $build_dir/reports/place_overflow.rpt w]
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
        puts "place: $line"
        puts $congestion $line
    }
    puts $congestion [format "%-8s overflow %8.0f" total $total]
    close $congestion
}

save_stage 3_place
