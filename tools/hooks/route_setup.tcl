# ============================================================================
# route_setup.tcl    Repair settings of the routing stage
# ============================================================================

# The repairs would otherwise buffer nets against crosstalk, which no limit
# of the specification asks for, and the extra buffers crowd global routing.
set_signoff_parts -noise_cures 0

# Port buffers stay through the repairs, since sign-off asks for one at
# every switching port.
set_opt_config -keep_port_buffers 1
