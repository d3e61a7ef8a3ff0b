# SPARE POOL
# Groups of spare cells on a regular grid, each with its own tie cell, inputs tied low and
# outputs open. Sourced after placement and before the clock tree; the placed cells are locked
# while the spares are legalized, so nothing else moves.
source flow/spare_rules.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]

# MIXES
# general: every grid point. dense: the extra points over the biquads, modulators, noise
# generators and E5 sums, sized from the rounding patch (doc/floorplan.rst, Spare cells).
# loop: repeaters beside the carry-save drivers of each biquad loop. island: four groups at the
# middle of each biquad loop that hold a cone of the rounding patch's cells, the first one with the
# patch's rarer cells too.
set mixes {
  general {sdfxtp_1 inv_1 inv_1 inv_4 buf_2 buf_6 nand2_1 nand2_1 nor2_1 nor2_1 and2_1 or2_1
           xor2_1 xnor2_1 a21oi_1 o21ai_0 o2bb2ai_1 a311oi_1 mux2_1 dlygate4sd3_1 diode_2 diode_2}
  dense   {inv_1 inv_1 inv_1 nand2_1 nand2_1 nor2_1 nor2_1 xor2_1 xor2_1 xor2_1 xnor2_1 and2_1
           and3_1 and3_1 and4_1 and4_2 nand3_1 nand4_1 nor3_1 nor4_1 o22ai_1 o2111ai_1 o31ai_1}
  loop    {buf_2 buf_2 buf_6 buf_6}
  island  {inv_1 inv_1 inv_1 inv_1 inv_1 inv_1 nand2_1 nand2_1 nand2_1 nand2_1 nand2_1 nand2_1 nor2_1
           nor2_1 nor2_1 nor2_1 nor2_1 xor2_1 xor2_1 xnor2_1 nand3_1 nand4_1 nor4_1 o21ai_0 o22ai_1
           o2111ai_1 a21oi_1}
  island0 {o31ai_1 o2bb2ai_1 nor3_1 a311oi_1 inv_4}
}
set pitch 140.0
set dense_threshold 150

proc spare_master { name } {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
  if { $master eq "NULL" } {
    utl::error FLW 401 "no spare master sky130_fd_sc_hd__$name"
  }
  return $master
}

proc is_logic_cell { inst } {
  set master [$inst getMaster]
  expr { ![$master isBlock] && ![string match *__tap* [$master getName]] &&
         ![string match *__fill* [$master getName]] && ![string match *__decap* [$master getName]] &&
         ![string match *__diode* [$master getName]] && [$inst getPlacementStatus] ne "NONE" }
}

proc center { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::dbu }]
}

# UNITS WHERE LATE CHANGES ARE LIKELIEST
# Cells counted on a half-pitch grid
set half [expr { $pitch / 2.0 }]
foreach inst [$block getInsts] {
  if { ![is_logic_cell $inst] ||
       ![regexp {^u_channel\d/(u_biquad/|u_sdm/|u_noise/|sum_e5|[^/]+$)} [$inst getName]] } {
    continue
  }
  lassign [center $inst] x y
  set key [expr { int(($x - $core_x0) / $half) }],[expr { int(($y - $core_y0) / $half) }]
  dict incr late_cells $key
}

proc late_count { column row } {
  set count 0
  foreach key [list $column,$row [expr { $column + 1 }],$row $column,[expr { $row + 1 }] \
                 [expr { $column + 1 }],[expr { $row + 1 }]] {
    if { [dict exists $::late_cells $key] } {
      incr count [dict get $::late_cells $key]
    }
  }
  return $count
}

# PLACES ON ROWS
# Clear of the core edge (pin bands), of the channels' soft blockages and of the row ends
proc free_point { x y } {
  global core_x0 core_y0 core_x1 core_y1 dbu block
  if { $x < $core_x0 + 15 || $x > $core_x1 - 15 || $y < $core_y0 + 15 || $y > $core_y1 - 15 } {
    return 0
  }
  set on_row 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $y * $dbu >= [$box yMin] && $y * $dbu < [$box yMax] &&
         $x * $dbu > [$box xMin] + 10 * $dbu && $x * $dbu < [$box xMax] - 10 * $dbu } {
      set on_row 1
      break
    }
  }
  if { !$on_row } {
    return 0
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { $x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax] } {
      return 0
    }
  }
  return 1
}

# GRID
# Over the late-change units the pitch is halved: the extra points lie on a 70 um lattice whose
# every other point in each direction is a general one.
set groups {}
for { set column 0 } { $core_x0 + ($column + 1) * $half < $core_x1 } { incr column } {
  for { set row 0 } { $core_y0 + ($row + 1) * $half < $core_y1 } { incr row } {
    set x [expr { $core_x0 + ($column + 1) * $half }]
    set y [expr { $core_y0 + ($row + 1) * $half }]
    if { $column % 2 == 0 && $row % 2 == 0 } {
      if { [free_point $x $y] } {
        lappend groups [list [format "spare_g%02d_%02d" [expr { $column / 2 }] [expr { $row / 2 }]] general $x $y]
      }
    } elseif { [late_count $column $row] >= $dense_threshold && [free_point $x $y] } {
      lappend groups [list [format "spare_d%02d_%02d" $column $row] dense $x $y]
    }
  }
}

# FILL-IN GROUPS
# Cells that the grid leaves beyond 100 um, in the channels between macros, get a general group of
# their own.
proc nearest_group { x y } {
  set nearest 1e9
  foreach group $::groups {
    set nearest [expr { min($nearest, hypot($x - [lindex $group 2], $y - [lindex $group 3])) }]
  }
  return $nearest
}

set fill_in 0
foreach inst [$block getInsts] {
  if { ![is_logic_cell $inst] } {
    continue
  }
  lassign [center $inst] x y
  if { [nearest_group $x $y] > 100.0 } {
    lappend groups [list [format "spare_f%02d" $fill_in] general $x $y]
    incr fill_in
  }
}

# LOOP REPEATERS
# Beside the cells three to eight levels ahead of each biquad's state register, the compressors
# whose carry-save outputs a rounding change would tap, one group for each half of the word
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

foreach channel {0 1} {
  foreach part {low high} {
    set places($part) {}
  }
  foreach inst [$block getInsts] {
    if { ![regexp "^u_channel$channel/u_biquad/state_s\\\\\\\[(\\d+)\\\\\\\]" [$inst getName] -> bit] } {
      continue
    }
    set part [expr { $bit < 8 ? "low" : "high" }]
    set front [list [[$inst findITerm D] getNet]]
    set seen {}
    for { set depth 1 } { $depth <= 8 && [llength $front] } { incr depth } {
      set next {}
      foreach net $front {
        set driver [driver_of $net]
        if { $driver eq "" || [dict exists $seen [$driver getName]] ||
             [string match *df* [[$driver getMaster] getName]] || [[$driver getMaster] isBlock] } {
          continue
        }
        dict set seen [$driver getName] 1
        if { $depth >= 3 } {
          lappend places($part) [center $driver]
        }
        foreach iterm [$driver getITerms] {
          if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
            lappend next [$iterm getNet]
          }
        }
      }
      set front $next
    }
  }
  foreach part {low high} {
    if { [llength $places($part)] == 0 } {
      utl::error FLW 402 "no loop cells found ahead of u_channel$channel/u_biquad/state_s ($part half)"
    }
    set xs [lsort -real [lmap place $places($part) { lindex $place 0 }]]
    set ys [lsort -real [lmap place $places($part) { lindex $place 1 }]]
    set middle [expr { [llength $xs] / 2 }]
    lappend groups [list spare_bq${channel}_$part loop [lindex $xs $middle] [lindex $ys $middle]]
  }

  # LOOP ISLAND
  # Four groups packed at the middle of the loop cells. A change that taps the
  # carry-save pair builds a cone some 14 gates deep, and spread over the grid its gates hop
  # between groups at every level.
  set xs [lsort -real [lmap place [concat $places(low) $places(high)] { lindex $place 0 }]]
  set ys [lsort -real [lmap place [concat $places(low) $places(high)] { lindex $place 1 }]]
  set middle [expr { [llength $xs] / 2 }]
  foreach index {0 1 2 3} {dx dy} {-15 -8 15 -8 -15 8 15 8} {
    lappend groups [list spare_i${channel}_$index island [expr { [lindex $xs $middle] + $dx }] \
      [expr { [lindex $ys $middle] + $dy }]]
  }
}

# INSERTION
# The placed cells are locked so that legalization moves spares alone.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set tie_master [spare_master conb_1]
set untouched {}
set row_height [expr { round(2.72 * $dbu) }]
set spare_count 0
foreach group $groups {
  lassign $group name kind x y
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set low [odb::dbNet_create $block ${name}_lo]
  [$tie findITerm LO] connect $low
  lappend untouched $tie
  set cells [list $tie]
  set index 0
  set mix [dict get $mixes $kind]
  if { [string match spare_i?_0 $name] } {
    lappend mix {*}[dict get $mixes island0]
  }
  foreach type $mix {
    set inst [odb::dbInst_create $block [spare_master $type] [format "%s_%s_%d" $name $type $index]]
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $low
      }
    }
    if { ![string match sdf* $type] } {
      lappend untouched $inst
    }
    lappend cells $inst
    incr index
    incr spare_count
  }
  $low setDoNotTouch 1

  # two rows around the point, left to right
  set width 0
  foreach cell $cells {
    incr width [[$cell getMaster] getWidth]
  }
  set left [expr { round($x * $dbu) - $width / 4 }]
  set cursor $left
  set level [expr { round($y * $dbu) }]
  foreach cell $cells {
    if { $cursor - $left > $width / 2 } {
      set cursor $left
      incr level $row_height
    }
    $cell setLocation $cursor $level
    $cell setPlacementStatus PLACED
    incr cursor [[$cell getMaster] getWidth]
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Supplies first: global_connect skips dont_touch cells.
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}

# REPORT
# Each group's spread after legalization, and the distance from every placed cell to its nearest group
set worst_spread 0.0
foreach group $groups {
  dict set group_point [lindex $group 0] [lrange $group 2 3]
}
foreach inst [$block getInsts] {
  if { [regexp {^(spare_[gd]\d+_\d+|spare_f\d+|spare_i\d_\d|spare_bq\d_(?:low|high))_} [$inst getName] -> name] } {
    lassign [dict get $group_point $name] x y
    lassign [center $inst] cell_x cell_y
    set worst_spread [expr { max($worst_spread, hypot($cell_x - $x, $cell_y - $y)) }]
  }
}
set uncovered 0
set farthest 0.0
foreach inst [$block getInsts] {
  if { ![is_logic_cell $inst] || [is_spare $inst] } {
    continue
  }
  lassign [center $inst] x y
  set nearest [nearest_group $x $y]
  if { $nearest > $farthest } {
    set farthest $nearest
  }
  if { $nearest > 100.0 } {
    incr uncovered
  }
}
set count(fill) $fill_in
foreach kind {general dense island loop} {
  set count($kind) [llength [lsearch -all -index 1 $groups $kind]]
}
puts [format "SPARES %d groups (%d general with %d fill-in, %d dense, %d in loop islands, %d loop), %d cells and %d ties" \
  [llength $groups] $count(general) $count(fill) $count(dense) $count(island) $count(loop) $spare_count [llength $groups]]
puts [format "SPARES farthest cell from a group %.1f um, %d cells beyond 100 um, widest group spread %.1f um" \
  $farthest $uncovered $worst_spread]
