# ============================================================================
# extract.tcl    Extraction of the routed layout
# ============================================================================

# Extraction of the routed wires with the kit's via resistance. The
# database's via values are put back afterwards, so that the estimates
# before and between extractions stay as they were.
proc extract_layout {args} {
    global route
    set tech  [ord::get_db_tech]
    set saved {}
    dict for {name ohms} $route(via_res) {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "extract: no via layer $name"
        }
        lappend saved $layer [$layer getResistance]
        $layer setResistance $ohms
    }
    catch {extract_parasitics -ext_model_file $route(rc_rules) {*}$args} message options
    foreach {layer ohms} $saved {
        $layer setResistance $ohms
    }
    return -options $options $message
}
