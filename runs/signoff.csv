name,figure,value
dtu,bench_halt_latency_cycles,3
dtu,bench_trace_gbps,17.07
dtu,cell_area_um2,2.24861e+06
dtu,core_area_um2,6.37358e+06
dtu,die_area_um2,6.59279e+06
dtu,excepted_endpoints,47438
dtu,exceptions,31
dtu,hold_slack_ns,0.079451
dtu,max_delays_ns,6
dtu,period_ns,7.5
dtu,power_mw,42.9052
dtu,setup_slack_ns,0.060732
dtu,synth_cells,94065
dtu,timed_endpoints,89810
dtu,wire_length_um,1.12397e+07
