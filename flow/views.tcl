# ============================================================================
# views.tcl    Hand-off views of the final layout, one part a session
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set view_dir $build_dir/views
set top      $common(top)
set cells    $common(pdk)/sg13g2_stdcell
set srams    $common(pdk)/sg13g2_sram
set part     $::env(VIEW_PART)
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------
# The abstract obstructs each occupied layer over the whole outline. On the
# supply layer that would cover the margin between the outline and the strap
# ends, where the SoC joins the straps. The block draws nothing on that layer
# but the straps, so its obstruction is rewritten to cover the gaps between
# the straps and the outline's north and south edges, over the length of the
# straps only.
proc microns {value dbu} {
    set text [format %.3f [expr {double($value) / $dbu}]]
    return [regsub {\.?0+$} $text ""]
}

proc open_strap_ends {path} {
    set layer  TopMetal2
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set straps {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
                    error "views: $layer holds a shape of [$net getName], not a supply strap"
                }
                lappend straps [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
            }
        }
    }
    if {[llength $straps] < 2} {
        error "views: fewer than two straps on $layer"
    }
    set straps [lsort -integer -index 0 $straps]
    set x0 [tcl::mathfunc::min {*}[lmap strap $straps {lindex $strap 2}]]
    set x1 [tcl::mathfunc::max {*}[lmap strap $straps {lindex $strap 3}]]
    foreach strap $straps {
        if {[lindex $strap 2] != $x0 || [lindex $strap 3] != $x1} {
            error "views: the straps on $layer do not all span the same length"
        }
    }
    set outline [$block getDieArea]
    set rects {}
    set edges [list [list - [$outline yMin]] {*}$straps [list [$outline yMax] -]]
    foreach lower [lrange $edges 0 end-1] upper [lrange $edges 1 end] {
        set bottom [lindex $lower 1]
        set top    [lindex $upper 0]
        if {$top > $bottom} {
            lappend rects "     RECT  [lmap value [list $x0 $bottom $x1 $top] {
                microns $value $dbu}] ;"
        }
    }

    # The layer's rectangles in the OBS section are replaced
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set result {}
    set section ""
    set replaced 0
    foreach line $lines {
        set word [lindex [string trim $line] 0]
        if {$word eq "OBS"} {
            set section obs
        } elseif {$section ne "" && $word eq "END"} {
            set section ""
        } elseif {$section ne "" && $word eq "LAYER"} {
            set section [expr {[lindex [string trim $line] 1] eq $layer ? "supply" : "obs"}]
            if {$section eq "supply"} {
                lappend result $line {*}$rects
                incr replaced
                continue
            }
        } elseif {$section eq "supply"} {
            continue
        }
        lappend result $line
    }
    if {$replaced != 1} {
        error "views: $path has $replaced obstructions on $layer, expected one"
    }
    set file [open $path w]
    puts -nonewline $file [join $result \n]
    close $file
    puts "views: $layer obstructed in [llength $rects] gaps over the length of the straps, strap ends open"
}

# Fill cells carry no logic and are left out of both netlists.
if {$part eq "abstract"} {
    read_libraries
    read_db $build_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
    open_strap_ends $view_dir/$top.lef
    write_verilog -remove_cells $route(fill_cells) $view_dir/$top.v
    write_verilog -include_pwr_gnd -remove_cells $route(fill_cells) $view_dir/${top}_pg.v
    puts "views: $view_dir/$top.lef, $top.v, ${top}_pg.v"
    exit
}

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------
# Each run loads one corner only. With several corners in one session the
# fast view takes the slow clock-to-output times and hides hold misses.
if {$part eq "timing"} {
    set corner $::env(VIEW_CORNER)
} else {
    set corner [lindex [dict keys $finish(view_corners)] 0]
}
lassign [dict get $finish(view_corners) $corner] cell_corner sram_corner

read_lef $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
read_liberty $cells/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $common(sram_masters) {
    read_lef $srams/lef/$master.lef
    read_liberty $srams/lib/${master}_$sram_corner.lib
}
read_db $build_dir/final.odb
set_thread_count [expr {min($common(threads), [thread_count])}]

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------
# The mode SDC is written flat, with the port budgets resolved against the
# routed trees, so the integration needs none of the project's Tcl.
if {$part eq "constraints"} {
    set mode $::env(VIEW_MODE)
    read_spef $build_dir/final.spef
    set ::clock_tree_built 1
    read_sdc [file join [file dirname $::env(SDC_FILE)] $mode.sdc]
    write_sdc -digits 4 $view_dir/${top}_$mode.sdc

    # Library cells are written with the name of the library loaded here.
    # A wildcard in its place lets the file serve every corner.
    set file [open $view_dir/${top}_$mode.sdc]
    set text [read $file]
    close $file
    foreach library [get_libs *] {
        set text [string map [list "\{[get_name $library]/" "\{*/"] $text]
    }
    set file [open $view_dir/${top}_$mode.sdc w]
    puts -nonewline $file $text
    close $file

    puts "views: $view_dir/${top}_$mode.sdc"
    exit
}

# ----------------------------------------------------------------------------
# Parasitics at the corner's RC
# ----------------------------------------------------------------------------
# Only the capacitance unit of the header changes, which scales every ground
# and coupling capacitance of the file.
set scale   [dict get $finish(view_rc) $corner]
file delete $view_dir/${top}_$corner.spef
set nominal [open $build_dir/final.spef]
set scaled  [open $view_dir/${top}_$corner.spef w]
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
    error "views: no *C_UNIT line in $build_dir/final.spef"
}
fcopy $nominal $scaled
close $nominal
close $scaled
read_spef $view_dir/${top}_$corner.spef

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
# The view is written from the functional SDC without its driving cells,
# which would be counted into every arc of the model.
set model_sdc $build_dir/reports/views_${corner}_model.sdc
set source [open $view_dir/${top}_$finish(view_mode).sdc]
set kept   [open $model_sdc w]
foreach line [split [read $source] \n] {
    if {![string match {set_driving_cell *} $line]} {
        puts $kept $line
    }
}
close $source
close $kept

read_sdc $model_sdc
write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib
puts "views: $view_dir/${top}_$corner.lib, ${top}_$corner.spef"
