source flow/load.tcl

# NETLIST
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
  read_lef build/views/lef/$master.lef
}
read_verilog $flow_dir/results/1_2_yosys.v
link_design jig_top
read_timing_setup

# OUTLINE
# The core is sized for 48% utilization of the synthesized cells plus the macros, 1.6:1.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / 1e6 }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
    incr cell_count
  }
}

set utilization 0.48
set aspect 1.6
set site_width 0.46
set row_height 2.72
set core_target [expr { ($cell_area + $macro_area) / $utilization }]
set core_height [expr { round(sqrt($core_target / $aspect) / $row_height) * $row_height }]
set core_width [expr { round($core_height * $aspect / $site_width) * $site_width }]

# Margins keep the die at 1.6:1 too: two rows top and bottom, 1.6 times that at the sides.
set margin_y [expr { 2 * $row_height }]
set margin_x [expr { round(1.6 * $margin_y / $site_width) * $site_width }]
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]
source $platform_dir/make_tracks.tcl

puts [format "FLOORPLAN synthesized cells %d, cell area %.0f um2, macro area %.0f um2" \
  $cell_count $cell_area $macro_area]
puts [format "FLOORPLAN die %.2f x %.2f um (%.4f mm2, ratio %.3f)" $die_width $die_height \
  [expr { $die_width * $die_height / 1e6 }] [expr { $die_width / $die_height }]]
puts [format "FLOORPLAN core %.2f x %.2f um (%.4f mm2), starting utilization %.1f%%" \
  $core_width $core_height [expr { $core_width * $core_height / 1e6 }] \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]

# ROUTING LAYERS
# met5 is left to the supply straps.
set_routing_layers -signal met1-met4 -clock met3-met4

# TIE CELLS
# Synthesis leaves one tie cell for the whole block; give each load its own.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sky130_fd_sc_hd__conb_1/LO] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sky130_fd_sc_hd__conb_1/HI] 0]

# The new ties stand beside unplaced loads at the origin; the placer takes them from here.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" } {
    $inst setPlacementStatus NONE
  }
}

write_db $flow_dir/2_1_floorplan.odb
