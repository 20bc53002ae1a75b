name,figure,value
dtu,bench_halt_latency_cycles,3
dtu,bench_trace_gbps,17.07
dtu,cell_area_um2,2.30338e+06
dtu,core_area_um2,6.37358e+06
dtu,die_area_um2,6.59279e+06
dtu,excepted_endpoints,25001
dtu,exceptions,33
dtu,hold_slack_ns,0.077766
dtu,max_delays_ns,6
dtu,period_ns,7.5
dtu,power_mw,43.6235
dtu,setup_slack_ns,0.165556
dtu,synth_cells,93921
dtu,timed_endpoints,89894
dtu,wire_length_um,1.10691e+07
dtu_eco1,bench_halt_latency_cycles,3
dtu_eco1,bench_trace_gbps,17.07
dtu_eco1,cell_area_um2,2.25001e+06
dtu_eco1,core_area_um2,6.37358e+06
dtu_eco1,die_area_um2,6.59279e+06
dtu_eco1,excepted_endpoints,25019
dtu_eco1,exceptions,31
dtu_eco1,hold_slack_ns,0.080819
dtu_eco1,max_delays_ns,6
dtu_eco1,period_ns,7.5
dtu_eco1,power_mw,42.0574
dtu_eco1,setup_slack_ns,0.060809
dtu_eco1,synth_cells,93714
dtu_eco1,timed_endpoints,89888
dtu_eco1,wire_length_um,1.12546e+07
