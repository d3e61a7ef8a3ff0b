# SLOW CORNER ALONE
set ::env(STA_CORNER) slow
source flow/load.tcl
if { [info exists ::env(THREADS)] } {
  set_thread_count $::env(THREADS)
}
foreach name {ECO_SETUP} {
  if { ![info exists ::env($name)] } {
    error "$name is not set"
  }
}
read_db $flow_dir/results/5_2_route.odb
set ::clock_tree_built 1
read_timing_setup
set_dont_use {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_prefix [file rootname [file tail $::env(ECO_SETUP)]]
file mkdir $flow_dir/reports

# NEW CELLS
# Only cells that the ECO added may be sized or moved. Start cells stay as they are ([frozen]).
set new_cells {}
set cell_file [open $flow_dir/eco_cells.txt]
foreach name [split [string trim [read $cell_file]] \n] {
  dict set new_cells $name 1
}
close $cell_file

# EXTRACTION
# In a session of its own on a copy of the block, by flow/eco_extract.tcl: extract_parasitics
# reorders the wires it reads, and the detailed router then stops on them (DRT-1010). On the
# ECO A database it gave every net the capacitance of sign-off's SPEF.
set openroad openroad
if { [info exists ::env(OPENROAD)] } {
  set openroad $::env(OPENROAD)
}
proc extract { } {
  global flow_dir openroad
  write_db $flow_dir/eco_extract.odb
  set ::env(ECO_EXTRACT_DB) $flow_dir/eco_extract.odb
  set ::env(ECO_EXTRACT_SPEF) $flow_dir/eco_extract.spef
  exec $openroad -no_init -log $flow_dir/eco_extract.log -exit flow/eco_extract.tcl >& /dev/null
  sta::set_path_divider |
  read_spef -corner slow $flow_dir/eco_extract.spef
  sta::set_path_divider /
}

proc violators { } {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  return [lsort -unique [lmap {- name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $text] {
    set name
  }]]
}

# Nets over a limit with a pin on a new cell
proc changed_violators { } {
  global new_cells
  set nets {}
  foreach name [violators] {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if { [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [dict exists $new_cells [[$iterm getInst] getName]] } {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# ROUTING SETUP
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# BUFFERS
# A buf_4 drives about 190 fF to 0.8 ns at ss, and routed wire here is 0.2 to 0.26 fF/um, so a
# repeater goes in every 600 um. The first buffer stands at the driver, so that a long wire never
# hangs on a small gate or on a start cell.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set segment [expr { 600 * $dbu }]
set buffer_index 0
set touched {}

proc new_buffer { x y input } {
  global block buffer_master buffer_index eco_prefix new_cells touched
  while { [$block findInst ${eco_prefix}_repair_$buffer_index] ne "NULL"
          || [$block findNet ${eco_prefix}_repair_net_$buffer_index] ne "NULL" } {
    incr buffer_index
  }
  set buffer [odb::dbInst_create $block $buffer_master ${eco_prefix}_repair_$buffer_index]
  set output [odb::dbNet_create $block ${eco_prefix}_repair_net_$buffer_index]
  incr buffer_index
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set new_cells [$buffer getName] 1
  dict set touched [$buffer getName] 1
  return $output
}

# A chain of buffers from (x, y) toward the centre of the loads, which move to its last net.
proc buffer_chain { net loads x y } {
  global segment
  set xs [lmap load $loads { lindex [[$load getInst] getLocation] 0 }]
  set ys [lmap load $loads { lindex [[$load getInst] getLocation] 1 }]
  set tx [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
  set ty [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
  set count [expr { max(1, int(ceil((abs($tx - $x) + abs($ty - $y)) / double($segment)))) }]
  set input $net
  for { set step 0 } { $step < $count } { incr step } {
    set input [new_buffer [expr { $x + ($tx - $x) * $step / $count }] [expr { $y + ($ty - $y) * $step / $count }] $input]
  }
  foreach load $loads {
    $load disconnect
    $load connect $input
  }
  return $count
}

# REPAIR ROUNDS
# Each round extracts the routed block, and every net with a pin on a new cell that is over the
# capacitance limit or over 1.2 ns of slew (the 1.5 ns limit less a margin, because only the
# slow corner of the functional mode is timed here) is mended: a start cell's new loads move behind a buffer chain from its output, a new gate with
# its loads near takes a stronger size, and a new gate with far loads drives a buffer chain. The
# changed nets are routed again, and the round repeats until none is over.
set_max_transition 1.2 [current_design]
for { set round 1 } { $round <= 4 } { incr round } {
  extract
  set nets [changed_violators]

  # New loads on a start cell's net that a failing setup path runs through move behind a buffer,
  # which gives the start cell back the load it was timed with. A path that goes on into new
  # cells keeps them.
  set isolate {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    set pins [lmap pin [[$path_end path] pins] { expr { [get_property $pin is_port] ? "NULL" : [sta::sta_to_db_pin $pin] } }]
    for { set index 1 } { $index < [llength $pins] } { incr index } {
      set driver [lindex $pins $index]
      set next [lindex $pins [expr { $index - 1 }]]
      if { $driver eq "NULL" || $next eq "NULL" || ![$driver isOutputSignal]
           || [dict exists $new_cells [[$driver getInst] getName]] || [dict exists $new_cells [[$next getInst] getName]] } {
        continue
      }
      set net [$driver getNet]
      if { [$net getSigType] eq "CLOCK" || [dict exists $nets [$net getName]] } {
        continue
      }
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && [dict exists $new_cells [[$iterm getInst] getName]] } {
          dict set isolate [$net getName] $net
        }
      }
    }
  }
  puts "ECO repair round $round: [llength [violators]] pins over, [dict size $nets] changed nets to mend,\
    [dict size $isolate] start nets on failing paths with new loads"
  if { [dict size $nets] + [dict size $isolate] == 0 } {
    break
  }

  global_route -start_incremental
  set touched {}
  set chained 0
  set resized 0
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set driver_inst [$driver getInst]
    lassign [$driver_inst getLocation] x y
    set loads {}
    set far 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]] } {
        lappend loads $iterm
        lassign [[$iterm getInst] getLocation] lx ly
        set far [expr { max($far, abs($lx - $x) + abs($ly - $y)) }]
      }
    }
    if { ![dict exists $new_cells [$driver_inst getName]] } {
      set new_loads {}
      foreach load $loads {
        if { [dict exists $new_cells [[$load getInst] getName]] } {
          lappend new_loads $load
        }
      }
      incr chained [buffer_chain $net $new_loads $x $y]
      continue
    }
    set master [[$driver_inst getMaster] getName]
    set stronger [regsub {_\d+$} $master _4]
    if { $far < $segment / 3 && $stronger ne $master && [[ord::get_db] findMaster $stronger] ne "NULL" } {
      replace_cell [$driver_inst getName] $stronger
      dict set touched [$driver_inst getName] 1
      incr resized
    } else {
      incr chained [buffer_chain $net $loads $x $y]
    }
  }
  dict for {name net} $isolate {
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] x y
    set new_loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [dict exists $new_cells [[$iterm getInst] getName]]
           && ![string match *diode* [[[$iterm getInst] getMaster] getName]] } {
        lappend new_loads $iterm
      }
    }
    incr chained [buffer_chain $net $new_loads $x $y]
  }
  puts "ECO repair round $round: $chained buffers, $resized gates sized up"

  # Cells other than this round's buffers and sized gates are locked, so routed ones stay.
  set locked {}
  foreach inst [$block getInsts] {
    if { ![dict exists $touched [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose

  set reroute {}
  dict for {name -} $touched {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set reroute [$net getName] $net
      }
    }
  }
  dict for {name net} $reroute {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO repair round $round: [dict size $reroute] nets to route again"
  global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_eco_repair.rpt
  set_routing_layers -signal met1-met4
  detailed_route -output_drc $flow_dir/reports/eco_repair_drc.rpt -verbose 1
  set_routing_layers -signal met1-met4 -clock met3-met4
}

# ANTENNAS
set_routing_layers -signal met1-met4
for { set pass 0 } { $pass < 3 && [check_antennas] > 0 } { incr pass } {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $flow_dir/reports/eco_drc.rpt -verbose 1
}
check_antennas -report_file $flow_dir/reports/eco_antennas.rpt

# FINAL FIGURES
# On the final wires, at the limits sign-off uses.
extract
set_max_transition 1.5 [current_design]
puts "ECO after repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
puts "ECO slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count] violations"
set added 0
dict for {name -} $new_cells {
  if { [$block findInst $name] ne "NULL" } {
    incr added
  }
}
puts "ECO $added new cells"
file delete $flow_dir/eco_extract.odb $flow_dir/eco_extract.spef
if { [dict size [changed_violators]] > 0 } {
  error "ECO repair left [dict size [changed_violators]] changed nets over a limit"
}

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
