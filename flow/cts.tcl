source flow/load.tcl
read_db $flow_dir/3_place.odb
read_timing_setup
set_eco_guard_band
set_dont_use {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

proc iterm_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_register { inst } {
  return [string match *df* [[$inst getMaster] getName]]
}

# CLOCK SINKS
# Every load of the word clock is sorted by the gate it sits behind: the channel and tone gates'
# registers, the ungated registers and SRAM clock pins, and the divider's and test clock's muxes.
# Nothing else may hang on these nets.
set clk_net [[$block findBTerm clk] getNet]
set clock_mux [$block findInst u_clkgen/u_clock_mux/u_cell]
set divider_mux [$block findInst u_clkgen/u_divider_clock_mux/u_cell]
set forward [$block findInst u_clkgen/u_forward]
set cfg_net [[$clock_mux findITerm X] getNet]
set divider_inst [[[$clock_mux findITerm A0] getNet] getFirstOutput]
while { ![is_register [$divider_inst getInst]] } {
  set divider_inst [[[[$divider_inst getInst] findITerm A] getNet] getFirstOutput]
}
set divider_inst [$divider_inst getInst]
set ::divider [$divider_inst getName]
puts "CLOCK divider $::divider"

set classes {}
set gates {}
set specials {}
set sram_pins {}
foreach iterm [$clk_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if { [string match *sdlclkp* $master] } {
    set gate_class [regsub -all {[^A-Za-z0-9]+} [regsub {/u_cell$} [$inst getName] {}] _]
    dict set gates $gate_class $inst
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
      if { ![$sink isInputSignal] } {
        continue
      }
      if { ![is_register [$sink getInst]] } {
        error "[iterm_name $sink] behind [$inst getName] is not a register"
      }
      dict lappend classes $gate_class $sink
    }
  } elseif { [[$inst getMaster] isBlock] } {
    lappend sram_pins $iterm
  } elseif { [is_register $inst] && [$inst getName] ne $::divider } {
    dict lappend classes ungated $iterm
  } elseif { $inst eq $divider_mux || $inst eq $clock_mux } {
    lappend specials $iterm
  } else {
    error "unexpected load [iterm_name $iterm] on the word clock"
  }
}
set cfg_sinks {}
foreach iterm [$cfg_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  if { [is_register $inst] } {
    lappend cfg_sinks $iterm
  } elseif { $inst ne $forward } {
    error "unexpected load [iterm_name $iterm] on cfg_clk"
  }
}
dict for {class sinks} $classes {
  puts "CLOCK $class [llength $sinks] registers"
}
puts "CLOCK [llength $sram_pins] SRAM clock pins on the word clock, [llength $cfg_sinks] registers on cfg_clk"

# Every tree buffer of the placement's repair goes, so that the clock nets hold the sinks alone.
set old_buffers {}
foreach net [concat [list $clk_net $cfg_net] [lmap inst [dict values $gates] { [$inst findITerm GCLK] getNet }]] {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match *buf* [[[$iterm getInst] getMaster] getName]] &&
         [$iterm getInst] ne $forward } {
      lappend old_buffers [[$iterm getInst] getName]
    }
  }
}
if { [llength $old_buffers] > 0 } {
  error "buffers on the clock nets before the tree: [lrange $old_buffers 0 4]"
}

foreach sinks [dict values $classes] {
  foreach iterm $sinks {
    $iterm disconnect
  }
}
foreach iterm [concat $sram_pins $specials $cfg_sinks] {
  $iterm disconnect
}
foreach inst [dict values $gates] {
  [$inst findITerm CLK] disconnect
}
$forward setDoNotTouch 0
[$forward findITerm A] disconnect

# CELLS BY HAND
proc place_at { inst x y } {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr { round($x - $width / 2) }] [expr { round($y - $height / 2) }]
  $inst setPlacementStatus PLACED
}

proc new_net { name } {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc new_cell { master name x y } {
  set inst [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__$master] $name]
  place_at $inst $x $y
  return $inst
}
set db [ord::get_db]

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
  lassign [$iterm getAvgXY] found x y
  return [list $iterm $x $y]
}

# Groups of at most size members within reach (dbu) of a seed, the seed being the member farthest
# from the centre of those left. Members are {key x y}.
proc groups { members size reach } {
  set result {}
  while { [llength $members] > 0 } {
    lassign [centre $members] cx cy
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

# LEAVES
# Clusters of up to 16 registers of one class within 200 um (20 on cfg_clk, whose leaves are all
# clkbuf_8). A gated class gets a clone of its gate
# at each cluster, on the gate's enable and with scan_en as test enable, so that gated and ungated
# registers stand at the same depth below one tree; the original gate serves the first cluster.
# Ungated clusters get a clkbuf_8. Each leaf is {input iterm, x, y}.
set leaf_reach [expr { 100 * $dbu }]
proc make_leaves { class sinks prefix leaf_size } {
  global gates leaf_reach
  set leaves {}
  set index 0
  foreach group [groups [lmap iterm $sinks { iterm_member $iterm }] $leaf_size $leaf_reach] {
    lassign [centre $group] x y
    set net [new_net clknet_${prefix}_leaf_$index]
    if { [dict exists $gates $class] } {
      set gate [dict get $gates $class]
      if { $index == 0 } {
        set leaf $gate
        place_at $leaf $x $y
        odb::dbNet_destroy [[$leaf findITerm GCLK] getNet]
      } else {
        set leaf [odb::dbInst_create $::block [$gate getMaster] "[$gate getName]_leaf_$index"]
        place_at $leaf $x $y
        foreach pin {GATE SCE} {
          [$leaf findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
      }
      [$leaf findITerm GCLK] connect $net
      set input [$leaf findITerm CLK]
    } else {
      set leaf [new_cell clkbuf_8 clkbuf_${prefix}_leaf_$index $x $y]
      [$leaf findITerm X] connect $net
      set input [$leaf findITerm A]
    }
    foreach member $group {
      [lindex $member 0] connect $net
    }
    lappend leaves [list $input $x $y]
    incr index
  }
  puts "CLOCK $class [llength $sinks] registers in $index leaves"
  return $leaves
}

set word_leaves {}
dict for {class sinks} $classes {
  lappend word_leaves {*}[make_leaves $class $sinks $class 16]
}

# Each SRAM clock pin gets a clkbuf_8 just outside the macro, on the pin's side, since two pins on
# one buffer came to 0.58 ns of slew at ss.
set index 0
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [[$iterm getInst] getBBox]
  set y [expr { $pin_y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - 6 * $dbu : [$box yMax] + 6 * $dbu }]
  set leaf [new_cell clkbuf_8 clkbuf_sram_leaf_$index $pin_x $y]
  set net [new_net clknet_sram_leaf_$index]
  [$leaf findITerm X] connect $net
  $iterm connect $net
  lappend word_leaves [list [$leaf findITerm A] $pin_x $y]
  incr index
}
puts "CLOCK [llength $sram_pins] SRAM clock pins in $index leaves"

set cfg_leaves [make_leaves cfg $cfg_sinks cfg 20]

# UPPER LEVELS
# Each node splits its leaves four ways, by halving along the longer side twice, so that every leaf
# has the same number of levels above it and a bottom node drives up to fanout leaves. A buffer
# stands at the centre of its children. Where a child stands more than 900 um away, every child of
# that level gets the same number of repeaters, which keeps the depth equal. The word clock's bottom
# nodes are clkbuf_8: clkbuf_16 there and on split upper nets cost 3.8 mW of the
# 5.7 mW of clock power in the first routed base.
proc halves { members } {
  set xs [lmap member $members { lindex $member 1 }]
  set ys [lmap member $members { lindex $member 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set sorted [lsort -real -index $axis $members]
  set half [expr { ([llength $sorted] + 1) / 2 }]
  return [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]]
}

proc tree_node { members depth } {
  set id [incr ::node_count]
  if { $depth == 0 } {
    set children [lmap member $members { list {*}$member 0 }]
  } else {
    set parts {}
    foreach half [halves $members] {
      if { [llength $half] > 1 } {
        lappend parts {*}[halves $half]
      } elseif { [llength $half] == 1 } {
        lappend parts $half
      }
    }
    set children {}
    foreach part $parts {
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

# Returns the input iterm of the tree's top buffer and its place.
proc build_tree { tree leaves fanout bottom_cell } {
  global dbu
  set depth [expr { max(0, int(ceil(log([llength $leaves] / double($fanout)) / log(4) - 1e-9))) }]
  array unset ::node
  set ::node_count 0
  set top [tree_node $leaves $depth]

  set repeaters {}
  for { set level 0 } { $level <= $depth } { incr level } {
    dict set repeaters $level 0
  }
  for { set id 1 } { $id <= $::node_count } { incr id } {
    foreach child $::node($id,children) {
      set distance [expr { (abs([lindex $child 1] - $::node($id,x)) + abs([lindex $child 2] - $::node($id,y))) / double($dbu) }]
      set level [lindex $child 3]
      dict set repeaters $level [expr { max([dict get $repeaters $level], int(ceil($distance / 900.0)) - 1) }]
    }
  }

  set built {}
  set index 0
  for { set level 1 } { $level <= $depth + 1 } { incr level } {
    for { set id 1 } { $id <= $::node_count } { incr id } {
      if { $::node($id,level) != $level } {
        continue
      }
      set x $::node($id,x)
      set y $::node($id,y)
      set buffer [new_cell [expr { $level == 1 ? $bottom_cell : "clkbuf_16" }] clkbuf_${tree}_${level}_$index $x $y]
      set net [new_net clknet_${tree}_${level}_$index]
      [$buffer findITerm X] connect $net
      incr index
      foreach child $::node($id,children) {
        lassign $child child_id child_x child_y child_level
        set load [expr { $child_level == 0 ? $child_id : [dict get $built $child_id] }]
        set count [dict get $repeaters $child_level]
        for { set step 1 } { $step <= $count } { incr step } {
          set fraction [expr { $step / double($count + 1) }]
          set repeater [new_cell clkbuf_16 clkbuf_${tree}_repeater_$index \
            [expr { $child_x + $fraction * ($x - $child_x) }] [expr { $child_y + $fraction * ($y - $child_y) }]]
          set repeater_net [new_net clknet_${tree}_repeater_$index]
          [$repeater findITerm X] connect $repeater_net
          $load connect $repeater_net
          set load [$repeater findITerm A]
          incr index
        }
        $load connect $net
      }
      dict set built $id [$buffer findITerm A]
    }
  }
  puts "CLOCK $tree: [llength $leaves] leaves under [expr { $depth + 1 }] levels, repeaters by level [dict values $repeaters]"
  return [list [dict get $built $top] $::node($top,x) $::node($top,y)]
}

# A chain of clkbuf_16 from a driver's place to a load, one every 900 um at most
proc feed { tree source_net from_x from_y load to_x to_y } {
  global dbu
  set count [expr { max(0, int(ceil((abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu) / 900.0)) - 1) }]
  for { set step 1 } { $step <= $count } { incr step } {
    set fraction [expr { $step / double($count + 1) }]
    set repeater [new_cell clkbuf_16 clkbuf_${tree}_feed_$step \
      [expr { $to_x + $fraction * ($from_x - $to_x) }] [expr { $to_y + $fraction * ($from_y - $to_y) }]]
    set net [new_net clknet_${tree}_feed_$step]
    [$repeater findITerm X] connect $net
    $load connect $net
    set load [$repeater findITerm A]
  }
  $load connect $source_net
  return $count
}

# WORD CLOCK
# A clkbuf_16 beside the west-edge pin drives the trunk, which runs to the centre of the leaves.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_y [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]
set port_x [expr { 20 * $dbu }]
set port_buffer [new_cell clkbuf_16 clkbuf_port $port_x $port_y]
[$port_buffer findITerm A] connect $clk_net
set port_net [new_net clk_port]
[$port_buffer findITerm X] connect $port_net
lassign [build_tree word $word_leaves 4 clkbuf_8] word_top word_x word_y
set trunk_count [feed trunk $port_net $port_x $port_y $word_top $word_x $word_y]
puts [format "CLOCK word clock top at (%.0f, %.0f) um, %d trunk repeaters" \
  [expr { $word_x / $dbu }] [expr { $word_y / $dbu }] $trunk_count]

# CONFIGURATION CLOCK
# cfg_clk sets the insertion delay of both clocks, so its path is the shortest that the divider
# allows: the divider's clock mux takes the clk pin's net ahead of the port buffer, the divider and
# the test clock mux stand beside it, and the mux drives the top of a two-level tree at the centre
# of the cfg_clk leaves. The test clock mux's test input takes the port buffer's net.
set step [expr { 2720 * $dbu / 1000 }]
place_at $divider_mux [expr { $port_x + 10 * $dbu }] [expr { $port_y + $step }]
place_at $divider_inst [expr { $port_x + 20 * $dbu }] [expr { $port_y + 2 * $step }]
place_at $clock_mux [expr { $port_x + 30 * $dbu }] [expr { $port_y + $step }]
[$divider_mux findITerm A0] connect $clk_net
[$clock_mux findITerm A1] connect $port_net
replace_cell u_clkgen/u_divider_clock_mux/u_cell sky130_fd_sc_hd__mux2_8
replace_cell u_clkgen/u_clock_mux/u_cell sky130_fd_sc_hd__mux2_8
replace_cell $::divider sky130_fd_sc_hd__sdfxtp_4
lassign [build_tree cfg $cfg_leaves 12 clkbuf_16] cfg_top cfg_x cfg_y
lassign [$clock_mux getLocation] mux_x mux_y
set cfg_count [feed cfg $cfg_net $mux_x $mux_y $cfg_top $cfg_x $cfg_y]
puts [format "CLOCK cfg_clk top at (%.0f, %.0f) um, %d repeaters from the mux" \
  [expr { $cfg_x / $dbu }] [expr { $cfg_y / $dbu }] $cfg_count]

# The mux takes the divider's Q without the placement's repair buffers, and the divider's other
# loads get a buf_2 beside it.
set divider_q [[$divider_inst findITerm Q] getNet]
[$clock_mux findITerm A0] disconnect
[$clock_mux findITerm A0] connect $divider_q
set other_loads {}
foreach iterm [$divider_q getITerms] {
  if { [$iterm isInputSignal] && [$iterm getInst] ne $clock_mux } {
    lappend other_loads [find_pin [iterm_name $iterm]]
  }
}
if { [llength $other_loads] > 0 } {
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [get_nets [$divider_q getName]] -load_pins $other_loads \
    -location [list [expr { ($port_x + 20 * $dbu) / double($dbu) }] [expr { ($port_y + 3 * $step) / double($dbu) }]] \
    -buffer_name divider_loads -net_name divider_loads
}

# Test input of the divider's clock mux: the net above the ungated leaf nearest to it, so that in
# shift the divider, a scan flop, is clocked with the registers of its chain.
set nearest ""
set nearest_distance 1e12
foreach leaf $word_leaves {
  set inst [[lindex $leaf 0] getInst]
  if { ![string match clkbuf_ungated_leaf_* [$inst getName]] } {
    continue
  }
  set distance [expr { abs([lindex $leaf 1] - $port_x) + abs([lindex $leaf 2] - $port_y) }]
  if { $distance < $nearest_distance } {
    set nearest_distance $distance
    set nearest $inst
  }
}
[$divider_mux findITerm A1] connect [[$nearest findITerm A] getNet]
puts [format "CLOCK divider's test clock from above %s, %.0f um away" [$nearest getName] [expr { $nearest_distance / double($dbu) }]]

# FORWARDED CLOCK
# The AXI4-Lite budgets count from cfg_clk_o, so the forwarding buffer hangs on the leaf net of the
# AXI4-Lite register nearest to it and leaves the pin about with the configuration registers.
lassign [$forward getLocation] forward_x forward_y
set nearest ""
set nearest_distance 1e12
foreach iterm $cfg_sinks {
  if { ![string match u_axil/* [[$iterm getInst] getName]] } {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set distance [expr { abs($x - $forward_x) + abs($y - $forward_y) }]
  if { $distance < $nearest_distance } {
    set nearest_distance $distance
    set nearest $iterm
  }
}
[$forward findITerm A] connect [$nearest getNet]
$forward setDoNotTouch 1
puts "CLOCK cfg_clk_o taken from the leaf of [iterm_name $nearest]"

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
# A tree net with more than 0.33 ns of slew at a load on the placement estimate gets a second
# driver of the same cell beside the first, on the same inputs, which takes the loads beyond the
# middle of the net, so every sink keeps its depth. The limit lies well below the SDC's 0.5 ns,
# which leaves room for the routed wires. A leaf net is split from 0.20 ns, because sign-off bounds
# register clock pins at 150 ps at tt: with leaves split from 0.33 ns and weakened for balance, 599
# of 1,728 clock pins of the first routed base were over, up to 243 ps. Smaller clusters (10 within
# 100 um) met the bound too but cost 1.3 mW more clock power on the estimate than these splits.
proc split_heavy { } {
  global block
  set heavy {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" } {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if { ![string match *clkbuf* $master] && ![string match *sdlclkp* $master] } {
      continue
    }
    set worst 0.0
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch] } {
        lappend loads $iterm
        set worst [expr { max($worst, [get_property [find_pin [iterm_name $iterm]] slew_max]) }]
      }
    }
    set limit 0.33
    foreach iterm $loads {
      if { [string match *df* [[[$iterm getInst] getMaster] getName]] } {
        set limit 0.20
      }
    }
    if { $worst > $limit && [llength $loads] >= 2 } {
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
    if { [lindex $half 0 0] <= [lindex [list $driver_x $driver_y] $axis] } {
      set half [lrange $ranked 0 [expr { [llength $ranked] / 2 - 1 }]]
    }
    set suffix split_[incr ::split_index]
    set clone [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_$suffix"]
    $clone setLocation $driver_x $driver_y
    $clone setPlacementStatus PLACED
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set clone_net [new_net "[$net getName]_$suffix"]
    foreach iterm [$driver getITerms] {
      if { [$iterm isOutputSignal] } {
        [$clone findITerm [[$iterm getMTerm] getName]] connect $clone_net
      }
    }
    foreach entry_load $half {
      set iterm [lindex $entry_load 1]
      $iterm disconnect
      $iterm connect $clone_net
    }
    puts [format "CLOCK %s split, %d of %d loads to a second driver (%.3f ns at ss)" [$net getName] \
      [llength $half] [llength $loads] $worst]
  }
  return [llength $heavy]
}
set split_index 0
foreach round {1 2 3} {
  set split [split_heavy]
  puts "CLOCK round $round: $split heavy clock nets split"
  if { $split == 0 } {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# ARRIVALS
# Mean arrival at ss of the word clock's registers, of cfg_clk's, and of each leaf's sinks
proc arrivals { } {
  set result {}
  foreach clock {clk cfg_clk} {
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
      if { [get_full_name [$pin instance]] eq $::divider } {
        continue
      }
      set time [expr { [lindex [dict values $corners] 0] * 1e9 }]
      set db_pin [sta::sta_to_db_pin $pin]
      set leaf [[$db_pin getNet] getFirstOutput]
      if { ![[[$db_pin getInst] getMaster] isBlock] } {
        dict lappend result $clock $time
      }
      dict lappend result "leaf [[$leaf getInst] getName]" $time
    }
  }
  set means [dict map {key values} $result { expr { [tcl::mathop::+ {*}$values] / [llength $values] } }]
  foreach clock {clk cfg_clk} {
    dict set means "$clock min" [tcl::mathfunc::min {*}[dict get $result $clock]]
    dict set means "$clock max" [tcl::mathfunc::max {*}[dict get $result $clock]]
  }
  return $means
}
proc print_arrivals { means } {
  foreach clock {clk cfg_clk} pattern {{leaf *} {leaf *_cfg_*}} {
    set leaves {}
    foreach key [dict keys $means $pattern] {
      if { $clock eq "cfg_clk" || ![string match *_cfg_* $key] } {
        lappend leaves [dict get $means $key]
      }
    }
    set leaves [lsort -real $leaves]
    puts [format "CLOCK %s registers %.3f to %.3f ns, mean %.3f ns, %d leaves from %.3f to %.3f ns" $clock \
      [dict get $means "$clock min"] [dict get $means "$clock max"] [dict get $means $clock] \
      [llength $leaves] [lindex $leaves 0] [lindex $leaves end]]
  }
}
set means [arrivals]
print_arrivals $means

# LEAF SIZES
# A word clock leaf more than a margin after the registers' mean gets the next stronger cell of its
# kind. Early leaves are left to the pads, since a weaker leaf would slow its clock pins.
set ladders {
  {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
  {sky130_fd_sc_hd__sdlclkp_4}
}
proc leaf_slew { inst } {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      foreach load [[$iterm getNet] getITerms] {
        if { [$load isInputSignal] } {
          set worst [expr { max($worst, [get_property [sta::find_pin [iterm_name $load]] slew_max]) }]
        }
      }
    }
  }
  return $worst
}
proc size_leaves { rounds margin } {
  global block db ladders
  set means [arrivals]
  for { set round 1 } { $round <= $rounds } { incr round } {
    set changed {}
    dict for {key time} $means {
      if { ![string match "leaf *" $key] || [string match *_cfg_* $key] } {
        continue
      }
      set offset [expr { $time - [dict get $means clk] }]
      if { $offset < $margin } {
        continue
      }
      set inst [$block findInst [string range $key 5 end]]
      set master [[$inst getMaster] getName]
      foreach ladder $ladders {
        set position [lsearch $ladder $master]
        if { $position < 0 } {
          continue
        }
        set next [expr { $position + ($offset < 0 ? -1 : 1) }]
        if { $next >= 0 && $next < [llength $ladder] } {
          $inst swapMaster [$db findMaster [lindex $ladder $next]]
          lappend changed [list $inst $master]
        }
      }
    }
    if { [llength $changed] == 0 } {
      break
    }
    estimate_parasitics -placement
    set restored 0
    foreach entry $changed {
      lassign $entry inst master
      if { [leaf_slew $inst] > 0.4 } {
        $inst swapMaster [$db findMaster $master]
        incr restored
      }
    }
    detailed_placement
    estimate_parasitics -placement
    set means [arrivals]
    puts "CLOCK leaf sizes, round $round: [llength $changed] leaves resized, $restored restored for slew"
    print_arrivals $means
  }
}
size_leaves 2 0.07

# BRANCH PADDING
# Working down from the top, a branch whose latest sink arrives more than 0.22 ns before the tree's
# latest sink gets a clkbuf_2 ahead of it (about 0.25 ns at ss), so that early sinks move towards the
# latest without passing it, and each pad serves as many sinks as it can. Pads are passed over when
# the tree's heights are counted.
proc tree_parent { inst } {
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

# Latest sink arrival below every tree cell, SRAM clock pins included, and each cell's height above
# its sinks
proc branch_times { clock } {
  set latest {}
  set sinks [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  if { $clock eq "clk" } {
    foreach iterm $::sram_pins {
      set pin [find_pin [iterm_name $iterm]]
      dict set sinks $pin [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
    }
  }
  dict for {pin corners} $sinks {
    if { [get_full_name [$pin instance]] eq $::divider } {
      continue
    }
    set time [expr { [lindex [dict values $corners] 0] * 1e9 }]
    set inst [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    if { [string match clkbuf_pad_* [$inst getName]] } {
      set inst [tree_parent $inst]
    }
    set height 0
    while { $inst ne "" } {
      if { ![dict exists $latest $inst] || [dict get $latest $inst] < $time } {
        dict set latest $inst $time
      }
      if { ![dict exists $::height $inst] } {
        dict set ::height $inst $height
      }
      set inst [tree_parent $inst]
      incr height
    }
  }
  return $latest
}

set height {}
set pad_index 0
foreach clock {clk cfg_clk} {
  branch_times $clock
  set top_height [tcl::mathfunc::max {*}[dict values $height]]
  for { set level [expr { $top_height - 1 }] } { $level >= 0 } { incr level -1 } {
    foreach round {1 2} {
      set times [branch_times $clock]
      set target [tcl::mathfunc::max {*}[dict values $times]]
      set pads 0
      dict for {inst time} $times {
        if { [dict get $height $inst] != $level || $target - $time < 0.22 } {
          continue
        }
        set input [expr { [$inst findITerm A] ne "NULL" ? "A" : "CLK" }]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [list [find_pin "[$inst getName]/$input"]] \
          -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
          -buffer_name clkbuf_pad_$pad_index -net_name clknet_pad_$pad_index
        incr pad_index
        incr pads
      }
      if { $pads == 0 } {
        break
      }
      detailed_placement
      estimate_parasitics -placement
      puts "CLOCK $clock height $level round $round: $pads pads"
    }
  }
}
set means [arrivals]
print_arrivals $means

# BALANCE
# The earlier of the two clocks gets clkbuf_16 stages at its root, about 0.3 ns each at ss: the word
# clock ahead of its port buffers, cfg_clk after the test clock mux.
set index 0
foreach round {1 2} {
  set offset [expr { [dict get $means cfg_clk] - [dict get $means clk] }]
  set stages [expr { int(round(abs($offset) / 0.3)) }]
  if { $stages == 0 } {
    break
  }
  if { $offset > 0 } {
    set loads {}
    foreach iterm [$clk_net getITerms] {
      if { [$iterm isInputSignal] && [string match clkbuf_port* [[$iterm getInst] getName]] } {
        lappend loads [find_pin [iterm_name $iterm]]
      }
    }
    for { set stage 0 } { $stage < $stages } { incr stage } {
      set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $loads \
        -location [list [expr { $port_x / double($dbu) }] [expr { $port_y / double($dbu) }]] \
        -buffer_name clkbuf_word_balance_$index -net_name clknet_word_balance_$index]
      set loads [list [find_pin [get_full_name $buffer]/A]]
      incr index
    }
    puts "CLOCK $stages stages ahead of the word clock's port buffers"
  } else {
    for { set stage 0 } { $stage < $stages } { incr stage } {
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets -of_objects [get_pins u_clkgen/u_clock_mux/u_cell/X]] \
        -location [list [expr { $cfg_x / double($dbu) }] [expr { $cfg_y / double($dbu) }]] \
        -buffer_name clkbuf_cfg_balance_$index -net_name clknet_cfg_balance_$index]
      incr index
    }
    puts "CLOCK $stages stages after the test clock mux"
  }
  detailed_placement
  estimate_parasitics -placement
  set means [arrivals]
  print_arrivals $means
}
size_leaves 1 0.1

# Earliest and latest leaves, and the SRAM clock pins
set word_leaf_times [lsort -real -index 1 [lmap key [dict keys $means "leaf *"] {
  if { [string match *_cfg_* $key] } { continue }
  list [string range $key 5 end] [dict get $means $key] }]]
foreach entry [concat [lrange $word_leaf_times 0 2] [lrange $word_leaf_times end-2 end]] {
  puts [format "CLOCK leaf %-55s %.3f ns" {*}$entry]
}
foreach iterm $sram_pins {
  set pin [find_pin [iterm_name $iterm]]
  set time [lindex [dict values [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]] 0]
  puts [format "CLOCK %s %+.3f ns from the word clock mean" [iterm_name $iterm] [expr { $time * 1e9 - [dict get $means clk] }]]
}
detailed_placement

# REPAIR AT SS
repair_design -verbose
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
global_connect

write_db $flow_dir/4_1_cts.odb
