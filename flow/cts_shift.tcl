source flow/load.tcl
read_db $flow_dir/4_2_cts.odb
set_dont_use {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}

# SHIFT MODE HOLD
# In shift the mux passes clk straight onto the cfg_clk tree, so the configuration registers are
# clocked earlier by the divider's clock-to-Q, and their paths into word clock registers lose
# that much hold margin. Hold is repaired again with the shift constraints, at ff alone.
set ::clock_tree_built 1
read_timing_setup shift
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05 -verbose

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

write_db $flow_dir/4_3_cts.odb
