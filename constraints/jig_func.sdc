# CLOCKS
create_clock -name clk -period 12.121 [get_ports clk]

# cfg_clk is created on the test clock mux output, not on the divider register, because a generated
# clock on the divider's own output crashes the tree builder. With test_mode at 0 the mux passes the divider.
create_generated_clock -name cfg_clk -source [get_ports clk] -divide_by 2 [get_pins u_clkgen/u_clock_mux/u_cell/X]

# Forwarded copy for the AXI4-Lite master, created on the port so that the AXI budgets count from the pin.
create_generated_clock -name cfg_clk_o -source [get_pins u_clkgen/u_clock_mux/u_cell/X] -divide_by 1 [get_ports cfg_clk_o]

set_clock_uncertainty -setup 0.364 [get_clocks clk]
set_clock_uncertainty -setup 0.727 [get_clocks {cfg_clk cfg_clk_o}]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST INPUTS
# Both test inputs are tied low in functional use: the mux passes the divider and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
# scan_en is 0 outside scan, which the shift mode covers with scan_en free.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] jig_common.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set word [at_mean_arrival clk]

# Sequencer, west edge
set_input_delay {*}$word -max 5.5 [get_ports seq_*]
set_input_delay {*}$word -min 0.0 [get_ports seq_*]

# Delay-line drivers, east edge
set_output_delay {*}$word -max 4.849 [get_ports dl_*]
set_output_delay {*}$word -min 0.0 [get_ports dl_*]

# AXI4-Lite, against the forwarded clock at cfg_clk_o
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay -clock cfg_clk_o -max 12.121 $axi_inputs
set_input_delay -clock cfg_clk_o -min 0.0 $axi_inputs
set_output_delay -clock cfg_clk_o -max 12.121 $axi_outputs
set_output_delay -clock cfg_clk_o -min 0.0 $axi_outputs

# Scan data, west edge
set_input_delay {*}$word -max 6.0 [get_ports scan_in*]
set_input_delay {*}$word -min 0.0 [get_ports scan_in*]
set_output_delay {*}$word -max 6.0 [get_ports scan_out*]
set_output_delay {*}$word -min 0.0 [get_ports scan_out*]
