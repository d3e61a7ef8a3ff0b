source flow/load.tcl
read_db $flow_dir/5_1_grt.odb

# DECAP
# Decap goes in ahead of the router so that wires keep their spacing to it; fill cells follow
# after routing.
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
global_connect

# DETAILED ROUTE
file mkdir $flow_dir/reports
detailed_route -output_drc $flow_dir/reports/route_drc.rpt -bottom_routing_layer met1 \
  -top_routing_layer met4 -drc_report_iter_step 10 -verbose 1

# ANTENNAS
# A repair after routing costs another routing pass, so it runs only while violations remain.
for { set pass 0 } { $pass < 2 && [check_antennas] > 0 } { incr pass } {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $flow_dir/reports/route_drc.rpt -bottom_routing_layer met1 \
    -top_routing_layer met4 -verbose 1
}
check_antennas -report_file $flow_dir/reports/route_antennas.rpt

write_db $flow_dir/5_2_route.odb
