# ============================================================================
# views_check.tcl    Hand-off views read back, one part a session
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl

set view_dir $::env(CHECK_VIEW_DIR)
set work     $::env(VIEWS_CHECK_DIR)
set part     $::env(VIEWS_PART)
set top      $common(top)
set cells    $common(pdk)/sg13g2_stdcell
set srams    $common(pdk)/sg13g2_sram
lassign [split $part :] kind variant
file mkdir $work

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "views-check: $::part: $message"
}

proc done {} {
    if {[llength $::failures] == 0} {
        puts "views-check: $::part PASS"
        exit 0
    }
    puts "views-check: $::part FAIL ([llength $::failures] problems)"
    exit 1
}

# Warnings and errors of one command, run in the global scope, except the
# lines that match a pattern of allowed. An error of the command counts as
# one of its lines.
proc complaints {command {allowed {}}} {
    set ::captured ""
    if {[catch {uplevel #0 [list tee -quiet -variable ::captured $command]} message]} {
        append ::captured "\n\[ERROR\] $message"
    }
    set found {}
    foreach line [split $::captured \n] {
        set line [string trim $line]
        if {![regexp {WARNING|ERROR|Error|Warning} $line]} {
            continue
        }
        set excused 0
        foreach pattern $allowed {
            if {[string match $pattern $line]} {
                set excused 1
            }
        }
        if {!$excused} {
            lappend found $line
        }
    }
    return $found
}

# Links the design, and ends the part if the link complains.
proc link_top {name {allowed {}}} {
    set lines [complaints [list link_design $name] $allowed]
    fail_lines "link" $lines
    if {[llength $lines]} {
        done
    }
}

proc fail_lines {what lines} {
    foreach line [lrange $lines 0 9] {
        fail "$what: $line"
    }
    if {[llength $lines] > 10} {
        fail "$what: [expr {[llength $lines] - 10}] more lines"
    }
}

proc corner_libraries {corner} {
    global finish
    if {![dict exists $finish(view_corners) $corner]} {
        error "views-check: no corner $corner"
    }
    return [dict get $finish(view_corners) $corner]
}

proc read_kit {corner {liberty 1}} {
    global cells srams common
    lassign [corner_libraries $corner] cell_corner sram_corner
    read_lef $cells/lef/sg13g2_tech.lef
    read_lef $cells/lef/sg13g2_stdcell.lef
    foreach master $common(sram_masters) {
        read_lef $srams/lef/$master.lef
    }
    if {$liberty} {
        read_liberty $cells/lib/sg13g2_stdcell_$cell_corner.lib
        foreach master $common(sram_masters) {
            read_liberty $srams/lib/${master}_$sram_corner.lib
        }
    }
}

proc need_file {path} {
    if {![file exists $path]} {
        fail "$path is missing"
        done
    }
}

# Side of each port, as the floorplan puts it
proc port_side {name} {
    global floorplan
    foreach pattern $floorplan(west_ports) {
        if {[string match $pattern $name]} {
            return west
        }
    }
    foreach pattern $floorplan(north_ports) {
        if {[string match $pattern $name]} {
            return north
        }
    }
    return south
}

# Port declarations of the netlist's top module, {name {direction msb lsb}}
proc netlist_declarations {path} {
    set file [open $path]
    set declared {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(wire|endmodule)\M} $line]} {
            break
        }
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
            dict set declared $name [list $direction $msb $lsb]
        }
    }
    close $file
    return $declared
}

# Ports bit by bit, {name direction}
proc port_bits {declared} {
    set bits {}
    dict for {name item} $declared {
        lassign $item direction msb lsb
        if {$msb eq ""} {
            dict set bits $name $direction
            continue
        }
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
            dict set bits "$name\[$bit\]" $direction
        }
    }
    return $bits
}

# ============================================================================
# Abstract and timing view of one corner in a small top
# ============================================================================
if {$kind eq "abstract"} {
    set corner $variant
    lassign [corner_libraries $corner] cell_corner
    foreach path [list $view_dir/$top.lef $view_dir/${top}_$corner.lib $view_dir/$top.v $view_dir/${top}_func.sdc] {
        need_file $path
    }
    read_lef $cells/lef/sg13g2_tech.lef
    read_lef $cells/lef/sg13g2_stdcell.lef
    read_liberty $cells/lib/sg13g2_stdcell_$cell_corner.lib
    set lines [complaints [list read_lef $view_dir/$top.lef]]
    fail_lines "LEF" $lines
    set lines [complaints [list read_liberty $view_dir/${top}_$corner.lib]]
    fail_lines "Liberty" $lines
    set declared [netlist_declarations $view_dir/$top.v]
    set ports    [port_bits $declared]

    # ------------------------------------------------------------------------
    # LEF macro
    # ------------------------------------------------------------------------
    set db     [ord::get_db]
    set dbu    [[$db getTech] getDbUnitsPerMicron]
    set master [$db findMaster $top]
    if {$master eq "NULL"} {
        fail "the LEF has no macro $top"
        done
    }
    if {[$master getType] ne "BLOCK"} {
        fail "macro $top is of class [$master getType], not BLOCK"
    }
    set width  [$master getWidth]
    set height [$master getHeight]
    puts [format "views-check: $part: macro %s, %.2f x %.2f um" $top \
              [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

    set side_layer [dict create west $floorplan(pin_layer_we) east $floorplan(pin_layer_we) \
                        north $floorplan(pin_layer_ns) south $floorplan(pin_layer_ns)]

    set lef_pins {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set type [$mterm getSigType]
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {$type eq "POWER" || $type eq "GROUND"} {
            dict set supplies $name [list $type $boxes]
            continue
        }
        dict set lef_pins $name [string tolower [$mterm getIoType]]

        # Signal pins on the edge of their side, on that side's layer
        if {[llength $boxes] == 0} {
            fail "pin $name has no shape"
            continue
        }
        set side [port_side $name]
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            set edges {}
            if {$x0 == 0} { lappend edges west }
            if {$x1 == $width} { lappend edges east }
            if {$y0 == 0} { lappend edges south }
            if {$y1 == $height} { lappend edges north }
            if {$side ni $edges} {
                fail "pin $name: shape not on the $side edge (edges: [join $edges {, }])"
            }
            if {$layer ne [dict get $side_layer $side]} {
                fail "pin $name: $layer, expected [dict get $side_layer $side]"
            }
        }
    }

    # ------------------------------------------------------------------------
    # Supply pins
    # ------------------------------------------------------------------------
    # Every strap is a pin on TopMetal2 that runs across the core, so the SoC
    # can join it at both ends.
    set supply_layer TopMetal2
    set reach [expr {round(($floorplan(core_margin) + 1.0) * $dbu)}]
    foreach {name type} {VDD POWER VSS GROUND} {
        if {![dict exists $supplies $name]} {
            fail "supply pin $name is missing"
            continue
        }
        lassign [dict get $supplies $name] found boxes
        if {$found ne $type} {
            fail "supply pin $name is $found, expected $type"
        }
        if {[llength $boxes] == 0} {
            fail "supply pin $name has no shape"
        }
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            if {$layer ne $supply_layer} {
                fail "supply pin $name: a shape on $layer, expected $supply_layer"
            } elseif {$x0 > $reach || $x1 < $width - $reach} {
                fail [format "supply pin %s: strap at y = %.2f um does not run across the core" $name [expr {double($y0) / $dbu}]]
            }
        }
        puts "views-check: $part: supply pin $name, [llength $boxes] straps on $supply_layer"
    }
    foreach name [dict keys $supplies] {
        if {$name ni {VDD VSS}} {
            fail "unexpected supply pin $name"
        }
    }

    # ------------------------------------------------------------------------
    # Obstructions
    # ------------------------------------------------------------------------
    # The block occupies Metal1 to Metal5 with cells and signals and both top
    # metals with its grid.
    set blocked {}
    set supply_obstructions {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        dict incr blocked $layer
        if {$layer eq $supply_layer} {
            lappend supply_obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
        if {![dict exists $blocked $layer]} {
            fail "no obstruction on $layer"
        }
    }
    puts "views-check: $part: obstructions on [join [dict keys $blocked] {, }]"

    # The SoC joins each strap at both ends, from outside the outline, so
    # nothing on the supply layer may be obstructed between a strap end and
    # the edge of the outline.
    set closed 0
    foreach name {VDD VSS} {
        if {![dict exists $supplies $name]} {
            continue
        }
        foreach box [lindex [dict get $supplies $name] 1] {
            lassign $box layer x0 y0 x1 y1
            if {$layer ne $supply_layer} {
                continue
            }
            foreach {end from to} [list west 0 $x0 east $x1 $width] {
                foreach obstruction $supply_obstructions {
                    lassign $obstruction ox0 oy0 ox1 oy1
                    if {$ox0 < $to && $ox1 > $from && $oy0 < $y1 && $oy1 > $y0} {
                        if {[incr closed] <= 10} {
                            fail [format "supply pin %s: %s end of the strap at y = %.2f um lies under an obstruction on %s" \
                                      $name $end [expr {double($y0) / $dbu}] $supply_layer]
                        }
                        break
                    }
                }
            }
        }
    }
    if {$closed > 10} {
        fail "[expr {$closed - 10}] more strap ends under an obstruction"
    }
    puts "views-check: $part: [llength $supply_obstructions] obstructions on $supply_layer, $closed strap ends under one"

    # ------------------------------------------------------------------------
    # Pins of the netlist, the LEF and the Liberty
    # ------------------------------------------------------------------------
    set cell [get_lib_cells -quiet ${top}_$corner/$top]
    if {$cell eq ""} {
        fail "the Liberty has no cell ${top}_$corner/$top"
        done
    }
    set lib_pins {}
    set clocks {}
    foreach pin [get_lib_pins ${top}_$corner/$top/*] {
        if {[$pin is_bus]} {
            continue
        }
        dict set lib_pins [get_name $pin] [get_property $pin direction]
        if {[get_property $pin is_clock]} {
            lappend clocks [get_name $pin]
        }
    }
    foreach {view pins} [list LEF $lef_pins Liberty $lib_pins] {
        dict for {name direction} $ports {
            if {![dict exists $pins $name]} {
                fail "pin $name: in the netlist, not in the $view"
            } elseif {[dict get $pins $name] ne $direction} {
                fail "pin $name: [dict get $pins $name] in the $view, $direction in the netlist"
            }
        }
        foreach name [dict keys $pins] {
            if {![dict exists $ports $name]} {
                fail "pin $name: in the $view, not in the netlist"
            }
        }
    }
    puts "views-check: $part: [dict size $ports] signal pins, clocks [join $clocks {, }]"
    if {[llength $clocks] == 0} {
        fail "the Liberty has no clock pin"
        done
    }

    # Clock of each pin's arcs, and the arcs that each pin has
    set arcs {}
    set clock_of {}
    foreach arc_set [$cell timing_arc_sets] {
        set role [$arc_set role]
        if {$role ni {setup recovery hold removal {Reg Clk to Q}}} {
            continue
        }
        set from [get_name [$arc_set from]]
        set to   [get_name [$arc_set to]]
        switch -- $role {
            setup - recovery        { dict set arcs $to late 1 }
            hold - removal          { dict set arcs $to early 1 }
            "Reg Clk to Q"          { dict set arcs $to out 1 }
        }
        if {$role ni {hold removal} && ![dict exists $clock_of $to]} {
            dict set clock_of $to $from
        }
    }

    # ------------------------------------------------------------------------
    # Small top
    # ------------------------------------------------------------------------
    # Each input of the block is driven by a flop and each output captured by
    # one, both on the clock of the pin's arcs.
    set flop      sg13g2_dfrbpq_1
    set top_file  $work/top_$corner.v
    set file      [open $top_file w]
    set inputs    [lsort -unique [concat $clocks rst_n data_in]]
    puts $file "module views_top ([join $inputs {, }]);"
    foreach name $inputs {
        puts $file "  input $name;"
    }
    dict for {name item} $declared {
        if {$name in $clocks} {
            continue
        }
        lassign $item direction msb lsb
        puts $file [expr {$msb eq "" ? "  wire $name;" : "  wire \[$msb:$lsb\] $name;"}]
    }
    set connections {}
    foreach name [dict keys $declared] {
        lappend connections "    .$name\($name\)"
    }
    puts $file "  $top u_$top (\n[join $connections ,\n]\n  );"
    set flops {}
    set index 0
    dict for {name direction} $ports {
        if {$name in $clocks} {
            continue
        }
        set clock [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : [lindex $clocks 0]}]
        if {$direction eq "input"} {
            puts $file "  $flop launch_$index (.CLK($clock), .D(data_in), .RESET_B(rst_n), .Q($name));"
            dict set flops $name launch_$index
        } else {
            puts $file "  $flop capture_$index (.CLK($clock), .D($name), .RESET_B(rst_n), .Q());"
            dict set flops $name capture_$index
        }
        incr index
    }
    puts $file "endmodule"
    close $file

    read_verilog $top_file
    link_top views_top

    # Clocks at the periods of the functional constraints
    set file [open $view_dir/${top}_func.sdc]
    set periods {}
    foreach line [split [read $file] \n] {
        if {[regexp {^create_clock\s.*-period\s+(\S+).*get_ports\s+\{?([^\s\}\]]+)} $line -> period port]} {
            dict set periods $port $period
        }
    }
    close $file
    foreach clock $clocks {
        if {![dict exists $periods $clock]} {
            fail "clock $clock has no period in ${top}_func.sdc"
            continue
        }
        create_clock -name $clock -period [dict get $periods $clock] [get_ports $clock]
    }

    # ------------------------------------------------------------------------
    # Timing through the block's arcs
    # ------------------------------------------------------------------------
    set timed {}
    foreach delay {max min} {
        set ends [find_timing_paths -path_delay $delay -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach end $ends {
            dict set timed $delay [get_full_name [get_property $end endpoint]] [get_property $end slack]
        }
    }
    set missed  {}
    set counts  {inputs 0 outputs 0 none 0}
    set none    {}
    set arrival 0.0
    dict for {name direction} $ports {
        if {$name in $clocks} {
            continue
        }
        if {![dict exists $arcs $name]} {
            dict incr counts none
            lappend none $name
            continue
        }
        set flop_name [dict get $flops $name]
        if {$direction eq "input"} {
            dict incr counts inputs
            foreach {arc delay} {late max early min} {
                if {[dict exists $arcs $name $arc] && ![dict exists $timed $delay u_$top/$name]} {
                    lappend missed "$name ($delay)"
                }
            }
        } else {
            dict incr counts outputs
            foreach delay {max min} {
                if {![dict exists $timed $delay $flop_name/D]} {
                    lappend missed "$name ($delay)"
                }
            }
            set pin [get_pins $flop_name/D]
            set arrival [expr {$arrival + max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        }
    }
    foreach name [lrange $missed 0 9] {
        fail "pin $name: an arc of the model that the top does not time"
    }
    if {[llength $missed] > 10} {
        fail "[expr {[llength $missed] - 10}] more pins untimed"
    }
    set outputs [dict get $counts outputs]
    set mean_output [expr {$outputs ? $arrival / $outputs : 0.0}]
    set listed [join [lrange $none 0 7] {, }]
    if {[llength $none] > 8} {
        append listed ", ..."
    }
    puts "views-check: $part: [dict get $counts inputs] inputs and $outputs outputs timed through the model,\
          [llength $none] pins without arcs ($listed)"
    puts [format "views-check: %s: mean arrival at the output flops %.3f ns" $part $mean_output]
    report_checks -path_delay max -digits 3
    report_checks -path_delay min -digits 3

    # Figures of the corner, against those of the first corner where they
    # are already written. A faster corner must come out faster, since a
    # view written with several corners loaded takes the slow corner's
    # clock-to-output times.
    set figures [dict create inputs [dict get $counts inputs] outputs $outputs mean_output $mean_output]
    set file [open $work/abstract.$corner.figures w]
    puts $file $figures
    close $file
    set first [lindex [dict keys $finish(view_corners)] 0]
    if {$corner ne $first && [file exists $work/abstract.$first.figures]} {
        set file [open $work/abstract.$first.figures]
        set reference [read $file]
        close $file
        foreach key {inputs outputs} {
            if {[dict get $reference $key] != [dict get $figures $key]} {
                fail "$key with arcs: [dict get $figures $key] here, [dict get $reference $key] at $first"
            }
        }
        if {$mean_output >= [dict get $reference mean_output]} {
            fail [format "mean arrival at the output flops %.3f ns, not below %.3f ns at %s" \
                      $mean_output [dict get $reference mean_output] $first]
        }
    }
    done
}

# ============================================================================
# Constraints of one mode on the final netlist
# ============================================================================
if {$kind eq "constraints"} {
    set mode $variant
    set sdc  $view_dir/${top}_$mode.sdc
    need_file $view_dir/$top.v
    need_file $sdc
    read_kit [lindex [dict keys $finish(view_corners)] 0]
    read_verilog $view_dir/$top.v
    link_top $top

    # Every object that the file names must be found.
    fail_lines "read_sdc" [complaints [list read_sdc $sdc]]
    set clocks [llength [all_clocks]]
    if {$clocks == 0} {
        fail "no clock defined"
    }
    puts "views-check: $part: $clocks clocks"
    done
}

# ============================================================================
# Netlist, without or with supply pins
# ============================================================================
# The netlist with supply pins is linked against the LEF views alone, since
# Liberty keeps supply pins apart from the ports.
if {$kind eq "netlist"} {
    set corner [lindex [dict keys $finish(view_corners)] 0]
    if {$variant eq "supply"} {
        set netlist $view_dir/${top}_pg.v
        need_file $netlist
        read_kit $corner 0
        read_verilog $netlist
        link_top $top {{*WARNING ORD-2011*}}
    } else {
        set netlist $view_dir/$top.v
        need_file $netlist
        read_kit $corner
        read_verilog $netlist
        link_top $top
    }
    set block [ord::get_db_block]
    set count [llength [$block getInsts]]

    set supply_ports {}
    foreach name {VDD VSS} {
        if {[$block findBTerm $name] ne "NULL"} {
            lappend supply_ports $name
        }
    }
    if {$variant eq "supply"} {
        if {[llength $supply_ports] != 2} {
            fail "supply ports VDD and VSS: found [join $supply_ports {, }]"
        }
        set open 0
        set wrong 0
        foreach inst [$block getInsts] {
            foreach iterm [$inst getITerms] {
                set type [[$iterm getMTerm] getSigType]
                if {$type ni {POWER GROUND}} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    incr open
                } elseif {[$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
                    incr wrong
                }
            }
        }
        if {$open} {
            fail "$open supply pins of instances are unconnected"
        }
        if {$wrong} {
            fail "$wrong supply pins of instances are on the wrong net"
        }
    } elseif {[llength $supply_ports]} {
        fail "supply ports in the netlist without them: [join $supply_ports {, }]"
    }

    # Both netlists hold the same instances.
    set file [open $work/netlist.$variant.count w]
    puts $file $count
    close $file
    set other [expr {$variant eq "supply" ? "plain" : "supply"}]
    if {[file exists $work/netlist.$other.count]} {
        set file [open $work/netlist.$other.count]
        set other_count [string trim [read $file]]
        close $file
        if {$other_count != $count} {
            fail "$count instances here, $other_count in the $other netlist"
        }
    }
    puts "views-check: $part: $count instances, [llength [$block getBTerms]] ports"
    done
}

# ============================================================================
# Parasitics of one corner on the final netlist
# ============================================================================
if {$kind eq "parasitics"} {
    set corner $variant
    set spef   $view_dir/${top}_$corner.spef
    need_file $view_dir/$top.v
    need_file $spef
    read_kit $corner
    read_verilog $view_dir/$top.v
    link_top $top

    # The capacitance unit carries the corner's scale.
    set file [open $spef]
    set unit ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale unit]} {
            break
        }
    }
    close $file
    set expected [dict get $finish(view_rc) $corner]
    if {$unit ne "PF" || abs($scale - $expected) > 1e-6} {
        fail "capacitance unit '$scale $unit', expected '$expected PF'"
    }

    fail_lines "read_spef" [complaints [list read_spef $spef]]
    report_parasitic_annotation -report_unannotated > $work/parasitics.$corner.rpt
    set file [open $work/parasitics.$corner.rpt]
    set text [read $file]
    close $file
    set counts {}
    set listed {}
    set what ""
    foreach line [split $text \n] {
        if {[regexp {Found (\d+) (unannotated|partially unannotated) drivers} $line -> count what]} {
            dict set counts $what $count
        } elseif {$what ne "" && [string trim $line] ne ""} {
            dict lappend listed $what [string trim $line]
        }
    }

    # A driver whose net has no load carries no wire, so it has nothing to
    # annotate. The SRAMs' unused read ports are such drivers.
    set unloaded 0
    foreach what {unannotated {partially unannotated}} {
        if {![dict exists $counts $what]} {
            fail "the annotation report gives no count of $what drivers"
            continue
        }
        set names  [expr {[dict exists $listed $what] ? [dict get $listed $what] : ""}]
        set loaded {}
        set free   0
        foreach name $names {
            set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
            if {$net ne ""
                && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
                && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
                incr free
            } else {
                lappend loaded $name
            }
        }
        if {[llength $loaded] + $free < [dict get $counts $what]} {
            fail "$what drivers: the report lists fewer than its count"
        }
        incr unloaded $free
        foreach name [lrange $loaded 0 9] {
            fail "$what driver of a loaded net: $name"
        }
        if {[llength $loaded] > 10} {
            fail "[expr {[llength $loaded] - 10}] more $what drivers of loaded nets"
        }
    }
    puts "views-check: $part: capacitance unit $scale $unit, [join [lmap {what count} $counts {format "%s %s" $count $what}] {, }] drivers, $unloaded of them on nets without loads"
    done
}

# ============================================================================
# Clock-tree report
# ============================================================================
# Whether the trees meet their targets is judged by make clock-report. Here
# the report must be complete and read the extracted parasitics.
if {$kind eq "clocks"} {
    set report $view_dir/${top}_clock_tree.rpt
    need_file $report
    set file [open $report]
    set text [read $file]
    close $file
    set spef none
    if {![regexp -line {^Parasitics from ([^ ,]+)(, one file for each corner)?\.$} $text -> spef]} {
        fail "the report does not read extracted parasitics"
    }
    if {![regexp {\nResult\n=+\n(.*)$} $text -> result] || ![regexp -line {^(PASS|FAIL)} $result]} {
        fail "the report has no result"
    } else {
        puts "views-check: $part: parasitics from $spef, result [lindex [split [string trim $result] \n] 0]"
    }
    done
}

fail "unknown part $part"
done
