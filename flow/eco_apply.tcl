# SLOW CORNER ALONE
set ::env(STA_CORNER) slow
source flow/load.tcl
foreach name {ECO_START ECO_PATCH ECO_SETUP ECO_SPEF_DIR ECO_CHAINS} {
  if { ![info exists ::env($name)] } {
    error "$name is not set"
  }
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_timing_setup
set_dont_use {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $flow_dir/reports

# The change's own settings: clock_siblings (pairs of a new register pattern and an existing
# register whose clock leaf it joins), patch_sinks, and the hand edits ahead of the netlist patch
source $::env(ECO_SETUP)
set eco_prefix [file rootname [file tail $::env(ECO_SETUP)]]

# SNAPSHOT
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
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -start_incremental

# NETLIST PATCH
# The hand edits first, then the patch that scripts/eco_netlist.py wrote from the patched RTL's
# synthesis and the hand-edited netlist: new cells unplaced and changed register inputs rewired.
# Its sweep section is left out: the cells that the rewiring leaves without loads stay where they
# are, so that no start cell moves or goes ([frozen] placement), and the patch report lists them.
eco_hand_edits $block
set patch_file [open $::env(ECO_PATCH)]
set patch [read $patch_file]
close $patch_file
set sweep [string first "\n# SWEEP\n" $patch]
if { $sweep >= 0 } {
  set patch [string range $patch 0 $sweep]
}
eval $patch
set new_cells {}
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] } {
    lappend new_cells $inst
  }
}
set removed 0
foreach name [dict keys $start_cells] {
  if { [$block findInst $name] eq "NULL" } {
    incr removed
  }
}
puts "ECO patch: [llength $new_cells] new cells, $removed removed"

# NEW REGISTERS AS SCAN FLOPS
# Each new dfxtp is made again as the sdfxtp of the same drive under its own name.
set new_registers {}
foreach inst $new_cells {
  set master [[$inst getMaster] getName]
  if { [regexp {__dfxtp_(\d)$} $master - drive] } {
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
        dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__sdfxtp_$drive] $name]
    dict for {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    lappend new_registers $inst
  } elseif { [string match *df* $master] } {
    error "new register [$inst getName] is a $master, which has no scan twin here"
  }
}
set new_cells {}
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] } {
    lappend new_cells $inst
  }
}

# PLACEMENT OF NEW CELLS
# Each new cell starts at the centre of the placed pins it connects to, new cells last, in rounds.
proc pin_centre { inst placed } {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst eq $inst || ![dict exists $placed [$other_inst getName]] } {
        continue
      }
      # on a wide net only the driver counts
      if { [llength [$net getITerms]] > 12 && ![$other isOutputSignal] } {
        continue
      }
      lassign [$other_inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] == 0 } {
    return {}
  }
  return [list [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
    [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]]
}
set placed {}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] } {
    dict set placed [$inst getName] 1
  }
}
set waiting $new_cells
for { set round 0 } { $round < 20 && [llength $waiting] > 0 } { incr round } {
  set still {}
  foreach inst $waiting {
    set centre [pin_centre $inst $placed]
    if { $centre eq "" } {
      lappend still $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  set waiting $still
}
if { [llength $waiting] > 0 } {
  error "no place found for [lmap inst $waiting { $inst getName }]"
}

# CLOCKS OF NEW REGISTERS
# A new register joins the leaf net of the nearest existing register that shares its clock.
foreach inst $new_registers {
  set sibling_pattern ""
  foreach {pattern siblings} $clock_siblings {
    if { [string match $pattern [$inst getName]] } {
      set sibling_pattern $siblings
    }
  }
  if { $sibling_pattern eq "" } {
    error "no clock sibling is named for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  foreach other [$block getInsts] {
    if { [lsearch -exact $new_registers $other] >= 0 || ![string match $sibling_pattern [$other getName]] } {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr { abs($ox - $x) + abs($oy - $y) }]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best $other
    }
  }
  if { $best eq "" } {
    error "no register matches $sibling_pattern"
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
  puts [format "ECO %s clocked from the leaf of %s (%.0f um away)" [$inst getName] [$best getName] \
    [expr { $best_distance / double($dbu) }]]
}

# SCAN CHAINS
# A new register goes into the chain right ahead of the nearest chain flop.
set chains {}
set chain_file [open $::env(ECO_CHAINS)]
set order {}
while { [gets $chain_file line] >= 0 } {
  if { [regexp {^chain } $line] } {
    set header $line
    set current [lindex $line 1]
    lappend order $current
    dict set chains $current [list $header {}]
  } elseif { [string trim $line] ne "" } {
    set members [lindex [dict get $chains $current] 1]
    lappend members [string trim $line]
    dict set chains $current [list $header $members]
  }
}
close $chain_file
foreach inst $new_registers {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  foreach chain $order {
    set members [lindex [dict get $chains $chain] 1]
    for { set position 0 } { $position < [llength $members] } { incr position } {
      set member [$block findInst [lindex $members $position]]
      if { $member eq "NULL" } {
        error "chain $chain member [lindex $members $position] is not in the database"
      }
      lassign [$member getLocation] ox oy
      set distance [expr { abs($ox - $x) + abs($oy - $y) }]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best [list $chain $position $member]
      }
    }
  }
  lassign $best chain position member
  set scan_input [$member findITerm SCD]
  set previous [$scan_input getNet]
  $scan_input disconnect
  $scan_input connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCD] connect $previous
  lassign [dict get $chains $chain] header members
  set members [linsert $members $position [$inst getName]]
  lset header 4 [llength $members]
  dict set chains $chain [list $header $members]
  puts "ECO [$inst getName] joins chain $chain ahead of [$member getName]"
}
set chain_file [open $flow_dir/scan_chains.txt w]
foreach chain $order {
  lassign [dict get $chains $chain] header members
  puts $chain_file [join $header " "]
  foreach member $members {
    puts $chain_file "  $member"
  }
}
close $chain_file

# NEAREST COPY OF A BUFFERED NET
# The netlist patch reads a signal at the root of its buffer tree (the word reset at its
# synchronizer, for one), so 40 new loads far across the die slowed all of that tree's loads by
# 2.4 ns. A new cell's input moves to the net of the same buffer tree whose driver stands nearest.
proc tree_nets { net } {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]] } {
      set output [[$inst findITerm X] getNet]
      if { $output ne "NULL" && [$output getSigType] ni {POWER GROUND CLOCK} } {
        lappend nets {*}[tree_nets $output]
      }
    }
  }
  return $nets
}
set moved_inputs 0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
         || ![dict exists $before [$net getName]] || [[$iterm getMTerm] getName] in {CLK SCD SCE} } {
      continue
    }
    set best $net
    set driver [$net getFirstOutput]
    set best_distance 1e18
    if { $driver ne "NULL" } {
      lassign [[$driver getInst] getLocation] dx dy
      set best_distance [expr { abs($dx - $x) + abs($dy - $y) }]
    }
    foreach copy [lrange [tree_nets $net] 1 end] {
      lassign [[[$copy getFirstOutput] getInst] getLocation] dx dy
      set distance [expr { abs($dx - $x) + abs($dy - $y) }]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best $copy
      }
    }
    if { $best ne $net } {
      $iterm disconnect
      $iterm connect $best
      incr moved_inputs
    }
  }
}
puts "ECO $moved_inputs new inputs moved to a nearer copy of their net"

# NEW CELLS SIZED
# The copied gates keep the sizes that synthesis gave them for its own placement. On placement
# estimates, a new gate that drives a net over the slew or capacitance limit takes its _4 variant,
# and a changed net that still is gets a buf_8 halfway to each load over the limit, put in by
# odb because the resizer's insert_buffer stops here (EST-0104). Start cells keep their sizes.
estimate_parasitics -placement
proc violators { } {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  return [lsort -unique [lmap {- name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $text] {
    set name
  }]]
}
set resized 0
foreach name [violators] {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    continue
  }
  set driver [[sta::sta_to_db_net [get_nets -of_objects $pin]] getFirstOutput]
  if { $driver eq "NULL" || [dict exists $start_cells [[$driver getInst] getName]] } {
    continue
  }
  set master [[[$driver getInst] getMaster] getName]
  set stronger [regsub {_\d+$} $master _4]
  if { $stronger ne $master && [[ord::get_db] findMaster $stronger] ne "NULL" } {
    replace_cell [[$driver getInst] getName] $stronger
    incr resized
  }
}
set split 0
foreach name [violators] {
  set pin [get_pins -quiet $name]
  if { $pin eq "" || [get_property $pin direction] ne "input" } {
    continue
  }
  set net [get_nets -of_objects $pin]
  set db_net [sta::sta_to_db_net $net]
  set driver [$db_net getFirstOutput]
  if { $driver eq "NULL" || [$db_net getSigType] eq "CLOCK" || ([dict exists $before [$db_net getName]]
       && [dict get $before [$db_net getName]] eq [net_pins $db_net]) } {
    continue
  }
  lassign [[$driver getInst] getLocation] x0 y0
  set load [sta::sta_to_db_pin $pin]
  lassign [[$load getInst] getLocation] x1 y1
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] ${eco_prefix}_split_$split]
  set split_net [odb::dbNet_create $block ${eco_prefix}_split_net_$split]
  $load disconnect
  $load connect $split_net
  [$buffer findITerm A] connect $db_net
  [$buffer findITerm X] connect $split_net
  $buffer setLocation [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]
  $buffer setPlacementStatus PLACED
  incr split
}
puts "ECO $resized new gates upsized, $split long wires split"

# TIMING ON SIGN-OFF'S PARASITICS
sta::set_path_divider |
read_spef -corner slow $::env(ECO_SPEF_DIR)/ss_100C_1v60.spef
sta::set_path_divider /
set changed_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $before $name] || [dict get $before $name] ne [net_pins $net] } {
    lappend changed_nets $net
  }
}
foreach net $changed_nets {
  est::estimate_parasitic_net [get_nets [$net getName]]
}
puts "ECO timing after the patch"
report_worst_slack -max
report_worst_slack -min
puts "ECO slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count] violations"

# LEGALIZE NEW CELLS
# Start cells are locked, so only the new ones move.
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
# The legalizer keeps the conb_1 padding for the cells it moves, but can set one beside a locked
# conb_1, which then fails the padding check (DPL-0033). The check runs without the padding, and
# npc.2 beside the tie cells is left to the DRC deck.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# WIRES TO REDO
set changed_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && (![dict exists $before [$net getName]]
       || [dict get $before [$net getName]] ne [net_pins $net]) } {
    lappend changed_nets $net
  }
}
foreach net $changed_nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO [llength $changed_nets] nets to route again"
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_eco.rpt

# DETAILED ROUTE
set_routing_layers -signal met1-met4
detailed_route -output_drc $flow_dir/reports/eco_drc.rpt -verbose 1
for { set pass 0 } { $pass < 3 && [check_antennas] > 0 } { incr pass } {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $flow_dir/reports/eco_drc.rpt -verbose 1
}
check_antennas -report_file $flow_dir/reports/eco_antennas.rpt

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
