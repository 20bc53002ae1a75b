# ============================================================================
# exception_table.tcl    Timing exceptions and the endpoints they cover
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl

set build_dir  [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root/build/dtu"}]
set layout_def [expr {[info exists ::env(EXCEPT_DEF)] ? $::env(EXCEPT_DEF) : "$build_dir/final.def"}]
set layout_spef [expr {[info exists ::env(EXCEPT_SPEF)] ? $::env(EXCEPT_SPEF) : ""}]
set modes      {func shift capture}
set corner     slow_1p08V_125C

# Commands whose paths are counted, and mode settings that are only listed
set path_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set mode_commands {set_case_analysis set_logic_zero set_logic_one set_logic_dc set_disable_timing}

# ============================================================================
# One mode
# ============================================================================
# The script runs itself once for each mode, with the mode and the result
# file in the environment.
if {[info exists ::env(EXCEPT_MODE)]} {
    set mode $::env(EXCEPT_MODE)

    # ------------------------------------------------------------------------
    # Layout and libraries
    # ------------------------------------------------------------------------
    set cells $common(pdk)/sg13g2_stdcell
    set srams $common(pdk)/sg13g2_sram
    read_lef $cells/lef/sg13g2_tech.lef
    read_lef $cells/lef/sg13g2_stdcell.lef
    read_liberty $cells/lib/sg13g2_stdcell_$corner.lib
    foreach master $common(sram_masters) {
        read_lef $srams/lef/$master.lef
        read_liberty $srams/lib/${master}_$corner.lib
    }
    read_def $layout_def

    if {$layout_spef ne ""} {
        read_spef $layout_spef
    } else {
        source $common(rc_file)
        estimate_parasitics -placement
    }

    # ------------------------------------------------------------------------
    # Constraints, with the path exceptions held back
    # ------------------------------------------------------------------------
    # Each call is kept with its file and line. The delay limits go in first
    # and the false paths, multicycles and groups last, so that every
    # exception is measured on the paths that it was written against.
    set calls {}

    proc site {} {
        for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
            set frame [info frame $level]
            if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
                set file [dict get $frame file]
                if {[string first "$::root/" $file] == 0} {
                    set file [string range $file [string length "$::root/"] end]
                }
                return "$file:[dict get $frame line]"
            }
        }
        return "?"
    }

    # The timer finds an SDC line by reading the frames' commands as lists,
    # so the real commands are called through a plain variable.
    proc record {command held arguments} {
        lappend ::calls [list $command [site] $arguments]
        if {!$held} {
            set line [linsert $arguments 0 ::sta::$command]
            uplevel #0 $line
        }
    }

    foreach command $path_commands {
        rename ::$command {}
        proc ::$command {args} "record $command 1 \$args"
    }
    foreach command $mode_commands {
        rename ::$command {}
        proc ::$command {args} "record $command 0 \$args"
    }

    # Port delays count from the clock edge, as before the tree. The table
    # reads no times, and a reference pin that lies behind a port's own clock
    # gate or mux stalls every search from registers in shift.
    set ::clock_tree_built 0
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    cd $root
    source constraints/$mode.sdc
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    set_operating_conditions -analysis_type on_chip_variation

    proc replay {commands} {
        foreach call $::calls {
            lassign $call command site arguments
            if {$command in $commands} {
                set line [linsert $arguments 0 ::sta::$command]
                uplevel #0 $line
            }
        }
    }

    # ------------------------------------------------------------------------
    # Paths that each exception matches
    # ------------------------------------------------------------------------
    proc clock_name {clock} {
        if {$clock in {NULL {}}} {
            return -
        }
        return [get_name $clock]
    }

    # Endpoints of the paths through the exception's own -from, -through and
    # -to, each with its launch and capture clock
    proc matched {command arguments} {
        set filter {}
        set groups {}
        for {set at 0} {$at < [llength $arguments]} {incr at} {
            set word [lindex $arguments $at]
            if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
                lappend filter $word [lindex $arguments [incr at]]
            } elseif {$word in {-comment -name}} {
                incr at
            } elseif {$word eq "-group"} {
                lappend groups [get_clocks [lindex $arguments [incr at]]]
            }
        }
        set filters [list $filter]
        if {$command eq "set_clock_groups"} {
            set filters {}
            foreach one $groups {
                foreach other $groups {
                    if {$one ne $other} {
                        lappend filters [list -from $one -to $other]
                    }
                }
            }
        }
        set ends {}
        foreach filter $filters {
            set line [concat {find_timing_paths -path_delay min_max -group_path_count 10000000} $filter]
            foreach end [uplevel #0 $line] {
                set pin [get_full_name [$end pin]]
                set launch [clock_name [get_property $end startpoint_clock]]
                set capture [clock_name [$end target_clk]]
                if {![dict exists $ends $pin] || [dict get $ends $pin] eq "- -"} {
                    dict set ends $pin "$launch $capture"
                }
            }
        }
        return $ends
    }

    # The delay or multiplier, the first word that is no option
    proc positional {arguments} {
        for {set at 0} {$at < [llength $arguments]} {incr at} {
            set word [lindex $arguments $at]
            if {[string is double -strict $word]} {
                return $word
            }
            if {[regexp {^-((rise_|fall_)?(from|to|through)|comment|name|group)$} $word]} {
                incr at
            }
        }
        return ""
    }

    replay {set_max_delay set_min_delay}
    set rows {}
    foreach call $calls {
        lassign $call command site arguments
        if {$command in $path_commands} {
            lappend rows [list $command $site [matched $command $arguments] [positional $arguments]]
        }
    }
    replay {set_false_path set_multicycle_path set_clock_groups}

    # ------------------------------------------------------------------------
    # Mode settings
    # ------------------------------------------------------------------------
    # A disabled arc counts the instances that lose it. A constant counts
    # the checked pins that it holds, found forward from its pins through
    # pins that are constant too.
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict incr masters [[$inst getMaster] getName]
    }

    proc instances_of {objects} {
        set count 0
        foreach object $objects {
            if {[sta::object_type $object] ne "LibertyCell"} {
                incr count
            } elseif {[dict exists $::masters [get_name $object]]} {
                incr count [dict get $::masters [get_name $object]]
            }
        }
        return $count
    }

    proc checked {vertex} {
        set edges [$vertex in_edge_iterator]
        set found 0
        while {[$edges has_next]} {
            if {[[$edges next] role] in {setup hold recovery removal}} {
                set found 1
            }
        }
        $edges finish
        return $found
    }

    proc held_endpoints {objects} {
        set waiting {}
        foreach object $objects {
            if {[sta::object_type $object] eq "Port"} {
                set object [sta::get_port_pin $object]
            }
            lappend waiting {*}[$object vertices]
        }
        set held 0
        set seen {}
        while {[llength $waiting]} {
            set waiting [lassign $waiting vertex]
            if {[dict exists $seen $vertex] || [sta::pin_sim_logic_value [$vertex pin]] ni {0 1}} {
                continue
            }
            dict set seen $vertex 1
            incr held [checked $vertex]
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                if {[$edge role] in {wire combinational}} {
                    lappend waiting [$edge to]
                }
            }
            $edges finish
        }
        return $held
    }

    set settings {}
    foreach call $calls {
        lassign $call command site arguments
        if {$command ni $mode_commands} {
            continue
        }
        set objects [lindex $arguments end]
        if {$command eq "set_disable_timing"} {
            lappend settings [list $command $site instances [instances_of $objects]]
        } else {
            lappend settings [list $command $site held [held_endpoints $objects]]
        }
    }

    # ------------------------------------------------------------------------
    # Every timed endpoint
    # ------------------------------------------------------------------------
    set timed {}
    foreach end [find_timing_paths -path_delay max -group_path_count 10000000] {
        dict set timed [get_full_name [$end pin]] 1
    }

    set file [open $::env(EXCEPT_OUT) w]
    puts $file [dict create mode $mode rows $rows settings $settings timed [dict size $timed]]
    close $file
    exit 0
}

# ============================================================================
# All modes
# ============================================================================
if {![file exists $layout_def]} {
    puts "exception table: $layout_def is missing"
    exit 2
}

set work [file join $build_dir exception_table]
file mkdir $work [file join $build_dir reports]
set results {}
set failed_runs {}

set running {}
foreach mode $modes {
    set out [file join $work $mode.tcl]
    set log [file join $work $mode.log]
    file delete -force $out
    set ::env(EXCEPT_MODE) $mode
    set ::env(EXCEPT_OUT)  $out
    set ::env(EXCEPT_DEF)  [file normalize $layout_def]
    set ::env(EXCEPT_SPEF) [expr {$layout_spef eq "" ? "" : [file normalize $layout_spef]}]
    set ::env(BUILD_DIR)   [file normalize $build_dir]
    set pipe [open [list | openroad -no_splash -no_init -threads 1 -exit [info script] >& $log] w]
    lappend running [list $pipe $out $log $mode]
}
unset ::env(EXCEPT_MODE)
foreach run $running {
    lassign $run pipe out log mode
    if {[catch {close $pipe}] || ![file exists $out]} {
        lappend failed_runs "$mode (see $log)"
        continue
    }
    set file [open $out]
    dict set results $mode [read $file]
    close $file
}
if {[llength $failed_runs]} {
    puts "exception table: timing run failed: [join $failed_runs {, }]"
    exit 1
}

# ============================================================================
# Rows
# ============================================================================
# One row for each command in the constraint files, keyed by file and line,
# with its count in each mode that reads it.

# Words of a source line, each bracket or brace kept whole
proc words {text} {
    set words {}
    set word ""
    foreach piece [split [string trim $text] " "] {
        if {$word eq "" && $piece eq ""} {
            continue
        }
        set word [expr {$word eq "" ? $piece : "$word $piece"}]
        if {[info complete $word]} {
            lappend words $word
            set word ""
        }
    }
    return $words
}

proc source_line {site} {
    regexp {^(.*):(\d+)$} $site -> path number
    if {[file pathtype $path] ne "absolute"} {
        set path [file join $::root $path]
    }
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    return [lindex $lines [expr {$number - 1}]]
}

proc option {words names} {
    set found {}
    foreach name $names {
        set at [lsearch -exact $words $name]
        if {$at >= 0} {
            lappend found [lindex $words $at+1]
        }
    }
    return [join $found " "]
}

# Class, command as written, from and to
proc describe {command site value} {
    set words [words [source_line $site]]
    set flags [lmap word $words { if {$word in {-setup -hold -start -end}} { set word } else continue }]
    set from [option $words {-from -rise_from -fall_from}]
    set to   [option $words {-to -rise_to -fall_to}]
    set through [option $words {-through -rise_through -fall_through}]
    if {$through ne ""} {
        set to [expr {$to eq "" ? "through $through" : "$to through $through"}]
    }
    switch $command {
        set_max_delay - set_min_delay {
            set class bound
            set text "$command $value"
        }
        set_false_path {
            set class [expr {$flags eq "-hold" ? "no hold" : $flags eq "-setup" ? "no setup" : "false path"}]
            set text [string trim "$command $flags"]
        }
        set_multicycle_path {
            set class multicycle
            set text [string trim "$command $flags $value"]
        }
        set_clock_groups {
            set class "clock groups"
            set text $command
            set from [option $words {-group}]
        }
        set_disable_timing {
            set class "disabled arc"
            set text $command
            set objects [lindex $words end]
            set from [expr {$from eq "" ? $objects : "$from of $objects"}]
        }
        default {
            set class constant
            set text "$command [lindex $words 1]"
            set from [lindex $words end]
        }
    }
    if {$from eq ""} { set from - }
    if {$to eq ""} { set to - }
    return [list $class $text $from $to]
}

set class_order {bound "no hold" "no setup" "false path" multicycle "clock groups" "disabled arc" constant}
set rows {}
set excepted 0
set timed 0
set inside {}
foreach mode $modes {
    set result [dict get $results $mode]
    incr timed [dict get $result timed]
    foreach row [dict get $result rows] {
        lassign $row command site ends value
        set key [list $command $site]
        dict set rows $key value $value
        dict set rows $key mode $mode [dict size $ends]
        incr excepted [dict size $ends]
        dict for {pin clocks} $ends {
            lassign $clocks launch capture
            if {$launch eq $capture && $launch ne "-"} {
                dict lappend inside $key "$mode $pin $launch"
            }
        }
    }
    foreach setting [dict get $result settings] {
        lassign $setting command site kind count
        dict set rows [list $command $site] value ""
        dict set rows [list $command $site] mode $mode "\\($count)"
    }
}

set table {}
dict for {key row} $rows {
    lassign $key command site
    lassign [describe $command $site [dict get $row value]] class text from to
    set counts [lmap mode $modes { expr {[dict exists $row mode $mode] ? [dict get $row mode $mode] : "\\-"} }]
    set literal [lmap word [list $text $from $to] { expr {$word eq "-" ? "\\-" : "``$word``"} }]
    lappend table [list [lsearch -exact $class_order $class] $site $class {*}$literal {*}$counts $site]
}
set table [lsort -integer -index 0 [lsort -dictionary -index 1 $table]]
set table [lmap entry $table { lrange $entry 2 end }]
set path_exceptions [llength [lmap key [dict keys $rows] { if {[lindex $key 0] ni $path_commands} continue; set key }]]
set count [dict size $rows]

# ============================================================================
# Report
# ============================================================================
set rpt_file [expr {[info exists ::env(EXCEPT_REPORT)] && $::env(EXCEPT_REPORT) ne ""
                    ? $::env(EXCEPT_REPORT) : [file join $build_dir reports exception_table.rpt]}]
set rpt [open $rpt_file w]

proc line {text} {
    puts $::rpt $text
}

line "Timing exceptions of [file tail $layout_def]"
if {$layout_spef ne ""} {
    line "Parasitics from [file tail $layout_spef]."
} else {
    line "Parasitics estimated from the placement."
}
line "Endpoints counted at $corner in each mode. Each path exception counts the"
line "distinct endpoints of the paths through its own -from, -through and -to,"
line "with every delay limit applied and no false path yet. Figures in"
line "parentheses are not excepted endpoints: a disabled arc gives the"
line "instances that lose it, a constant the checked pins that it holds."
line "A dash marks a mode whose constraints lack the command. The table is"
line "reStructuredText, with the dashes and parentheses escaped."
line ""
line [format "exceptions=%d path_exceptions=%d mode_settings=%d excepted_endpoints=%d timed_endpoints=%d" \
          $count $path_exceptions [expr {$count - $path_exceptions}] $excepted $timed]
line ""

set heads [list Class Command From To {*}$modes Site]
set widths [lmap head $heads { string length $head }]
foreach entry $table {
    set widths [lmap width $widths word $entry { expr {max($width, [string length $word])} }]
}
set rule [join [lmap width $widths { string repeat = $width }] " "]
proc row {widths words} {
    set cells [lmap width $widths word $words { format "%-*s" $width $word }]
    line [string trimright [join $cells " "]]
}
line $rule
row $widths $heads
line $rule
foreach entry $table {
    row $widths $entry
}
line $rule
line ""

line "Exceptions with paths inside one clock:"
if {![dict size $inside]} {
    line "  none"
}
dict for {key items} $inside {
    lassign $key command site
    line "  $command $site: [llength $items] endpoints, first [lindex $items 0]"
}
close $rpt

# Endpoints of every exception, one a line
set detail_file [file join [file dirname $rpt_file] exception_endpoints.rpt]
set detail [open $detail_file w]
puts $detail [format "%-8s %-34s %-16s %-9s %-9s %s" mode site command launch capture endpoint]
foreach mode $modes {
    foreach row [dict get $results $mode rows] {
        lassign $row command site ends
        foreach pin [lsort -dictionary [dict keys $ends]] {
            lassign [dict get $ends $pin] launch capture
            puts $detail [format "%-8s %-34s %-16s %-9s %-9s %s" $mode $site $command $launch $capture $pin]
        }
    }
}
close $detail

puts "exception table: $count exceptions, $excepted excepted endpoints of $timed timed"
puts "exception table: $rpt_file"
