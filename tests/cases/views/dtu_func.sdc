# ============================================================================
# dtu_func.sdc    Small dtu constraints naming a missing port
# ============================================================================

create_clock -name clk_bus -period 7.5 [get_ports {clk_bus}]

set_input_delay 3.0 -clock clk_bus [get_ports {ahb_hsel ahb_hwrite}]
set_output_delay 3.0 -clock clk_bus [get_ports {ahb_hreadyout}]

# ahb_hwdata is no port of this netlist.
set_input_delay 3.0 -clock clk_bus [get_ports {ahb_hwdata[0]}]
