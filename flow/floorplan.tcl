# ============================================================================
# floorplan.tcl    Outline, macros, pins and scan flops
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design $common(top)
read_sdc $::env(SDC_FILE)
source $common(rc_file)
set_thread_count $common(threads)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc snap_down {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set scan_delta 0.0
set scan_count 0
foreach inst [scan_candidates] {
    set master [[$inst getMaster] getName]
    set scan_delta [expr {$scan_delta + [master_area [dict get $scan(map) $master]] - [master_area $master]}]
    incr scan_count
}
set scan_area [expr {$cell_area + $scan_delta}]

if {$floorplan(cell_area) ne ""} {
    set sizing_area $floorplan(cell_area)
    set sizing_note frozen
} else {
    set sizing_area $scan_area
    set sizing_note measured
}

# ----------------------------------------------------------------------------
# Macro plan
# ----------------------------------------------------------------------------
set trace {}
set fifo  {}
foreach inst $macros {
    set name [plain_name [$inst getName]]
    if {[regexp {g_bank\[(\d+)\]\.u_(hi|lo)} $name -> bank half]} {
        dict set trace $bank $half $inst
    } elseif {[regexp {g_slice\[(\d+)\]} $name -> slice]} {
        dict set fifo $slice $inst
    } else {
        error "floorplan: macro $name is not part of the trace buffer or the FIFO"
    }
}
if {[dict size $trace] != 4 || [dict size $fifo] != 4} {
    error "floorplan: expected 4 trace banks and 4 FIFO slices, found [dict size $trace] and [dict size $fifo]"
}

set trace_master [[dict get $trace 0 hi] getMaster]
set fifo_master  [[dict get $fifo 0] getMaster]
set trace_w [um [$trace_master getWidth]]
set trace_h [um [$trace_master getHeight]]
set fifo_w  [um [$fifo_master getWidth]]
set fifo_h  [um [$fifo_master getHeight]]
set halo    $floorplan(halo)

set trace_stack [expr {4 * $trace_h + 2 * $floorplan(trace_channel) + $halo}]
set fifo_stack  [expr {4 * $fifo_h + 3 * $floorplan(fifo_gap)}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core is square unless the macro rows and the north port channel need
# more width. Both margins are whole tracks, so tracks and sites line up.
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $common(site)]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_w  [um [$site getWidth]]
set row_h   [um [$site getHeight]]

set core_area_target [expr {($sizing_area + $macro_area) / $floorplan(utilization)}]
set width_min [expr {$fifo_w + $halo + $floorplan(north_channel) + $halo + 2 * $trace_w + $floorplan(trace_column_gap)}]
set core_w [snap_up [expr {max(sqrt($core_area_target), $width_min)}] $site_w]
set core_h [expr {round($core_area_target / $core_w / $row_h) * $row_h}]

set margin_x [snap_up $floorplan(core_margin) $floorplan(track_pitch_x)]
set margin_y [snap_up $floorplan(core_margin) $row_h]
set die_w    [expr {$core_w + 2 * $margin_x}]
set die_h    [expr {$core_h + 2 * $margin_y}]
set die_area [expr {$die_w * $die_h}]

set outline [open $build_dir/reports/floorplan.rpt w]
foreach {label value} [list \
        "standard cells, as synthesized (um2)"   [format %.0f $cell_area] \
        "scan flops"                              $scan_count \
        "standard cells with scan (um2)"          [format %.0f $scan_area] \
        "area used for the outline (um2)"         "[format %.0f $sizing_area] ($sizing_note)" \
        "macros (um2)"                            [format %.0f $macro_area] \
        "target utilization"                      $floorplan(utilization) \
        "core (um)"                               [format "%.2f x %.2f" $core_w $core_h] \
        "die (um)"                                [format "%.2f x %.2f" $die_w $die_h] \
        "die area (um2)"                          [format %.0f $die_area] \
        "utilization with scan"                   [format %.4f [expr {($scan_area + $macro_area) / ($core_w * $core_h)}]] \
        "trace buffer stack height (um)"          [format %.2f $trace_stack] \
        "FIFO stack height (um)"                  [format %.2f $fifo_stack]] {
    puts [format "floorplan: %-40s %s" $label $value]
    puts $outline [format "%-40s %s" $label $value]
}
close $outline

if {$die_area > $floorplan(max_die_area)} {
    error "floorplan: die area [format %.0f $die_area] um2 is over $floorplan(max_die_area)"
}
if {$core_h < $trace_stack + $floorplan(min_logic_band)} {
    error "floorplan: core height $core_h um leaves no logic band under the trace buffer"
}

initialize_floorplan \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]] \
    -site      $common(site)

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $floorplan(track_pitch_x) \
                       -y_offset 0 -y_pitch $floorplan(track_pitch_y)
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal $common(signal_layers)

set core [$block getCoreArea]
set cx0  [um [$core xMin]]
set cy0  [um [$core yMin]]
set cx1  [um [$core xMax]]
set cy1  [um [$core yMax]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Trace buffer in the north-east corner: bank b sits in row b from the bottom,
# with the high half in the west column. Rows 0 and 1, and rows 2 and 3, face
# their pin edges across one channel (MX below, R0 above).
# The columns stand wider apart than the halo, because the write data and
# addresses of the upper channel pass between them.
proc place_sram {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-45s %4s  %9.2f %9.2f" [plain_name [$inst getName]] $orient $x $y]
}

set col_lo [snap_down [expr {$cx1 - $trace_w}] $cx0 $site_w]
set col_hi [snap_down [expr {$col_lo - $floorplan(trace_column_gap) - $trace_w}] $cx0 $site_w]

set row_y(3) [snap_down [expr {$cy1 - $trace_h}] $cy0 $row_h]
set row_y(2) [snap_down [expr {$row_y(3) - $floorplan(trace_channel) - $trace_h}] $cy0 $row_h]
set row_y(1) [snap_down [expr {$row_y(2) - $halo - $trace_h}] $cy0 $row_h]
set row_y(0) [snap_down [expr {$row_y(1) - $floorplan(trace_channel) - $trace_h}] $cy0 $row_h]

foreach bank {0 1 2 3} {
    set orient [expr {$bank % 2 == 0 ? "MX" : "R0"}]
    place_sram [dict get $trace $bank hi] $col_hi $row_y($bank) $orient
    place_sram [dict get $trace $bank lo] $col_lo $row_y($bank) $orient
}

# FIFO in one column in the north-west corner, every pin edge facing south
# towards the core-side logic.
set fifo_y [snap_down [expr {$cy1 - $fifo_h}] $cy0 $row_h]
foreach slice {3 2 1 0} {
    place_sram [dict get $fifo $slice] $cx0 $fifo_y R0
    set fifo_bottom $fifo_y
    set fifo_y [snap_down [expr {$fifo_y - $floorplan(fifo_gap) - $fifo_h}] $cy0 $row_h]
}

# Keep-out around every macro: rows are cut back by the halo, and a
# placement blockage covers the halo, clipped to the core.
cut_rows -halo_width_x $halo -halo_width_y $halo

foreach inst $macros {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - [dbu $halo], [$core xMin])}] \
        [expr {max([$box yMin] - [dbu $halo], [$core yMin])}] \
        [expr {min([$box xMax] + [dbu $halo], [$core xMax])}] \
        [expr {min([$box yMax] + [dbu $halo], [$core yMax])}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set placed_ports {}

suppress_message PPL 70

proc place_row {ports layer side first pitch} {
    global placed_ports die_w die_h
    set position $first
    foreach port $ports {
        switch $side {
            south { set location [list $position 0] }
            north { set location [list $position $die_h] }
            west  { set location [list 0 $position] }
        }
        place_pin -pin_name [plain_name $port] -layer $layer -location $location -force_to_die_boundary
        lappend placed_ports $port
        set position [expr {$position + $pitch}]
    }
}

proc expand_ports {patterns} {
    set ports {}
    foreach pattern $patterns {
        set found [ordered_ports $pattern]
        if {$found eq {}} {
            error "floorplan: no port matches $pattern"
        }
        lappend ports {*}$found
    }
    return $ports
}

# Even pitch on whole tracks across a span, centred in it.
proc spread {count low high step} {
    set pitch [snap_down [expr {($high - $low) / double($count)}] 0 $step]
    if {$pitch < 2 * $step} {
        error "floorplan: $count pins do not fit between $low and $high um"
    }
    set first [snap_down [expr {($low + $high - ($count - 1) * $pitch) / 2.0}] 0 $step]
    return [list $first $pitch]
}

# South edge: bit b of the sixteen groups side by side, so that each of the
# 64 bit slices holds its 16 pins. The valid bits sit between slices 31 and
# 32, at the centre of the edge, nearest to the sequencer and packer above.
set south {}
for {set bit 0} {$bit < 64} {incr bit} {
    if {$bit == 32} {
        lappend south {*}[ordered_ports wb_valid*]
    }
    for {set group 0} {$group < 16} {incr group} {
        lappend south "wb_data\\\[[expr {64 * $group + $bit}]\\\]"
    }
}
lassign [spread [llength $south] $cx0 $cx1 $floorplan(track_pitch_x)] first pitch
place_row $south $floorplan(pin_layer_ns) south $first $pitch
puts "floorplan: south pins [llength $south], pitch $pitch um"

# West edge: retire port and halt between the south band and the FIFO.
set west [expand_ports $floorplan(west_ports)]
set west_low  [expr {min($cy0 + $floorplan(south_band), $fifo_bottom - $halo)}]
set west_high [expr {$fifo_bottom - $halo}]
set west_span [expr {[llength $west] * $floorplan(west_pin_pitch)}]
if {$west_high - $west_low < $west_span} {
    set west_low [expr {max($cy0, $west_high - $west_span)}]
}
lassign [spread [llength $west] $west_low $west_high $floorplan(track_pitch_y)] first pitch
place_row $west $floorplan(pin_layer_we) west $first $pitch
puts "floorplan: west pins [llength $west], pitch $pitch um"

# North edge: between the FIFO and the trace buffer.
set north [expand_ports $floorplan(north_ports)]
lassign [spread [llength $north] [expr {$cx0 + $fifo_w + $halo}] [expr {$col_hi - $halo}] $floorplan(track_pitch_x)] first pitch
place_row $north $floorplan(pin_layer_ns) north $first $pitch
puts "floorplan: north pins [llength $north], pitch $pitch um"

set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend missing [$bterm getName]
    }
}
if {$missing ne {}} {
    error "floorplan: ports without a side: [lrange $missing 0 9]"
}

run_hook floorplan

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_insert.tcl]

save_stage 1_floorplan
