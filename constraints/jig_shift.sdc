# CLOCKS
# Scan shift and capture at 25 MHz from the tester.
create_clock -name clk -period 40.0 [get_ports clk]

# With test_mode at 1 the mux passes clk itself onto the cfg_clk tree, so the configuration registers
# see the word clock without the divider's delay. The clock is named on the mux output as in functional mode.
create_generated_clock -name cfg_clk -source [get_ports clk] -divide_by 1 [get_pins u_clkgen/u_clock_mux/u_cell/X]

# Forwarded copy at the port, so that the AXI budgets count from the pin as in functional mode.
create_generated_clock -name cfg_clk_o -source [get_pins u_clkgen/u_clock_mux/u_cell/X] -divide_by 1 [get_ports cfg_clk_o]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST INPUTS
# test_mode is held at 1 for the whole test: it selects clk at the mux and holds the synchronized resets inactive.
# scan_en is left free, so that shift and capture paths are both timed for setup and hold.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] jig_common.sdc]

# PORT BUDGETS
# The tester drives and strobes every data pin 6 ns from the clock edge.
source /opt/signoff/sdc.tcl
set word [at_mean_arrival clk]
set inputs [get_ports {seq_* scan_in* scan_en}]
set outputs [get_ports {dl_* scan_out*}]
set_input_delay {*}$word -max 6.0 $inputs
set_input_delay {*}$word -min 0.0 $inputs
set_output_delay {*}$word -max 6.0 $outputs
set_output_delay {*}$word -min 0.0 $outputs

# AXI4-Lite, against the forwarded clock at cfg_clk_o
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay -clock cfg_clk_o -max 6.0 $axi_inputs
set_input_delay -clock cfg_clk_o -min 0.0 $axi_inputs
set_output_delay -clock cfg_clk_o -max 6.0 $axi_outputs
set_output_delay -clock cfg_clk_o -min 0.0 $axi_outputs
