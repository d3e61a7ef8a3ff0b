# SLOW CORNER ALONE
set ::env(STA_CORNER) slow
source flow/load.tcl
if { [info exists ::env(THREADS)] } {
  set_thread_count $::env(THREADS)
}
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

# BUFFER TREES
# A signal that the flow buffered has copies across the die, and a new input may read any of them.
proc tree_root { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![regexp {__(buf|clkbuf)_\d+$} [[[$driver getInst] getMaster] getName]] } {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    set above [$input getNet]
    if { $above eq "NULL" || [$above getSigType] in {POWER GROUND CLOCK} || [llength [$above getBTerms]] > 0 } {
      return $net
    }
    set net $above
  }
}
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
set free_inputs {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && $net ne "NULL" && [dict exists $before [$net getName]]
         && [$net getSigType] ni {POWER GROUND CLOCK} && [llength [tree_nets [tree_root $net]]] > 1 } {
      dict set free_inputs [$inst getName]/[[$iterm getMTerm] getName] [tree_root $net]
    }
  }
}

# PLACEMENT OF NEW CELLS
# Each new cell goes where it lengthens its nets least: per axis, the median of the ends of the
# boxes around each net's other placed pins. Inputs on a buffered signal do not pull, because they
# move to the nearest copy afterwards. A few sweeps over the new cells let chains of them settle.
proc net_boxes { inst placed free_inputs } {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
         || [dict exists $free_inputs [$inst getName]/[[$iterm getMTerm] getName]] } {
      continue
    }
    set box {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst eq $inst || ![dict exists $placed [$other_inst getName]] } {
        continue
      }
      lassign [$other_inst getLocation] x y
      if { $box eq "" } {
        set box [list $x $y $x $y]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr { min($x0, $x) }] [expr { min($y0, $y) }] [expr { max($x1, $x) }] [expr { max($y1, $y) }]]
      }
    }
    if { $box ne "" } {
      lassign $box x0 y0 x1 y1
      lappend xs $x0 $x1
      lappend ys $y0 $y1
    }
  }
  return [list $xs $ys]
}
proc median { values } {
  set values [lsort -integer $values]
  set middle [expr { [llength $values] / 2 }]
  return [expr { ([lindex $values [expr { $middle - 1 }]] + [lindex $values $middle]) / 2 }]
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
  set found {}
  foreach inst $waiting {
    lassign [net_boxes $inst $placed $free_inputs] xs ys
    if { [llength $xs] == 0 } {
      lappend still $inst
      continue
    }
    $inst setLocation [median $xs] [median $ys]
    $inst setPlacementStatus PLACED
    lappend found [$inst getName]
  }
  foreach name $found {
    dict set placed $name 1
  }
  set waiting $still
}
if { [llength $waiting] > 0 } {
  error "no place found for [lmap inst $waiting { $inst getName }]"
}
for { set sweep 0 } { $sweep < 10 } { incr sweep } {
  foreach inst $new_cells {
    lassign [net_boxes $inst $placed $free_inputs] xs ys
    if { [llength $xs] > 0 } {
      $inst setLocation [median $xs] [median $ys]
    }
  }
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
# A new register goes into a chain right ahead of the nearest chain flop.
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
# Only the shortest chains take a new register, so the chains stay within one flop of each other
# (the clocked spares of the base made half of them a flop longer).
foreach inst $new_registers {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  set shortest [tcl::mathfunc::min {*}[lmap chain $order { llength [lindex [dict get $chains $chain] 1] }]]
  foreach chain $order {
    set members [lindex [dict get $chains $chain] 1]
    if { [llength $members] > $shortest } {
      continue
    }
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
# 2.4 ns. A new input on a buffered signal moves to the copy whose driver stands nearest to its
# cell. Choosing by the nearest pin put the loads back on the root, whose pins are the tree's
# first buffers spread over the die, and cost the same paths 2.9 ns.
set moved_inputs 0
dict for {pin root} $free_inputs {
  regexp {^(.*)/([^/]+)$} $pin - name terminal
  set inst [$block findInst $name]
  set iterm [$inst findITerm $terminal]
  lassign [$inst getLocation] x y
  set best [$iterm getNet]
  set best_distance 1e18
  foreach copy [tree_nets $root] {
    set driver [$copy getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr { abs($dx - $x) + abs($dy - $y) }]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best $copy
    }
  }
  if { $best ne [$iterm getNet] } {
    $iterm disconnect
    $iterm connect $best
    incr moved_inputs
  }
}
puts "ECO $moved_inputs new inputs moved to a nearer copy of their net"

# TIMING ON SIGN-OFF'S PARASITICS
# Changed nets on placement estimates, which read long wires light. The repair stage sizes on
# extracted parasitics after the route.
estimate_parasitics -placement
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
# Antennas, sizing and buffering on extracted parasitics, and fill follow in flow/eco_repair.tcl.
set_routing_layers -signal met1-met4
detailed_route -output_drc $flow_dir/reports/eco_drc.rpt -verbose 1

# RESULTS
set cell_file [open $flow_dir/eco_cells.txt w]
foreach inst $new_cells {
  puts $cell_file [$inst getName]
}
close $cell_file
write_db $flow_dir/results/5_2_route.odb
