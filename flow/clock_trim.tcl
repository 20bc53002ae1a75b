# ============================================================================
# clock_trim.tcl    Trunk and SRAM branch trim on the routed layout
# ============================================================================

# The clock stage tunes the trunks and the SRAM branches on its placement
# estimate, and the trees reach the routed layout up to 0.2 ns faster. Here
# each trunk and branch that the extraction finds off target is tuned again
# on the placement estimate, towards a goal moved by the difference between
# the two readings, and then routed as an ECO. Tree nets whose slew would
# pass the limit get a larger driver first.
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
            && [matches_any [[[driver_of $net] getInst] getName] {sram* trim*_sram*}]} {
            set pin $iterm
        }
    }
    if {$pin eq "NULL"} {
        error "trim: no clock branch at [$inst getName]"
    }
    lappend trim_srams [list $inst $pin [read_registers $inst]]
}

# Tree nets below the controllers' muxes
proc tree_nets {} {
    global trim_muxes
    set nets  {}
    set queue [lmap mux [dict values $trim_muxes] {output_of $mux}]
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [loads_of $net] {
            if {[passes_clock $iterm] && [output_of [$iterm getInst]] ne "NULL"} {
                lappend queue [output_of [$iterm getInst]]
            }
        }
    }
    return $nets
}

# Slew at the typical corner, read between the slow and the fast corner's.
# Cell slews scale about 1.17 : 1 : 0.70 between the corners and wire slews
# hardly at all, so the estimate lies at or above the typical slew.
proc scene_slew {pin scene} {
    with_output_to_variable text {report_slews -scene $scene -digits 5 $pin}
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        error "trim: no slew at [get_full_name $pin] in $scene"
    }
    return [expr {max($rise, $fall)}]
}

proc typical_slew {pin} {
    set slow [scene_slew $pin func_slow]
    set fast [scene_slew $pin func_fast]
    return [expr {$fast + 0.64 * ($slow - $fast)}]
}

# Tree nets whose worst load passes the constraints' clock-path slew limit
# at the slow corner, or the register limit at the typical corner
proc slew_misses {margin} {
    global cts route
    if {![info exists ::clock_path_slew]} {
        error "trim: the constraints set no clock_path_slew"
    }
    set slow_limit [expr {$::clock_path_slew - $margin}]
    set typ_limit  [expr {$cts(slew_limit) - $margin}]
    set misses {}
    foreach net [tree_nets] {
        set worst {}
        foreach load [loads_of $net] {
            set pin [get_pins [plain_name [pin_name $load]]]
            if {[get_property $pin slew_max] <= min($slow_limit, $typ_limit)} {
                continue
            }
            set slow [scene_slew $pin func_slow]
            set typ  [typical_slew $pin]
            set over [expr {max($slow - $slow_limit, $typ - $typ_limit)}]
            if {$over > 0.0 && ($worst eq {} || $over > [lindex $worst 2])} {
                set worst [list $load $slow $over]
            }
        }
        if {$worst ne {}} {
            lappend misses [list $net {*}[lrange $worst 0 1]]
        }
    }
    return $misses
}

# First clock gate above a set of registers, if all of them hang below it
proc read_gate {registers} {
    foreach net [nets_above [lindex $registers 0]] {
        set driver [driver_of $net]
        if {$driver ne "NULL" && [is_clock_gate [$driver getInst]]} {
            set gate [$driver getInst]
            set below [tree_sinks [output_of $gate]]
            foreach register $registers {
                if {[lsearch -exact $below $register] < 0} {
                    return NULL
                }
            }
            return $gate
        }
    }
    return NULL
}

# A buffer in front of a clock gate and delay cells after it, until the
# gate's clock comes later by shift
proc shift_gate {gate shift prefix} {
    global cts block
    set clk    [$gate findITerm CLK]
    set goal   [expr {[arrival $clk] + $shift}]
    set driver [[driver_of [$clk getNet]] getInst]
    set held   [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    set name   [get_full_name [insert_buffer -load_pins [list [get_pins [plain_name [pin_name $clk]]]] \
                   -buffer_cell [lindex $cts(trunk_cells) end] -buffer_name $prefix \
                   -net_name ${prefix}_net -location [location_of $gate]]]
    $driver setDoNotTouch $held
    set first  [$block findInst $name]
    update_parasitics
    set chain  [grow_chain $first $clk $goal $cts(trunk_cells) ${prefix}_delay [location_of $gate]]
    return [concat [list $first] $chain]
}

proc route_eco {} {
    global route build_dir
    detailed_placement
    global_route -end_incremental -allow_congestion -critical_nets_percentage $route(critical_nets) \
        -congestion_report_file $build_dir/reports/route_congestion.rpt
    detailed_route \
        -bottom_routing_layer $route(bottom_layer) \
        -top_routing_layer    $route(top_layer) \
        -droute_end_iter      $route(end_iteration) \
        -verbose              1
}

proc clock_figures {} {
    global trim_muxes trim_srams cts
    set figures {}
    dict for {port mux} $trim_muxes {
        set sinks [tree_sinks [output_of $mux]]
        dict set figures $port [mean_arrival $sinks]
        if {$port eq [lindex $cts(controllers) 0]} {
            dict set figures latest [tcl::mathfunc::max {*}[lmap sink $sinks {arrival $sink}]]
        }
    }
    foreach item $trim_srams {
        lassign $item inst pin registers
        dict set figures [$inst getName] [sram_leads $pin $registers]
        dict set figures "[$inst getName] last" [tcl::mathfunc::max {*}[lmap register $registers {arrival $register}]]
    }
    return $figures
}

# The routed trees are read at the slow corner's maximum RC, as sign-off
# times them. The kit has one set of extraction rules, so the capacitance of
# the nominal extraction is scaled as for the slow timing view.
proc extract_routed {} {
    global route finish build_dir
    extract_layout
    write_spef $build_dir/trim_nominal.spef
    set scale   [dict get $finish(view_rc) slow]
    set nominal [open $build_dir/trim_nominal.spef]
    set scaled  [open $build_dir/trim_slow.spef w]
    fconfigure $nominal -translation binary
    fconfigure $scaled -translation binary
    set found 0
    while {[gets $nominal line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $scaled "*C_UNIT [format %g [expr {$value * $scale}]] $unit"
            set found 1
            break
        }
        puts $scaled $line
    }
    if {!$found} {
        error "trim: no *C_UNIT line in $build_dir/trim_nominal.spef"
    }
    fcopy $nominal $scaled
    close $nominal
    close $scaled
    read_spef $build_dir/trim_slow.spef
    file delete $build_dir/trim_nominal.spef $build_dir/trim_slow.spef
}

lassign $cts(macro_lead) lead_min lead_max
set report [open $build_dir/reports/route_clock_trim.rpt w]

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# A buffer below the largest size that a tree buffer drives is sized up one
# step. Any other buffer gets a repeater of its own size halfway along the
# wire to the load with the worst slew, which takes all of the net's loads:
# a buffer of the largest size cannot grow, and a larger buffer behind a
# clock gate would pass the miss on to the gate's weak output. The registers
# below a repeater come a little later, and the rounds that follow tune the
# trunks and SRAM branches on that. A miss at any other driver stays, and
# the final report lists it.
# A delay cell of a trunk has the weakest output of the chain and may drive
# the root buffer of a tree over a long wire. It gets a buffer beside it,
# which drives that wire instead. The buffer sits above every sink of the
# tree, so it moves the insertion delay and leaves skew and leads alone.
proc repair_slew {stage margin} {
    global cts route report block
    extract_routed
    set resized {}
    foreach item [slew_misses $margin] {
        lassign $item net load slew
        set driver [[driver_of $net] getInst]
        set master [[$driver getMaster] getName]
        set sizes  [lsearch -all -inline -glob $cts(macro_sizes) sg13g2_buf_*]
        set index  [lsearch -exact $sizes $master]
        set above  [expr {$index >= 0 ? [driver_of [[$driver findITerm A] getNet]] : "NULL"}]
        set fed    [expr {$above ne "NULL" && [lsearch -exact $sizes [[[$above getInst] getMaster] getName]] >= 0}]
        if {$index >= 0 && $index < [llength $sizes] - 1 && $fed} {
            set next [lindex $sizes [expr {$index + 1}]]
            if {[llength $resized] == 0} {
                global_route -start_incremental
            }
            unset_dont_touch [plain_name [$driver getName]]
            replace_cell [plain_name [$driver getName]] $next
            set_dont_touch [plain_name [$driver getName]]
            lappend resized $driver
            set action "$master -> $next"
        } elseif {[string match {sg13g2_dlygate*} $master] && [lsearch -exact $cts(trunk_cells) $master] >= 0} {
            if {[llength $resized] == 0} {
                global_route -start_incremental
            }
            unset_dont_touch [plain_name [$driver getName]]
            set name [get_full_name [insert_buffer -net [$net getName] -buffer_cell $route(trim_slew_buffer) \
                          -buffer_name trim_slew_${stage}_[llength $resized] \
                          -net_name trim_slew_${stage}_net_[llength $resized] \
                          -location [location_of $driver]]]
            set_dont_touch [plain_name [$driver getName]]
            set_dont_touch $name
            lappend resized [$block findInst $name]
            set action "$master, $route(trim_slew_buffer) added"
        } elseif {$index >= 0} {
            if {[llength $resized] == 0} {
                global_route -start_incremental
            }
            set from  [location_of $driver]
            set to    [location_of [$load getInst]]
            set where [list [expr {([lindex $from 0] + [lindex $to 0]) / 2.0}] \
                            [expr {([lindex $from 1] + [lindex $to 1]) / 2.0}]]
            unset_dont_touch [plain_name [$driver getName]]
            set name [get_full_name [insert_buffer -net [$net getName] -buffer_cell $master \
                          -buffer_name trim_repeat_${stage}_[llength $resized] \
                          -net_name trim_repeat_${stage}_net_[llength $resized] -location $where]]
            set_dont_touch [plain_name [$driver getName]]
            set_dont_touch $name
            lappend resized [$block findInst $name]
            set action [format "%s, repeater %s at (%.1f, %.1f)" $master $master {*}$where]
        } else {
            set action "not repaired"
        }
        set line [format "%s slew  %-40s %.3f at %s, %s" $stage [plain_name [$net getName]] $slew [pin_name $load] $action]
        puts "trim: $line"
        puts $report $line
    }
    if {[llength $resized] > 0} {
        route_eco
    }
}

repair_slew first [lindex $route(trim_slew_margin) 0]

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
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
    # An SRAM's lead also counts in the bus domain's skew, so its window
    # ends where its clock pin would come more than the skew limit ahead of
    # the domain's latest sink.
    # Where that window is too narrow for the spread of the read registers,
    # their clock gate takes a delay chain, so that the registers and then
    # the SRAM come later and nearer to the latest sink. The SRAM is tuned
    # again in the next round.
    set branches {}
    set windows  {}
    set shifts   {}
    set latest   [dict get $routed latest]
    foreach item $trim_srams {
        lassign $item inst pin registers
        set name   [$inst getName]
        set last   [dict get $routed "$name last"]
        set upper  [expr {min($lead_max, $cts(skew_limit) - $route(trim_skew_margin) - ($latest - $last))}]
        set window [list $lead_min $upper]
        dict set windows $name $window
        lassign [dict get $routed $name] first_lead last_lead
        set room   [expr {$upper - $lead_min - ($last_lead - $first_lead) - 2.0 * $route(trim_lead_margin)}]
        set line [format "round %d  %-45s routed lead %.3f to %.3f  estimated %.3f to %.3f  window %.3f to %.3f" \
                      $round [plain_name $name] {*}[dict get $routed $name] {*}[dict get $estimated $name] {*}$window]
        puts "trim: $line"
        puts $report $line
        set gate [read_gate $registers]
        if {$room < 0.0 && $gate ne "NULL" && $round < $route(trim_rounds)} {
            set shift [expr {-$room}]
            if {![dict exists $shifts $gate] || [dict get $shifts $gate] < $shift} {
                dict set shifts $gate $shift
            }
        } elseif {[lead_miss [dict get $routed $name] $window] > -$route(trim_lead_margin)} {
            lappend branches $item
        }
    }
    if {[llength $trunks] == 0 && [llength $branches] == 0 && [dict size $shifts] == 0} {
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
        # Each edge of the window moves by the difference between the two
        # readings at that end, since the routed spread can be the wider.
        set offset [expr {($estimated_first + $estimated_last - $routed_first - $routed_last) / 2.0}]
        lassign [dict get $windows $name] window_min window_max
        set window [list [expr {$window_min + $estimated_first - $routed_first}] \
                         [expr {$window_max + $estimated_last - $routed_last}]]
        lassign [chain_above $pin {sram_delay* sram_trim* trim*_sram*}] chain branch
        if {$branch eq "NULL" || ![string match {sram_clk*} [plain_name [$branch getName]]]} {
            error "trim: no branch buffer above [pin_name $pin]"
        }
        unset_dont_touch [plain_name [$branch getName]]
        remove_chain $chain
        update_parasitics
        lassign [tune_sram_branch $pin $registers $branch trim${round}_sram $window] chain cell leads
        lappend trimmed $branch {*}$chain
        set line [format "round %d  %-45s %-14s delay cells %d  estimated lead %.3f to %.3f, offset %.3f" \
                      $round [plain_name $name] $cell [llength $chain] {*}$leads $offset]
        puts "trim: $line"
        puts $report $line
    }
    dict for {gate shift} $shifts {
        set chain [shift_gate $gate $shift trim${round}_gate]
        lappend trimmed {*}$chain
        set line [format "round %d  %-45s read registers later by %.3f, cells %d" \
                      $round [plain_name [$gate getName]] $shift [llength $chain]]
        puts "trim: $line"
        puts $report $line
    }
    foreach inst $trimmed {
        set_dont_touch [plain_name [$inst getName]]
    }

    route_eco
}

repair_slew last [lindex $route(trim_slew_margin) 1]

extract_routed
set final [clock_figures]
dict for {key value} $final {
    set line [format "final  %-45s %s" [plain_name $key] [join [lmap item $value {format %.3f $item}] " to "]]
    puts "trim: $line"
    puts $report $line
}
foreach item [slew_misses 0.0] {
    lassign $item net load slew
    set line [format "final  slew %.3f at %s" $slew [pin_name $load]]
    puts "trim: $line"
    puts $report $line
}
close $report
