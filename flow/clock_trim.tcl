# SLOW CORNER ALONE
set ::env(STA_CORNER) slow
source flow/load.tcl
if { ![info exists ::env(REPAIR_SPEF_DIR)] } {
  error "REPAIR_SPEF_DIR is not set"
}
read_db $flow_dir/results/6_final.odb
set block [ord::get_db_block]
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

# PAD TRIM
# The balance stage pads early branches in steps of one clkbuf_2, about 0.23 ns at ss, and the
# setup repair after it sizes registers on the leaves. In the release 1.2 run the word clock's
# registers left the repair 0.250 ns apart, and ECO A and ECO B, which keep the tree, moved the
# latest one by 0.003 and 0.008 ns. A pad drives one clock gate or buffer input, so its own size is
# a finer step that keeps its slew small: on two pads of that run's base, a clkbuf_1, clkbuf_4,
# clkbuf_8 or clkbuf_16 in place of the clkbuf_2 came 0.013 to 0.035 ns later, and none came
# earlier. So the earliest registers are raised by sizing the pad nearest ahead of their leaf,
# one pad at a time from the earliest register up, each timed on this extraction with the new
# cell in place, while no register under it passes the latest one less trim_guard and no other
# register passes the latest one. It stops at the first earliest register with no such pad.
set trim_goal 0.215
set trim_guard 0.010
set pad_masters {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16}
set divider [get_full_name [[get_pins -of_objects [get_nets -of_objects [get_pins u_clkgen/u_clock_mux/u_cell/A0]] \
  -filter "direction == output"] instance]]

# Register clock pins of the word clock, as the clock check counts them
set sinks {}
set sink_iterms {}
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if { $clocks ne "clk" || [string match sky130_sram_* [get_property [$pin instance] ref_name]] ||
       [get_full_name [$pin instance]] eq $divider } {
    continue
  }
  lappend sinks $pin
  dict set sink_iterms [sta::sta_to_db_pin $pin] $pin
}
proc arrival { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late] } {
    error "no arrival at [get_full_name $pin]"
  }
  return [expr { ($early + $late) / 2 }]
}
proc spread { pins } {
  set times [lmap pin $pins { arrival $pin }]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# The pad nearest ahead of a register's leaf: the clkbuf_pad_* cell driving the leaf's clock input
# and nothing else
proc leaf_pad { pin } {
  set leaf [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
  foreach name {A CLK} {
    set input [$leaf findITerm $name]
    if { $input ne "NULL" } {
      break
    }
  }
  if { $input eq "NULL" || [$input getNet] eq "NULL" } {
    return ""
  }
  set net [$input getNet]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![string match clkbuf_pad_* [[$driver getInst] getName]] ||
       [llength [$net getITerms]] != 2 } {
    return ""
  }
  return [$driver getInst]
}
proc pad_sinks { pad } {
  set leaf [[lindex [lmap iterm [[[$pad findITerm X] getNet] getITerms] {
    expr { [$iterm isInputSignal] ? $iterm : [continue] } }] 0] getInst]
  set pins {}
  foreach iterm [$leaf getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      foreach load [[$iterm getNet] getITerms] {
        if { [dict exists $::sink_iterms $load] } {
          lappend pins [dict get $::sink_iterms $load]
        }
      }
    }
  }
  return $pins
}
proc swap { pad master } {
  $pad swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
}

lassign [spread $sinks] first latest
puts [format "TRIM routed clk: %d registers, %.3f to %.3f ns, spread %.3f" [llength $sinks] $first $latest \
  [expr { $latest - $first }]]
set trims {}

# LATEST REGISTERS
# Pads that the balance stage put ahead of a branch whose latest register was within 0.05 ns of the
# latest one can end up over it. The clock buffers and pads ahead of the latest register's leaf are
# tried one size up to clkbuf_16 (pads at every size), and the size that lowers the latest register
# most is kept, while no register comes earlier than the earliest one and no register without a
# pad of its own ahead of its leaf comes earlier than before, since nothing can raise those.
proc tree_input { inst } {
  foreach name {A CLK} {
    set input [$inst findITerm $name]
    if { $input ne "NULL" } {
      return $input
    }
  }
  return "NULL"
}
proc ancestors { pin } {
  set inst [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
  set found {}
  while { 1 } {
    set input [tree_input $inst]
    if { $input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL" } {
      break
    }
    set inst [[[$input getNet] getFirstOutput] getInst]
    if { ![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]] } {
      break
    }
    lappend found $inst
  }
  return $found
}
set fixed [lmap pin $sinks { expr { [leaf_pad $pin] eq "" ? $pin : [continue] } }]
lassign [spread $fixed] fixed_first
for { set round 0 } { $round < 20 } { incr round } {
  set latest_pin [lindex [lsort -real -index 1 [lmap pin $sinks { list $pin [arrival $pin] }]] end 0]
  lassign [spread $sinks] now_first now_latest
  set best {}
  foreach inst [ancestors $latest_pin] {
    set original [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
    set position [lsearch -exact $pad_masters $original]
    set masters [expr { [string match clkbuf_pad_* [$inst getName]] ? $pad_masters : [lrange $pad_masters $position+1 end] }]
    foreach master $masters {
      if { $master eq $original } {
        continue
      }
      swap $inst $master
      lassign [spread $sinks] low high
      lassign [spread $fixed] fixed_low
      if { $high < $now_latest - 0.003 && $low >= $now_first - 0.0005 && $fixed_low >= $fixed_first - 0.0005 &&
           ($best eq "" || $high < [lindex $best 3]) } {
        set best [list $inst $original $master $high]
      }
    }
    swap $inst $original
  }
  if { $best eq "" } {
    puts [format "TRIM latest %s, %.3f ns: no size of the cells ahead of it lowers it" [get_full_name $latest_pin] $now_latest]
    break
  }
  lassign $best inst original master high
  swap $inst $master
  set previous [lsearch -index 0 -exact $trims $inst]
  if { $previous >= 0 } {
    set original [lindex $trims $previous 1]
    set trims [lreplace $trims $previous $previous]
  }
  lappend trims [list $inst sky130_fd_sc_hd__$original $master]
  puts [format "TRIM %s %s to %s: latest register from %.3f to %.3f ns" [$inst getName] $original $master \
    $now_latest $high]
}
lassign [spread $sinks] first latest

# EARLIEST REGISTERS
set ceiling [expr { $latest - $trim_guard }]
set tried {}
while { 1 } {
  set earliest [lindex [lsort -real -index 1 [lmap pin $sinks { list $pin [arrival $pin] }]] 0]
  lassign $earliest pin time
  set pad [leaf_pad $pin]
  if { $pad eq "" || [dict exists $tried [$pad getName]] } {
    puts [format "TRIM stop at %s, %.3f ns: %s" [get_full_name $pin] $time \
      [expr { $pad eq "" ? "no pad of its own ahead of its leaf" : "its pad [$pad getName] is already sized" }]]
    break
  }
  dict set tried [$pad getName] 1
  set own [pad_sinks $pad]
  set own_names [lmap sink $own { get_full_name $sink }]
  set others [lmap sink $sinks { expr { [get_full_name $sink] in $own_names ? [continue] : $sink } }]
  set original [[$pad getMaster] getName]
  lassign [spread $own] own_first own_last
  set choices {}
  foreach master $pad_masters {
    swap $pad $master
    lassign [spread $own] low high
    lassign [spread $others] - others_high
    if { $high <= $ceiling && $others_high <= $latest + 0.0005 && $low > $own_first + 0.003 } {
      lappend choices [list $master $low $high]
    }
  }
  swap $pad [regsub {^sky130_fd_sc_hd__} $original {}]
  if { [llength $choices] == 0 } {
    puts [format "TRIM %s over %d registers from %.3f: no size raises them within %.3f ns" [$pad getName] \
      [llength $own] $own_first $ceiling]
    continue
  }
  # The least raise that reaches the goal, else the most
  set reaching [lsort -real -index 1 [lmap choice $choices {
    expr { [lindex $choice 1] >= $latest - $trim_goal ? $choice : [continue] } }]]
  set choice [expr { [llength $reaching] ? [lindex $reaching 0] : [lindex [lsort -real -index 1 $choices] end] }]
  lassign $choice master low high
  swap $pad $master
  set previous [lsearch -index 0 -exact $trims $pad]
  if { $previous >= 0 } {
    set original [lindex $trims $previous 1]
    set trims [lreplace $trims $previous $previous]
  }
  lappend trims [list $pad $original $master]
  puts [format "TRIM %s %s to %s: %d registers from %.3f-%.3f to %.3f-%.3f ns" [$pad getName] \
    [regsub {^sky130_fd_sc_hd__} $original {}] $master [llength $own] $own_first $own_last $low $high]
}
lassign [spread $sinks] first latest
puts [format "TRIM planned clk: %d registers, %.3f to %.3f ns, spread %.3f, %d cells resized" [llength $sinks] \
  $first $latest [expr { $latest - $first }] [llength $trims]]

# Back to the routed sizes: the edits are made again below, inside the incremental global route
foreach trim $trims {
  lassign $trim pad original master
  $pad swapMaster [[ord::get_db] findMaster $original]
}
if { [llength $trims] == 0 } {
  puts "TRIM no pad resized, database left as it was"
  exit
}

# EDITS
remove_fillers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -start_incremental
set changed {}
foreach trim $trims {
  lassign $trim pad original master
  swap $pad $master
  lappend changed [[$pad findITerm A] getNet] [[$pad findITerm X] getNet]
}

# LEGALIZE THE RESIZED PADS
set trimmed [lmap trim $trims { lindex $trim 0 }]
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $trimmed $inst] < 0 } {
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

# WIRES TO REDO, by id as in the balance stage
foreach net [lsort -unique -command {apply {{a b} { expr { [$a getId] - [$b getId] } }}} $changed] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# DETAILED ROUTE
set_routing_layers -signal met1-met4
detailed_route -output_drc $flow_dir/reports/trim_drc.rpt -verbose 1
for { set pass 0 } { $pass < 2 && [check_antennas] > 0 } { incr pass } {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $flow_dir/reports/trim_drc.rpt -verbose 1
}
check_antennas -report_file $flow_dir/reports/trim_antennas.rpt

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
