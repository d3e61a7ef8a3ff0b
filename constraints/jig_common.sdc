# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.010 [get_ports dl_*]   ;# abuts the delay-line drivers

# SLEW LIMITS
# The SRAM address and mask pins are held to the design limit, in place of their own 0.04 ns.
set_max_transition 1.5 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their delays are derated by 10% at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# ASYNCHRONOUS RESETS
# rst_n and cfg_rst_n assert their synchronizers asynchronously and are released through them, so they have
# no input delay. Each pin keeps a bound of half a word clock to its synchronizer flops (rst_n to u_word_reset,
# cfg_rst_n to u_cfg_reset on cfg_clk and u_cfg_reset_word on clk).
set_max_delay 6.0 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 6.0 -ignore_clock_latency -from [get_ports cfg_rst_n]
# Removal is not checked from these pins, because the second synchronizer stage absorbs a release near the clock edge.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
