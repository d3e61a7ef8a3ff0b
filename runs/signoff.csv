name,figure,value
jig,bench_codes_per_clock,4
jig,bench_restart_latency_cycles,9
jig,cell_area_um2,307909
jig,core_area_um2,3.00672e+06
jig,die_area_um2,3.05474e+06
jig,excepted_endpoints,24
jig,exceptions,6
jig,hold_slack_ns,0.044562
jig,max_delays_ns,6
jig,period_ns,12.121
jig,power_mw,58.9649
jig,setup_slack_ns,0.13742
jig,synth_cells,47764
jig,timed_endpoints,9524
jig,wire_length_um,1.65371e+06
