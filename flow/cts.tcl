source flow/load.tcl
read_db $flow_dir/3_place.odb
read_timing_setup
set_eco_guard_band
set_dont_use {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}
set block [ord::get_db_block]

# CLOCK TREE
# Leaves are clusters of up to 20 flops within 50 um, driven by clkbuf_4 or larger, which keeps
# the clock pins under the SDC's 0.5 ns at ss. No non-default rule: the tree's NDR stops the
# later timing repair (ODB-0445).
# The forwarding buffer is a sink of the cfg_clk tree, and the builder reconnects it, which a
# dont_touch cell refuses (ODB-0370). It is freed until it has its own leaf.
set forward [$block findInst u_clkgen/u_forward]
$forward setDoNotTouch 0
repair_clock_inverters
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
  -balance_levels -repair_clock_nets -apply_ndr none

# CLOCK ROOT AT THE PORT
# The builder puts its root buffer at the centre of the sinks, so the port's own driver would run
# a 1 mm wire (0.93 ns of slew at ss). A clkbuf_16 beside the west-edge pin drives it instead.
set dbu [$block getDbUnitsPerMicron]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_y [expr { ([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu }]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets [[[$block findBTerm clk] getNet] getName]] \
  -location [list 20.0 $port_y] -buffer_name clkbuf_port -net_name clk_port
set port_buffer [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set root_net [[$port_buffer findITerm X] getNet]

# CONFIGURATION CLOCK
# The divider register is a leaf of the word clock tree, and the builder pads the cfg_clk root
# with delay buffers, so cfg_clk reached its registers 2 ns after the word clock. The divider
# and the mux's test input are hung on the port buffer, the mux takes the divider's Q without
# the repair buffer that serves its other loads, both are upsized, and the delay buffers ahead
# of the cfg_clk tree are taken out.
set driver [get_pins -of_objects [get_nets -of_objects [get_pins u_clkgen/u_clock_mux/u_cell/A0]] \
  -filter "direction == output"]
while { [get_property [get_lib_cells -of_objects [$driver instance]] is_buffer] } {
  set input [get_pins -of_objects [$driver instance] -filter "direction == input"]
  set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
}
set divider [get_full_name [$driver instance]]
puts "CLOCK divider $divider hung on the port buffer"
foreach pin [list [get_pins $divider/CLK] [get_pins u_clkgen/u_clock_mux/u_cell/A1]] {
  set iterm [sta::sta_to_db_pin $pin]
  $iterm disconnect
  $iterm connect $root_net
}
set select_pin [sta::sta_to_db_pin [get_pins u_clkgen/u_clock_mux/u_cell/A0]]
$select_pin disconnect
$select_pin connect [sta::sta_to_db_net [get_nets -of_objects [get_pins $divider/Q]]]
replace_cell $divider sky130_fd_sc_hd__sdfxtp_4
replace_cell u_clkgen/u_clock_mux/u_cell sky130_fd_sc_hd__mux2_8

set delay_buffers {}
set net [get_nets -of_objects [get_pins u_clkgen/u_clock_mux/u_cell/X]]
while { 1 } {
  set cells [lsearch -all -inline [lmap pin [get_pins -of_objects $net -filter "direction == input"] {
    get_full_name [$pin instance] }] delaybuf*]
  if { [llength $cells] != 1 } {
    break
  }
  lappend delay_buffers [lindex $cells 0]
  set net [get_nets -of_objects [get_pins [lindex $cells 0]/X]]
}
puts "CLOCK delay buffers ahead of the cfg_clk tree: $delay_buffers"
if { [llength $delay_buffers] > 0 } {
  remove_buffers {*}$delay_buffers
}

# FORWARDED CLOCK
# The AXI4-Lite budgets count from cfg_clk_o. Taken from the mux, the pin ran 1.9 ns ahead of the
# configuration registers, which the AXI inputs would have to make up in hold buffers. The
# forwarding buffer is moved onto the leaf net of the nearest configuration register.
set forward_box [$forward getBBox]
set nearest ""
set nearest_distance 1e12
foreach pin [get_pins -of_objects [get_cells u_axil/*] -filter "is_register_clock == 1"] {
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  set distance [expr { abs([$box xMin] - [$forward_box xMin]) + abs([$box yMin] - [$forward_box yMin]) }]
  if { $distance < $nearest_distance } {
    set nearest_distance $distance
    set nearest $pin
  }
}
set forward_input [$forward findITerm A]
$forward_input disconnect
$forward_input connect [sta::sta_to_db_net [get_nets -of_objects $nearest]]
$forward setDoNotTouch 1
puts "CLOCK cfg_clk_o taken from the leaf of [get_full_name $nearest]"

# PLACEMENT OF THE TREE
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# TIMING WITH THE TREE
# Port budgets count from the registers' mean clock arrival, so the SDC is read again now.
set ::clock_tree_built 1
read_timing_setup
set_eco_guard_band
estimate_parasitics -placement

# REPAIR
repair_design -verbose
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.12 -verbose
detailed_placement
check_placement -verbose
global_connect

write_db $flow_dir/4_1_cts.odb
