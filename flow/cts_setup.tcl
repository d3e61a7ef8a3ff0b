source flow/load.tcl
read_db $flow_dir/4_3_cts.odb
set_dont_use {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}

# SETUP AT SS AFTER THE HOLD BUFFERS
# The hold passes load ff alone and so cannot see setup at ss, where their buffers cost 0.04 ns.
# Setup is repaired once more at ss alone, without removing buffers, so that the hold buffers stay.
set ::clock_tree_built 1
read_timing_setup
set_eco_guard_band
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

write_db $flow_dir/4_cts.odb
