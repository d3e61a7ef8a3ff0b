source flow/load.tcl
read_db $flow_dir/3_place.odb
read_timing_setup
set_eco_guard_band
set_dont_use {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}
set block [ord::get_db_block]

# SINKS KEPT OFF THE TREE
# The builder puts every sink that is not a register on a macro tree of its own and balances it
# against the registers with chains of delay buffers: six ahead of the ungated registers, up to
# eleven ahead of an SRAM, so the word clock spread 1 ns at ss and an SRAM pin sat 0.96 ns off
# the registers' mean. The SRAM clock pins, the divider's clock mux, the test mux's test input and
# the forwarding buffer are taken off before the build and hung on the finished tree.
set driver [get_pins -of_objects [get_nets -of_objects [get_pins u_clkgen/u_clock_mux/u_cell/A0]] \
  -filter "direction == output"]
while { [get_property [get_lib_cells -of_objects [$driver instance]] is_buffer] } {
  set input [get_pins -of_objects [$driver instance] -filter "direction == input"]
  set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
}
set divider [get_full_name [$driver instance]]
set ::divider $divider
set forward [$block findInst u_clkgen/u_forward]
set sram_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach iterm [$inst getITerms] {
      if { [string match clk* [[$iterm getMTerm] getName]] } {
        if { [[$iterm getNet] getName] ne "clk" } {
          error "[$inst getName] is not clocked by the ungated word clock"
        }
        lappend sram_pins $iterm
      }
    }
  }
}
set divider_mux [$block findInst u_clkgen/u_divider_clock_mux/u_cell]
set off_tree [concat $sram_pins [list [$divider_mux findITerm A0] [$divider_mux findITerm A1] \
  [sta::sta_to_db_pin [get_pins u_clkgen/u_clock_mux/u_cell/A1]] [$forward findITerm A]]]
puts "CLOCK [llength $sram_pins] SRAM clock pins, the divider's clock mux, the test mux's test input and the forwarding buffer off the tree"
$forward setDoNotTouch 0
foreach iterm $off_tree {
  $iterm disconnect
}

# CLOCK TREE
# Leaves are clusters of up to 20 flops within 50 um, driven by clkbuf_4 or larger, which keeps
# the clock pins under the SDC's 0.5 ns at ss. No non-default rule: the tree's NDR stops the
# later timing repair (ODB-0445).
repair_clock_inverters
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
  -repair_clock_nets -apply_ndr none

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
# The mux's test input hangs on the port buffer, the mux takes the divider's Q without the repair
# buffer that serves its other loads, both are upsized, and any delay buffers ahead of the cfg_clk
# tree are taken out. The divider's own clock mux is hung on the tree further down.
[sta::sta_to_db_pin [get_pins u_clkgen/u_clock_mux/u_cell/A1]] connect $root_net
set select_pin [sta::sta_to_db_pin [get_pins u_clkgen/u_clock_mux/u_cell/A0]]
$select_pin disconnect
$select_pin connect [sta::sta_to_db_net [get_nets -of_objects [get_pins $divider/Q]]]
replace_cell $divider sky130_fd_sc_hd__sdfxtp_4
replace_cell u_clkgen/u_clock_mux/u_cell sky130_fd_sc_hd__mux2_8

# The placer left the divider beside the clk pin, 420 um from the mux: 0.08 pF on its Q cost 1.1 ns
# of clock-to-Q at ss and put cfg_clk 0.3 ns behind the word clock. The divider moves beside the
# mux, and its loads other than the mux are driven through a buf_2 beside it.
lassign [[$block findInst u_clkgen/u_clock_mux/u_cell] getLocation] x y
set divider_inst [$block findInst $divider]
$divider_inst setLocation $x [expr { $y + 2720 * $dbu / 1000 }]
$divider_inst setPlacementStatus PLACED
set divider_q [sta::sta_to_db_net [get_nets -of_objects [get_pins $divider/Q]]]
set other_loads {}
foreach iterm [$divider_q getITerms] {
  if { [$iterm isInputSignal] && [[$iterm getInst] getName] ne "u_clkgen/u_clock_mux/u_cell" } {
    lappend other_loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
lassign [[$block findInst $divider] getLocation] x y
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [get_nets [$divider_q getName]] -load_pins $other_loads \
  -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
  -buffer_name divider_loads -net_name divider_loads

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

# LEAF NETS
# Nets of the tree that drive registers, with or without those behind the clock gates
proc leaf_nets { net through_gates } {
  set leaves {}
  set has_register 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [$inst getName] eq "u_clkgen/u_clock_mux/u_cell" } {
      continue
    }
    set output ""
    foreach other [$inst getITerms] {
      if { [$other isOutputSignal] && [$other getNet] ne "NULL" } {
        set output [$other getNet]
      }
    }
    if { [string match *clkbuf* $master] || ($through_gates && [string match *sdlclkp* $master]) } {
      if { $output ne "" } {
        lappend leaves {*}[leaf_nets $output $through_gates]
      }
    } elseif { [string match *sdf* $master] || [string match *df* $master] } {
      set has_register 1
    }
  }
  if { $has_register } {
    lappend leaves $net
  }
  return $leaves
}

# REGISTERS ON TRUNK NETS
# The builder hangs registers that fit no cluster on the net above the leaves, where they are
# clocked one stage early (0.4 to 0.8 ns at ss), which set the word clock's skew and the worst
# hold paths. Each such group gets a leaf buffer of its own.
proc trunk_nets { net } {
  set trunks {}
  set registers {}
  set has_buffer 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output ""
    foreach other [$inst getITerms] {
      if { [$other isOutputSignal] && [$other getNet] ne "NULL" } {
        set output [$other getNet]
      }
    }
    if { [string match *clkbuf* $master] || [string match *sdlclkp* $master] || [string match *mux2* $master] } {
      if { $output ne "" } {
        set has_buffer 1
        lappend trunks {*}[trunk_nets $output]
      }
    } elseif { [string match *df* $master] && [$inst getName] ne $::divider } {
      lappend registers $iterm
    }
  }
  if { $has_buffer && [llength $registers] > 0 } {
    lappend trunks [list $net $registers]
  }
  return $trunks
}
set index 0
foreach trunk [trunk_nets $root_net] {
  lassign $trunk net registers
  set x 0
  set y 0
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set x [expr { $x + $inst_x }]
    set y [expr { $y + $inst_y }]
  }
  set count [llength $registers]
  set location [list [expr { $x / $count / double($dbu) }] [expr { $y / $count / double($dbu) }]]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location $location \
    -load_pins [lmap iterm $registers { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }] \
    -buffer_name clkbuf_trunk_$index -net_name clknet_trunk_$index
  puts "CLOCK $count registers on [$net getName] get a leaf buffer"
  incr index
}

# LEAF CLUSTERS OF THE SMALL TREES
# The builder groups sinks into local clusters only on nets of more than 200, so the ungated
# registers (91) and each tone gate's (79) got a plain H-tree with leaves of up to 16 registers
# over 250 to 500 um, and up to 0.31 ns of slew at tt on their clock pins against sign-off's
# 0.15 ns. Their leaves are split into clusters of at most 8 registers within 40 um, each behind a
# clkbuf_8 at its centre.
proc register_iterms { net } {
  set iterms {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match *df* [[[$iterm getInst] getMaster] getName]] &&
         [[$iterm getInst] getName] ne $::divider } {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc clusters { iterms size reach } {
  set groups {}
  while { [llength $iterms] > 0 } {
    set cx 0.0
    set cy 0.0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set cx [expr { $cx + $x / double([llength $iterms]) }]
      set cy [expr { $cy + $y / double([llength $iterms]) }]
    }
    # seed: the register farthest from the centre of those left
    set seed ""
    set far -1
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr { abs($x - $cx) + abs($y - $cy) }]
      if { $distance > $far } {
        set far $distance
        set seed $iterm
      }
    }
    lassign [[$seed getInst] getLocation] sx sy
    set ranked {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      lappend ranked [list [expr { abs($x - $sx) + abs($y - $sy) }] $iterm]
    }
    set group {}
    set rest {}
    foreach entry [lsort -real -index 0 $ranked] {
      lassign $entry distance iterm
      if { [llength $group] < $size && $distance <= $reach } {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    lappend groups $group
    set iterms $rest
  }
  return $groups
}

set trees [list ungated [leaf_nets $root_net 0]]
foreach inst [$block getInsts] {
  if { [string match *sdlclkp* [[$inst getMaster] getName]] && [string match *u_tone_gate* [$inst getName]] } {
    lappend trees [$inst getName] [leaf_nets [[$inst findITerm GCLK] getNet] 0]
  }
}
set index 0
foreach {tree leaves} $trees {
  set count 0
  foreach leaf $leaves {
    foreach group [clusters [register_iterms $leaf] 8 [expr { 40 * $dbu }]] {
      set x 0.0
      set y 0.0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        set x [expr { $x + $inst_x / double([llength $group]) / $dbu }]
        set y [expr { $y + $inst_y / double([llength $group]) / $dbu }]
      }
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -location [list $x $y] \
        -load_pins [lmap iterm $group { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }] \
        -buffer_name clkbuf_cluster_$index -net_name clknet_cluster_$index
      incr index
      incr count
    }
  }
  puts "CLOCK $tree: [llength $leaves] leaves, $count clusters"
}

# FORWARDED CLOCK
# The AXI4-Lite budgets count from cfg_clk_o. Taken from the mux, the pin ran 1.9 ns ahead of the
# configuration registers, which the AXI inputs would have to make up in hold buffers. The
# forwarding buffer is hung on the leaf net of the nearest configuration register.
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
[$forward findITerm A] connect [sta::sta_to_db_net [get_nets -of_objects $nearest]]
$forward setDoNotTouch 1
puts "CLOCK cfg_clk_o taken from the leaf of [get_full_name $nearest]"

# DIVIDER CLOCK
# The divider's clock mux stands beside the port. Its functional input takes the port net ahead of
# the port buffer, which makes up for the mux's own delay, so cfg_clk starts as early as with the
# divider on the root. Its test input takes the word clock net one level above the leaf nearest the
# port, so that in shift the divider, a scan flop on a port path from scan_en, is clocked about
# with the registers' mean and not 2.4 ns ahead of it. A clkbuf_16 halfway drives a far divider.
lassign [$port_buffer getLocation] port_x port_y
set nearest ""
set nearest_distance 1e12
foreach leaf [leaf_nets $root_net 0] {
  set leaf_driver [$leaf getFirstOutput]
  if { $leaf_driver eq "NULL" } {
    continue
  }
  lassign [[$leaf_driver getInst] getLocation] x y
  set distance [expr { abs($x - $port_x) + abs($y - $port_y) }]
  if { $distance < $nearest_distance } {
    set nearest_distance $distance
    set nearest [$leaf_driver getInst]
  }
}
set divider_feed [[$nearest findITerm A] getNet]
if { [$divider_feed getName] eq [$root_net getName] } {
  error "the word clock leaf [$nearest getName] hangs on the root itself"
}
[$divider_mux findITerm A0] connect [[$block findBTerm clk] getNet]
[$divider_mux findITerm A1] connect $divider_feed
replace_cell u_clkgen/u_divider_clock_mux/u_cell sky130_fd_sc_hd__mux2_8
$divider_mux setLocation [expr { round($port_x) }] [expr { round($port_y + 2720 * $dbu / 1000) }]
$divider_mux setPlacementStatus PLACED
lassign [[$block findInst $divider] getLocation] divider_x divider_y
set divider_distance [expr { (abs($divider_x - $port_x) + abs($divider_y - $port_y)) / double($dbu) }]
if { $divider_distance > 150 } {
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins $divider/CLK] \
    -location [list [expr { ($port_x + $divider_x) / 2.0 / $dbu }] [expr { ($port_y + $divider_y) / 2.0 / $dbu }]] \
    -buffer_name clkbuf_divider -net_name clknet_divider
}
puts [format "CLOCK divider clock mux at the port, test input above the word clock leaf %s, divider %.0f um away" \
  [$nearest getName] $divider_distance]

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin gets a clkbuf_8 of its own beside the pin, fed from the net that feeds the
# nearest ungated leaf buffer, so the pin is clocked at the depth of the registers' leaves. A pin
# more than 300 um from that leaf is fed one level higher, through a clkbuf_16 halfway: a single
# wire of 600 um put 0.57 ns of slew on the buffer and on the leaves beside it.
set word_leaves [leaf_nets $root_net 0]
set index 0
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 1e12
  foreach leaf $word_leaves {
    set leaf_driver [$leaf getFirstOutput]
    if { $leaf_driver eq "NULL" } {
      continue
    }
    lassign [[$leaf_driver getInst] getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $distance < $nearest_distance } {
      set nearest_distance $distance
      set nearest [$leaf_driver getInst]
    }
  }
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set feed [[$nearest findITerm A] getNet]
  set far [expr { $nearest_distance > 300 * $dbu }]
  if { $far } {
    set feed_driver [[$feed getFirstOutput] getInst]
    set feed [[$feed_driver findITerm A] getNet]
  }
  $iterm connect $feed
  # the buffer stands just outside the macro, on the pin's side
  set macro_box [[$iterm getInst] getBBox]
  set buffer_y [expr { $pin_y < ([$macro_box yMin] + [$macro_box yMax]) / 2 ? \
    [$macro_box yMin] - 5 * $dbu : [$macro_box yMax] + 5 * $dbu }]
  if { $far } {
    lassign [$feed_driver getLocation] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins $name] \
      -location [list [expr { ($x + $pin_x) / 2.0 / $dbu }] [expr { ($y + $buffer_y) / 2.0 / $dbu }]] \
      -buffer_name clkbuf_sram_mid_$index -net_name clknet_sram_mid_$index
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [get_pins $name] \
    -location [list [expr { $pin_x / double($dbu) }] [expr { $buffer_y / double($dbu) }]] \
    -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index
  puts [format "CLOCK %s hung beside the leaf %s (%.0f um away)%s" $name [$nearest getName] \
    [expr { $nearest_distance / double($dbu) }] [expr { $far ? ", one level up" : "" }]]
  incr index
}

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

# BRANCH BALANCE
# The builder balances the clock gates' subtrees against the ungated registers by its own delay
# estimates. At ss the tone gates' registers came 0.3 ns before the channel gates' and the ungated
# registers, behind a delay buffer, 0.25 ns after them. The ungated branch loses its delay buffers
# when it is late, and an early gated branch gets clkbuf_16 stages (0.27 ns each at ss) after its gate.
proc branch_means { } {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    if { [get_full_name [$pin instance]] eq $::divider } {
      continue
    }
    set branch ungated
    set net [[sta::sta_to_db_pin $pin] getNet]
    while { [$net getFirstOutput] ne "NULL" } {
      set inst [[$net getFirstOutput] getInst]
      if { [string match *sdlclkp* [[$inst getMaster] getName]] } {
        set branch [$inst getName]
        break
      }
      if { [$inst findITerm A] eq "NULL" } {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
    dict lappend times $branch [lindex [dict values $corners] 0]
  }
  return [dict map {branch values} $times { expr { [tcl::mathop::+ {*}$values] / [llength $values] * 1e9 } }]
}
proc print_branches { means } {
  dict for {branch mean} $means {
    puts [format "CLOCK branch %-45s mean %.3f ns" $branch $mean]
  }
}
set means [branch_means]
print_branches $means
set latest_gated [tcl::mathfunc::max {*}[dict values [dict remove $means ungated]]]
if { [dict get $means ungated] - $latest_gated > 0.15 } {
  set ungated_delays {}
  set net $root_net
  foreach iterm [$root_net getITerms] {
    set name [[$iterm getInst] getName]
    if { [string match delaybuf* $name] } {
      lappend ungated_delays $name
    }
  }
  puts "CLOCK delay buffers ahead of the ungated registers removed: $ungated_delays"
  if { [llength $ungated_delays] > 0 } {
    remove_buffers {*}$ungated_delays
  }
  estimate_parasitics -placement
  set means [branch_means]
}
set latest [tcl::mathfunc::max {*}[dict values $means]]
set index 0
dict for {branch mean} $means {
  set stages [expr { int(round(($latest - $mean) / 0.27)) }]
  if { $branch eq "ungated" || $stages == 0 } {
    continue
  }
  set gate [$block findInst $branch]
  lassign [$gate getLocation] x y
  for { set stage 0 } { $stage < $stages } { incr stage } {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets [[[$gate findITerm GCLK] getNet] getName]] \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name clkbuf_balance_$index -net_name clknet_balance_$index
    incr index
  }
  puts "CLOCK $stages stages after $branch"
}
detailed_placement
estimate_parasitics -placement
set means [branch_means]
print_branches $means

# SRAM clock pins after the balance: a pin more than 0.15 ns ahead of the registers' mean gets
# clkbuf_16 stages ahead of its buffer, since its short branch runs lightly loaded.
set all_times {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  if { [get_full_name [$pin instance]] ne $::divider } {
    lappend all_times [expr { [lindex [dict values $corners] 0] * 1e9 }]
  }
}
set word_mean [expr { [tcl::mathop::+ {*}$all_times] / [llength $all_times] }]
foreach iterm $sram_pins {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set times [dict get [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise] clk]
  set offset [expr { [lindex [dict values $times] 0] * 1e9 - $word_mean }]
  set stages [expr { $offset < -0.15 ? int(round(-$offset / 0.27)) : 0 }]
  set sram_buffer [[[$iterm getNet] getFirstOutput] getInst]
  lassign [$sram_buffer getLocation] x y
  for { set stage 0 } { $stage < $stages } { incr stage } {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins "[$sram_buffer getName]/A"] \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name clkbuf_sram_delay_$index -net_name clknet_sram_delay_$index
    incr index
  }
  puts [format "CLOCK %s %.3f ns from the register mean, %d stages added" $name $offset $stages]
}
detailed_placement

# REPAIR AT SS
repair_design -verbose
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
global_connect

write_db $flow_dir/4_1_cts.odb
