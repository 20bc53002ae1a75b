# ============================================================================
# common.tcl    Common set-up for the layout stages
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
proc read_libraries {} {
    global common
    set cells $common(pdk)/sg13g2_stdcell
    set srams $common(pdk)/sg13g2_sram
    read_lef $cells/lef/sg13g2_tech.lef
    read_lef $cells/lef/sg13g2_stdcell.lef
    read_liberty $cells/lib/sg13g2_stdcell_$common(corner).lib
    foreach master $common(sram_masters) {
        read_lef $srams/lef/$master.lef
        read_liberty $srams/lib/${master}_$common(corner).lib
    }
}

proc read_stage {name} {
    global common build_dir
    read_libraries
    read_db $build_dir/$name.odb
    read_sdc $::env(SDC_FILE)
    source $common(rc_file)
    set_thread_count $common(threads)
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

# Tool-specific additions are kept apart from the stage scripts.
proc run_hook {name} {
    if {[info exists ::env(PNR_HOOKS)]} {
        set hook $::env(PNR_HOOKS)/$name.tcl
        if {[file exists $hook]} {
            puts "hook: $hook"
            uplevel #0 [list source $hook]
        }
    }
}

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc matches_any {name patterns} {
    set name [plain_name $name]
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Ports of one pattern in bus order, lowest index first.
proc ordered_ports {pattern} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern [plain_name $name]]} {
            set index -1
            regexp {\[(\d+)\]$} [plain_name $name] -> index
            lappend found [list $index $name]
        }
    }
    set names {}
    foreach item [lsort -integer -index 0 $found] {
        lappend names [lindex $item 1]
    }
    return $names
}

# ----------------------------------------------------------------------------
# Scan candidates
# ----------------------------------------------------------------------------
# Flops that take a scan twin: every mapped flop outside the exclusions.
proc scan_candidates {} {
    global scan
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $scan(map) $master] && ![matches_any [$inst getName] $scan(exclude)]} {
            lappend found $inst
        }
    }
    return $found
}

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    set block [ord::get_db_block]
    return [expr {[$block dbuToMicrons [$master getWidth]] * [$block dbuToMicrons [$master getHeight]]}]
}
