source flow/load.tcl
read_db $flow_dir/2_2_macros.odb
read_timing_setup

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die xMax] / double($dbu) }]
set core [$block getCoreArea]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]
set middle [expr { ($core_y0 + $core_y1) / 2 }]

# Ports by pattern, bus bits in index order
proc ports { pattern {order -increasing} } {
  set names [lmap port [get_ports $pattern] { get_name $port }]
  lsort -dictionary $order $names
}

# Centre of the nearest met3 track
proc met3_track { y } {
  expr { round(($y - 0.34) / 0.68) * 0.68 + 0.34 }
}

proc place_edge_pin { name edge y } {
  global die_width
  set x [expr { $edge eq "west" ? 0.5 : $die_width - 0.5 }]
  place_pin -pin_name $name -layer met3 -location [list $x [met3_track $y]] -pin_size {1.0 0.3} \
    -force_to_die_boundary
}

# WEST EDGE
# clk at mid-height with the forwarded clock beside it. The write channel and the sequencer
# stack upwards from there, the resets, test controls and read channel downwards.
set pitch 2.72
set upwards [concat cfg_clk_o [ports seq_frame] [ports seq_restart*] \
  [ports axi_aw*] [ports axi_w*] [ports axi_b*]]
set downwards [concat rst_n cfg_rst_n test_mode scan_en \
  [ports axi_ar*] [ports axi_r*]]

place_edge_pin clk west $middle
set y $middle
foreach name $upwards {
  set y [expr { $y + $pitch }]
  place_edge_pin $name west $y
}
set group_top $y
set y $middle
foreach name $downwards {
  set y [expr { $y - $pitch }]
  place_edge_pin $name west $y
}
set group_bottom $y

# Each scan chain fills one eighth of the core height, south to north, and starts and ends at
# the west edge level with its own stripe. A pair that would land in the group above moves just
# outside it.
set chains [llength [get_ports scan_in*]]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set y [expr { $core_y0 + ($chain + 0.5) * ($core_y1 - $core_y0) / $chains }]
  if { $y > $group_bottom - 2 * $pitch && $y < $group_top + 2 * $pitch } {
    if { $chain >= $chains / 2 } {
      set y [expr { $group_top + 2 * $pitch }]
    } else {
      set y [expr { $group_bottom - 3 * $pitch }]
    }
  }
  place_edge_pin "scan_in\[$chain\]" west [expr { $y + $pitch }]
  place_edge_pin "scan_out\[$chain\]" west $y
}

# EAST EDGE
# Channel 0 on the upper half and channel 1 on the lower, code 0 words (bits 15:0) nearest the
# centre band where their registers sit, code 1 words towards the outer bands.
set margin 10.0
foreach channel {0 1} {
  set names [concat [lrange [ports dl_ch${channel}_data* -decreasing] 0 15] dl_ch${channel}_valid \
    [lrange [ports dl_ch${channel}_data* -decreasing] 16 end]]
  set step [expr { ($core_y1 - $middle - 2 * $margin) / ([llength $names] - 1) }]
  set index 0
  foreach name $names {
    if { $channel == 0 } {
      set y [expr { $core_y1 - $margin - $index * $step }]
    } else {
      set y [expr { $core_y0 + $margin + $index * $step }]
    }
    place_edge_pin $name east $y
    incr index
  }
}

# Every port must have been placed
set unplaced 0
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    puts "PIN [$bterm getName] not placed"
    incr unplaced
  }
}
if { $unplaced > 0 } {
  utl::error FLW 102 "$unplaced ports without a place"
}

write_db $flow_dir/2_3_pins.odb
