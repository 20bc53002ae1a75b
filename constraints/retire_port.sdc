# ==============================================================================
# retire_port.sdc    West edge retire port and halt on clk_core
# ==============================================================================

set retire_inputs [get_ports {core_ret_valid core_ret_pc[*] core_ret_mem core_ret_store core_ret_addr[*]}]
set halt_output   [get_ports core_halt_req]
set core_outside  [at_mean_arrival clk_core]

set_input_delay  {*}$core_outside -max 3.9 $retire_inputs
set_input_delay  {*}$core_outside -min 0.4 $retire_inputs
set_output_delay {*}$core_outside -max 3.9 $halt_output
set_output_delay {*}$core_outside -min 0.4 $halt_output
