name,figure,value
dtu,bench_halt_latency_cycles,3
dtu,bench_trace_gbps,17.07
dtu,cell_area_um2,2.2486e+06
dtu,core_area_um2,6.37358e+06
dtu,die_area_um2,6.59279e+06
dtu,excepted_endpoints,24981
dtu,exceptions,29
dtu,hold_slack_ns,0.079486
dtu,max_delays_ns,6
dtu,period_ns,7.5
dtu,power_mw,42.8954
dtu,setup_slack_ns,0.060765
dtu,synth_cells,94065
dtu,timed_endpoints,89810
dtu,wire_length_um,1.12398e+07
