source flow/load.tcl
read_db $flow_dir/3_1_global_place.odb
read_timing_setup
set_eco_guard_band
set_dont_use {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -verbose
report_design_area

# LEGALIZATION
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# SETUP REPAIR
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

source flow/spares.tcl
global_connect

write_db $flow_dir/3_place.odb
