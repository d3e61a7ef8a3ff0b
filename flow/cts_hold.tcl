source flow/load.tcl
read_db $flow_dir/4_1_cts.odb
set_dont_use {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}

# HOLD AT FF
# The session loads the fast corner alone (STA_CORNER), as sign-off does. With both corners loaded
# cfg_clk took the slow corner's latency up to the divider at ff too, 0.7 ns late, so the repair
# buffered configuration paths that met hold and could not meet the AXI outputs at all.
set ::clock_tree_built 1
read_timing_setup
set_eco_guard_band
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.12 -verbose

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

write_db $flow_dir/4_2_cts.odb
