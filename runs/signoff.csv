name,figure,value
dtu,bench_halt_latency_cycles,3
dtu,bench_trace_gbps,17.07
dtu,cell_area_um2,2.25854e+06
dtu,core_area_um2,6.37358e+06
dtu,die_area_um2,6.59279e+06
dtu,excepted_endpoints,47438
dtu,exceptions,31
dtu,hold_slack_ns,0.079789
dtu,max_delays_ns,6
dtu,period_ns,7.5
dtu,power_mw,43.0172
dtu,setup_slack_ns,0.132624
dtu,synth_cells,94065
dtu,timed_endpoints,89810
dtu,wire_length_um,1.12068e+07
