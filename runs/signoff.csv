name,figure,value
jig,bench_codes_per_clock,4
jig,bench_restart_latency_cycles,9
jig,cell_area_um2,345326
jig,core_area_um2,3.00672e+06
jig,die_area_um2,3.05474e+06
jig,excepted_endpoints,24
jig,exceptions,6
jig,hold_slack_ns,0.052414
jig,max_delays_ns,6
jig,period_ns,12.121
jig,power_mw,56.7744
jig,setup_slack_ns,0.105629
jig,synth_cells,47766
jig,timed_endpoints,9974
jig,wire_length_um,1.71676e+06
jig_eco_a,bench_codes_per_clock,4
jig_eco_a,bench_restart_latency_cycles,9
jig_eco_a,cell_area_um2,346522
jig_eco_a,core_area_um2,3.00672e+06
jig_eco_a,die_area_um2,3.05474e+06
jig_eco_a,excepted_endpoints,24
jig_eco_a,exceptions,6
jig_eco_a,hold_slack_ns,0.052742
jig_eco_a,max_delays_ns,6
jig_eco_a,period_ns,12.121
jig_eco_a,power_mw,56.8126
jig_eco_a,setup_slack_ns,0.104855
jig_eco_a,synth_cells,47668
jig_eco_a,timed_endpoints,9984
jig_eco_a,wire_length_um,1.72509e+06
jig_eco_ab,bench_codes_per_clock,4
jig_eco_ab,bench_restart_latency_cycles,9
jig_eco_ab,cell_area_um2,348115
jig_eco_ab,core_area_um2,3.00672e+06
jig_eco_ab,die_area_um2,3.05474e+06
jig_eco_ab,excepted_endpoints,24
jig_eco_ab,exceptions,6
jig_eco_ab,hold_slack_ns,0.052794
jig_eco_ab,max_delays_ns,6
jig_eco_ab,period_ns,12.121
jig_eco_ab,power_mw,56.8441
jig_eco_ab,setup_slack_ns,0.103484
jig_eco_ab,synth_cells,48057
jig_eco_ab,timed_endpoints,9994
jig_eco_ab,wire_length_um,1.73456e+06
