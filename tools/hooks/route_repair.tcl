# ============================================================================
# route_repair.tcl    Timing repair on the routed design
# ============================================================================

# Each round repairs on extracted wires, routes the changes and extracts
# again, and a round that makes timing worse is taken back.
repair_routed_timing \
    -setup_margin $route(setup_margin) \
    -hold_margin  $route(hold_margin) \
    -extract_args [list -ext_model_file $route(rc_rules)]
