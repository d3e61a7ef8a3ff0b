source flow/load.tcl
read_db $flow_dir/5_1_grt.odb

# DETAILED ROUTE
# Signals stay on met1 to met4, because met5 carries the supply straps.
set_routing_layers -signal met1-met4
file mkdir $flow_dir/reports
detailed_route -output_drc $flow_dir/reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1

# ANTENNAS
# A repair after routing costs another routing pass, so it runs only while violations remain.
for { set pass 0 } { $pass < 2 && [check_antennas] > 0 } { incr pass } {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $flow_dir/reports/route_drc.rpt -verbose 1
}
check_antennas -report_file $flow_dir/reports/route_antennas.rpt

write_db $flow_dir/5_2_route.odb
