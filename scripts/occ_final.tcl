# ============================================================================
# occ_final.tcl    Layout netlist and clock probes for controller check
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl

set build_dir   [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root/build/dtu"}]
set layout_def  [expr {[info exists ::env(OCC_FINAL_DEF)] ? $::env(OCC_FINAL_DEF) : "$build_dir/5_route.def"}]
set out_dir     [expr {[info exists ::env(OCC_FINAL_DIR)] ? $::env(OCC_FINAL_DIR) : "$build_dir/checks/occ_final"}]

if {![file exists $layout_def]} {
    puts "OCC FINAL FAIL: $layout_def is missing"
    exit 2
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

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Register clock pins behind each controller
# ----------------------------------------------------------------------------
# Walks the tree from the mux output through buffers, inverters and delay
# cells. Registers behind a clock gate are left out, because their gate
# enable is functional logic that holds X in this simulation.
set tree_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}

proc tree_leaves {root_net} {
    global tree_cells
    set leaves {}
    set queue [list [list $root_net 0 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net depth parity
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match {sg13g2_*df*} $master]} {
                if {[[$iterm getMTerm] getName] eq "CLK" && $parity == 0} {
                    lappend leaves [list $depth [string map {\\ {}} [$inst getName]]]
                }
                continue
            }
            set is_tree 0
            foreach pattern $tree_cells {
                if {[string match $pattern $master]} {
                    set is_tree 1
                }
            }
            if {!$is_tree} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set inverts [string match {sg13g2_inv_*} $master]
                    lappend queue [list [$output getNet] [expr {$depth + 1}] [expr {$parity ^ $inverts}]]
                }
            }
        }
    }
    return $leaves
}

# Deepest leaf, then the first by name, so that the choice is stable
proc deepest_leaf {leaves} {
    set best {}
    foreach leaf $leaves {
        lassign $leaf depth name
        if {$best eq "" || $depth > [lindex $best 0]
            || ($depth == [lindex $best 0] && [string compare $name [lindex $best 1]] < 0)} {
            set best $leaf
        }
    }
    return $best
}

set probes [open $out_dir/occ_final_probes.svh w]
puts $probes "// Probes of the clock controller check in [file tail $layout_def]"

proc define_probe {name text} {
    global probes
    puts $probes [format "`define %-22s %s" $name $text]
}

set failed 0
foreach {domain controller module} {BUS u_occ_bus u_regs CORE u_occ_core u_core} {
    set mux  [$block findInst $controller.u_mux.u_cell]
    set gate [$block findInst $controller.u_gate.u_cell]
    if {$mux eq "NULL" || $gate eq "NULL"} {
        puts "OCC FINAL FAIL: $controller has no gate or mux cell in the layout"
        exit 1
    }
    set leaves [tree_leaves [[$mux findITerm X] getNet]]

    # Deepest register of the named module and deepest of the rest
    set inside  {}
    set outside {}
    set depths  {}
    foreach leaf $leaves {
        lappend depths [lindex $leaf 0]
        if {[string first $module. [lindex $leaf 1]] == 0} {
            lappend inside $leaf
        } else {
            lappend outside $leaf
        }
    }
    if {[llength $inside] == 0 || [llength $outside] == 0} {
        puts "OCC FINAL FAIL: $controller reaches [llength $inside] registers of $module\
            and [llength $outside] others through the tree alone"
        set failed 1
        continue
    }
    puts [format "occ final: %-10s %5d registers behind %d to %d tree cells" $controller \
        [llength $leaves] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]

    puts $probes ""
    define_probe OCC_${domain}_ROOT "dut.\\$controller.u_mux.u_cell .X"
    define_probe OCC_${domain}_GATE "dut.\\$controller.u_gate.u_cell .GCLK"
    set index 0
    foreach leaf [list [deepest_leaf $inside] [deepest_leaf $outside]] {
        lassign $leaf depth name
        puts [format "occ final: %-10s probe %s behind %d tree cells" $controller $name $depth]
        define_probe OCC_${domain}_LEAF_$index "dut.\\$name .CLK"
        define_probe OCC_${domain}_LEAF_${index}_NAME "\"$name\""
        incr index
    }

    # Control bits, read back after each load
    set bits 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp "^$controller\\.ctl_q\\\[(\\d)\\\]" $name -> bit]} {
            define_probe OCC_${domain}_CTL_$bit "dut.\\$name .Q"
            incr bits
        }
    }
    if {$bits != 3} {
        puts "OCC FINAL FAIL: $controller has $bits control bits in the layout, 3 expected"
        set failed 1
    }
}
close $probes

if {$failed} {
    exit 1
}
puts "occ final: netlist and probes written to $out_dir"
