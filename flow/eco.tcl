# ============================================================================
# eco.tcl    Functional ECO on the released layout
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# Steps and checkpoints
set prefix  $eco(prefix)
set started [clock seconds]
set step_start $started
set step_times {}

proc step_done {name} {
    global step_start step_times
    set now [clock seconds]
    lappend step_times $name [expr {$now - $step_start}]
    puts [format "eco: %-14s %5d s" $name [expr {$now - $step_start}]]
    set step_start $now
}

proc checkpoint {name} {
    global build_dir
    write_db $build_dir/$name.odb
}

# ----------------------------------------------------------------------------
# Libraries and start database
# ----------------------------------------------------------------------------
set cells $common(pdk)/sg13g2_stdcell
set srams $common(pdk)/sg13g2_sram

read_lef $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
foreach master $common(sram_masters) {
    read_lef $srams/lef/$master.lef
}
# Both corners' Liberty
set libraries {}
dict for {corner names} $cts(corners) {
    lassign $names cell_corner sram_corner
    set files [list $cells/lib/sg13g2_stdcell_$cell_corner.lib]
    foreach master $common(sram_masters) {
        lappend files $srams/lib/${master}_$sram_corner.lib
    }
    foreach file $files {
        read_liberty $file
    }
    dict set libraries $corner $files
}

read_db $::env(ECO_START)

# Layout settings of the routing stage
set_thread_count [expr {min($eco(threads), [thread_count])}]
source $common(rc_file)
set_dont_use $common(dont_use)
set_routing_layers -signal $common(signal_layers)
foreach {layer adjustment} $route(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
run_hook route_setup

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set stop  [expr {[info exists ::env(ECO_STOP)] ? $::env(ECO_STOP) : ""}]
if {$stop ni {"" global_route}} {
    error "eco: ECO_STOP=$stop, only global_route is known"
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
# Every cell and the pins of every net as the release left them
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] \
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] [net_pins $net]
}

# The edits from here to the first global route are one incremental session
# of the global router.
global_route -start_incremental

# Names, places and loads
proc is_new {inst} {
    return [expr {![dict exists $::start_cells [$inst getName]]}]
}

# The database keeps the brackets of names escaped.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    global block
    return [$block findInst [db_name $name]]
}

proc start_net {name} {
    global block
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL"} {
        error "eco: net $name is not in the start database"
    }
    return $net
}

proc location_um {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc signal_loads {net} {
    global route
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $route(antenna_cell)} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_buffer {inst} {
    return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

step_done start

# ----------------------------------------------------------------------------
# Patched netlist
# ----------------------------------------------------------------------------
# The reader takes the flat netlist of synthesis, with escaped names and the
# SRAMs' bus pins as concatenations. An assign statement stops it.
proc netlist_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        set text [string range $text 1 end]
    }
    return $text
}

proc read_netlist {path} {
    global netlist_master netlist_pins netlist_ports
    set handle [open $path]
    set text [read $handle]
    close $handle
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all -line {//.*$} $text {} text

    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        set word [lindex [split $statement " \t\n"] 0]
        if {$statement eq "" || $word in {module wire endmodule}} {
            continue
        }
        if {$word eq "assign"} {
            error "eco: the netlist has an assign statement, which the reader does not take: $statement"
        }
        if {$word in {input output}} {
            if {![regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction high low name]} {
                error "eco: cannot read the port declaration '$statement'"
            }
            if {$high eq ""} {
                set netlist_ports($name) $direction
            } else {
                for {set bit $low} {$bit <= $high} {incr bit} {
                    set netlist_ports($name\[$bit\]) $direction
                }
            }
            continue
        }
        if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
            error "eco: cannot read the netlist statement '[string range $statement 0 120]'"
        }
        set name [netlist_name $name]
        set pins {}
        foreach {- pin value} [regexp -all -inline {\.(\w+)\s*\(\s*(\{[^\}]*\}|[^()]*?)\s*\)} $body] {
            if {[string index $value 0] eq "\{"} {
                set items [split [string range $value 1 end-1] ","]
                set bit [llength $items]
                foreach item $items {
                    incr bit -1
                    lappend pins "$pin\[$bit\]" [netlist_name $item]
                }
            } elseif {$value ne ""} {
                lappend pins $pin [netlist_name $value]
            }
        }
        set netlist_master($name) $master
        set netlist_pins($name) $pins
    }
}

proc output_pins {master_name} {
    global db output_cache
    if {![info exists output_cache($master_name)]} {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "eco: the netlist uses $master_name, which no LEF defines"
        }
        set output_cache($master_name) {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT"} {
                lappend output_cache($master_name) [$mterm getName]
            }
        }
    }
    return $output_cache($master_name)
}

read_netlist $::env(ECO_NETLIST)

# Drivers
foreach {name master} [array get netlist_master] {
    set outputs [output_pins $master]
    foreach {pin net} $netlist_pins($name) {
        if {$pin in $outputs} {
            set netlist_driver($net) [list $name $pin]
        }
    }
}
puts "eco: [array size netlist_master] cells in [file tail $::env(ECO_NETLIST)]"

# ----------------------------------------------------------------------------
# New and changed registers
# ----------------------------------------------------------------------------
# Registers are flops and latches. Clock gates keep their names in both
# netlists and are left out, as are the lockup latches of scan.
proc is_register_master {master_name} {
    global db scan
    set master [$db findMaster $master_name]
    return [expr {[$master isSequential] && ![string match {*lgcp*} $master_name]
                  && $master_name ne $scan(lockup_cell)}]
}

proc register_name {cell} {
    return [lindex [split $cell {$}] 0]
}

# Registers of both sides by name
set netlist_registers {}
foreach {name master} [array get netlist_master] {
    if {[is_register_master $master]} {
        dict set netlist_registers [register_name $name] $name
    }
}

set start_registers {}
foreach inst [$block getInsts] {
    if {[is_register_master [[$inst getMaster] getName]]} {
        dict set start_registers [register_name [plain_name [$inst getName]]] [$inst getName]
    }
}

# New and lost registers
set new_registers {}
dict for {register cell} $netlist_registers {
    if {![dict exists $start_registers $register]} {
        lappend new_registers $cell
    }
}
set new_registers [lsort $new_registers]

set lost {}
foreach register [dict keys $start_registers] {
    if {![dict exists $netlist_registers $register]} {
        lappend lost $register
    }
}
if {[llength $lost]} {
    error "eco: [llength $lost] registers of the start database are not in the netlist, first [lrange $lost 0 4]"
}

# Changed registers
set changed_registers {}
set handle [open $::env(ECO_CHANGED)]
foreach line [split [read $handle] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line eq ""} {
        continue
    }
    if {![dict exists $netlist_registers $line] || ![dict exists $start_registers $line]} {
        error "eco: $line of [file tail $::env(ECO_CHANGED)] is not a register of both the netlist and the start database"
    }
    lappend changed_registers [dict get $netlist_registers $line]
}
close $handle

puts "eco: [llength $new_registers] new registers, [llength $changed_registers] changed"
foreach cell $new_registers {
    puts "eco:   new      $cell"
}
foreach cell $changed_registers {
    puts "eco:   changed  $cell"
}

# ----------------------------------------------------------------------------
# Fan-in cones in the netlist
# ----------------------------------------------------------------------------
# Synthesis buffers are looked through, since repair buffers the copies as
# the layout needs. A cell that the RTL instantiates by name (a reset bypass
# mux, say) is the same cell in the start database and is used, not copied.
proc netlist_source {net} {
    global netlist_driver netlist_master netlist_ports
    while {1} {
        if {$net in {1'b0 1'b1}} {
            return [list constant [string index $net end]]
        }
        if {![info exists netlist_driver($net)]} {
            if {[info exists netlist_ports($net)] && $netlist_ports($net) eq "input"} {
                return [list port $net]
            }
            error "eco: net $net of the netlist has no driver"
        }
        lassign $netlist_driver($net) cell pin
        set master $netlist_master($cell)
        if {[string match {sg13g2_buf_*} $master]} {
            set net [dict get $::netlist_pins($cell) A]
            continue
        }
        if {[string match {sg13g2_tiehi*} $master]} {
            return [list constant 1]
        }
        if {[string match {sg13g2_tielo*} $master]} {
            return [list constant 0]
        }
        set model [$::db findMaster $master]
        if {[$model isSequential] || [$model isBlock]} {
            return [list cell $cell $pin]
        }
        if {![regexp {^_\d+_$} $cell]} {
            set kept [find_inst $cell]
            if {$kept ne "NULL"} {
                set family [regsub {_\d+$} $master {}]
                if {[regsub {_\d+$} [[$kept getMaster] getName] {}] ne $family} {
                    error "eco: $cell is $master in the netlist and [[$kept getMaster] getName] in the layout"
                }
                return [list cell $cell $pin]
            }
        }
        return [list gate $cell $pin]
    }
}

# Data pins of the new registers
# The changed registers keep their release cones, which the difference
# terms below rectify.
set cone_starts {}
foreach cell $new_registers {
    foreach {pin net} $netlist_pins($cell) {
        if {$pin ni [output_pins $netlist_master($cell)] && $pin ne "CLK"} {
            lappend cone_starts $net
        }
    }
}

# Nets that the layout already has
# A cone net with a layout net of the same function is taken from the
# layout, and the cone ends there. The matches come from random simulation
# of both netlists, so only the equivalence check after the ECO proves them.
set matches {}
set handle [open $::env(ECO_MATCHES)]
foreach line [split [read $handle] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line net start polarity
    dict set matches $net [list $start $polarity]
}
close $handle
puts "eco: [dict size $matches] cone nets match a layout net"

# Gates back to registers, macros, ports, constants and matched nets
set cone_gates {}
set cone_inputs {}
set queue $cone_starts
while {[llength $queue]} {
    set net   [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[info exists traced($net)]} {
        continue
    }
    set traced($net) 1
    if {[dict exists $matches $net]} {
        dict set cone_inputs [list match $net] 1
        continue
    }
    set source [netlist_source $net]
    if {[lindex $source 0] ne "gate"} {
        dict set cone_inputs $source 1
        continue
    }
    set cell [lindex $source 1]
    if {[dict exists $cone_gates $cell]} {
        continue
    }
    dict set cone_gates $cell 1
    set outputs [output_pins $netlist_master($cell)]
    foreach {pin input} $netlist_pins($cell) {
        if {$pin ni $outputs} {
            lappend queue $input
        }
    }
}
set cone_gates [lsort -dictionary [dict keys $cone_gates]]
puts "eco: cones of [llength $cone_gates] gates from [dict size $cone_inputs] inputs"

# ----------------------------------------------------------------------------
# Logic edit
# ----------------------------------------------------------------------------
# Net and pin helpers
set count 0
proc new_net {} {
    global block prefix count
    incr count
    return [odb::dbNet_create $block ${prefix}_net_$count]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net]
        $iterm connect $net
    }
    return $net
}

# New registers, as their scan twins where the release has them, each
# output net named as in the netlist
set scan_registers {}
foreach cell $new_registers {
    set master $netlist_master($cell)
    if {[dict exists $scan(map) $master] && ![matches_any $cell $scan(exclude)]} {
        set master [dict get $scan(map) $master]
        lappend scan_registers $cell
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $cell]]
    foreach {pin net} $netlist_pins($cell) {
        if {$pin in [output_pins $netlist_master($cell)] && [$block findNet [db_name $net]] eq "NULL"} {
            [$inst findITerm $pin] connect [odb::dbNet_create $block [db_name $net]]
        }
    }
}

# Cone gates
# A cone gate that the layout already has, the same function on the same
# input nets, is shared and not copied. Synthesis of the patched RTL gives
# the unchanged part of a cone new names, and copying it whole added a gate
# and a net for each. Gates are resolved from their inputs up, so a shared
# gate's own inputs are shared first.
set copies {}
set shared {}
proc family {master_name} {
    return [regsub {_\d+$} $master_name {}]
}

proc signal_root {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc buffered_nets {root} {
    set nets [list $root]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                set onward [[$inst findITerm X] getNet]
                if {$onward ne "NULL"} {
                    lappend nets $onward
                }
            }
        }
    }
    return $nets
}

proc cone_gate {cell} {
    global copies shared netlist_master netlist_pins block db prefix count
    if {[dict exists $copies $cell]} {
        return [dict get $copies $cell]
    }
    set outputs [output_pins $netlist_master($cell)]
    set inputs {}
    foreach {pin net} $netlist_pins($cell) {
        if {$pin ni $outputs} {
            lappend inputs $pin [layout_net $net]
        }
    }

    # Same family, every input pin on the same signal. Repair of the release
    # buffered many nets, so a signal is its net ahead of any buffers.
    set twin NULL
    if {[llength $inputs]} {
        lassign $inputs first_pin first_net
        set loads {}
        foreach net [buffered_nets [signal_root $first_net]] {
            lappend loads {*}[$net getITerms]
        }
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] ne $first_pin || [is_new $inst]
                || [family [[$inst getMaster] getName]] ne [family $netlist_master($cell)]} {
                continue
            }
            set same 1
            foreach {pin net} $inputs {
                set other [$inst findITerm $pin]
                if {$other eq "NULL" || [$other getNet] eq "NULL"
                    || [signal_root [$other getNet]] ne [signal_root $net]} {
                    set same 0
                    break
                }
            }
            if {$same} {
                set twin $inst
                break
            }
        }
    }
    if {$twin ne "NULL"} {
        dict set copies $cell $twin
        dict set shared $cell [$twin getName]
        return $twin
    }

    incr count
    set inst [odb::dbInst_create $block [$db findMaster $netlist_master($cell)] ${prefix}_cell_$count]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    dict set copies $cell $inst
    return $inst
}

# Layout net of a cone input or of a cone gate's output. An input port is
# taken behind its port buffer, which sign-off asks for at every port.
set ties {}
proc layout_net {net} {
    global layout_nets copies block db prefix ties scan
    if {[info exists layout_nets($net)]} {
        return $layout_nets($net)
    }
    if {[dict exists $::matches $net]} {
        lassign [dict get $::matches $net] start polarity
        set result [signal_root [start_net $start]]
        if {$polarity eq "inverted"} {
            incr ::count
            set inverter [odb::dbInst_create $block [$db findMaster $::eco(match_inverter)] ${prefix}_cell_$::count]
            [$inverter findITerm A] connect $result
            set result [output_net $inverter Y]
        }
        set layout_nets($net) $result
        return $result
    }
    set source [netlist_source $net]
    switch [lindex $source 0] {
        gate {
            lassign $source - cell pin
            set result [output_net [cone_gate $cell] $pin]
        }
        cell {
            lassign $source - cell pin
            set inst [find_inst $cell]
            if {$inst eq "NULL"} {
                error "eco: cone input $cell is not in the layout"
            }
            set result [output_net $inst $pin]
        }
        port {
            set bterm [$block findBTerm [lindex $source 1]]
            set result [$bterm getNet]
            set loads [signal_loads $result]
            if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
                set result [output_net [[lindex $loads 0] getInst] X]
            } else {
                puts "eco: warning: input [lindex $source 1] has no port buffer, the cone joins the port's net"
            }
        }
        constant {
            set value [lindex $source 1]
            if {![dict exists $ties $value]} {
                set master [expr {$value ? $scan(tie_high_cell) : "sg13g2_tielo"}]
                set pin    [expr {$value ? "L_HI" : "L_LO"}]
                set tie [odb::dbInst_create $block [$db findMaster $master] ${prefix}_tie_$value]
                dict set ties $value [output_net $tie $pin]
            }
            set result [dict get $ties $value]
        }
    }
    set layout_nets($net) $result
    return $result
}

foreach cell $cone_gates {
    cone_gate $cell
}
puts "eco: [dict size $shared] cone gates shared with the layout, [expr {[dict size $copies] - [dict size $shared]}] copied"

# Data pins of the new registers. The reset pin is joined to a leaf of its
# tree later, once the register is placed.
set reset_roots {}
foreach cell $new_registers {
    set inst [find_inst $cell]
    foreach {pin net} $netlist_pins($cell) {
        if {$pin in [concat CLK [output_pins $netlist_master($cell)]]} {
            continue
        }
        if {$pin eq "RESET_B"} {
            dict set reset_roots $cell [layout_net $net]
        } else {
            [$inst findITerm $pin] connect [layout_net $net]
        }
    }
}

# Difference terms
# Each term gate takes over one input pin of a release cell, and the net
# that the pin had becomes an input of the term. The gate stays beside that
# cell, so the path through the taken net gains the gate's delay and no
# wire, and the term's own inputs take the long wires. The block's own script
# names the release nets and pins, and rectifies every changed register.
set terms {}
set rectified {}
proc register_output {cell pin} {
    set inst [find_inst $cell]
    if {$inst eq "NULL"} {
        error "eco: register $cell is not in the layout"
    }
    return [output_net $inst $pin]
}

proc insert_term {register cell pin master inputs} {
    global block db prefix terms rectified
    set inst [find_inst $cell]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "eco: $cell/$pin is not in the start database"
    }
    set iterm [$inst findITerm $pin]
    set taken [$iterm getNet]
    set term [odb::dbInst_create $block [$db findMaster $master] ${prefix}_term_[expr {[llength $terms] + 1}]]
    foreach {input net} $inputs {
        if {$net eq "-"} {
            set net $taken
        }
        [$term findITerm $input] connect $net
    }
    $iterm disconnect
    $iterm connect [output_net $term [lindex [output_pins $master] 0]]
    $term setLocation {*}[$inst getLocation]
    $term setPlacementStatus PLACED
    lappend terms [list [$term getName] $master $register $cell/$pin]
    lappend rectified $register
    puts "eco: term [$term getName] ($master) on $cell/$pin for $register"
}

source $::env(ECO_RECTIFY)

foreach cell $changed_registers {
    if {[register_name $cell] ni $rectified} {
        error "eco: changed register $cell has no difference term in [file tail $::env(ECO_RECTIFY)]"
    }
}
set dead_nets {}

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------
# Gates of the old cones that drive nothing are removed until none is left.
# Registers, the clock network, scan cells, ties, physical cells and cells
# marked dont_touch stay. An antenna diode on a removed net stays in place,
# unconnected.

# Clock network cells
set clock_cells {}
set queue {}
foreach port [list {*}[dict keys $cts(controllers)] $cts(tck_port) $cts(scan_port)] {
    lappend queue [[$block findBTerm $port] getNet]
}
while {[llength $queue]} {
    set net   [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [signal_loads $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[dict exists $clock_cells [$inst getName]] || [$master isBlock]} {
            continue
        }
        if {[$master isSequential] && ![string match {*lgcp*} [$master getName]]} {
            continue
        }
        dict set clock_cells [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}

proc removable {inst} {
    global clock_cells
    set master [$inst getMaster]
    return [expr {[$master getType] eq "CORE" && ![$master isSequential]
                  && ![string match {sg13g2_tie*} [$master getName]]
                  && ![$inst isDoNotTouch] && ![dict exists $clock_cells [$inst getName]]
                  && ![is_new $inst]}]
}

# Sweep
set removed {}
set orphans 0
set queue $dead_nets
while {[llength $queue]} {
    set name  [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [signal_loads $net]]} {
        continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {![removable $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [[$iterm getNet] getName]
            }
        }
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
    }
    incr orphans [llength [$net getITerms]]
    odb::dbNet_destroy $net
}
puts "eco: [llength $removed] dead gates removed, $orphans antenna diodes left unconnected"

checkpoint eco_1_logic
step_done logic

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Fill out
# Each filler is kept by name and place, so that those whose sites stay
# free go back as they were at the end.
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers
puts "eco: [llength $fillers] fillers taken out"

# Release cells locked and released
proc lock_start_cells {} {
    global block start_cells
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] ne "FIXED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc unlock_start_cells {} {
    global block start_cells
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setPlacementStatus [lindex [dict get $start_cells [$inst getName]] 4]
        }
    }
}

# Global placement of the new cells
# With the release's cells locked, global placement spreads only the new
# cells, near their fan-in and fan-out. Placed at the mean of their pins
# instead, the read-mux copies piled up in the channels between the trace
# SRAMs and were legalized up to 380 um away. The placer must not resize.
# Incremental placement leaves a small patch near the die's centre, where
# new cells start, so each new cell first goes to the mean of the placed
# cells on its nets, in passes so that chains of new cells follow.
set seeded {}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst [$block getInsts] {
        if {![is_new $inst] || [[$inst getMaster] getType] ne "CORE"
            || [string match ${prefix}_term_* [$inst getName]]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 24} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ([is_new $neighbour] && ![dict exists $seeded [$neighbour getName]]
                                         && ![string match ${prefix}_term_* [$neighbour getName]])} {
                    continue
                }
                lassign [location_um $neighbour] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            dict set seeded [$inst getName] 1
        }
    }
}

lock_start_cells
foreach item $terms {
    [find_inst [lindex $item 0]] setPlacementStatus FIRM
}
global_placement -incremental -density $place(density) -keep_resize_below_overflow 0
foreach item $terms {
    [find_inst [lindex $item 0]] setPlacementStatus PLACED
}
unlock_start_cells

checkpoint eco_2_place
step_done placement

# ----------------------------------------------------------------------------
# Leaves of buffer trees
# ----------------------------------------------------------------------------
# Nets that carry a root's signal through buffers, delay cells and inverter
# pairs, with their drivers' places. A clock search stops at clock gates and
# SRAMs and offers only nets that drive registers alone.
proc tree_leaves {root clock} {
    set leaves {}
    set queue [list $root 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        set loads [signal_loads $net]
        set onward 0
        set sinks 0
        set blocked 0
        foreach iterm $loads {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend queue [output_net $inst X] $inverted
                incr onward
            } elseif {[regexp {^sg13g2_inv} $master]} {
                lappend queue [output_net $inst Y] [expr {!$inverted}]
                incr onward
            } elseif {[[$inst getMaster] isBlock] || [string match {*lgcp*} $master]} {
                incr blocked
            } else {
                incr sinks
            }
        }
        if {$inverted || $net eq $root || [llength [$net getBTerms]]} {
            continue
        }
        if {$clock && ($onward || $blocked || $sinks == 0)} {
            continue
        }
        lappend leaves [list $net [llength $loads] [location_um [[driver_of $net] getInst]]]
    }
    return $leaves
}

# Nearest leaf within reach that has room, or NULL
proc nearest_leaf {leaves where taken} {
    global eco cts
    set best NULL
    set best_distance $eco(leaf_reach)
    foreach leaf $leaves {
        lassign $leaf net loads spot
        set extra [expr {[dict exists $taken $net] ? [dict get $taken $net] : 0}]
        set gap [distance $spot $where]
        if {$loads + $extra < $cts(fanout_limit) && $gap <= $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Clocks of the new registers
# ----------------------------------------------------------------------------
# Each new register joins the nearest ungated leaf with room of the tree
# that its clock mux in the netlist drives. Registers that find none share
# one new leaf buffer beside the nearest leaf, fed from the same net. The
# registers then move beside their leaf drivers, because 250 um of clock
# wire slowed the release's registers on one leaf by 0.1 ns. Their own data
# paths take the longer wire instead.
set clock_leaves {}
set clock_taken {}
set clock_spot {}
set homeless {}
set leaf_buffers {}
foreach cell $new_registers {
    set source [netlist_source [dict get $netlist_pins($cell) CLK]]
    if {[lindex $source 0] ne "cell"} {
        error "eco: the clock of $cell comes from [lindex $source 0] [lindex $source 1], not from a clock mux"
    }
    set mux [find_inst [lindex $source 1]]
    set root [output_net $mux [lindex $source 2]]
    if {![dict exists $clock_leaves $root]} {
        dict set clock_leaves $root [tree_leaves $root 1]
    }
    set inst  [find_inst $cell]
    set where [location_um $inst]
    set leaf  [nearest_leaf [dict get $clock_leaves $root] $where $clock_taken]
    if {$leaf eq "NULL"} {
        dict lappend homeless $root $inst
        continue
    }
    dict incr clock_taken $leaf
    [$inst findITerm CLK] connect $leaf
    set driver [[driver_of $leaf] getInst]
    dict set clock_spot $inst [$driver getLocation]
    puts [format "eco: %s clocked from %s, %.1f um away" $cell [$driver getName] [distance $where [location_um $driver]]]
}

dict for {root insts} $homeless {
    if {[llength $leaf_buffers]} {
        error "eco: a second leaf buffer would be needed, for [llength $insts] registers on [$root getName]"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [location_um $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set where [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
    set model NULL
    set best 1e12
    foreach leaf [dict get $clock_leaves $root] {
        lassign $leaf net loads spot
        set driver [[driver_of $net] getInst]
        if {[llength [signal_loads [[$driver findITerm A] getNet]]] < $cts(fanout_limit) && [distance $spot $where] < $best} {
            set model $driver
            set best [distance $spot $where]
        }
    }
    if {$model eq "NULL" || [llength $insts] > $cts(fanout_limit)} {
        error "eco: no room for a leaf buffer on [$root getName]"
    }
    set buffer [odb::dbInst_create $block [$model getMaster] ${prefix}_clock_leaf]
    [$buffer findITerm A] connect [[$model findITerm A] getNet]
    set leaf [odb::dbNet_create $block ${prefix}_clock_leaf_net]
    [$buffer findITerm X] connect $leaf
    $buffer setLocation {*}[$model getLocation]
    $buffer setPlacementStatus PLACED
    foreach inst $insts {
        [$inst findITerm CLK] connect $leaf
        dict set clock_spot $inst [$model getLocation]
    }
    lappend leaf_buffers [list [$buffer getName] [[$buffer getMaster] getName] [llength $insts] [$model getName]]
    puts [format "eco: leaf buffer %s beside %s, %.1f um away, for %d registers" \
              [$buffer getName] [$model getName] $best [llength $insts]]
}

# Registers beside their leaves
dict for {inst spot} $clock_spot {
    $inst setLocation {*}$spot
}
lock_start_cells
detailed_placement
unlock_start_cells

# Resets of the new registers, each on the nearest leaf of its reset tree
set reset_taken {}
foreach cell $new_registers {
    set inst [find_inst $cell]
    set root [dict get $reset_roots $cell]
    set leaf [nearest_leaf [tree_leaves $root 0] [location_um $inst] $reset_taken]
    if {$leaf eq "NULL"} {
        set leaf $root
    }
    dict incr reset_taken $leaf
    [$inst findITerm RESET_B] connect $leaf
}

checkpoint eco_3_clock
step_done clock

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Start chains
# As the placement stage of the release reported them, members in shift
# order and the control bits counted in the last chain
set start_report [file join [file dirname $::env(ECO_START)] reports scan_chains.rpt]
set chain_head {}
set chain_members {}
set handle [open $start_report]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain\s+(\d+)\s+cells\s+(\d+)\s+lockups\s+(\d+)\s+domains\s+(.*)$} $line -> chain length lockups domains]} {
        dict set chain_head $chain [list $length $lockups $domains]
        dict set chain_members $chain {}
    } elseif {[regexp {^\s+(\S+)$} $line -> member]} {
        dict lappend chain_members $chain $member
    }
}
close $handle
if {[dict size $chain_head] != $scan(chains)} {
    error "eco: $start_report lists [dict size $chain_head] chains, $scan(chains) expected"
}

# Domain of a clock root by name
proc domain_of {cell} {
    global scan
    foreach {domain pattern} $scan(domains) {
        if {[string match $pattern $cell]} {
            return $domain
        }
    }
    return ""
}

# Domain of a register in the layout: its clock traced up to a root
proc layout_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set source [$driver getInst]
        set domain [domain_of [plain_name [$source getName]]]
        if {$domain ne ""} {
            return $domain
        }
        set upstream [$source findITerm A]
        if {$upstream eq "NULL"} {
            set upstream [$source findITerm CLK]
        }
        if {$upstream eq "NULL"} {
            break
        }
        set net [$upstream getNet]
    }
    error "eco: no clock domain for [$inst getName]"
}

# Cell or port that the scan data of a member comes from, through hold
# buffers, and its place
proc scan_source {inst} {
    global dbu
    set net [[$inst findITerm SCD] getNet]
    while {1} {
        if {[llength [$net getBTerms]]} {
            set bterm [lindex [$net getBTerms] 0]
            lassign [$bterm getFirstPinLocation] found x y
            return [list [$bterm getName] [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
        }
        set source [[driver_of $net] getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$source getMaster] getName]]} {
            return [list [plain_name [$source getName]] [location_um $source]]
        }
        set net [[$source findITerm A] getNet]
    }
}

# Cost of each chain
# For each new register, the shortest detour of a link into a member of its
# domain. The register always goes in ahead of that member, so it never ends
# a chain or a domain's run, and no synchronizer's first stage does.
set scan_domain {}
foreach cell $scan_registers {
    dict set scan_domain $cell [domain_of [lindex [netlist_source [dict get $netlist_pins($cell) CLK]] 1]]
}
set options {}
dict for {chain members} $chain_members {
    set domains [lindex [dict get $chain_head $chain] 2]
    set places {}
    foreach member $members {
        set inst [find_inst $member]
        if {$inst eq "NULL"} {
            error "eco: chain member $member is not in the start database"
        }
        set domain [expr {[llength $domains] == 1 ? $domains : [layout_domain $inst]}]
        lappend places [list $member $domain [location_um $inst]]
    }
    dict set chain_places $chain $places
    foreach cell $scan_registers {
        set domain [dict get $scan_domain $cell]
        set where [location_um [find_inst $cell]]
        set ranked {}
        set index 0
        foreach item $places {
            lassign $item member member_domain spot
            if {$member_domain eq $domain} {
                lappend ranked [list [distance $where $spot] $member $spot $index]
            }
            incr index
        }
        if {![llength $ranked]} {
            continue
        }
        set best {}
        foreach item [lrange [lsort -real -index 0 $ranked] 0 7] {
            lassign $item gap member spot index
            lassign [scan_source [find_inst $member]] source before
            if {$index > 0 && $source ne [lindex $members $index-1] && ![string match scan_lockup_* $source]} {
                continue
            }
            set cost [expr {$gap + [distance $before $where] - [distance $before $spot]}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $member]
            }
        }
        dict set options $cell $chain $best
    }
}

# Cheapest chains
set lengths {}
dict for {chain head} $chain_head {
    dict set lengths $chain [lindex $head 0]
}
set choice {}
foreach cell $scan_registers {
    if {![dict exists $options $cell]} {
        error "eco: no chain carries the [dict get $scan_domain $cell] domain of $cell"
    }
    set best {}
    dict for {chain option} [dict get $options $cell] {
        if {![llength $best] || [lindex $option 0] < [lindex $best 1]} {
            set best [list $chain [lindex $option 0]]
        }
    }
    dict set choice $cell [lindex $best 0]
    dict incr lengths [lindex $best 0]
}

# Stitching
# A register takes the scan data of the member it goes in ahead of and
# feeds that member in turn. Its scan enable joins the nearest leaf of the
# scan-enable tree that has room.
set enable_leaves [tree_leaves [[$block findBTerm $scan(enable_port)] getNet] 0]
set enable_taken {}
set stitched {}
foreach cell $scan_registers {
    set chain  [dict get $choice $cell]
    set member [lindex [dict get $options $cell $chain] 1]
    set inst   [find_inst $cell]
    set members [dict get $chain_members $chain]
    set position [lsearch -exact $members $member]
    set source [lindex [scan_source [find_inst $member]] 0]
    if {$position > 0 && $source ne [lindex $members $position-1] && ![string match scan_lockup_* $source]} {
        error "eco: $member takes its scan data from $source, not from [lindex $members $position-1] as the chain report says"
    }
    set next   [[find_inst $member] findITerm SCD]
    set data   [$next getNet]
    $next disconnect
    [$inst findITerm SCD] connect $data
    $next connect [output_net $inst Q]

    set leaf [nearest_leaf $enable_leaves [location_um $inst] $enable_taken]
    if {$leaf eq "NULL"} {
        error "eco: no scan-enable leaf with room within $eco(leaf_reach) um of $cell"
    }
    dict incr enable_taken $leaf
    [$inst findITerm SCE] connect $leaf

    dict set chain_members $chain [linsert $members $position [plain_name [$inst getName]]]
    dict lappend stitched $chain $cell
    puts [format "eco: %s on chain %d ahead of %s, %.0f um of extra scan wire" \
              $cell $chain $member [lindex [dict get $options $cell $chain] 0]]
}

# Balance
# The chains are spans of one space-filling curve, so each new register
# stays on its cheapest chain and the chains then pass members along to
# their neighbours until they are within the spread. A handoff changes three
# short links, where balancing by new registers sent ten links across the
# die.
proc spread {lengths} {
    set values [dict values $lengths]
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Members whose links are already changed take no part
set used {}
dict for {chain cells} $stitched {
    foreach cell $cells {
        set members [dict get $chain_members $chain]
        set position [lsearch -exact $members [plain_name $cell]]
        foreach item [lrange $members [expr {max(0, $position - 1)}] [expr {$position + 1}]] {
            dict set used $item 1
        }
    }
}

# Handoff candidates
# A member between two others of a one-domain chain goes in ahead of a
# member of the same domain on another chain within reach. Its own Q must
# feed the next member directly, so that no hold buffer is left driving
# nothing.
set reach 40.0
set bins {}
set spot_of {}
dict for {chain places} $chain_places {
    lassign [dict get $chain_head $chain] length lockups domains
    if {[llength $domains] != 1 || $lockups} {
        continue
    }
    foreach item $places {
        lassign $item member domain spot
        lassign $spot x y
        dict set spot_of $member $spot
        dict lappend bins [list [expr {int($x / $reach)}] [expr {int($y / $reach)}]] [list $chain $member]
    }
}

set position_of {}
dict for {chain members} $chain_members {
    set index 0
    foreach member $members {
        dict set position_of $member $index
        incr index
    }
}

set candidates {}
dict for {chain places} $chain_places {
    if {![dict exists $spot_of [lindex $places 0 0]]} {
        continue
    }
    set domains [lindex [dict get $chain_head $chain] 2]
    set members [dict get $chain_members $chain]
    for {set position 1} {$position < [llength $members] - 1} {incr position} {
        lassign [lrange $members $position-1 $position+1] before member after
        if {[dict exists $used $member] || ![dict exists $spot_of $member] || ![dict exists $spot_of $before] || ![dict exists $spot_of $after]} {
            continue
        }
        set inst [find_inst $member]
        set q [$inst findITerm Q]
        if {$q eq "NULL" || [$q getNet] ne [[[find_inst $after] findITerm SCD] getNet]} {
            continue
        }
        set spot [dict get $spot_of $member]
        set closed [distance [dict get $spot_of $before] [dict get $spot_of $after]]
        lassign $spot x y
        set column [expr {int($x / $reach)}]
        set row    [expr {int($y / $reach)}]
        foreach i [list [expr {$column - 1}] $column [expr {$column + 1}]] {
            foreach j [list [expr {$row - 1}] $row [expr {$row + 1}]] {
                if {![dict exists $bins [list $i $j]]} {
                    continue
                }
                foreach item [dict get $bins [list $i $j]] {
                    lassign $item target ahead
                    if {$target == $chain || [lindex [dict get $chain_head $target] 2] ne $domains
                        || [distance $spot [dict get $spot_of $ahead]] > $reach} {
                        continue
                    }
                    set index [dict get $position_of $ahead]
                    if {$index < 1} {
                        continue
                    }
                    set previous [lindex [dict get $chain_members $target] $index-1]
                    if {![dict exists $spot_of $previous]} {
                        continue
                    }
                    set cost [expr {$closed + [distance [dict get $spot_of $previous] $spot]
                                    + [distance $spot [dict get $spot_of $ahead]]}]
                    dict lappend candidates [list $chain $target] [list $cost $before $member $after $previous $ahead]
                }
            }
        }
    }
}
dict for {pair items} $candidates {
    dict set candidates $pair [lsort -real -index 0 $items]
}

# Cheapest handoff still open from one chain to another, or an empty list
proc open_handoff {pair} {
    global candidates used
    if {![dict exists $candidates $pair]} {
        return {}
    }
    foreach item [dict get $candidates $pair] {
        set free 1
        foreach member [lrange $item 1 end] {
            if {[dict exists $used $member]} {
                set free 0
                break
            }
        }
        if {$free} {
            return $item
        }
    }
    return {}
}

# Cheapest path of handoffs between two chains
proc handoff_path {from to} {
    global lengths
    set cost [dict create $from 0.0]
    set back {}
    set open [list $from]
    set done {}
    while {[llength $open]} {
        set chain [lindex [lsort -real -index 1 [lmap c $open {list $c [dict get $cost $c]}]] 0 0]
        set open [lsearch -all -inline -not -exact $open $chain]
        dict set done $chain 1
        if {$chain == $to} {
            break
        }
        foreach target [dict keys $lengths] {
            if {[dict exists $done $target]} {
                continue
            }
            set item [open_handoff [list $chain $target]]
            if {![llength $item]} {
                continue
            }
            set total [expr {[dict get $cost $chain] + [lindex $item 0]}]
            if {![dict exists $cost $target] || $total < [dict get $cost $target]} {
                if {![dict exists $cost $target]} {
                    lappend open $target
                }
                dict set cost $target $total
                dict set back $target $chain
            }
        }
    }
    if {![dict exists $done $to]} {
        return {}
    }
    set path [list $to]
    while {[lindex $path 0] != $from} {
        set path [linsert $path 0 [dict get $back [lindex $path 0]]]
    }
    return $path
}

# Handoff of one member, with its links and the chain report's order
set handoffs 0
proc hand_off {chain target item} {
    global chain_members lengths used handoffs
    lassign $item cost before member after previous ahead
    set inst [find_inst $member]
    set next [[find_inst $after] findITerm SCD]
    set data [[$inst findITerm SCD] getNet]
    $next disconnect
    $next connect $data

    set into [[find_inst $ahead] findITerm SCD]
    set feed [$into getNet]
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $feed
    $into disconnect
    $into connect [[$inst findITerm Q] getNet]

    set members [dict get $chain_members $chain]
    dict set chain_members $chain [lsearch -all -inline -not -exact $members $member]
    set members [dict get $chain_members $target]
    dict set chain_members $target [linsert $members [lsearch -exact $members $ahead] $member]
    dict incr lengths $chain -1
    dict incr lengths $target
    foreach name [lrange $item 1 end] {
        dict set used $name 1
    }
    incr handoffs
    puts [format "eco: %s handed from chain %d to chain %d ahead of %s, %.0f um of links" \
              $member $chain $target $ahead $cost]
}

# The longest chain that can give, two or more over the shortest, gives
# along the cheapest path to the shortest. A chain of several domains, with
# its lockups, neither gives nor takes.
while {[spread $lengths] > $eco(chain_spread)} {
    set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
    set to [lindex [dict keys [dict filter $lengths value $shortest]] 0]
    set path {}
    foreach item [lsort -integer -decreasing -index 1 [lmap {chain length} $lengths {list $chain $length}]] {
        lassign $item from length
        if {$length < $shortest + 2} {
            break
        }
        set path [handoff_path $from $to]
        if {[llength $path]} {
            break
        }
    }
    if {![llength $path]} {
        error "eco: no handoff path balances the chains within a spread of $eco(chain_spread): $lengths"
    }
    set chain [lindex $path 0]
    foreach target [lrange $path 1 end] {
        set item [open_handoff [list $chain $target]]
        if {![llength $item]} {
            break
        }
        hand_off $chain $target $item
        set chain $target
    }
}
puts "eco: $handoffs members handed to neighbouring chains"

# Chain report, in the format of the placement stage
set report [open $build_dir/reports/scan_chains.rpt w]
dict for {chain members} $chain_members {
    lassign [dict get $chain_head $chain] length lockups domains
    puts $report [format "chain %2d  cells %5d  lockups %d  domains %s" $chain [dict get $lengths $chain] $lockups $domains]
    foreach member $members {
        puts $report "  $member"
    }
}
close $report

step_done scan

# ----------------------------------------------------------------------------
# Placement around the new registers
# ----------------------------------------------------------------------------
# The new registers stay beside their clock leaves, and the other new cells
# are placed again around them.
lock_start_cells
set firm [concat $new_registers [lmap item $terms {lindex $item 0}]]
foreach cell $firm {
    [find_inst $cell] setPlacementStatus FIRM
}
global_placement -incremental -density $place(density) -keep_resize_below_overflow 0
foreach cell $firm {
    [find_inst $cell] setPlacementStatus PLACED
}

# Isolating buffers
# A release net whose new data loads lie far from its driver drives them
# through a buffer beside the driver, so that its own paths do not see the
# new wire. Hung on directly, the copies took 0.5 ns from a CTRL register's
# path into the trace select.
proc own_loads {net} {
    set count 0
    foreach iterm [signal_loads $net] {
        if {![is_new [$iterm getInst]] && [[$iterm getMTerm] getName] ni {SCD SCE}} {
            incr count
        }
    }
    return $count
}

set isolated 0
foreach net [$block getNets] {
    if {![dict exists $start_nets [$net getName]] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [is_new [$driver getInst]] || [dict exists $clock_cells [[$driver getInst] getName]]} {
        continue
    }
    set source [location_um [$driver getInst]]
    set added {}
    set far 0
    foreach iterm [signal_loads $net] {
        if {[is_new [$iterm getInst]] && [[$iterm getMTerm] getName] ni {CLK RESET_B SCE SCD}} {
            lappend added $iterm
            if {[distance $source [location_um [$iterm getInst]]] > $eco(isolate_reach)} {
                incr far
            }
        }
    }
    if {!$far || ![own_loads $net]} {
        continue
    }
    incr isolated
    set buffer [odb::dbInst_create $block [$db findMaster $eco(isolate_buffer)] ${prefix}_isolate_$isolated]
    set onward [odb::dbNet_create $block ${prefix}_isolate_net_$isolated]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $onward
    foreach iterm $added {
        $iterm disconnect
        $iterm connect $onward
    }
    lassign $source x y
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
}
puts "eco: $isolated release nets drive their new loads through a buffer"

detailed_placement
unlock_start_cells

checkpoint eco_4_scan
step_done legalization

# ----------------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------------
# Every mode at both corners, as in the routing stage. The patched
# constraints name the new registers, so they are read only now.
set ::clock_tree_built 1
set sdc_dir [file dirname $::env(SDC_FILE)]
foreach mode $route(modes) {
    read_sdc -mode $mode $sdc_dir/$mode.sdc
}
foreach mode $route(modes) {
    dict for {corner files} $libraries {
        define_scene ${mode}_$corner -mode $mode -liberty $files
    }
}

# Reports
# One line for each scene and clock, and one for all path groups together,
# in the routing stage's format.
proc timing_line {scene label groups} {
    set late  [find_timing_paths {*}$groups -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
                   -slack_max 0.0]
    set worst [find_timing_paths {*}$groups -scenes $scene -group_path_count 1 -sort_by_slack]
    set early [find_timing_paths {*}$groups -scenes $scene -group_path_count 1 -sort_by_slack -path_delay min]
    set tns 0.0
    foreach path $late {
        set tns [expr {$tns + min(0.0, [get_property $path slack])}]
    }
    set wns  none
    set hold none
    if {[llength $worst]} {
        set wns [format %.3f [tcl::mathfunc::min {*}[lmap path $worst {get_property $path slack}]]]
    }
    if {[llength $early]} {
        set hold [format %.3f [tcl::mathfunc::min {*}[lmap path $early {get_property $path slack}]]]
    }
    return [format "%-14s %-10s wns %8s  tns %9.3f  failing %5d  hold %8s" \
                $scene $label $wns $tns [llength $late] $hold]
}

proc report_timing_lines {stage} {
    global route cts build_dir worst_slack
    set report [open $build_dir/reports/${stage}_timing.rpt w]
    foreach mode $route(modes) {
        foreach corner [dict keys $cts(corners)] {
            set scene ${mode}_$corner
            foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
                set line [timing_line $scene $clock [list -path_group $clock]]
                puts "$stage: $line"
                puts $report $line
            }
            set line [timing_line $scene all {}]
            puts "$stage: $line"
            puts $report $line
            dict set worst_slack $stage $scene [list [lindex $line 3] [lindex $line 9]]
        }
    }
    close $report

    # Worst paths of the functional mode, for the log
    report_checks -scenes func_slow -path_delay max -group_path_count 1 -digits 3
    report_checks -scenes func_fast -path_delay min -group_path_count 1 -digits 3
}

# Usage above capacity summed over the gcells of each signal layer
proc report_overflow {} {
    global block tech common build_dir
    set grid  [$block getGCellGrid]
    set nx    [llength [$grid getGridX]]
    set ny    [llength [$grid getGridY]]
    lassign [split $common(signal_layers) -] lowest highest
    set first [[$tech findLayer $lowest] getRoutingLevel]
    set last  [[$tech findLayer $highest] getRoutingLevel]
    set total 0.0
    set report [open $build_dir/reports/eco_overflow.rpt w]
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level < $first || $level > $last} {
            continue
        }
        set overflow 0.0
        set hot 0
        for {set i 0} {$i < $nx} {incr i} {
            for {set j 0} {$j < $ny} {incr j} {
                set excess [expr {[$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j]}]
                if {$excess > 0} {
                    set overflow [expr {$overflow + $excess}]
                    incr hot
                }
            }
        }
        set total [expr {$total + $overflow}]
        set line [format "%-8s overflow %8.0f  gcells over capacity %5.2f%%" \
                      [$layer getName] $overflow [expr {100.0 * $hot / ($nx * $ny)}]]
        puts "eco: $line"
        puts $report $line
    }
    puts $report [format "%-8s overflow %8.0f" total $total]
    close $report
    return $total
}

# Touched nets and their routes
proc touched_nets {} {
    global block start_nets
    set touched {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
            lappend touched $net
        }
    }
    return $touched
}

proc route_changes {} {
    global route build_dir
    set destroyed 0
    foreach net [touched_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "eco: wires of $destroyed touched nets destroyed"
    global_route -end_incremental -allow_congestion -critical_nets_percentage $route(critical_nets) \
        -congestion_report_file $build_dir/reports/eco_congestion.rpt
}

# ----------------------------------------------------------------------------
# Global route of the edit
# ----------------------------------------------------------------------------
# Pins that a release net had and has no more
proc lost_pins {net} {
    global start_nets
    set now [net_pins $net]
    return [lmap pin [dict get $start_nets [$net getName]] {expr {$pin in $now ? [continue] : $pin}}]
}

# Long new scan links
# A scan link across the die, routed beside a gated clock net of the
# comparator array, once slowed that net by 5 ps, past the clock-path slew
# limit. Scan links that the ECO made keep double spacing where they are
# longer than the set length. Other long nets route as in the release,
# since the wider rule made the router move some 250 more neighbours.
create_ndr -name ${prefix}_spaced -spacing *2
set spaced 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}
        || ([dict exists $start_nets [$net getName]] && ![llength [lost_pins $net]])
        || [driver_of $net] eq "NULL"} {
        continue
    }
    lassign [location_um [[driver_of $net] getInst]] from_x from_y
    set length 0.0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lassign [location_um [$iterm getInst]] x y
            set length [expr {max($length, abs($x - $from_x) + abs($y - $from_y))}]
        }
    }
    if {$length > $eco(spaced_length)} {
        assign_ndr -ndr ${prefix}_spaced -net [$net getName]
        incr spaced
    }
}
puts "eco: $spaced new scan links with double spacing"

set worst_slack {}
route_changes
estimate_parasitics -global_routing
report_timing_lines eco_edit
step_done edit_route

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Release cells held
set held_cells {}
foreach inst [$block getInsts] {
    if {![is_new $inst] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
# Nets open to repair
# The new nets are open, and so are release nets that lost pins (the scan
# links that the new registers joined), that the new loads took over the
# fanout limit, or that feed nothing of the release's but scan data. Every
# other release net is held, so that repair can only buffer and size where
# the new paths are. The isolating buffers keep their size, so the release's
# drivers see the load they had.
set touched {}
foreach net [touched_nets] {
    set name [$net getName]
    if {[dict exists $start_nets $name]} {
        if {![llength [lost_pins $net]] && [own_loads $net] && [llength [signal_loads $net]] <= $cts(fanout_limit)} {
            continue
        }
    }
    lappend touched $net
    set open_net($name) 1
}
foreach inst [$block getInsts] {
    if {[string match ${prefix}_isolate_* [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![info exists open_net([$net getName])] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "eco: repair on [llength $touched] nets"

# Design rules, setup and hold
# Setup and hold are repaired in one call, shift-mode hold of the new scan
# links included: a setup repair on its own was taken back whole for the
# hold slack that it cost at a few ends.
lock_start_cells
global_route -start_incremental
repair_design
repair_timing -setup_margin $route(setup_margin) -hold_margin $route(hold_margin) -skip_pin_swap -skip_gate_cloning
detailed_placement
unlock_start_cells

foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
route_changes
estimate_parasitics -global_routing
set overflow [report_overflow]
report_timing_lines eco_global
checkpoint eco_5_global
step_done repair

if {$stop eq "global_route"} {
    if {[info exists ::env(ECO_PREROUTE_DEF)]} {
        write_def $::env(ECO_PREROUTE_DEF)
    }
    puts "eco: stopped after global route, overflow [format %.0f $overflow]"
    exit
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router goes on from the wires left in place. Rounds of antenna repair
# and routing follow until the router reports no violation. A pin without
# access on a net that the ECO did not touch (DRT-1231) stops the router:
# that net's wires are destroyed as well and the round runs again.
proc router_violations {file} {
    set handle [open $file]
    set count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    return $count
}

proc route_detail {} {
    global route build_dir block
    for {set attempt 0} {$attempt < 3} {incr attempt} {
        if {![catch {
            detailed_route \
                -bottom_routing_layer $route(bottom_layer) \
                -top_routing_layer    $route(top_layer) \
                -droute_end_iter      $route(end_iteration) \
                -output_drc           $build_dir/reports/eco_drc.rpt \
                -verbose              1
        } message]} {
            return [router_violations $build_dir/reports/eco_drc.rpt]
        }
        if {![string match {*DRT-1231*} $message]} {
            error $message
        }
        set cleared 0
        foreach {- name pin} [regexp -all -inline {([^\s/()']+)/([A-Za-z_]\w*)} $message] {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
                continue
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
        if {!$cleared} {
            error "eco: the router stopped on a pin without access, and no net could be read from: $message"
        }
        puts "eco: wires of $cleared nets without pin access destroyed"
    }
    error "eco: the router kept stopping on pins without access"
}

# Held wiring
# The held-wire route runs in a session of its own, with every other net's
# wires as fixed special wiring, on this stage's state at the stop after
# global route. Its wiring of the open nets, and of the held nets that it
# had to let go, is written here into the database as it stands in the DEF.
proc def_wiring {file names} {
    set wanted {}
    foreach name $names {
        dict set wanted $name 1
    }
    set handle [open $file]
    set found {}
    set inside 0
    set name ""
    set text ""
    while {[gets $handle line] >= 0} {
        if {!$inside} {
            set inside [string match "NETS *" $line]
            continue
        }
        if {[string match "END NETS*" $line]} {
            break
        }
        if {[regexp {^\s*- (\S+)} $line - next]} {
            if {$name ne "" && [dict exists $wanted $name]} {
                dict set found $name $text
            }
            set name [string map {\\ {}} $next]
            set text ""
        }
        append text " $line"
    }
    if {$name ne "" && [dict exists $wanted $name]} {
        dict set found $name $text
    }
    close $handle
    return $found
}

proc encode_wiring {net text} {
    global block tech
    set start [string first "+ ROUTED" $text]
    if {$start < 0 || [string first NONDEFAULTRULE $text] >= 0} {
        error "eco: held wiring of [$net getName] has no ROUTED statement or a non-default rule"
    }
    set tokens [regexp -all -inline {\S+} [string range $text [expr {$start + 8}] end]]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set i 0
    set x 0
    set y 0
    set path_open 0
    while {$i < [llength $tokens]} {
        set token [lindex $tokens $i]
        if {$token eq "+" || $token eq ";"} {
            break
        } elseif {$token eq "NEW" || !$path_open} {
            if {$token eq "NEW"} {
                incr i
            }
            set layer [$tech findLayer [lindex $tokens $i]]
            if {$layer eq "NULL"} {
                error "eco: held wiring of [$net getName] names no layer at [lindex $tokens $i]"
            }
            $encoder newPath $layer ROUTED
            set path_open 1
            incr i
        } elseif {$token eq "TAPER"} {
            incr i
        } elseif {$token eq "("} {
            lassign [lrange $tokens [expr {$i + 1}] [expr {$i + 3}]] new_x new_y close
            if {$close ne ")"} {
                error "eco: held wiring of [$net getName] has a point that is not x y"
            }
            if {$new_x ne "*"} {
                set x $new_x
            }
            if {$new_y ne "*"} {
                set y $new_y
            }
            $encoder addPoint $x $y
            incr i 4
        } elseif {$token eq "RECT"} {
            lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]] x1 y1 x2 y2
            $encoder addRect $x1 $y1 $x2 $y2
            incr i 7
        } else {
            set via [$tech findVia $token]
            if {$via ne "NULL"} {
                $encoder addTechVia $via
            } elseif {[set via [$block findVia $token]] ne "NULL"} {
                $encoder addVia $via
            } else {
                error "eco: held wiring of [$net getName] has an unknown word $token"
            }
            incr i
        }
    }
    $encoder end
}

if {[info exists ::env(ECO_HELD_DEF)]} {
    set held_names {}
    foreach file $::env(ECO_HELD_NETS) {
        set handle [open $file]
        foreach line [split [read $handle] "\n"] {
            if {[string trim $line] ne ""} {
                lappend held_names [plain_name [string trim $line]]
            }
        }
        close $handle
    }
    set open {}
    foreach net [touched_nets] {
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend open [plain_name [$net getName]]
        }
    }
    foreach name $open {
        if {[lsearch -exact $held_names $name] < 0} {
            error "eco: net $name is open here and was not routed by the held-wire route"
        }
    }
    set wiring [def_wiring $::env(ECO_HELD_DEF) $held_names]
    foreach name $held_names {
        if {![dict exists $wiring $name]} {
            error "eco: the held-wire route gives no wiring for $name"
        }
        encode_wiring [start_net $name] [dict get $wiring $name]
    }
    puts "eco: held wiring of [llength $held_names] nets read, [llength $open] of them open here"
}

set rounds 0
while {1} {
    incr rounds
    if {[info exists ::env(ECO_HELD_DEF)] && $rounds == 1} {
        detailed_route -check_only -output_drc $build_dir/reports/eco_drc.rpt
        set violations [router_violations $build_dir/reports/eco_drc.rpt]
    } else {
        set violations [route_detail]
    }
    set antennas [check_antennas]
    puts "eco: route round $rounds: $violations router violations, $antennas antenna violations"
    if {$violations == 0 && $antennas == 0} {
        break
    }
    if {$rounds >= $eco(route_rounds)} {
        puts "eco: routing left $violations violations and $antennas antenna violations after $rounds rounds"
        break
    }
    if {$antennas > 0} {
        lock_start_cells
        global_route -start_incremental
        repair_antennas $route(antenna_cell) -ratio_margin $route(antenna_margin)
        detailed_placement
        unlock_start_cells
        route_changes
    }
}
step_done detailed_route

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fillers whose sites no new cell took go back under their own names, and
# new fillers close the remaining gaps.
set taken {}
foreach inst [$block getInsts] {
    if {[is_new $inst]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set restored 0
set displaced {}
foreach filler $fillers {
    lassign $filler name master x y orient
    set right [expr {$x + [[$db findMaster $master] getWidth]}]
    set free 1
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
                set free 0
                break
            }
        }
    }
    if {!$free} {
        lappend displaced [list $name $master]
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus [lindex [dict get $start_cells $name] 4]
    incr restored
}
filler_placement -prefix ${prefix}_fill_ $route(fill_cells)
global_connect
check_placement -verbose
puts "eco: $restored fillers put back, [llength $displaced] displaced by new cells"
step_done fill

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
detailed_route -check_only -output_drc $build_dir/reports/route_drc.rpt
set antennas   [check_antennas -report_file $build_dir/reports/route_antenna.rpt]
set violations [router_violations $build_dir/reports/route_drc.rpt]

set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}

# ----------------------------------------------------------------------------
# Final database, netlist and parasitics
# ----------------------------------------------------------------------------
# Extraction drops the router's patches, so the database is written first.
# The netlist leaves out the fill cells, and the parasitics are the nominal
# extraction that each timing view scales.
save_stage final
write_verilog -remove_cells $route(fill_cells) $build_dir/final.v

extract_parasitics -ext_model_file $route(rc_rules)
write_spef $build_dir/final.spef

extract_parasitics -for_timing -ext_model_file $route(rc_rules)
report_timing_lines route
step_done outputs

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Fill is counted apart, as the frozen-layout check leaves it out.
set added {}
set fill_added 0
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $start_cells $name]} {
        if {[[$inst getMaster] isFiller]} {
            incr fill_added
            continue
        }
        if {[string match ${prefix}_cell_* $name]} {
            set kind "cone gate"
        } elseif {[string match ${prefix}_term_* $name]} {
            set kind "difference term"
        } elseif {[lsearch -exact $new_registers [plain_name $name]] >= 0} {
            set kind register
        } elseif {[string match ${prefix}_tie_* $name]} {
            set kind tie
        } elseif {[string match ${prefix}_isolate_* $name]} {
            set kind "isolating buffer"
        } elseif {$name eq "${prefix}_clock_leaf"} {
            set kind "clock leaf buffer"
        } elseif {$master eq $route(antenna_cell)} {
            set kind "antenna diode"
        } else {
            set kind "repair buffer"
        }
        dict incr added [list $kind $master]
        continue
    }
    lassign [dict get $start_cells $name] start_master x y orient
    if {$master ne $start_master} {
        lappend resized [list $name $start_master $master]
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        lappend moved $name
    }
}
set present {}
foreach inst [$block getInsts] {
    dict set present [$inst getName] 1
}
set gone {}
dict for {name facts} $start_cells {
    if {![dict exists $present $name] && ![[$db findMaster [lindex $facts 0]] isFiller]} {
        lappend gone [list $name [lindex $facts 0]]
    }
}
set total 0
dict for {key number} $added {
    incr total $number
}
set rerouted [llength [touched_nets]]

# Figures
set report [open $build_dir/reports/eco.rpt w]
puts $report "ECO of [file tail $::env(ECO_NETLIST)] on [file tail $::env(ECO_START)]"
puts $report ""
foreach {label value} [list \
        "new registers"          [llength $new_registers] \
        "changed registers"      [llength $changed_registers] \
        "cells added"            $total \
        "cells removed"          [llength $gone] \
        "cells resized"          [llength $resized] \
        "cells moved"            [llength $moved] \
        "nets with new pins"     $rerouted \
        "fillers displaced"      [llength $displaced] \
        "fillers added"          $fill_added \
        "global route overflow"  [format %.0f $overflow] \
        "router violations"      $violations \
        "antenna violations"     $antennas \
        "unrouted nets"          [llength $unrouted]] {
    puts $report [format "%-24s %6s" $label $value]
}

puts $report "\nCells added by kind"
foreach key [lsort [dict keys $added]] {
    puts $report [format "  %-20s %-28s %6d" {*}$key [dict get $added $key]]
}

puts $report "\nDifference terms"
foreach item $terms {
    puts $report [format "  %-12s %-16s %-32s %s" {*}$item]
}

puts $report "\nClock tree additions"
foreach cell $new_registers {
    puts $report "  $cell"
}
if {[llength $leaf_buffers]} {
    foreach item $leaf_buffers {
        lassign $item name master sinks model
        puts $report "  $name, leaf buffer ($master) beside $model for $sinks registers"
    }
} else {
    puts $report "  no leaf buffer: every new register found a leaf with room"
}

puts $report "\nScan chains"
dict for {chain members} $chain_members {
    set joined [expr {[dict exists $stitched $chain] ? [join [dict get $stitched $chain] " "] : ""}]
    puts $report [format "  chain %2d  cells %5d  %s" $chain [dict get $lengths $chain] $joined]
}

puts $report "\nWorst setup and hold (ns), global route and extraction"
puts $report [format "  %-14s %9s %9s %9s %9s" scene "setup gr" "hold gr" setup hold]
foreach scene [dict keys [dict get $worst_slack route]] {
    lassign [dict get $worst_slack eco_global $scene] global_setup global_hold
    lassign [dict get $worst_slack route $scene] final_setup final_hold
    puts $report [format "  %-14s %9s %9s %9s %9s" $scene $global_setup $global_hold $final_setup $final_hold]
}

puts $report "\nRun time (s)"
foreach {name seconds} $step_times {
    puts $report [format "  %-16s %6d" $name $seconds]
}

# Lists
puts $report "\nCells removed"
foreach item [lsort $gone] {
    puts $report "  [plain_name [lindex $item 0]] [lindex $item 1]"
}
foreach {title items} [list "Cells resized" $resized "Cells moved" $moved "Unrouted nets" $unrouted] {
    if {[llength $items]} {
        puts $report "\n$title"
        foreach item $items {
            puts $report "  [plain_name [join $item " "]]"
        }
    }
}
puts $report "\nFillers displaced"
foreach item [lsort $displaced] {
    puts $report "  [join $item " "]"
}
close $report
puts "eco: done in [expr {[clock seconds] - $started}] s"
