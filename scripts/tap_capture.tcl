# ============================================================================
# tap_capture.tcl    Layout netlist for the TAP capture simulation
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl

set build_dir   [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root/build/dtu"}]
set layout_def  [expr {[info exists ::env(TAP_DEF)] ? $::env(TAP_DEF) : "$build_dir/5_route.def"}]
set chain_rpt   [expr {[info exists ::env(TAP_REPORT)] ? $::env(TAP_REPORT) : "$build_dir/reports/scan_chains.rpt"}]
set out_dir     [expr {[info exists ::env(TAP_DIR)] ? $::env(TAP_DIR) : "$build_dir/checks/tap_capture"}]

foreach file [list $layout_def $chain_rpt] {
    if {![file exists $file]} {
        puts "TAP CAPTURE FAIL: $file is missing"
        exit 2
    }
}
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------
set cells_dir $common(pdk)/sg13g2_stdcell/lef
read_lef $cells_dir/sg13g2_tech.lef
read_lef $cells_dir/sg13g2_stdcell.lef
foreach master $common(sram_masters) {
    read_lef $common(pdk)/sg13g2_sram/lef/$master.lef
}
read_def $layout_def
write_verilog $out_dir/dtu_layout.v

# ----------------------------------------------------------------------------
# Report against layout
# ----------------------------------------------------------------------------
# The simulation takes the chain order from the report, so every flop that
# it names must be a scan flop of this layout, and no scan flop may be left
# out of it.
set scan_masters [dict values $scan(map)]
set scan_flops   [dict create]
set control_bits 0
foreach inst [[ord::get_db_block] getInsts] {
    set name   [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$master in $scan_masters} {
        dict set scan_flops $name 0
    } else {
        foreach pattern $scan(control_bits) {
            if {[string match $pattern $name]} {
                incr control_bits
                break
            }
        }
    }
}

set errors  0
set listed  0
set counted 0
set input [open $chain_rpt r]
while {[gets $input line] >= 0} {
    if {[regexp {^chain\s+\d+\s+cells\s+(\d+)} $line -> cells]} {
        incr counted $cells
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        incr listed
        if {![dict exists $scan_flops $name]} {
            if {[incr errors] <= 10} {
                puts "tap capture: $name of the report is not a scan flop of the layout"
            }
        } elseif {[dict get $scan_flops $name]} {
            if {[incr errors] <= 10} {
                puts "tap capture: $name is listed twice"
            }
        } else {
            dict set scan_flops $name 1
        }
    } elseif {[string trim $line] ne ""} {
        puts "TAP CAPTURE FAIL: unparsed line in $chain_rpt: $line"
        exit 2
    }
}
close $input

if {$listed != [dict size $scan_flops]} {
    incr errors
    puts "tap capture: the report lists $listed flops, the layout has [dict size $scan_flops] scan flops"
}
if {$counted != $listed + $control_bits} {
    incr errors
    puts "tap capture: the chain lengths add up to $counted, not $listed flops and $control_bits control bits"
}
if {$errors} {
    puts "TAP CAPTURE FAIL: $chain_rpt does not match $layout_def"
    exit 1
}
puts [format "tap capture: %d scan flops and %d control bits, netlist in %s" \
    $listed $control_bits $out_dir/dtu_layout.v]
