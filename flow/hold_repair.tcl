# FAST CORNER ALONE, ONE MODE A SESSION
# After the setup repair, shift hold at ff was the last miss: configuration registers into SRAM data
# pins (table_data to din0, -2.6 ps in base4, -0.12 ns once the setup repair split long wires).
# The functional pass came with the deeper word clock tree: the divider, clocked at the root in
# func, into the scan data pin of the next chain flop and into status_q (-0.14 ns at ff, -0.16 ns
# at tt in the clean run). REPAIR_MODE names the mode, and each pass reads an extraction of its own.
set ::env(STA_CORNER) fast
set mode shift
if { [info exists ::env(REPAIR_MODE)] } {
  set mode $::env(REPAIR_MODE)
}
source flow/load.tcl
if { ![info exists ::env(REPAIR_SPEF_DIR)] } {
  error "REPAIR_SPEF_DIR is not set"
}
read_db $flow_dir/results/6_final.odb
set ::clock_tree_built 1
read_timing_setup $mode
set_dont_use {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}
set block [ord::get_db_block]
file mkdir $flow_dir/reports

# SNAPSHOT
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    dict set before [$net getName] [net_pins $net]
  }
}
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}

remove_fillers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -start_incremental

# PARASITICS
estimate_parasitics -placement
sta::set_path_divider |
read_spef -corner fast $::env(REPAIR_SPEF_DIR)/ff_n40C_1v95.spef
sta::set_path_divider /

# CLOCK TREE KEPT
foreach pin [get_pins -hierarchical *] {
  if { [sta::is_clock $pin] } {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if { $net ne "NULL" } {
      $net setDoNotTouch 1
    }
  }
}

# HOLD
puts "HOLD $mode before"
report_worst_slack -min
repair_timing -hold -hold_margin 0.05 -verbose
puts "HOLD $mode after"
report_worst_slack -min
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# LEGALIZE NEW CELLS
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# WIRES TO REDO
set rerouted 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [net_pins $net] } {
    continue
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "HOLD $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_hold.rpt

# DETAILED ROUTE
set_routing_layers -signal met1-met4
detailed_route -output_drc $flow_dir/reports/hold_drc.rpt -verbose 1
for { set pass 0 } { $pass < 2 && [check_antennas] > 0 } { incr pass } {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $flow_dir/reports/hold_drc.rpt -verbose 1
}
check_antennas -report_file $flow_dir/reports/hold_antennas.rpt

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 \
  sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect

# RESULTS
write_db $flow_dir/results/6_final.odb
write_def $flow_dir/results/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]] } {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $flow_dir/results/6_final.v
file delete $flow_dir/results/6_final.gds
