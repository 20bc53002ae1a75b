# ============================================================================
# clock_report.tcl    Clock-tree figures by domain, mode and corner
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root/build/dtu"}]
set tree_def  [expr {[info exists ::env(CLOCK_DEF)] ? $::env(CLOCK_DEF) : "$build_dir/4_cts.def"}]
set tree_spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "[file rootname $tree_def]_slow.spef"}]
set sdc_dir   [expr {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""
                   ? [file dirname [file normalize $::env(SDC_FILE)]] : "$root/constraints"}]

set modes   {func shift capture}
set corners {
    slow     {slow_1p08V_125C slow_1p08V_125C}
    typ      {typ_1p20V_25C   typ_1p20V_25C}
    fast     {fast_1p32V_m40C fast_1p32V_m55C}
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

# ============================================================================
# One mode at one corner
# ============================================================================
# The script runs itself once for each mode and corner, with the mode, the
# corner and the result file in the environment.
if {[info exists ::env(CLOCK_REPORT_MODE)]} {
    set mode   $::env(CLOCK_REPORT_MODE)
    set corner $::env(CLOCK_REPORT_CORNER)
    lassign [dict get $corners $corner] cell_corner sram_corner

    # ------------------------------------------------------------------------
    # Layout, libraries and constraints
    # ------------------------------------------------------------------------
    set cells $common(pdk)/sg13g2_stdcell
    set srams $common(pdk)/sg13g2_sram
    read_lef $cells/lef/sg13g2_tech.lef
    read_lef $cells/lef/sg13g2_stdcell.lef
    read_liberty $cells/lib/sg13g2_stdcell_$cell_corner.lib
    foreach master $common(sram_masters) {
        read_lef $srams/lef/$master.lef
        read_liberty $srams/lib/${master}_$sram_corner.lib
    }
    read_def $tree_def

    cd $root
    set ::clock_tree_built 1
    read_sdc $sdc_dir/$mode.sdc
    source $common(rc_file)
    set tree_spef [string map [list "{corner}" $corner] $tree_spef]
    if {[file exists $tree_spef]} {
        read_spef $tree_spef
    } elseif {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
        puts "clock report: $tree_spef is missing"
        exit 1
    } else {
        estimate_parasitics -placement
    }

    set block [ord::get_db_block]

    # ------------------------------------------------------------------------
    # Clock network
    # ------------------------------------------------------------------------
    proc loads_of {net} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        return $loads
    }

    proc output_of {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                return $iterm
            }
        }
        return NULL
    }

    proc name_of {iterm} {
        return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }

    # Cells through which a clock passes: buffers, inverters, delay cells,
    # clock gates (from CLK) and clock muxes (from either data input).
    proc passes_clock {iterm} {
        set master [[[$iterm getInst] getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            return 1
        }
        if {[string match {sg13g2_*lgcp*} $master]} {
            return [expr {$pin eq "CLK"}]
        }
        if {[string match {sg13g2_mux2*} $master]} {
            return [expr {$pin in {A0 A1}}]
        }
        return 0
    }

    # Walks down from a net. Returns the sinks with their inversion, every
    # pin passed, and every net passed.
    proc walk {start {stop {}}} {
        set sinks {}
        set pins  {}
        set nets  {}
        set seen  {}
        set queue [list [list $start 0]]
        while {[llength $queue] > 0} {
            lassign [lindex $queue 0] net parity
            set queue [lrange $queue 1 end]
            if {[dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            lappend nets $net
            foreach bterm [$net getBTerms] {
                lappend pins [list port [plain [$bterm getName]]]
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend pins [list pin [name_of $iterm]]
                }
            }
            foreach iterm [loads_of $net] {
                lappend pins [list pin [name_of $iterm]]
                set inst [$iterm getInst]
                if {[passes_clock $iterm]} {
                    if {$inst in $stop} {
                        continue
                    }
                    set out [output_of $inst]
                    if {$out ne "NULL"} {
                        set flip [string match {sg13g2_inv*} [[$inst getMaster] getName]]
                        lappend queue [list [$out getNet] [expr {$parity ^ $flip}]]
                    }
                } else {
                    lappend sinks [list $iterm $parity]
                }
            }
        }
        return [list $sinks $pins $nets]
    }

    # First clock mux below a net, through buffers
    proc mux_below {net} {
        set queue [list $net]
        while {[llength $queue] > 0} {
            set net   [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [loads_of $net] {
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match {sg13g2_mux2*} $master]} {
                    return $inst
                }
                if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                    lappend queue [[output_of $inst] getNet]
                }
            }
        }
        return NULL
    }

    # Controllers: the gate whose output reaches a mux, and that mux
    set roots {}
    set gates {}
    foreach {port controller} $cts(controllers) {
        foreach inst [$block getInsts] {
            if {![string match {sg13g2_*lgcp*} [[$inst getMaster] getName]]
                || ![string match "$controller.*" [plain [$inst getName]]]} {
                continue
            }
            set mux [mux_below [[output_of $inst] getNet]]
            if {$mux ne "NULL"} {
                dict set gates $port $inst
                dict set roots $port $mux
            }
        }
        if {![dict exists $roots $port]} {
            puts "clock report: no gate and mux of $controller"
            exit 1
        }
    }
    set tck_mux [mux_below [[$block findBTerm $cts(tck_port)] getNet]]
    if {$tck_mux eq "NULL"} {
        puts "clock report: no clock mux behind $cts(tck_port)"
        exit 1
    }
    dict set roots $cts(tck_port) $tck_mux
    set muxes [dict values $roots]

    # Trees behind the muxes
    set trees {}
    foreach {port mux} $roots {
        dict set trees $port [walk [[output_of $mux] getNet]]
    }

    # Ahead of the trees: port nets, controller gates, scan branches
    set ahead_pins {}
    set ahead_nets {}
    set controller_sinks {}
    foreach port [concat [dict keys $roots] [list $cts(scan_port)]] {
        lassign [walk [[$block findBTerm $port] getNet] $muxes] sinks pins nets
        lappend ahead_pins {*}$pins
        lappend ahead_nets {*}$nets
        foreach item $sinks {
            lappend controller_sinks [list $port {*}$item]
        }
    }

    # ------------------------------------------------------------------------
    # Arrivals
    # ------------------------------------------------------------------------
    # The rising edge at each sink, midway between early and late, which
    # leaves the derates out. Behind an inverter it comes from the falling
    # edge of the clock, half a period later.
    proc edge_arrival {iterm parity} {
        set pin   [get_pins [name_of $iterm]]
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]
            || abs($late) > 1e6 || abs($early) > 1e6} {
            return {}
        }
        set time [expr {($early + $late) / 2.0}]
        if {$parity} {
            set clock [lindex [get_property $pin clocks] 0]
            if {$clock ne ""} {
                set time [expr {$time - [get_property $clock period] / 2.0}]
            }
        }
        return $time
    }

    proc summary {times} {
        set values [lsort -real -index 1 $times]
        set total 0.0
        foreach item $values {
            set total [expr {$total + [lindex $item 1]}]
        }
        lassign [lindex $values 0] first_pin first
        lassign [lindex $values end] last_pin last
        return [dict create count [llength $values] mean [expr {$total / [llength $values]}] \
                    min $first max $last skew [expr {$last - $first}] \
                    min_pin $first_pin max_pin $last_pin]
    }

    set result [dict create mode $mode corner $corner]
    set untimed {}

    set all_times {}
    foreach {port tree} $trees {
        lassign $tree sinks
        set times {}
        foreach item $sinks {
            lassign $item iterm parity
            set time [edge_arrival $iterm $parity]
            if {$time eq {}} {
                lappend untimed [name_of $iterm]
                continue
            }
            lappend times [list [name_of $iterm] $time]
            dict set arrivals [name_of $iterm] $time
        }
        if {[llength $times] == 0} {
            dict set result domain $port {}
            continue
        }
        dict set result domain $port [summary $times]
        lappend all_times {*}$times
    }
    if {$mode eq "shift" && [llength $all_times] > 0} {
        dict set result domain $cts(scan_port) [summary $all_times]
    }
    dict set result untimed [lsort -unique $untimed]

    # Controller flops ahead of the trees, with their delay from the port
    set times {}
    foreach item $controller_sinks {
        lassign $item port iterm parity
        set time [edge_arrival $iterm $parity]
        if {$time ne {}} {
            lappend times [list [name_of $iterm] $time]
        }
    }
    dict set result controllers [expr {[llength $times] ? [summary $times] : {}}]

    # ------------------------------------------------------------------------
    # SRAM lead over the read registers
    # ------------------------------------------------------------------------
    set bus_tree [lindex [dict get $trees [lindex $cts(controllers) 0]] 0]
    foreach item $bus_tree {
        lassign $item iterm parity
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] || ![matches_any [$inst getName] $cts(early_macros)]} {
            continue
        }
        set registers {}
        foreach pin [$inst getITerms] {
            if {![string match {*_DOUT*} [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
                continue
            }
            set queue [list [$pin getNet]]
            while {[llength $queue] > 0} {
                set net   [lindex $queue 0]
                set queue [lrange $queue 1 end]
                foreach load [loads_of $net] {
                    set reader [$load getInst]
                    if {[string match {sg13g2_buf_*} [[$reader getMaster] getName]]} {
                        lappend queue [[output_of $reader] getNet]
                    } elseif {[[$load getMTerm] getName] eq "D" && [$reader findITerm CLK] ne "NULL"} {
                        lappend registers [name_of [$reader findITerm CLK]]
                    }
                }
            }
        }
        set clock_pin [name_of $iterm]
        if {![dict exists $arrivals $clock_pin] || [llength $registers] == 0} {
            dict set result lead [plain [$inst getName]] {}
            continue
        }
        set at    [dict get $arrivals $clock_pin]
        set leads {}
        foreach register $registers {
            if {[dict exists $arrivals $register]} {
                lappend leads [list $register [expr {[dict get $arrivals $register] - $at}]]
            }
        }
        dict set result lead [plain [$inst getName]] [summary $leads]
    }

    # ------------------------------------------------------------------------
    # Slew and fanout
    # ------------------------------------------------------------------------
    set groups [dict create ahead [list $ahead_pins $ahead_nets]]
    foreach {port tree} $trees {
        lassign $tree sinks pins nets
        dict set groups $port [list $pins $nets]
    }
    # Every pin is held to the constraints' clock-path limit, and register
    # clock pins also to the typical-corner limit of the trees.
    set limit [expr {[info exists ::clock_path_slew] ? $::clock_path_slew : {}}]
    dict set result slew_limit $limit
    dict for {group item} $groups {
        lassign $item pins nets
        set worst {}
        set over  {}
        set seen  {}
        foreach entry $pins {
            lassign $entry kind name
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            set object [expr {$kind eq "port" ? [get_ports $name] : [get_pins $name]}]
            set slew [get_property $object slew_max]
            if {![string is double -strict $slew]} {
                lappend untimed $name
                continue
            }
            if {$worst eq {} || $slew > [lindex $worst 1]} {
                set worst [list $name $slew]
            }
            if {$limit ne {} && $slew > $limit + 1e-9} {
                lappend over [list $name $slew]
            }
        }
        set fanout {}
        foreach net $nets {
            set count [llength [loads_of $net]]
            if {$fanout eq {} || $count > [lindex $fanout 1]} {
                set fanout [list [plain [$net getName]] $count]
            }
        }
        dict set result slew $group [list pins [dict size $seen] worst $worst fanout $fanout \
                                         over [lsort -real -decreasing -index 1 $over]]
    }
    foreach {port tree} $trees {
        lassign $tree sinks
        set worst {}
        foreach item $sinks {
            set name [name_of [lindex $item 0]]
            set slew [get_property [get_pins $name] slew_max]
            if {[string is double -strict $slew] && ($worst eq {} || $slew > [lindex $worst 1])} {
                set worst [list $name $slew]
            }
        }
        dict set result sink_slew $port $worst
    }
    dict set result untimed [lsort -unique $untimed]

    # ------------------------------------------------------------------------
    # Controller enables
    # ------------------------------------------------------------------------
    dict for {port gate} $gates {
        set pin [get_pins [plain [$gate getName]]/GATE]
        set value [sta::pin_sim_logic_value $pin]
        if {$value in {0 1}} {
            dict set result enable $port [list setup "constant $value" hold "constant $value"]
        } else {
            dict set result enable $port [list setup [get_property $pin slack_max] hold [get_property $pin slack_min]]
        }
    }

    # Tree structure, once
    if {$mode eq "func" && $corner eq "slow"} {
        foreach {port tree} $trees {
            lassign $tree sinks pins nets
            set cells 0
            foreach entry $pins {
                lassign $entry kind name
                if {[string match {*/X} $name] || [string match {*/Y} $name]} {
                    incr cells
                }
            }
            dict set result structure $port [list sinks [llength $sinks] nets [llength $nets] cells $cells]
        }
    }

    set file [open $::env(CLOCK_REPORT_OUT) w]
    puts $file $result
    close $file
    exit 0
}

# ============================================================================
# All modes and corners
# ============================================================================
if {![file exists $tree_def]} {
    puts "FAIL  inputs: $tree_def is missing"
    exit 2
}

# Each mode and corner runs in a process of its own, started from the
# program that runs this script. The layout tool times the clock muxes
# slightly differently from OpenROAD, and one report must not mix the two.
set run_cmd [list [info nameofexecutable] -no_splash -no_init -threads 1 -exit]

set work [file join $build_dir clock_report]
file mkdir $work [file join $build_dir reports]
set results {}
set failed_runs {}

foreach mode $modes {
    set running {}
    foreach corner [dict keys $corners] {
        set out [file join $work $mode.$corner.tcl]
        set log [file join $work $mode.$corner.log]
        file delete -force $out
        set ::env(CLOCK_REPORT_MODE)   $mode
        set ::env(CLOCK_REPORT_CORNER) $corner
        set ::env(CLOCK_REPORT_OUT)    $out
        set ::env(CLOCK_DEF)           [file normalize $tree_def]
        set ::env(CLOCK_SPEF)          [file normalize $tree_spef]
        set ::env(BUILD_DIR)           [file normalize $build_dir]
        set pipe [open [list | {*}$run_cmd [info script] >& $log] w]
        lappend running [list $pipe $out $log $mode $corner]
    }
    foreach run $running {
        lassign $run pipe out log mode corner
        set status [catch {close $pipe}]
        if {$status || ![file exists $out]} {
            lappend failed_runs "$mode $corner (see $log)"
            continue
        }
        set file [open $out]
        dict set results $mode $corner [read $file]
        close $file
    }
}
unset ::env(CLOCK_REPORT_MODE)

# ============================================================================
# Checks
# ============================================================================
set failures {}
proc fail {message} {
    lappend ::failures $message
}

foreach run $failed_runs {
    fail "timing run failed: $run"
}

lassign $cts(macro_lead) lead_min lead_max
set slow [lindex [dict keys $corners] 0]
set typ  [lindex [dict keys $corners] 1]

dict for {mode by_corner} $results {
    dict for {corner result} $by_corner {
        if {[llength [dict get $result untimed]] > 0} {
            fail "$mode $corner: [llength [dict get $result untimed]] clock pins without a clock arrival or slew, first [lindex [dict get $result untimed] 0]"
        }
        dict for {domain figures} [dict get $result domain] {
            if {$figures eq {}} {
                fail "$mode $corner: $domain reaches no register"
                continue
            }
            if {[dict get $figures skew] > $cts(skew_limit)} {
                fail [format "%s %s: %s skew %.3f ns over %.3f" $mode $corner $domain [dict get $figures skew] $cts(skew_limit)]
            }
            if {$corner eq $slow && $mode ne "shift" && [dict exists $cts(insertion) $domain]} {
                set target [dict get $cts(insertion) $domain]
                set mean   [dict get $figures mean]
                if {abs($mean - $target) > $cts(insertion_window) + 1e-9} {
                    fail [format "%s %s: %s insertion %.3f ns, target %.2f +/- %.2f" \
                              $mode $corner $domain $mean $target $cts(insertion_window)]
                }
            }
        }
        if {$corner eq $slow && $mode ne "shift"} {
            if {![dict exists $result lead]} {
                fail "$mode $corner: no SRAM matches $cts(early_macros)"
            } else {
                dict for {macro figures} [dict get $result lead] {
                    if {$figures eq {}} {
                        fail "$mode $corner: $macro has no clock arrival or no read registers"
                    } elseif {[dict get $figures min] < $lead_min - 1e-9 || [dict get $figures max] > $lead_max + 1e-9} {
                        fail [format "%s %s: %s leads its read registers by %.3f to %.3f ns, outside %.2f to %.2f" \
                                  $mode $corner $macro [dict get $figures min] [dict get $figures max] $lead_min $lead_max]
                    }
                }
            }
        }
        set limit [dict get $result slew_limit]
        if {$limit eq {}} {
            fail "$mode $corner: the constraints set no clock-path slew limit (clock_path_slew)"
        }
        dict for {group figures} [dict get $result slew] {
            set over [dict get $figures over]
            if {[llength $over] > 0} {
                lassign [lindex $over 0] pin slew
                fail [format "%s %s: %s has %d clock pins over the clock-path slew limit %.3f, worst %.3f at %s" \
                          $mode $corner $group [llength $over] $limit $slew $pin]
            }
            lassign [dict get $figures fanout] net count
            if {$count > $cts(fanout_limit)} {
                fail "$mode $corner: clock net $net drives $count pins, over $cts(fanout_limit)"
            }
        }
        if {$corner eq $typ} {
            dict for {port worst} [dict get $result sink_slew] {
                lassign $worst pin slew
                if {$worst eq {}} {
                    fail "$mode $corner: $port has no register clock pin with a slew"
                } elseif {$slew > $cts(slew_limit) + 1e-9} {
                    fail [format "%s %s: register clock pin slew %.3f ns at %s over %.3f" \
                              $mode $corner $slew $pin $cts(slew_limit)]
                }
            }
        }
        dict for {port slacks} [dict get $result enable] {
            dict for {check slack} $slacks {
                if {[string match {constant *} $slack]} {
                    continue
                }
                if {![string is double -strict $slack] || abs($slack) > 1e6} {
                    fail "$mode $corner: the enable of the $port controller gate has no $check check"
                } elseif {$slack < 0.0} {
                    fail [format "%s %s: the enable of the %s controller gate misses %s by %.3f ns" \
                              $mode $corner $port $check $slack]
                }
            }
        }
    }
}

# ============================================================================
# Report
# ============================================================================
set rpt_file [expr {[info exists ::env(CLOCK_REPORT_FILE)] && $::env(CLOCK_REPORT_FILE) ne ""
                    ? $::env(CLOCK_REPORT_FILE) : [file join $build_dir reports clock_tree.rpt]}]
file mkdir [file dirname $rpt_file]
set rpt [open $rpt_file w]

proc line {text} {
    puts $::rpt $text
}

proc rule {title} {
    line ""
    line [string repeat = 78]
    line $title
    line [string repeat = 78]
}

line "Clock trees of [file tail $tree_def]"
if {[string match "*{corner}*" $tree_spef]} {
    line "Parasitics from [file tail $tree_spef], one file for each corner."
} elseif {[file exists $tree_spef]} {
    line "Parasitics from [file tail $tree_spef]."
} else {
    line "Parasitics estimated from the placement."
}
line "Times in ns, from the clock port. Each arrival is the mean of the early and"
line "late arrival, which leaves the 5% derates out. Slew is the larger of rise"
line "and fall, late."

if {[dict exists $results func $slow structure]} {
    rule "Structure"
    line [format "%-10s %8s %8s %8s" tree sinks nets cells]
    dict for {port figures} [dict get $results func $slow structure] {
        line [format "%-10s %8d %8d %8d" $port [dict get $figures sinks] [dict get $figures nets] [dict get $figures cells]]
    }
}

rule "Insertion delay and skew"
line [format "%-8s %-5s %-10s %6s %7s %7s %7s %7s" mode corner domain sinks mean min max skew]
dict for {mode by_corner} $results {
    dict for {corner result} $by_corner {
        dict for {domain figures} [dict get $result domain] {
            if {$figures eq {}} {
                line [format "%-8s %-5s %-10s %6s" $mode $corner $domain none]
                continue
            }
            line [format "%-8s %-5s %-10s %6d %7.3f %7.3f %7.3f %7.3f" $mode $corner $domain \
                      [dict get $figures count] [dict get $figures mean] [dict get $figures min] \
                      [dict get $figures max] [dict get $figures skew]]
        }
    }
}
line ""
line [format "Targets: insertion %s at %s (+/- %.2f), skew at most %.2f everywhere." \
          $cts(insertion) $slow $cts(insertion_window) $cts(skew_limit)]

rule "Earliest and latest sinks at $slow"
dict for {mode by_corner} $results {
    if {![dict exists $by_corner $slow]} {
        continue
    }
    dict for {domain figures} [dict get $by_corner $slow domain] {
        if {$figures ne {}} {
            line [format "%-8s %-10s min %s" $mode $domain [dict get $figures min_pin]]
            line [format "%-8s %-10s max %s" $mode $domain [dict get $figures max_pin]]
        }
    }
}

rule "Controller flops ahead of the trees"
line [format "%-8s %-5s %6s %7s %7s" mode corner flops min max]
dict for {mode by_corner} $results {
    dict for {corner result} $by_corner {
        set figures [dict get $result controllers]
        if {$figures ne {}} {
            line [format "%-8s %-5s %6d %7.3f %7.3f" $mode $corner [dict get $figures count] \
                      [dict get $figures min] [dict get $figures max]]
        }
    }
}

rule "SRAM lead over the read registers"
line [format "%-8s %-5s %-40s %4s %7s %7s %7s" mode corner macro regs mean min max]
dict for {mode by_corner} $results {
    dict for {corner result} $by_corner {
        if {![dict exists $result lead]} {
            continue
        }
        dict for {macro figures} [dict get $result lead] {
            if {$figures eq {}} {
                line [format "%-8s %-5s %-40s none" $mode $corner $macro]
                continue
            }
            line [format "%-8s %-5s %-40s %4d %7.3f %7.3f %7.3f" $mode $corner $macro \
                      [dict get $figures count] [dict get $figures mean] [dict get $figures min] [dict get $figures max]]
        }
    }
}
line ""
line [format "Target at %s in func and capture: every read register %.2f to %.2f after its SRAM." $slow $lead_min $lead_max]

rule "Clock slew and fanout"
line [format "%-8s %-5s %-10s %6s %6s %7s %4s %-48s %4s" mode corner group pins limit slew over "worst pin" fanout]
dict for {mode by_corner} $results {
    dict for {corner result} $by_corner {
        set limit [dict get $result slew_limit]
        dict for {group figures} [dict get $result slew] {
            lassign [dict get $figures worst] pin slew
            lassign [dict get $figures fanout] net count
            line [format "%-8s %-5s %-10s %6d %6s %7.3f %4d %-48s %4d" $mode $corner $group [dict get $figures pins] \
                      [expr {$limit eq {} ? "none" : [format %.3f $limit]}] $slew [llength [dict get $figures over]] $pin $count]
        }
    }
}
line ""
line "Register clock pins at $typ:"
line [format "%-8s %-10s %7s %s" mode domain slew "worst pin"]
dict for {mode by_corner} $results {
    if {![dict exists $by_corner $typ]} {
        continue
    }
    dict for {port worst} [dict get $by_corner $typ sink_slew] {
        lassign $worst pin slew
        line [format "%-8s %-10s %7.3f %s" $mode $port $slew $pin]
    }
}
line ""
line [format "Targets: every pin of the clock network within the constraints' clock-path slew limit at every corner and mode, register clock pins within %.3f at %s, fanout at most %d." \
          $cts(slew_limit) $typ $cts(fanout_limit)]

rule "Controller gate enables"
line [format "%-8s %-5s %-10s %9s %9s" mode corner gate setup hold]
dict for {mode by_corner} $results {
    dict for {corner result} $by_corner {
        dict for {port slacks} [dict get $result enable] {
            line [format "%-8s %-5s %-10s %9s %9s" $mode $corner $port [dict get $slacks setup] [dict get $slacks hold]]
        }
    }
}

rule "Result"
if {[llength $failures] == 0} {
    line "PASS"
} else {
    foreach message $failures {
        line "FAIL  $message"
    }
}
close $rpt

foreach message $failures {
    puts "FAIL  $message"
}
puts "clock report: $rpt_file"
if {[llength $failures] > 0} {
    puts "clock report: [llength $failures] failures"
    exit 1
}
puts "clock report: all figures within their targets"
exit 0
