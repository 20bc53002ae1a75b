# ============================================================================
# scan_insert.tcl    Replace flops by their scan twins
# ============================================================================

# Each mapped flop is rebuilt under its own name as the scan twin, with the
# same connections, and its scan enable on the scan_en port. The scan data
# pins stay open until the chains are stitched after global placement. This
# is done by odb because scan_replace crashes on this kit once the grid is
# built.

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_net [[$block findBTerm $scan(enable_port)] getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan(enable_port)]
    [$block findBTerm $scan(enable_port)] connect $enable_net
}

set swapped 0
foreach inst [scan_candidates] {
    set name   [$inst getName]
    set twin   [$db findMaster [dict get $scan(map) [[$inst getMaster] getName]]]
    set status [$inst getPlacementStatus]
    set loc    [$inst getLocation]

    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        [$new findITerm $pin] connect $net
    }
    [$new findITerm SCE] connect $enable_net
    if {$status ne "NONE"} {
        $new setLocation {*}$loc
        $new setPlacementStatus $status
    }
    incr swapped
}

set excluded {}
foreach inst [$block getInsts] {
    if {[dict exists $scan(map) [[$inst getMaster] getName]]} {
        lappend excluded [plain_name [$inst getName]]
    }
}

set report [open $build_dir/reports/scan_insert.rpt w]
puts $report "scan flops inserted   $swapped"
puts $report "flops left non-scan   [llength $excluded]"
foreach name [lsort $excluded] {
    puts $report "  $name"
}
close $report
puts "scan: $swapped flops replaced, [llength $excluded] left non-scan"
