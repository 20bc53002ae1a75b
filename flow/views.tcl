# ============================================================================
# views.tcl    Constraints of one mode or timing view of one corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set view_dir $build_dir/views
set top      $common(top)
set cells    $common(pdk)/sg13g2_stdcell
set srams    $common(pdk)/sg13g2_sram

# Each run loads one corner only. With several corners in one session the
# fast view takes the slow clock-to-output times and hides hold misses.
if {[info exists ::env(VIEW_CORNER)]} {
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
read_spef $view_dir/${top}_$corner.spef
set_thread_count $common(threads)

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------
# The mode SDC is written flat, with the port budgets resolved against the
# routed trees, so the integration needs none of the project's Tcl.
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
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
# Timing view
# ----------------------------------------------------------------------------
# The view is written from the functional SDC without its driving cells,
# which would be counted into every arc of the model.
set source [open $view_dir/${top}_$finish(view_mode).sdc]
set kept   [open $view_dir/${top}_${corner}_model.sdc w]
foreach line [split [read $source] \n] {
    if {![string match {set_driving_cell *} $line]} {
        puts $kept $line
    }
}
close $source
close $kept

read_sdc $view_dir/${top}_${corner}_model.sdc
write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib
puts "views: $view_dir/${top}_$corner.lib"
