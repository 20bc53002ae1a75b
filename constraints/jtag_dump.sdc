# ==============================================================================
# jtag_dump.sdc    North edge TAP and dump port on tck
# ==============================================================================

set jtag_inputs  [get_ports {tap_tms tap_tdi dump_in[*]}]
set jtag_outputs [get_ports {tap_tdo dump_shift[*] dump_out}]
set tck_outside  [at_mean_arrival tck]

# Half the period outside in func. In capture these pins take 40% of the
# period like every other port.
if {$dtu_mode eq "func"} {
    set tck_budget 25.0
} else {
    set tck_budget 20.0
}

set_input_delay  {*}$tck_outside -max $tck_budget $jtag_inputs
set_input_delay  {*}$tck_outside -min 0.0         $jtag_inputs
set_output_delay {*}$tck_outside -max $tck_budget $jtag_outputs
set_output_delay {*}$tck_outside -min 0.0         $jtag_outputs
