# ============================================================================
# cts.tcl    Clock trees, trunks and post-tree repair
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

read_db $build_dir/3_place.odb
read_sdc $::env(SDC_FILE)
source $common(rc_file)
set_dont_use $common(dont_use)
set_routing_layers -signal $common(signal_layers)

set block [ord::get_db_block]
set slow  [lindex [dict keys $cts(corners)] 0]
set ::clock_scene $slow

source [file join [file dirname [info script]] clock_procs.tcl]

# ----------------------------------------------------------------------------
# Roots and controller loads
# ----------------------------------------------------------------------------
# The pulse generators sit on the functional clock ahead of each controller's
# gate, and scan_clk reaches the trees through the muxes. These loads are
# taken off their nets while the trees are built, since the tree builder
# would otherwise delay them to the latency of the trees behind the gates.
set roots {}
set gates {}
set held  {}

foreach {port controller} $cts(controllers) {
    set port_net [[$block findBTerm $port] getNet]
    set gate NULL
    foreach iterm [loads_of $port_net] {
        set inst [$iterm getInst]
        if {[is_clock_gate $inst] && [string match "$controller.*" [plain_name [$inst getName]]]} {
            set gate $inst
        } else {
            lappend held [list $port [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
    }
    if {$gate eq "NULL"} {
        error "cts: no clock gate of $controller on $port"
    }
    set mux [[lindex [loads_of [output_of $gate]] 0] getInst]
    dict set gates $port $gate
    dict set roots $port $mux
}

set tck_loads [loads_of [[$block findBTerm $cts(tck_port)] getNet]]
if {[llength $tck_loads] != 1} {
    error "cts: $cts(tck_port) should drive only its clock mux"
}
dict set roots $cts(tck_port) [[lindex $tck_loads 0] getInst]

set scan_net [[$block findBTerm $cts(scan_port)] getNet]
foreach iterm [loads_of $scan_net] {
    if {[$iterm getInst] in [dict values $roots]} {
        lappend held [list $cts(scan_port) [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
}

# SRAMs that are clocked ahead of their read registers
set bus_root [output_of [dict get $roots [lindex $cts(controllers) 0]]]
set early {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![matches_any [$inst getName] $cts(early_macros)]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $bus_root} {
            lappend early $iterm
        }
    }
}
if {[llength $early] == 0} {
    error "cts: no SRAM matches $cts(early_macros) on the bus clock"
}

# The tree builder would move the controllers' gates and muxes to the
# middle of their trees, away from the clock pins and from the pulse
# generators. They keep their places while the trees are built.
set controller_cells [concat [dict values $gates] [dict values $roots]]
foreach iterm [loads_of $scan_net] {
    if {[is_clock_gate [$iterm getInst]]} {
        lappend controller_cells [$iterm getInst]
    }
}
foreach inst $controller_cells {
    $inst setPlacementStatus FIRM
}

foreach item $held {
    lassign $item port name pin
    [[$block findInst $name] findITerm $pin] disconnect
}
foreach iterm $early {
    $iterm disconnect
}
puts "cts: [llength $held] controller loads and [llength $early] SRAM clock pins held off the trees"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The builder gets a tighter clock-path slew limit than the constraints',
# since the routed trees come out slower than its estimate.
set_max_transition $cts(slow_slew) -clock_path [all_clocks]

set tree_args [list -buf_list $cts(buffers) -sink_clustering_size $cts(cluster_size)]
run_hook cts_tree
clock_tree_synthesis {*}$tree_args
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $build_dir/reports/cts_tree.rpt

# Controller loads go back next to their own gate, or onto scan_clk.
foreach item $held {
    lassign $item port name pin
    if {[dict exists $gates $port]} {
        set net [[[dict get $gates $port] findITerm CLK] getNet]
    } else {
        set net $scan_net
    }
    [[$block findInst $name] findITerm $pin] connect $net
}
foreach inst $controller_cells {
    $inst setPlacementStatus PLACED
}

# Pulse generator clock buffers
dict for {port gate} $gates {
    set pins {}
    foreach item $held {
        lassign $item held_port name pin
        if {$held_port eq $port} {
            lappend pins [plain_name $name]/$pin
        }
    }
    if {[llength $pins] > 0} {
        insert_buffer -load_pins [get_pins $pins] -buffer_cell [lindex $cts(buffers) 0] \
            -buffer_name pgen_clk_$port -net_name pgen_clk_${port}_net -location [location_of $gate]
    }
}

estimate_parasitics -placement

# A controller far from its clock pin can be left at the end of a long
# wire. Repeaters go in halfway along the worst wire between the pin and
# the gate until every slew there is in hand. These nets are long wires,
# whose slew hardly changes between corners, so they are held to the
# typical-corner limit at the slow corner.
dict for {port gate} $gates {
    for {set count 0} {$count < 6} {incr count} {
        set worst {}
        foreach net [nets_above [$gate findITerm CLK]] {
            foreach load [loads_of $net] {
                set slew [get_property [get_pins [plain_name [pin_name $load]]] slew_max]
                if {$worst eq {} || $slew > [lindex $worst 0]} {
                    set worst [list $slew $net $load]
                }
            }
        }
        lassign $worst slew net load
        puts [format "cts: %s worst slew %.3f at %s" $port $slew [pin_name $load]]
        if {$slew <= $cts(slew_limit)} {
            break
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set box  [[lindex [$net getBTerms] 0] getBBox]
            set dbu  [$block getDbUnitsPerMicron]
            set from [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
        } else {
            set from [location_of [$driver getInst]]
        }
        set to    [location_of [$load getInst]]
        set where [list [expr {([lindex $from 0] + [lindex $to 0]) / 2.0}] \
                        [expr {([lindex $from 1] + [lindex $to 1]) / 2.0}]]
        set name  [get_full_name [insert_buffer -net [$net getName] -buffer_cell [lindex $cts(buffers) end] \
                       -buffer_name repeat_$port -net_name repeat_${port}_net -location $where]]
        estimate_parasitics -placement
        puts [format "cts: %s slew %.3f at %s, repeater %s" $port $slew [pin_name $load] $name]
    }
}

# ----------------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------------
# Each functional tree is too short for its insertion target. The missing
# delay goes into a chain of delay cells between the controller's mux and
# the top of the tree, placed at the mux.
set own_cells {}
set report [open $build_dir/reports/cts_trunks.rpt w]
foreach {port target} $cts(insertion) {
    lassign [tune_trunk [dict get $roots $port] $target trunk_$port] chain sinks below mean final
    lappend own_cells {*}$chain
    set line  [format "%-10s sinks %6d  tree %.3f  before %.3f  after %.3f  target %.3f  cells %d" \
                   $port $sinks $below $mean $final $target [llength $chain]]
    puts "cts: $line"
    puts $report $line
    foreach inst $chain {
        puts $report "  [$inst getName] [[$inst getMaster] getName]"
    }
}
close $report

# ----------------------------------------------------------------------------
# SRAM clock branches
# ----------------------------------------------------------------------------
# Each trace SRAM is clocked ahead of the registers that take its data, by
# the middle of the lead window. Its clock pin gets a branch of its own from
# a net above the read registers' clock gate. The branch buffer stands at
# the tap's driver and its delay cells beside the pin.
lassign $cts(macro_lead) lead_min lead_max
set lead_mid [expr {($lead_min + $lead_max) / 2.0}]
set report   [open $build_dir/reports/cts_srams.rpt w]

foreach pin $early {
    set macro     [$pin getInst]
    set registers [read_registers $macro]
    if {[llength $registers] == 0} {
        error "cts: [$macro getName] has no read registers"
    }

    # Taps are the nets above the read registers' clock gate with room for
    # one more load.
    set taps {}
    set gate_seen 0
    foreach net [nets_above [lindex $registers 0]] {
        set driver [driver_of $net]
        if {$gate_seen && [llength [loads_of $net]] < $cts(fanout_limit)} {
            lappend taps $net
        }
        if {$driver ne "NULL" && [is_clock_gate [$driver getInst]]} {
            set gate_seen 1
        }
        if {[llength $taps] >= $cts(macro_taps)} {
            break
        }
    }
    if {[llength $taps] == 0} {
        error "cts: no tap for [$macro getName]"
    }

    # The tap with the smallest lead at or above the middle, else the one
    # with the largest lead, then delay cells down towards the middle.
    set leads {}
    foreach tap $taps {
        $pin connect $tap
        set name [get_full_name [insert_buffer -load_pins [list [get_pins [plain_name [pin_name $pin]]]] \
                      -buffer_cell $cts(macro_buffer) -buffer_name sram_clk -net_name sram_clk_net \
                      -location [location_of [[driver_of $tap] getInst]]]]
        estimate_parasitics -placement
        lappend leads [list $tap [expr {[mean_arrival $registers] - [arrival $pin]}]]
        remove_cell [$block findInst $name]
        $pin disconnect
    }
    set above [lmap item $leads {if {[lindex $item 1] >= $lead_mid} {set item} else {continue}}]
    if {[llength $above] > 0} {
        set tap [lindex [lsort -real -index 1 $above] 0 0]
    } else {
        set tap [lindex [lsort -real -index 1 $leads] end 0]
    }

    $pin connect $tap
    set name   [get_full_name [insert_buffer -load_pins [list [get_pins [plain_name [pin_name $pin]]]] \
                    -buffer_cell $cts(macro_buffer) -buffer_name sram_clk -net_name sram_clk_net \
                    -location [location_of [[driver_of $tap] getInst]]]]
    set branch [$block findInst $name]
    update_parasitics
    lassign [tune_sram_branch $pin $registers $branch sram $cts(macro_lead)] chain cell leads
    lappend own_cells $branch {*}$chain

    set line [format "%-45s tap %-28s %-14s delay cells %d  lead %.3f to %.3f" \
                  [plain_name [$macro getName]] [$tap getName] $cell [llength $chain] {*}$leads]
    puts "cts: $line"
    puts $report $line
}
close $report

# ----------------------------------------------------------------------------
# Scan clock branches
# ----------------------------------------------------------------------------
# In shift every tree hangs on scan_clk. Each mux input from scan_clk gets
# a delay chain that brings its tree's mean up to, and not past, the latest
# tree's, so the trees stay within the skew limit of the one shift clock.
set branches {}
foreach {port mux} $roots {
    set input [$mux findITerm A1]
    set name  [get_full_name [insert_buffer -load_pins [list [get_pins [plain_name [pin_name $input]]]] \
                   -buffer_cell [lindex $cts(buffers) 0] -buffer_name scan_$port -net_name scan_${port}_net \
                   -location [location_of $mux]]]
    dict set branches $port [$block findInst $name]
    lappend own_cells [$block findInst $name]
}
estimate_parasitics -placement

set shift  {}
set latest 0.0
foreach {port mux} $roots {
    set input [$mux findITerm A1]
    set below [expr {[mean_arrival [tree_sinks [output_of $mux]]] - [arrival [$mux findITerm X]]}]
    set ahead [arrival $input]
    dict set shift $port [list $below $ahead]
    set latest [expr {max($latest, $below + $ahead)}]
}

set report [open $build_dir/reports/cts_scan.rpt w]
foreach {port mux} $roots {
    set input [$mux findITerm A1]
    lassign [dict get $shift $port] below ahead
    set goal  [expr {$latest - $below}]
    set chain [grow_chain [dict get $branches $port] $input $goal $cts(trunk_cells) scan_$port [location_of $mux] 0]
    lappend own_cells {*}$chain
    set line [format "%-10s tree %.3f  scan_clk at the mux %.3f -> %.3f  goal %.3f  cells %d" \
                  $port $below $ahead [arrival $input] $goal [expr {[llength $chain] + 1}]]
    puts "cts: $line"
    puts $report $line
}
close $report

# ----------------------------------------------------------------------------
# Control bit clocks
# ----------------------------------------------------------------------------
# Each controller's control bits take scan_clk through their own gate and
# head chain 15, so in shift they are port registers of scan_in[15]. A
# delay chain behind the gate brings them to the trees' shift mean. The
# gate is enabled by scan_en, which func holds low, so that case is lifted
# while the chain is grown.
unset_case_analysis [get_ports $cts(scan_enable)]
set control_gates {}
set queue [list $scan_net]
while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[is_clock_gate $inst]} {
            lappend control_gates $inst
        } elseif {[passes_clock $iterm] && [output_of $inst] ne "NULL"} {
            lappend queue [output_of $inst]
        }
    }
}
set report [open $build_dir/reports/cts_control.rpt w]
foreach gate $control_gates {
    set bits [tree_sinks [output_of $gate]]
    if {[llength $bits] == 0} {
        continue
    }
    set before [mean_arrival $bits]
    set prefix ctl_[string map {. _} [plain_name [$gate getName]]]
    set chain [grow_chain $gate [lindex $bits 0] $latest $cts(trunk_cells) $prefix [location_of $gate]]
    lappend own_cells {*}$chain
    set line [format "%-28s bits %d  before %.3f  after %.3f  goal %.3f  cells %d" \
                  [plain_name [$gate getName]] [llength $bits] $before [mean_arrival $bits] $latest [llength $chain]]
    puts "cts: $line"
    puts $report $line
}
close $report
set_case_analysis 0 [get_ports $cts(scan_enable)]

# The trees are held as built while setup and hold are repaired, since the
# trunks, branches and chains were tuned on them.
set tree_cells {}
set queue {}
foreach port [concat [dict keys $roots] [list $cts(scan_port)]] {
    lappend queue [[$block findBTerm $port] getNet]
}
while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        set next [output_of $inst]
        if {$next eq "NULL" || [dict exists $tree_cells [$inst getName]]} {
            continue
        }
        if {[passes_clock $iterm] || ($inst in [dict values $roots] && [[$iterm getMTerm] getName] in {A0 A1})} {
            dict set tree_cells [$inst getName] 1
            lappend queue $next
        }
    }
}
foreach name [dict keys $tree_cells] {
    if {[regexp {^sg13g2_(buf|dlygate)} [[[$block findInst $name] getMaster] getName]]} {
        set_dont_touch $name
    }
}

# ----------------------------------------------------------------------------
# Constraints with the trees
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
check_placement -verbose
estimate_parasitics -placement -spef_file $build_dir/4_cts.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set timing [open $build_dir/reports/cts_timing.rpt w]
foreach corner [dict keys $cts(corners)] {
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set late  [find_timing_paths -path_group $clock -group_path_count 1000000 -endpoint_path_count 1 \
                       -slack_max 0.0 -corner $corner]
        set tns 0.0
        foreach path $late {
            set tns [expr {$tns + min(0.0, [get_property $path slack])}]
        }
        set worst [find_timing_paths -path_group $clock -group_path_count 1 -sort_by_slack -corner $corner]
        set early [find_timing_paths -path_delay min -path_group $clock -group_path_count 1 -sort_by_slack -corner $corner]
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
        puts "cts: $line"
        puts $timing $line
    }
}
close $timing

report_clock_latency > $build_dir/reports/cts_latency.rpt
report_design_area

save_stage 4_cts
