# SLOW CORNER ALONE
# With both corners loaded, a divided clock mixes their latencies.
set ::env(STA_CORNER) slow
source flow/load.tcl
foreach name {REPAIR_SPEF_DIR} {
  if { ![info exists ::env($name)] } {
    error "$name is not set"
  }
}
read_db $flow_dir/results/6_final.odb
set ::clock_tree_built 1
read_timing_setup
set_eco_guard_band
set_dont_use {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}
set block [ord::get_db_block]
file mkdir $flow_dir/reports

# NAMES AS SIGN-OFF READS THEM
# The tree builder escapes slashes in its names; sign-off makes them plain before it extracts.
foreach object [concat [$block getInsts] [$block getNets]] {
  if { [regsub -all {\\/} [$object getName] / plain] } {
    $object rename $plain
  }
}

# CLOCK NETS
set clock_nets {}
foreach pin [get_pins -hierarchical *] {
  if { [sta::is_clock $pin] } {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if { $net ne "NULL" } {
      dict set clock_nets [$net getName] $net
    }
  }
}

# SNAPSHOT
# Pins and cell places of each net
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    dict set before [$net getName] [net_pins $net]
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

remove_fillers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ROUTING SETUP
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -start_incremental

set moved {}

# PARASITICS
# Sign-off's SPEF of the repaired base. Nets that the sizing changes are estimated from placement.
# The SPEF's divider is |, since flat names hold slashes.
estimate_parasitics -placement
sta::set_path_divider |
read_spef -corner slow $::env(REPAIR_SPEF_DIR)/ss_100C_1v60.spef
sta::set_path_divider /

proc repair_report { label } {
  puts "REPAIR $label"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  puts "REPAIR $label slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count] violations"
}

repair_report start

# CLOCK TREE KEPT
# The resizer must leave the tree alone; antenna diodes may still go on clock nets, so the hold
# covers the repair alone. Clock gates, muxes and the divider stay free, because a held cell's
# inputs can't be buffered (RSZ-3006 on a gate's enable).
set held_drivers 0
dict for {name net} $clock_nets {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match *__clk* [[[$iterm getInst] getMaster] getName]] } {
      [$iterm getInst] setDoNotTouch 1
      incr held_drivers
    }
  }
}
puts "REPAIR [dict size $clock_nets] clock nets and $held_drivers clock buffers held"

# SETUP BY SIZING
# The repaired base of the clean run missed setup at ss by 74 ps on two endpoints, cfg_clk into the
# noise scaling of channel 1, behind configuration registers with 80 to 90 fF loads. Cells on the
# failing paths are sized up and pins swapped, with no new buffer and no cell moved but those
# resized, so that only their nets are routed again.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_size_down -verbose
repair_report sizing

# SLEW AND LOAD BY SIZING
# The shift-mode hold repair adds loads to scan outputs after the last slew repair, and one such
# register output reached 1.547 ns and 106 fF at sign-off. Drivers of nets within 5% of the slew
# limit or over a load limit take the next drive of their cell.
set_max_transition 1.425 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violators [sta::redirect_string_end]
set upsized {}
foreach name [lsort -unique [lmap {- name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $violators] {
  set name
}]] {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if { $net eq "NULL" || [dict exists $clock_nets [$net getName]] || [$net getFirstOutput] eq "NULL" } {
    continue
  }
  set inst [[$net getFirstOutput] getInst]
  if { [[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [dict exists $upsized [$inst getName]]
       || ![regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] - family drive] } {
    continue
  }
  foreach stronger {2 4 8 12 16} {
    if { $stronger > $drive && [[ord::get_db] findMaster $family$stronger] ne "NULL" } {
      replace_cell [$inst getName] $family$stronger
      dict set upsized [$inst getName] $family$stronger
      puts "REPAIR [$inst getName] to $family$stronger for [$net getName]"
      break
    }
  }
}
puts "REPAIR [dict size $upsized] drivers sized up for slew and load"
repair_report "slew sizing"

dict for {name net} $clock_nets {
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      [$iterm getInst] setDoNotTouch 0
    }
  }
}

# LEGALIZE NEW AND CHANGED CELLS
# Unchanged cells locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [lindex [dict get $masters $name] 0] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved $name] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# The legalizer keeps the conb_1 padding for the cells it moves, but can set one beside a locked
# conb_1, which then fails the padding check (DPL-0033). The check runs without the padding, and
# npc.2 beside the tie cells is left to the DRC deck.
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
puts "REPAIR $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_finish.rpt

# DETAILED ROUTE
set_routing_layers -signal met1-met4
detailed_route -output_drc $flow_dir/reports/finish_drc.rpt -verbose 1
for { set pass 0 } { $pass < 2 && [check_antennas] > 0 } { incr pass } {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $flow_dir/reports/finish_drc.rpt -verbose 1
}
check_antennas -report_file $flow_dir/reports/finish_antennas.rpt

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
# The old GDS goes; flow.mk's recipe streams the new one.
file delete $flow_dir/results/6_final.gds
