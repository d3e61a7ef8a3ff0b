# SLOW CORNER ALONE
set ::env(STA_CORNER) slow
source flow/load.tcl
if { ![info exists ::env(REPAIR_SPEF_DIR)] } {
  error "REPAIR_SPEF_DIR is not set"
}
read_db $flow_dir/results/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $flow_dir/reports

# NAMES AS SIGN-OFF READS THEM
foreach object [concat [$block getInsts] [$block getNets]] {
  if { [regsub -all {\\/} [$object getName] / plain] } {
    $object rename $plain
  }
}

# TIMING ON SIGN-OFF'S EXTRACTION
set ::clock_tree_built 1
read_timing_setup
estimate_parasitics -placement
sta::set_path_divider |
read_spef -corner slow $::env(REPAIR_SPEF_DIR)/ss_100C_1v60.spef
sta::set_path_divider /

proc find_pin { name } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    error "no single pin $name"
  }
  return $pin
}

# TREE ON THE ROUTED WIRES
# The tree was balanced on the placement estimate, where long clock wires come out lighter than
# routed: in the first routed base the word clock's registers spread 0.45 ns at ss on the global
# route, against 0.22 ns on the estimate. Each sink's arrival is read from sign-off's SPEF, and the
# earliest branches get clkbuf_2 pads (0.23 ns each at ss) ahead of them, planned from the top down
# so that each pad serves as many sinks as it can and no sink passes the latest one. Pads are
# passed over when the tree's heights are counted.
proc tree_parent { inst } {
  set input "NULL"
  foreach name {A CLK} {
    set input [$inst findITerm $name]
    if { $input ne "NULL" } {
      break
    }
  }
  if { $input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL" } {
    return ""
  }
  set parent [[[$input getNet] getFirstOutput] getInst]
  if { [string match clkbuf_pad_* [$parent getName]] } {
    return [tree_parent $parent]
  }
  return $parent
}

set divider [get_full_name [[get_pins -of_objects [get_nets -of_objects [get_pins u_clkgen/u_clock_mux/u_cell/A0]] \
  -filter "direction == output"] instance]]
set sram_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach iterm [$inst getITerms] {
      if { [string match clk* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" &&
           [[$iterm getNet] getSigType] eq "CLOCK" } {
        lappend sram_pins [find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}

# Sink arrivals of a clock, as {pin time}, SRAM clock pins with the word clock
proc sink_times { clock } {
  set sinks {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    if { [get_full_name [$pin instance]] ne $::divider } {
      lappend sinks [list $pin [expr { [lindex [dict values $corners] 0] * 1e9 }]]
    }
  }
  if { $clock eq "clk" } {
    foreach pin $::sram_pins {
      set corners [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
      lappend sinks [list $pin [expr { [lindex [dict values $corners] 0] * 1e9 }]]
    }
  }
  return $sinks
}

proc sink_leaf { pin } {
  set inst [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
  if { [string match clkbuf_pad_* [$inst getName]] } {
    set inst [tree_parent $inst]
  }
  return $inst
}

proc summary { label clock sinks } {
  set times [lmap sink $sinks { lindex $sink 1 }]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  puts [format "BALANCE %s %s: %d sinks, %.3f to %.3f ns, mean %.3f, spread %.3f" $label $clock [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
    [expr { [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] }]]
  return $mean
}

set pad_delay 0.23
set pads {}
set planned {}
foreach clock {clk cfg_clk} {
  set sinks [sink_times $clock]
  set mean [summary routed $clock $sinks]

  # A tree already within 0.22 ns keeps its routed delays: pads there only add insertion delay and
  # clock power (they took cfg_clk from 3.180 to 3.201 ns on the first base with spare cells).
  set times [lmap sink $sinks { lindex $sink 1 }]
  if { [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] <= 0.22 } {
    dict set planned $clock $mean
    continue
  }

  # latest sink below every tree cell, and each cell's height
  set latest {}
  set height {}
  foreach sink $sinks {
    lassign $sink pin time
    set inst [sink_leaf $pin]
    set level 0
    while { $inst ne "" } {
      if { ![dict exists $latest $inst] || [dict get $latest $inst] < $time } {
        dict set latest $inst $time
      }
      if { ![dict exists $height $inst] } {
        dict set height $inst $level
      }
      set inst [tree_parent $inst]
      incr level
    }
  }
  set target [tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 1 }]]

  # Delay added above each cell, top down
  set added {}
  set top [tcl::mathfunc::max {*}[dict values $height]]
  for { set level $top } { $level >= 0 } { incr level -1 } {
    dict for {inst time} $latest {
      if { [dict get $height $inst] != $level } {
        continue
      }
      set parent [tree_parent $inst]
      set above [expr { $parent ne "" && [dict exists $added $parent] ? [dict get $added $parent] : 0.0 }]
      set count [expr { $level == $top ? 0 : int(floor(($target - $time - $above + 0.05) / $pad_delay)) }]
      set count [expr { max(0, $count) }]
      if { $count > 0 } {
        lappend pads [list $inst $count]
      }
      dict set added $inst [expr { $above + $count * $pad_delay }]
    }
  }
  set expected [lmap sink $sinks {
    lassign $sink pin time
    list $pin [expr { $time + [dict get $added [sink_leaf $pin]] }] }]
  dict set planned $clock [summary planned $clock $expected]
}
puts "BALANCE [llength $pads] branches padded with [tcl::mathop::+ 0 {*}[lmap pad $pads { lindex $pad 1 }]] clkbuf_2"

# The two clocks' registers must stay within 0.3 ns of each other's mean: cfg_clk, whose tree
# follows the divider, gets clkbuf_16 stages after the test clock mux where the padded word clock
# ends up later by more than 0.15 ns.
set mux_stages [expr { max(0, int(round(([dict get $planned clk] - [dict get $planned cfg_clk]) / 0.3))) }]
puts "BALANCE $mux_stages stages after the test clock mux"

# EDITS
remove_fillers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -start_incremental

# The edits are made in the database, since the resizer refuses them once the SPEF is read.
proc pad_ahead { iterm master name } {
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set pad_net [odb::dbNet_create $::block [regsub {^clkbuf_} $name clknet_]]
  $pad_net setSigType CLOCK
  $iterm disconnect
  $iterm connect $pad_net
  [$buffer findITerm X] connect $pad_net
  [$buffer findITerm A] connect $net
  lappend ::changed $net $pad_net
  return [$buffer findITerm A]
}

set changed {}
set index 0
foreach pad $pads {
  lassign $pad inst count
  set load [$inst findITerm [expr { [$inst findITerm A] ne "NULL" ? "A" : "CLK" }]]
  for { set step 0 } { $step < $count } { incr step } {
    set load [pad_ahead $load clkbuf_2 clkbuf_pad_route_$index]
    incr index
  }
}
set mux [$block findInst u_clkgen/u_clock_mux/u_cell]
for { set stage 0 } { $stage < $mux_stages } { incr stage } {
  set net [[$mux findITerm X] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clkbuf_cfg_route_$stage]
  $buffer setLocation {*}[$mux getLocation]
  $buffer setPlacementStatus PLACED
  set stage_net [odb::dbNet_create $block clknet_cfg_route_$stage]
  $stage_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $stage_net
    }
  }
  [$buffer findITerm X] connect $stage_net
  [$buffer findITerm A] connect $net
  lappend changed $net $stage_net
}
global_connect

# LEGALIZE THE NEW CELLS
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![string match clkbuf_*_route_* [$inst getName]] } {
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
# By id, not by handle: a handle sorts by its heap address, which changes from run to run, and the
# order the wires are freed in decides which freed ids the router gives the new ones.
foreach net [lsort -unique -command {apply {{a b} { expr { [$a getId] - [$b getId] } }}} $changed] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# DETAILED ROUTE
set_routing_layers -signal met1-met4
detailed_route -output_drc $flow_dir/reports/balance_drc.rpt -verbose 1
for { set pass 0 } { $pass < 2 && [check_antennas] > 0 } { incr pass } {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $flow_dir/reports/balance_drc.rpt -verbose 1
}
check_antennas -report_file $flow_dir/reports/balance_antennas.rpt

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
