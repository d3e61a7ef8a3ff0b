source flow/load.tcl
read_db $flow_dir/2_1_floorplan.odb
read_timing_setup

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]
set halo 20.0

# MACROS BY CHANNEL
# Each channel row runs west to east: sine tables, then the linearizer low and high bytes.
set role_order {u_linearizer/u_low 1 u_linearizer/u_high 2}
set rows {0 {} 1 {}}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { ![regexp {^u_channel(\d+)/(u_sine_\w+|u_linearizer/u_low|u_linearizer/u_high)/} [$inst getName] -> channel role] } {
    utl::error FLW 101 "macro [$inst getName] belongs to no channel row"
  }
  set order [expr { [dict exists $role_order $role] ? [dict get $role_order $role] : 0 }]
  dict lappend rows $channel [list $order $inst]
}
foreach channel {0 1} {
  dict set rows $channel [lmap item [lsort -integer -index 0 [dict get $rows $channel]] { lindex $item 1 }]
}

proc width_um { inst } {
  expr { [[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron]) }
}
proc height_um { inst } {
  expr { [[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) }
}

# X PLAN
# Gaps west to east: west band, middle column, channel between the linearizers, east band.
# At an outline of 2,340 um their shares give 300, 480, 75 and 95 um.
set row_width 0.0
set row_height 0.0
foreach inst [dict get $rows 0] {
  set row_width [expr { $row_width + [width_um $inst] }]
  set row_height [expr { max($row_height, [height_um $inst]) }]
}
set free_x [expr { $core_x1 - $core_x0 - $row_width }]
set share_total 950.0
set west_share 300
set column_share 480
set channel_share 75

# Y PLAN
# North and south bands of 138.5 and a centre band of 296 in 573 um of free height.
set free_y [expr { $core_y1 - $core_y0 - 2 * $row_height }]
set outer_band [expr { $free_y * 138.5 / 573.0 }]
set centre_band [expr { $free_y * 296.0 / 573.0 }]
set inner_edge(1) [expr { $core_y0 + $outer_band + $row_height }]
set inner_edge(0) [expr { $inner_edge(1) + $centre_band }]

# PIN ALIGNMENT
# The SRAM pins sit on their own 0.68 um grid, so no offset puts all of them on the 0.92 um met4
# tracks. Take the x offset that lines up most met4 pins with a track.
proc best_met4_offset { master } {
  set pitch 920
  set track_offset 460
  set centres {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] eq "met4" } {
          lappend centres [expr { ([$box xMin] + [$box xMax]) / 2 }]
        }
      }
    }
  }
  set best_offset 0
  set best_count -1
  for { set offset 0 } { $offset < $pitch } { incr offset 5 } {
    set count 0
    foreach centre $centres {
      set error [expr { ($centre + $offset - $track_offset) % $pitch }]
      if { $error <= 40 || $error >= $pitch - 40 } {
        incr count
      }
    }
    if { $count > $best_count } {
      set best_count $count
      set best_offset $offset
    }
  }
  return [list $best_offset $best_count [llength $centres]]
}

# Top edges 0.8 um above a multiple of 6.9 um route cleanly over the SRAM pin fields.
proc snap_top_edge { y } {
  expr { round(($y - 0.8) / 6.9) * 6.9 + 0.8 }
}

# PLACEMENT
# Channel 0 stands in R0 above the centre band and channel 1 mirrored (MX) below it, so every
# port 0 pin field (west and south in the LEF) faces the centre band.
foreach channel {0 1} {
  set x [expr { $core_x0 + $free_x * $west_share / $share_total }]
  foreach inst [dict get $rows $channel] {
    set master [$inst getMaster]
    if { [string match */u_low/* [$inst getName]] } {
      set x [expr { $x + $free_x * $column_share / $share_total }]
    } elseif { [info exists box] } {
      set x [expr { $x + $free_x * $channel_share / $share_total }]
    }
    set width [width_um $inst]
    set height [height_um $inst]
    lassign [best_met4_offset $master] offset aligned total
    set x_dbu [expr { round($x * $dbu) }]
    set x_dbu [expr { $x_dbu - (($x_dbu - $offset) % 920) }]
    if { $channel == 0 } {
      set orient R0
      set top [snap_top_edge [expr { $inner_edge(0) + $height }]]
    } else {
      set orient MX
      set top [snap_top_edge $inner_edge(1)]
    }
    set bottom [expr { $top - $height }]

    # Flush with the core edge where the rows left outside the halo would be under 14 um
    if { $x_dbu / double($dbu) - $core_x0 < $halo + 14 } {
      set x_dbu [$core xMin]
    }
    if { $core_x1 - $x_dbu / double($dbu) - $width < $halo + 14 } {
      set x_dbu [expr { [$core xMax] - [$master getWidth] }]
    }
    if { $bottom - $core_y0 < $halo + 14 } {
      set bottom $core_y0
    }
    if { $core_y1 - $bottom - $height < $halo + 14 } {
      set bottom [expr { $core_y1 - $height }]
    }

    $inst setOrient $orient
    $inst setLocation $x_dbu [expr { round($bottom * $dbu) }]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "MACRO %-42s %s %s at (%.3f, %.3f) to (%.3f, %.3f), %d of %d met4 pins on track" \
      [$inst getName] [$master getName] $orient [expr { [$box xMin] / double($dbu) }] \
      [expr { [$box yMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }] \
      [expr { [$box yMax] / double($dbu) }] $aligned $total]
    set x [expr { [$box xMax] / double($dbu) }]
  }
  unset box
}

# HALOS
# No rows within 20 um of a macro, so neither cells nor followpin rails enter the halo.
cut_rows -halo_width_x $halo -halo_width_y $halo

# CHANNEL BLOCKAGES
# Soft blockages keep logic out of the channel between neighbouring macros of a row, apart
# from the stretches beside the facing pin fields, where the pin drivers go.
proc facing_pin_spans { inst side } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set spans {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL" } {
      continue
    }
    set pin [$iterm getBBox]
    if { ($side eq "east" && [$pin xMax] >= [$box xMax] - 1000) ||
         ($side eq "west" && [$pin xMin] <= [$box xMin] + 1000) } {
      lappend spans [list [expr { [$pin yMin] / double($dbu) - 10 }] [expr { [$pin yMax] / double($dbu) + 10 }]]
    }
  }
  return $spans
}

set blockage_count 0
foreach channel {0 1} {
  set insts [dict get $rows $channel]
  for { set index 0 } { $index < [llength $insts] - 1 } { incr index } {
    set left [lindex $insts $index]
    set right [lindex $insts [expr { $index + 1 }]]
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    set x0 [expr { [$left_box xMax] / double($dbu) + $halo }]
    set x1 [expr { [$right_box xMin] / double($dbu) - $halo }]
    if { $x1 - $x0 > 150 || $x1 <= $x0 } {
      continue
    }
    set y0 [expr { max([$left_box yMin], [$right_box yMin]) / double($dbu) }]
    set y1 [expr { min([$left_box yMax], [$right_box yMax]) / double($dbu) }]
    set spans [lsort -real -index 0 [concat [facing_pin_spans $left east] [facing_pin_spans $right west]]]
    set start $y0
    foreach span [concat $spans [list [list $y1 $y1]]] {
      lassign $span span_low span_high
      if { $span_low - $start > 5 } {
        set blockage [odb::dbBlockage_create $block [expr { round($x0 * $dbu) }] [expr { round($start * $dbu) }] \
          [expr { round($x1 * $dbu) }] [expr { round(min($span_low, $y1) * $dbu) }]]
        $blockage setSoft
        incr blockage_count
      }
      set start [expr { max($start, $span_high) }]
    }
  }
}
puts "BLOCKAGES $blockage_count soft placement blockages in the channels"

write_db $flow_dir/2_2_macros.odb
