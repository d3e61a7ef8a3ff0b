source flow/load.tcl
read_db $flow_dir/4_cts.odb
set ::clock_tree_built 1
read_timing_setup
set_eco_guard_band
set_dont_use {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}

# LAYERS
# Signals on met1 to met4, met5 is left to the supply. met1 and met2 keep room for pin access
# beside the SRAM pin fields and the rails.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# GLOBAL ROUTE
file mkdir $flow_dir/reports
pin_access
global_route -congestion_report_file $flow_dir/reports/congestion.rpt -verbose

# REPAIR WITH ROUTED PARASITICS
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -global_routing
# The session loads the slow corner alone (STA_CORNER), because a divided clock mixes the
# corners' latencies when both are loaded. Hold was repaired at ff after the tree, with margin.
repair_design -verbose
repair_timing -setup -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_repair.rpt
check_placement -verbose

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $flow_dir/reports/grt_antennas.rpt
global_connect

write_db $flow_dir/5_1_grt.odb
