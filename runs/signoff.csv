name,figure,value
jig,bench_codes_per_clock,4
jig,bench_restart_latency_cycles,9
jig,cell_area_um2,313652
jig,core_area_um2,3.00672e+06
jig,die_area_um2,3.05474e+06
jig,excepted_endpoints,24
jig,exceptions,6
jig,hold_slack_ns,0.058099
jig,max_delays_ns,6
jig,period_ns,12.121
jig,power_mw,61.2365
jig,setup_slack_ns,-0.073795
jig,synth_cells,47764
jig,timed_endpoints,9524
jig,wire_length_um,1.67142e+06
jig_eco_a,bench_codes_per_clock,4
jig_eco_a,bench_restart_latency_cycles,9
jig_eco_a,cell_area_um2,3.1484e+05
jig_eco_a,core_area_um2,3.0067e+06
jig_eco_a,die_area_um2,3.0547e+06
jig_eco_a,excepted_endpoints,24
jig_eco_a,exceptions,6
jig_eco_a,hold_slack_ns,0.056529
jig_eco_a,max_delays_ns,6
jig_eco_a,period_ns,12.121
jig_eco_a,power_mw,61.276
jig_eco_a,setup_slack_ns,0.13758
jig_eco_a,synth_cells,47666
jig_eco_a,timed_endpoints,9534
jig_eco_a,wire_length_um,1.6795e+06
jig_eco_ab,bench_codes_per_clock,4
jig_eco_ab,bench_restart_latency_cycles,9
jig_eco_ab,cell_area_um2,316423
jig_eco_ab,core_area_um2,3.00672e+06
jig_eco_ab,die_area_um2,3.05474e+06
jig_eco_ab,excepted_endpoints,24
jig_eco_ab,exceptions,6
jig_eco_ab,hold_slack_ns,0.056592
jig_eco_ab,max_delays_ns,6
jig_eco_ab,period_ns,12.121
jig_eco_ab,power_mw,61.3022
jig_eco_ab,setup_slack_ns,0.137584
jig_eco_ab,synth_cells,48055
jig_eco_ab,timed_endpoints,9544
jig_eco_ab,wire_length_um,1.68676e+06
