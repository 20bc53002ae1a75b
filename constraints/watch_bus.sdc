# ==============================================================================
# watch_bus.sdc    South edge watch bus on clk_bus
# ==============================================================================

set watch_inputs [get_ports {wb_data[*] wb_valid[*]}]
set bus_outside  [at_mean_arrival clk_bus]

set_input_delay {*}$bus_outside -max 3.4 $watch_inputs
set_input_delay {*}$bus_outside -min 0.0 $watch_inputs
