set db_file $::env(POST_DB)
set spef $::env(POST_SPEF)
set window [expr { double($::env(POST_WINDOW_UM)) }]
set step [expr { double($::env(POST_STEP_UM)) }]
set min_rows [expr { double($::env(POST_MIN_ROW_SHARE)) }]
set_thread_count $::env(POST_THREADS)

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach master {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
  read_liberty build/views/lib/$master.lib
}
read_db $db_file
if { $::env(POST_TREE_BUILT) } {
  set ::clock_tree_built 1
}
read_sdc constraints/jig_func.sdc
if { $spef ne "" } {
  # the SPEF's own divider, since flat names hold slashes
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  puts "POST parasitics spef $spef"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  puts "POST parasitics estimate placement"
}
puts "POST session func slow [expr { $::env(POST_TREE_BUILT) ? "propagated" : "ideal" }]"

set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

# UTILIZATION
# Fill and decap cells (CORE SPACER) are free area for an ECO and are left out.
set counts {cells 0 taps 0 macros 0 spacers 0}
set areas {cells 0.0 taps 0.0 macros 0.0 spacers 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { [$master isBlock] } {
    set kind macros
  } elseif { $type eq "CORE_WELLTAP" || [string match *tapvpwrvgnd* [$master getName]] } {
    set kind taps
  } elseif { $type eq "CORE_SPACER" } {
    set kind spacers
  } else {
    set kind cells
  }
  dict incr counts $kind
  dict set areas $kind [expr { [dict get $areas $kind] + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * double([$core dy]) / ($dbu * $dbu) }]
set used [expr { [dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros] }]
foreach kind {cells taps macros spacers} {
  puts [format "POST area %s %d %.0f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts [format "POST utilization %.2f core %.0f" [expr { 100 * $used / $core_area }] $core_area]

# ECO RESERVES
# Worst setup slack at the data pins of each channel's reserve registers
foreach {label pattern} {e5_sum sum_e5*/D biquad_out u_biquad/filter_out*/D biquad_state u_biquad/state_s*/D} {
  foreach channel {0 1} {
    set pins [get_pins -quiet u_channel$channel/$pattern]
    if { [llength $pins] == 0 } {
      puts "POST reserve $label u_channel$channel pins 0 slack none"
      continue
    }
    set worst ""
    set worst_pin ""
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if { ![string is double -strict $slack] } {
        error "no setup slack at [get_full_name $pin]: $slack"
      }
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "POST reserve %s u_channel%d pins %d slack %.4f %s" $label $channel [llength $pins] $worst $worst_pin]
  }
}

# DENSITY AROUND THE BIQUADS AND E5 SUMS
# Cell area over row area in windows stepped over each channel's region; spacers count as free.
proc overlap { ax0 ay0 ax1 ay1 bx0 by0 bx1 by1 } {
  set dx [expr { min($ax1, $bx1) - max($ax0, $bx0) }]
  set dy [expr { min($ay1, $by1) - max($ay0, $by0) }]
  if { $dx <= 0 || $dy <= 0 } {
    return 0.0
  }
  return [expr { $dx * $dy }]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [expr { [$box xMin] / $dbu }] [expr { [$box yMin] / $dbu }] \
    [expr { [$box xMax] / $dbu }] [expr { [$box yMax] / $dbu }]]
}
set placed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] eq "CORE_SPACER" } {
    continue
  }
  set box [$inst getBBox]
  lappend placed [list [$inst getName] [expr { [$box xMin] / $dbu }] [expr { [$box yMin] / $dbu }] \
    [expr { [$box xMax] / $dbu }] [expr { [$box yMax] / $dbu }]]
}
foreach channel {0 1} {
  set members 0
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach entry $placed {
    lassign $entry name ix0 iy0 ix1 iy1
    if { [regexp "^u_channel$channel/(u_biquad/|sum_e5)" $name] } {
      incr members
      set x0 [expr { min($x0, $ix0) }]
      set y0 [expr { min($y0, $iy0) }]
      set x1 [expr { max($x1, $ix1) }]
      set y1 [expr { max($y1, $iy1) }]
    }
  }
  if { $members == 0 } {
    puts "POST region u_channel$channel cells 0"
    continue
  }
  puts [format "POST region u_channel%d cells %d box %.1f %.1f %.1f %.1f" $channel $members $x0 $y0 $x1 $y1]
  set windows {}
  for { set wx $x0 } { $wx < $x1 } { set wx [expr { $wx + $step }] } {
    for { set wy $y0 } { $wy < $y1 } { set wy [expr { $wy + $step }] } {
      lappend windows [list $wx $wy [expr { $wx + $window }] [expr { $wy + $window }]]
      if { $wy + $window >= $y1 } {
        break
      }
    }
    if { $wx + $window >= $x1 } {
      break
    }
  }
  set local {}
  foreach entry $placed {
    lassign $entry name ix0 iy0 ix1 iy1
    if { $ix1 > $x0 && $ix0 < $x1 + $window && $iy1 > $y0 && $iy0 < $y1 + $window } {
      lappend local $entry
    }
  }
  set best -1.0
  set best_window ""
  set counted 0
  set skipped 0
  foreach box $windows {
    lassign $box wx0 wy0 wx1 wy1
    set row_area 0.0
    foreach row $rows {
      set row_area [expr { $row_area + [overlap {*}$row $wx0 $wy0 $wx1 $wy1] }]
    }
    if { $row_area < $min_rows * $window * $window } {
      incr skipped
      continue
    }
    set cell_area 0.0
    foreach entry $local {
      lassign $entry name ix0 iy0 ix1 iy1
      if { $ix1 <= $wx0 || $ix0 >= $wx1 || $iy1 <= $wy0 || $iy0 >= $wy1 } {
        continue
      }
      set cell_area [expr { $cell_area + [overlap $ix0 $iy0 $ix1 $iy1 $wx0 $wy0 $wx1 $wy1] }]
    }
    incr counted
    set density [expr { 100 * $cell_area / $row_area }]
    if { $density > $best } {
      set best $density
      set best_window [format "%.1f %.1f %.1f %.1f" $wx0 $wy0 $wx1 $wy1]
    }
  }
  puts [format "POST density u_channel%d windows %d skipped %d max %.2f at %s" $channel $counted $skipped $best $best_window]
}
puts "POST end"
