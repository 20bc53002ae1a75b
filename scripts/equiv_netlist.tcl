# ============================================================================
# equiv_netlist.tcl    Layout netlist without scan outputs
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl

set build_dir   [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root/build/dtu"}]
set layout_def  [expr {[info exists ::env(EQUIV_DEF)] ? $::env(EQUIV_DEF) : "$build_dir/3_place.def"}]
set netlist     $::env(EQUIV_NETLIST)

if {![file exists $layout_def]} {
    puts "equiv netlist: $layout_def is missing"
    exit 2
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
set cells_dir $common(pdk)/sg13g2_stdcell/lef
read_lef $cells_dir/sg13g2_tech.lef
read_lef $cells_dir/sg13g2_stdcell.lef
foreach master $common(sram_masters) {
    read_lef $common(pdk)/sg13g2_sram/lef/$master.lef
}
read_def $layout_def

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------
# The RTL ties scan_out low and the layout drives it from the chains, so the
# ports are taken off both sides of the comparison. The nets stay as wires.
set block   [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match "$scan(out_port)*" [string map {\\ {}} [$bterm getName]]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed != $scan(chains)} {
    puts "equiv netlist: $removed scan outputs found, $scan(chains) expected"
    exit 1
}

write_verilog $netlist
puts "equiv netlist: $netlist written from $layout_def, $removed scan outputs removed"
