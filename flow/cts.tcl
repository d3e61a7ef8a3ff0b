source flow/load.tcl
read_db $flow_dir/3_place.odb
read_timing_setup
set_eco_guard_band
set_dont_use {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}
set block [ord::get_db_block]

# LOOKUP BY NAME
# A name is looked up alone, because inside a list its escaped brackets gain a second backslash.
# remove_buffers strips every buffer of the design, the clock tree too, when its names match
# nothing, so buffers are handed to it as objects found here.
proc find_pin { name } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    error "no single pin $name"
  }
  return $pin
}

proc find_cell { name } {
  set cell [get_cells -quiet $name]
  if { [llength $cell] != 1 } {
    error "no single cell $name"
  }
  return $cell
}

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
  remove_buffers {*}[lmap name $delay_buffers { find_cell $name }]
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

# SMALL TREES
# The builder groups sinks into local clusters only on nets of more than 200, so the ungated
# registers (91, spread over the whole die) and each tone gate's (79, over 1 mm) got a plain H-tree
# whose leaves ran to 16 registers. Split afterwards into clusters hung on those leaves, one leaf
# net carried eight cluster buffers over 540 um (0.57 ns of slew at ss when routed), and the tone
# registers spread 0.63 ns. These trees are built again below the gate, or below the buffers that
# serve the ungated registers alone: clusters of at most 8 registers within 40 um behind a
# clkbuf_8, then clkbuf_16 levels by recursive halving, so that every register sits at the same
# depth. The SRAM clock pins join the ungated tree as leaves of their own, each behind a clkbuf_8
# beside the pin, and the seq_in port registers form leaves of their own at the west edge.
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

# Groups of at most size members within reach (dbu) of a seed, the seed being the member farthest
# from the centre of those left. Members are {key x y}.
proc groups { members size reach } {
  set result {}
  while { [llength $members] > 0 } {
    set cx 0.0
    set cy 0.0
    foreach member $members {
      lassign $member key x y
      set cx [expr { $cx + $x / double([llength $members]) }]
      set cy [expr { $cy + $y / double([llength $members]) }]
    }
    set seed ""
    set far -1
    foreach member $members {
      lassign $member key x y
      set distance [expr { abs($x - $cx) + abs($y - $cy) }]
      if { $distance > $far } {
        set far $distance
        set seed $member
      }
    }
    lassign $seed key sx sy
    set ranked {}
    foreach member $members {
      lassign $member key x y
      lappend ranked [list [expr { abs($x - $sx) + abs($y - $sy) }] $member]
    }
    set group {}
    set rest {}
    foreach entry [lsort -real -index 0 $ranked] {
      lassign $entry distance member
      if { [llength $group] < $size && $distance <= $reach } {
        lappend group $member
      } else {
        lappend rest $member
      }
    }
    lappend result $group
    set members $rest
  }
  return $result
}

proc centre { group } {
  set x 0.0
  set y 0.0
  foreach member $group {
    set x [expr { $x + [lindex $member 1] / double([llength $group]) }]
    set y [expr { $y + [lindex $member 2] / double([llength $group]) }]
  }
  return [list $x $y]
}

proc iterm_member { iterm } {
  lassign [[$iterm getInst] getLocation] x y
  return [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
}

# Clock buffers below a net, and every other load met on the way
proc buffers_below { net } {
  set buffers {}
  set others {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set driving 0
    foreach other [$inst getITerms] {
      if { [$other isOutputSignal] && [$other getNet] ne "NULL" } {
        set driving 1
      }
    }
    if { !$driving && ![string match *df* [[$inst getMaster] getName]] } {
      lappend ::dummy_loads $inst
    } elseif { [string match *clkbuf* [[$inst getMaster] getName]] } {
      lappend buffers [$inst getName]
      lassign [buffers_below [[$inst findITerm X] getNet]] more more_others
      lappend buffers {*}$more
      lappend others {*}$more_others
    } elseif { ![string match *df* [[$inst getMaster] getName]] } {
      lappend others [$inst getName]
    }
  }
  return [list $buffers $others]
}

proc build_small_tree { tree top_net sram_iterms } {
  global block dbu
  set ::dummy_loads {}
  lassign [buffers_below $top_net] buffers others
  if { [llength $others] > 0 } {
    error "$tree: [llength $others] loads other than clock buffers and registers below [$top_net getName]: [lrange $others 0 4]"
  }
  set driver [[$top_net getFirstOutput] getInst]
  set driver_pin [[$top_net getFirstOutput] getMTerm]
  # the builder's dummy loads, which balanced its own leaves, go with them
  foreach inst $::dummy_loads {
    odb::dbInst_destroy $inst
  }
  set cells [lmap name $buffers { find_cell $name }]
  if { [llength $cells] > 0 } {
    remove_buffers {*}$cells
  }
  set top_net [[$driver findITerm [$driver_pin getName]] getNet]
  set registers [register_iterms $top_net]

  # LEAVES
  set ports {}
  set others {}
  foreach iterm $registers {
    if { [string match u_seq_in/* [[$iterm getInst] getName]] } {
      lappend ports [iterm_member $iterm]
    } else {
      lappend others [iterm_member $iterm]
    }
  }
  set leaves {}
  set index 0
  foreach group [concat [groups $ports 8 [expr { 40 * $dbu }]] [groups $others 8 [expr { 40 * $dbu }]]] {
    if { [llength $group] == 0 } {
      continue
    }
    lassign [centre $group] x y
    set name clkbuf_${tree}_leaf_$index
    set pins [lmap member $group { find_pin [lindex $member 0] }]
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -location [list [expr { $x / $dbu }] [expr { $y / $dbu }]] \
      -load_pins $pins -buffer_name $name -net_name clknet_${tree}_leaf_$index]
    lappend leaves [list [get_full_name $buffer] $x $y]
    incr index
  }
  foreach iterm $sram_iterms {
    $iterm connect $top_net
    lassign [$iterm getAvgXY] found pin_x pin_y
    # the buffer stands just outside the macro, on the pin's side
    set macro_box [[$iterm getInst] getBBox]
    set y [expr { $pin_y < ([$macro_box yMin] + [$macro_box yMax]) / 2 ? \
      [$macro_box yMin] - 5 * $dbu : [$macro_box yMax] + 5 * $dbu }]
    set name clkbuf_${tree}_sram_$index
    set pins [list [find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
      -location [list [expr { $pin_x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -load_pins $pins -buffer_name $name -net_name clknet_${tree}_sram_$index]
    lappend leaves [list [get_full_name $buffer] $pin_x $y]
    incr index
  }
  puts "CLOCK $tree: [llength $registers] registers, [llength $sram_iterms] SRAM pins, [llength $leaves] leaves"

  # UPPER LEVELS
  # Recursive halving along the longer side gives every leaf the same number of levels, and each
  # buffer stands midway between its two halves, so that the wires of a level are alike.
  set depth [expr { max(0, int(ceil(log([llength $leaves] / 4.0) / log(2)))) }]
  array unset ::node
  set ::node_count 0
  set top [tree_node $leaves $depth]

  # Repeaters: where a buffer stands more than 400 um from its parent, every buffer of that level
  # gets the same number on the way, which keeps the depth equal and each wire under 400 um.
  set repeaters {}
  for { set level 0 } { $level <= $depth } { incr level } {
    dict set repeaters $level 0
  }
  for { set id 1 } { $id <= $::node_count } { incr id } {
    foreach child $::node($id,children) {
      set distance [expr { (abs([lindex $child 1] - $::node($id,x)) + abs([lindex $child 2] - $::node($id,y))) / double($dbu) }]
      set level [lindex $child 3]
      dict set repeaters $level [expr { max([dict get $repeaters $level], int(ceil($distance / 400.0)) - 1) }]
    }
  }

  # Buffers from the lowest level up
  set built {}
  set index 0
  for { set level 1 } { $level <= $depth + 1 } { incr level } {
    for { set id 1 } { $id <= $::node_count } { incr id } {
      if { $::node($id,level) != $level } {
        continue
      }
      set x $::node($id,x)
      set y $::node($id,y)
      set pins {}
      foreach child $::node($id,children) {
        lassign $child child_name child_x child_y child_level
        if { [string is integer -strict $child_name] } {
          set child_name [dict get $built $child_name]
        }
        set load [find_pin $child_name/A]
        set count [dict get $repeaters $child_level]
        for { set step $count } { $step >= 1 } { incr step -1 } {
          set fraction [expr { $step / double($count + 1) }]
          set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [list $load] \
            -location [list [expr { ($x + $fraction * ($child_x - $x)) / $dbu }] [expr { ($y + $fraction * ($child_y - $y)) / $dbu }]] \
            -buffer_name clkbuf_${tree}_repeater_$index -net_name clknet_${tree}_repeater_$index]
          set load [find_pin [get_full_name $buffer]/A]
          incr index
        }
        lappend pins $load
      }
      set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list [expr { $x / $dbu }] [expr { $y / $dbu }]] \
        -load_pins $pins -buffer_name clkbuf_${tree}_${level}_$index -net_name clknet_${tree}_${level}_$index]
      dict set built $id [get_full_name $buffer]
      incr index
    }
  }
  puts "CLOCK $tree: [llength $leaves] leaves under [expr { $depth + 1 }] levels, repeaters by level [dict values $repeaters]"

  # The top buffer's wire from the driver is common to every sink, and gets repeaters of its own.
  set top_name [dict get $built $top]
  lassign [$driver getLocation] driver_x driver_y
  set x $::node($top,x)
  set y $::node($top,y)
  set count [expr { max(0, int(ceil((abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) / 400.0)) - 1) }]
  set load [find_pin $top_name/A]
  for { set step 1 } { $step <= $count } { incr step } {
    set fraction [expr { $step / double($count + 1) }]
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [list $load] \
      -location [list [expr { ($x + $fraction * ($driver_x - $x)) / $dbu }] [expr { ($y + $fraction * ($driver_y - $y)) / $dbu }]] \
      -buffer_name clkbuf_${tree}_feed_$step -net_name clknet_${tree}_feed_$step]
    set load [find_pin [get_full_name $buffer]/A]
    set top_name [get_full_name $buffer]
  }
  return $top_name
}

# One node of the halving: members are {name x y} of leaf buffers, children {name-or-node x y level}
proc tree_node { members depth } {
  set id [incr ::node_count]
  if { $depth == 0 } {
    set children [lmap member $members { list {*}$member 0 }]
  } else {
    set xs [lmap member $members { lindex $member 1 }]
    set ys [lmap member $members { lindex $member 2 }]
    set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
    set sorted [lsort -real -index $axis $members]
    set half [expr { ([llength $sorted] + 1) / 2 }]
    set children {}
    foreach part [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]] {
      if { [llength $part] > 0 } {
        set child [tree_node $part [expr { $depth - 1 }]]
        lappend children [list $child $::node($child,x) $::node($child,y) $::node($child,level)]
      }
    }
  }
  lassign [centre $children] x y
  set ::node($id,x) $x
  set ::node($id,y) $y
  set ::node($id,level) [expr { $depth + 1 }]
  set ::node($id,children) $children
  return $id
}

# Net common to every ungated register: the deepest net on all their paths to the root
set ungated_registers {}
foreach leaf [leaf_nets $root_net 0] {
  lappend ungated_registers {*}[register_iterms $leaf]
}
set common {}
foreach iterm $ungated_registers {
  set path {}
  set net [$iterm getNet]
  while { 1 } {
    set path [linsert $path 0 $net]
    if { [$net getName] eq [$root_net getName] } {
      break
    }
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  if { $common eq "" } {
    set common $path
  } else {
    set length 0
    while { $length < [llength $common] && $length < [llength $path] &&
            [lindex $common $length] eq [lindex $path $length] } {
      incr length
    }
    set common [lrange $common 0 [expr { $length - 1 }]]
  }
}
set ungated_top [lindex $common end]
if { [$ungated_top getName] eq [$root_net getName] } {
  error "the ungated registers share no net below the root"
}
# Buffers in a chain above that net serve the ungated registers alone and are rebuilt with them.
while { 1 } {
  set chain_buffer [[$ungated_top getFirstOutput] getInst]
  set upper [[$chain_buffer findITerm A] getNet]
  set upper_loads [lsearch -all -inline -not [lmap iterm [$upper getITerms] { $iterm isInputSignal }] 0]
  if { ![string match *clkbuf* [[$chain_buffer getMaster] getName]] || [llength $upper_loads] != 1 ||
       [$upper getName] eq [$root_net getName] } {
    break
  }
  set ungated_top $upper
}
puts "CLOCK ungated registers rebuilt below [$ungated_top getName]"
set ::ungated_root [build_small_tree ungated $ungated_top $sram_pins]
set ::tone_roots {}
foreach inst [$block getInsts] {
  if { [string match *sdlclkp* [[$inst getMaster] getName]] && [string match *u_tone_gate* [$inst getName]] } {
    set tree [string trim [regsub -all {[^A-Za-z0-9]+} [regsub {u_tone_gate/u_cell$} [$inst getName] {}] _] _]
    lappend ::tone_roots [build_small_tree $tree [[$inst findITerm GCLK] getNet] {}]
  }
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

# HEAVY CLOCK NETS
# The builder's nets above its leaves carry up to 18 leaf buffers over 500 um (0.53 ns of slew at
# ss on the placement estimate). A clock net with more than 0.33 ns at a load gets a second driver
# of the same cell beside it on the same input, which takes the loads on the far side of the net's
# middle, so the depth of every sink stays as it was. The limit lies well below the SDC's 0.5 ns,
# which leaves room for the routed wires and takes the slowest stages out before the branches are
# balanced.
set split 0
set heavy {}
foreach net [$block getNets] {
  if { [$net getFirstOutput] eq "NULL" } {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if { ![string match *clkbuf_16 [[$driver getMaster] getName]] ||
       ![sta::is_clock [find_pin "[$driver getName]/X"]] } {
    continue
  }
  set worst 0.0
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
      set slew [get_property [find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      set worst [expr { max($worst, $slew) }]
    }
  }
  if { $worst > 0.33 && [llength $loads] >= 2 } {
    lappend heavy [list $net $driver $loads $worst]
  }
}
foreach entry $heavy {
  lassign $entry net driver loads worst
  set xs [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set ranked [lsort -integer -index 0 [lmap iterm $loads { list [lindex [[$iterm getInst] getLocation] $axis] $iterm }]]
  set half [lrange $ranked [expr { [llength $ranked] / 2 }] end]
  lassign [$driver getLocation] driver_x driver_y
  set far_side [expr { [lindex $half 0 0] > [lindex [list $driver_x $driver_y] $axis] }]
  if { !$far_side } {
    set half [lrange $ranked 0 [expr { [llength $ranked] / 2 - 1 }]]
  }
  set clone [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split"]
  $clone setLocation $driver_x $driver_y
  $clone setPlacementStatus PLACED
  [$clone findITerm A] connect [[$driver findITerm A] getNet]
  set clone_net [odb::dbNet_create $block "[$net getName]_split"]
  $clone_net setSigType CLOCK
  [$clone findITerm X] connect $clone_net
  foreach entry_load $half {
    set iterm [lindex $entry_load 1]
    $iterm disconnect
    $iterm connect $clone_net
  }
  puts [format "CLOCK %s split, %d of %d loads to a second driver (%.3f ns at ss)" [$net getName] \
    [llength $half] [llength $loads] $worst]
  incr split
}
puts "CLOCK $split heavy clock nets split"
detailed_placement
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
    remove_buffers {*}[lmap name $ungated_delays { find_cell $name }]
  }
  estimate_parasitics -placement
  set means [branch_means]
}
# A second round takes up what the first left, since a stage's delay depends on its load.
set index 0
foreach round {1 2} {
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set added 0
  dict for {branch mean} $means {
    set stages [expr { int(round(($latest - $mean) / 0.25)) }]
    if { $stages == 0 } {
      continue
    }
    if { $branch eq "ungated" } {
      lassign [[$block findInst $::ungated_root] getLocation] x y
      for { set stage 0 } { $stage < $stages } { incr stage } {
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins $::ungated_root/A] \
          -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
          -buffer_name clkbuf_balance_$index -net_name clknet_balance_$index
        incr index
      }
      puts "CLOCK $stages stages ahead of the ungated tree"
      incr added $stages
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
    incr added $stages
  }
  if { $added == 0 } {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set means [branch_means]
  print_branches $means
}

# The configuration clock's tree starts at the clock mux, beside the port, so it is balanced
# against the word clock with clkbuf_16 stages on the mux output.
set clk_times {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  if { [get_full_name [$pin instance]] ne $::divider } {
    lappend clk_times [expr { [lindex [dict values $corners] 0] * 1e9 }]
  }
}
set cfg_times {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] cfg_clk] {
  lappend cfg_times [expr { [lindex [dict values $corners] 0] * 1e9 }]
}
set cfg_offset [expr { [tcl::mathop::+ {*}$cfg_times] / [llength $cfg_times] - [tcl::mathop::+ {*}$clk_times] / [llength $clk_times] }]
set stages [expr { $cfg_offset < -0.15 ? int(round(-$cfg_offset / 0.25)) : 0 }]
set mux [$block findInst u_clkgen/u_clock_mux/u_cell]
lassign [$mux getLocation] x y
for { set stage 0 } { $stage < $stages } { incr stage } {
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets -of_objects [get_pins u_clkgen/u_clock_mux/u_cell/X]] \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name clkbuf_cfg_balance_$stage -net_name clknet_cfg_balance_$stage
}
puts [format "CLOCK cfg_clk %.3f ns from the word clock mean, %d stages after the mux" $cfg_offset $stages]
detailed_placement
estimate_parasitics -placement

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
