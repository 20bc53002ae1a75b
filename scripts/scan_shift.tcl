# ============================================================================
# scan_shift.tcl    Netlist and chain lengths for the shift simulation
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl

set build_dir   [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root/build/dtu"}]
set layout_def  [expr {[info exists ::env(SCAN_DEF)] ? $::env(SCAN_DEF) : "$build_dir/3_place.def"}]
set chain_rpt   [expr {[info exists ::env(SCAN_REPORT)] ? $::env(SCAN_REPORT) : "$build_dir/reports/scan_chains.rpt"}]
set out_dir     [expr {[info exists ::env(SCAN_DIR)] ? $::env(SCAN_DIR) : "$build_dir/checks/scan_shift"}]

foreach file [list $layout_def $chain_rpt] {
    if {![file exists $file]} {
        puts "SCAN SHIFT FAIL: $file is missing"
        exit 2
    }
}
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Chain lengths from the flow's report
# ----------------------------------------------------------------------------
set lengths [dict create]
set input [open $chain_rpt r]
while {[gets $input line] >= 0} {
    if {[regexp {^chain\s+(\d+)\s+cells\s+(\d+)} $line -> chain cells]} {
        dict set lengths $chain $cells
    }
}
close $input

if {[dict size $lengths] != $scan(chains)} {
    puts "SCAN SHIFT FAIL: $chain_rpt lists [dict size $lengths] chains, $scan(chains) expected"
    exit 2
}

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
write_verilog $out_dir/dtu_scan.v

# ----------------------------------------------------------------------------
# Every scan flop on a chain
# ----------------------------------------------------------------------------
# The report counts the control bits of both clock controllers in chain 15,
# so the lengths must add up to the scan flops plus those bits.
set scan_masters [dict values $scan(map)]
set scan_flops   0
set control_bits 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [$inst getMaster]
    if {[$master getName] in $scan_masters} {
        incr scan_flops
    } elseif {[dict exists $scan(map) [$master getName]]} {
        foreach pattern $scan(control_bits) {
            if {[string match $pattern $name]} {
                incr control_bits
                break
            }
        }
    }
}

set total 0
dict for {chain cells} $lengths {
    incr total $cells
}
puts [format "scan shift: %d scan flops, %d control bits, %d cells on %d chains" \
    $scan_flops $control_bits $total $scan(chains)]
if {$total != $scan_flops + $control_bits} {
    puts "SCAN SHIFT FAIL: the chains hold $total cells, the layout has [expr {$scan_flops + $control_bits}]"
    exit 1
}

set args [open $out_dir/chains.f w]
dict for {chain cells} $lengths {
    puts $args "+chain_length_$chain=$cells"
}
close $args
