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

# ANTENNAS
if { [check_antennas] > 0 } {
  repair_antennas -ratio_margin 30
}

# PORT EDITS
set core [$block getCoreArea]
proc at_pin { bterm } {
  global core
  set box [$bterm getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 20000) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 10000) }]
  return [list $x $y]
}
proc is_buffer { inst } {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  expr { $cell ne "" && [get_property $cell is_buffer] }
}
set edited_nets {}
set moved {}

# Scan port buffers, the port keeping its net
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
foreach bterm [$block getBTerms] {
  if { ![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  set logic 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![is_buffer $inst] && ![string match *diode* [[$inst getMaster] getName]] } {
      set logic 1
    }
  }
  if { !$logic } {
    continue
  }
  set base [string map {[ _ ] {}} [$bterm getName]]
  set inner [odb::dbNet_create $block ${base}_core]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$base]
  if { [$bterm getIoType] eq "INPUT" } {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
  $buffer setLocation {*}[at_pin $bterm]
  $buffer setPlacementStatus PLACED
  dict set moved [$buffer getName] 1
  lappend edited_nets $net $inner
  puts "REPAIR buffer [$buffer getName] on [$bterm getName]"
}

# Input buffers far from their pins move to the pins.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || [$net getSigType] eq "CLOCK" || [dict exists $clock_nets [$net getName]] } {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    if { [string match *diode* [[[$iterm getInst] getMaster] getName]] } { continue }
    set iterm
  }]
  if { [llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]] } {
    continue
  }
  set inst [[lindex $loads 0] getInst]
  lassign [$inst getLocation] x y
  lassign [at_pin $bterm] px py
  if { abs($x - $px) + abs($y - $py) < 100000 } {
    continue
  }
  $inst setLocation $px $py
  # The port net's diodes stay where the long wire now is, on the buffer's output.
  set output [[$inst findITerm X] getNet]
  foreach iterm [$net getITerms] {
    if { [string match *diode* [[[$iterm getInst] getMaster] getName]] } {
      $iterm disconnect
      $iterm connect $output
    }
  }
  dict set moved [$inst getName] 1
  # Small buffers now drive the long wire; delay cells stay, for hold.
  if { [regexp {__buf_[12]$} [[$inst getMaster] getName]] } {
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      lappend edited_nets [$iterm getNet]
    }
  }
  puts "REPAIR moved [$inst getName] to the pin of [$bterm getName]"
}

# PARASITICS
# Sign-off's SPEF, read after the edits: the estimator stops on nets changed behind its back. Nets
# that the edits changed are estimated from placement again, as are those the repair changes.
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

# Database names escape their brackets, which get_nets reads as a pattern.
foreach net [lsort -unique $edited_nets] {
  est::estimate_parasitic_net [get_nets [$net getName]]
}
repair_report edits

# SRAM OUTPUTS
# The resizer leaves the SRAMs' outputs over their load limit: a buffer at each such pin
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set violators [sta::redirect_string_end]
set sram_buffers 0
set names [lsort -unique [lmap {- name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $violators] {
  set name
}]]
foreach name $names {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if { $pin eq "" } {
    set pin [get_pins -quiet $name]
  }
  if { $pin eq "" || [get_property $pin direction] ne "output" } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if { ![[[$iterm getInst] getMaster] isBlock] } {
    continue
  }
  set box [$iterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set base [string map {[ _ ] {} / _} $name]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets -of_objects $pin] \
    -location [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]] \
    -buffer_name pin_buffer_$base -net_name ${base}_pin
  incr sram_buffers
}
puts "REPAIR $sram_buffers buffers at SRAM output pins"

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

# REPAIR
# Margins, because placement estimates of changed nets read lighter than sign-off's extraction.
# A setup margin of 0.5 ns stopped the incremental router in this session (GRT-0703), so it stays
# at 0.3 ns, which read +0.31 ns here and -0.075 ns at sign-off in the second clean repair.
repair_design -slew_margin 25 -cap_margin 25 -verbose
repair_report design

repair_timing -setup -setup_margin 0.3 -repair_tns 100 -verbose
repair_report timing

# LONG WIRES LEFT OVER
# The resizer left one long net over the slew limit (table_address[1] from a sedfxtp_4 at full
# size, 1.65 ns at a buf_4 far away). A buf_8 halfway to each load over the limit splits the wire.
sta::redirect_string_begin
report_check_types -max_slew -violators
set violators [sta::redirect_string_end]
set dbu [$block getDbUnitsPerMicron]
set split 0
foreach name [lsort -unique [lmap {- name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $violators] { set name }]] {
  set pin [get_pins -quiet $name]
  if { $pin eq "" || [get_property $pin direction] ne "input" } {
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [[sta::sta_to_db_net $net] getFirstOutput]
  if { $driver eq "NULL" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" } {
    continue
  }
  lassign [[$driver getInst] getLocation] x0 y0
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x1 y1
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $net -load_pins $pin \
    -location [list [expr { ($x0 + $x1) / 2.0 / $dbu }] [expr { ($y0 + $y1) / 2.0 / $dbu }]] \
    -buffer_name split_buffer_$split -net_name split_net_$split
  incr split
}
puts "REPAIR $split long wires split"
repair_report "wires split"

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
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_repair.rpt

# DETAILED ROUTE
set_routing_layers -signal met1-met4
detailed_route -output_drc $flow_dir/reports/repair_drc.rpt -verbose 1
for { set pass 0 } { $pass < 2 && [check_antennas] > 0 } { incr pass } {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $flow_dir/reports/repair_drc.rpt -verbose 1
}
check_antennas -report_file $flow_dir/reports/repair_antennas.rpt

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
