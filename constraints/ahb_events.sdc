# ==============================================================================
# ahb_events.sdc    North edge AHB-Lite slave and events on clk_bus
# ==============================================================================

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] evt_irq evt_clk_stop_req}]
set bus_outside [at_mean_arrival clk_bus]

set_input_delay  {*}$bus_outside -max 3.0 $ahb_inputs
set_input_delay  {*}$bus_outside -min 0.0 $ahb_inputs
set_output_delay {*}$bus_outside -max 3.0 $bus_outputs
set_output_delay {*}$bus_outside -min 0.0 $bus_outputs
