set odb_file build/flow/3_place.odb
if { [info exists ::env(CHECK_ODB)] } {
  set odb_file $::env(CHECK_ODB)
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check { ok message } {
  global failures
  if { $ok } {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

proc um { value } {
  expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }
}

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

# Deliberately wrong input: one SRAM turned over, which the check must catch
if { [info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) eq "orientation" } {
  set victim [lindex [lsort [lmap inst $macros { $inst getName }]] 0]
  puts "FAULT $victim turned to R180"
  set inst [$block findInst $victim]
  $inst setPlacementStatus PLACED
  $inst setOrient R180
  $inst setPlacementStatus FIRM
}

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr { double([$die dx]) / [$die dy] }]
check [expr { abs($aspect - 1.6) < 0.005 }] [format "die outline %.2f x %.2f um, %.3f:1" \
  [um [$die dx]] [um [$die dy]] $aspect]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set utilization [expr { 100 * ($cell_area + $macro_area) / $core_area }]
check [expr { $utilization >= 47.5 && $utilization <= 62 }] \
  [format "utilization %.1f%% (cells, taps and macros over the core; 48%% at the start, 62%% at most placed)" $utilization]

# MACROS
# Channel 0 in R0 above the centre line, channel 1 mirrored (MX) below it, all inside the core,
# fixed, apart from each other and on the manufacturing grid.
set middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  regexp {^u_channel(\d)} $name -> channel
  set want [expr { $channel == 0 ? "R0" : "MX" }]
  set side_ok [expr { $channel == 0 ? [$box yMin] > $middle : [$box yMax] < $middle }]
  check [expr { [$inst getOrient] eq $want && $side_ok }] "$name [$inst getOrient] (wants $want, [expr { $channel == 0 ? "north" : "south" }] of the centre line)"
  set inside [expr { [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                     [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax] }]
  set on_grid [expr { [$box xMin] % 5 == 0 && [$box yMin] % 5 == 0 }]
  check [expr { $inside && $on_grid && [$inst getPlacementStatus] in {FIRM LOCKED COVER} }] \
    "$name inside the core, on the 5 nm grid, fixed"
}
set overlaps 0
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$first getName] < [$second getName] && [$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] &&
         [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin] } {
      incr overlaps
    }
  }
}
check [expr { $overlaps == 0 }] "no two macros overlap"

# HALOS AND CHANNELS
# No standard cell and no row within 20 um of a macro; soft blockages in the channels.
set halo [expr { round(20 * $dbu) }]
set halo_boxes [lmap inst $macros {
  set box [$inst getBBox]
  list [expr { [$box xMin] - $halo + 1 }] [expr { [$box yMin] - $halo + 1 }] \
    [expr { [$box xMax] + $halo - 1 }] [expr { [$box yMax] + $halo - 1 }]
}]
set intruders 0
set legalized 1
set row_height 2720
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { ([$box yMin] - [$core yMin]) % $row_height != 0 } {
    set legalized 0
  }
  foreach halo_box $halo_boxes {
    lassign $halo_box x0 y0 x1 y1
    if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
      incr intruders
      break
    }
  }
}
# Before legalization cells float between rows, and only the rows can be judged
if { $legalized } {
  check [expr { $intruders == 0 }] "$intruders standard cells inside a 20 um macro halo"
} else {
  puts "SKIP cells in the halos: the database is not legalized ($intruders cells there for now)"
}
set row_intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach halo_box $halo_boxes {
    lassign $halo_box x0 y0 x1 y1
    if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
      incr row_intruders
      break
    }
  }
}
check [expr { $row_intruders == 0 }] "$row_intruders rows inside a macro halo"
set soft 0
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    incr soft
  }
}
check [expr { $soft >= 2 }] "$soft soft blockages in the channels between macros"

# PINS
# West: clk at mid-height with cfg_clk_o beside it, then the control, AXI, sequencer and scan
# pins. East: dl_ch0 on the upper half, dl_ch1 on the lower half. Every pin on met3.
proc pin_box { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]
}
set die_middle [expr { ([$die yMin] + [$die yMax]) / 2 }]
lassign [pin_box clk] x0 y0 x1 y1 layer
check [expr { $x0 == [$die xMin] && abs(($y0 + $y1) / 2 - $die_middle) <= 1000 && $layer eq "met3" }] \
  [format "clk on the west edge at %.2f um, mid-height %.2f um" [um [expr { ($y0 + $y1) / 2 }]] [um $die_middle]]
lassign [pin_box cfg_clk_o] x0 y0 x1 y1 layer
lassign [pin_box clk] - clk_y0
check [expr { $x0 == [$die xMin] && abs($y0 - $clk_y0) <= 10000 }] "cfg_clk_o beside clk"

set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  lassign [pin_box $name] x0 y0 x1 y1 layer
  set centre [expr { ($y0 + $y1) / 2 }]
  if { [string match dl_ch0_* $name] } {
    set ok [expr { $x1 == [$die xMax] && $centre > $die_middle }]
  } elseif { [string match dl_ch1_* $name] } {
    set ok [expr { $x1 == [$die xMax] && $centre < $die_middle }]
  } else {
    set ok [expr { $x0 == [$die xMin] }]
  }
  if { !$ok || $layer ne "met3" } {
    lappend misplaced $name
  }
}
check [expr { [llength $misplaced] == 0 }] "pin sides and layer ([llength $misplaced] misplaced: [lrange $misplaced 0 5])"

# Deliberately wrong input: one idle spare flop with its scan enable untied
source flow/spare_rules.tcl
if { [info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) eq "spare" } {
  foreach inst [$block getInsts] {
    if { [string match *sdfxtp* [[$inst getMaster] getName]] && [is_idle_spare_flop $inst] } {
      [[$inst findITerm SCE] getNet] setDoNotTouch 0
      [$inst findITerm SCE] disconnect
      puts "FAULT scan enable of [$inst getName] left open"
      break
    }
  }
}

# SCAN CHAINS
# Eight chains from scan_in to scan_out through SCD and Q, equal within one flop, covering every
# flop but the idle spares, none ending on a synchronizer's first stage.
set flops {}
set plain 0
set idle_spares 0
set unclocked {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^sky130_fd_sc_hd__s(df|edf)} $master] } {
    if { [is_idle_spare_flop $inst] } {
      incr idle_spares
      continue
    }
    dict set flops [$inst getName] 0
    if { [[$inst findITerm CLK] getNet] eq "NULL" || [tie_level [$inst findITerm CLK]] ne "" } {
      lappend unclocked [$inst getName]
    }
  } elseif { [regexp {^sky130_fd_sc_hd__(df|edf)} $master] } {
    incr plain
  }
}
check [expr { $plain == 0 }] "$plain flops without a scan twin"
check [expr { [llength $unclocked] == 0 }] \
  "[llength $unclocked] flops without a clock but the $idle_spares idle spares ([lrange $unclocked 0 3])"

proc reaches_port { net port } {
  if { [$port getNet] eq $net } {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {__(buf|clkbuf|dlygate|clkdlybuf)} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port] } {
          return 1
        }
      }
    }
  }
  return 0
}

# The next flop on a chain, through any buffers that the resizer put on the way
proc scan_successor { net } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "SCD" } {
      return $inst
    }
    if { [$iterm isInputSignal] && [regexp {__(buf|clkbuf|dlygate|clkdlybuf)} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          set found [scan_successor [$output getNet]]
          if { $found ne "" } {
            return $found
          }
        }
      }
    }
  }
  return ""
}

set lengths {}
set bad_ends {}
set broken {}
for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] ne "NULL" } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while { 1 } {
    set next [scan_successor $net]
    if { $next eq "" || $length > [dict size $flops] } {
      break
    }
    dict incr flops [$next getName]
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  if { $out eq "NULL" || ![reaches_port $net $out] } {
    lappend broken $chain
  }
  if { $last ne "" && [regexp {^u_\w*reset\w*/sync_q\\\[0\\\]} [$last getName]] } {
    lappend bad_ends $chain
  }
  lappend lengths $length
}
set missing [llength [lmap {name count} $flops { if { $count != 1 } { set name } else continue }]]
check [expr { [llength $lengths] == 8 && [llength $broken] == 0 }] \
  "[llength $lengths] scan chains reach their scan_out (broken: $broken)"
check [expr { [llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1 }] \
  "chain lengths $lengths"
check [expr { $missing == 0 }] "$missing scan flops on no chain or on two"
check [expr { [llength $bad_ends] == 0 }] "no chain ends on a synchronizer first stage ($bad_ends)"

# ROUTING LAYERS
# Signals stop at met4: the flow's settings say so and nothing but supply is drawn on met5. The
# ECO stages route lower still.
set settings_ok 1
foreach script [lsearch -all -inline -not [glob flow/*.tcl] flow/eco_*] {
  set file [open $script]
  foreach line [split [read $file] "\n"] {
    if { [regexp {set_routing_layers.*-signal\s+(\S+)} $line -> layers] && $layers ne "met1-met4" } {
      set settings_ok 0
    }
  }
  close $file
}
check $settings_ok "signal routing layers met1-met4 in the flow's settings"
set met5_signals 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] eq "met5" } {
          incr met5_signals
        }
      }
    }
  }
}
check [expr { $met5_signals == 0 }] "$met5_signals signal pins on met5"

puts "CHECK $failures failures"
if { $failures > 0 } {
  exit 1
}
