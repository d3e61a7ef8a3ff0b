# Timing is read in a session of its own: in the placing session the first slack queries after
# the last legalization returned stale figures (0.6 ns worse than a fresh load).
source flow/load.tcl
read_db $flow_dir/3_place.odb
read_timing_setup
estimate_parasitics -placement

set report_dir $flow_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# SETUP AT THE SLOW CORNER
puts "TIMING slow corner, 5% OCV on cells and nets, 10% on the SRAMs"
report_worst_slack -max -digits 3
report_tns -digits 3
puts "DRV slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count] violations"

# WORST PATHS BY CLASS
# A class names what starts and ends the path: a port (in, out), an SRAM (macro) or a register.
# The pin list runs from the endpoint back through the launch clock, so the launch point is the
# first register or SRAM output on the way to the endpoint, or else the input port.
proc instance_kind { pin } {
  if { [$pin is_top_level_port] } {
    return port
  }
  set cell [get_property [$pin instance] ref_name]
  if { [string match sky130_sram_* $cell] } {
    return macro
  }
  if { [regexp {__s?e?df} $cell] } {
    return reg
  }
  return logic
}

set path_ends [sta::find_timing_paths -path_delay max -scenes slow -sort_by_slack \
  -group_path_count 100000 -endpoint_path_count 1]
set class_worst {}
set class_failing {}
set worst_paths {}
foreach path_end $path_ends {
  set pins [lreverse [[$path_end path] pins]]
  set start_index 0
  for { set index 0 } { $index < [llength $pins] - 1 } { incr index } {
    set pin [lindex $pins $index]
    if { [get_property $pin direction] eq "output" && [instance_kind $pin] in {reg macro} } {
      set start_index $index
      break
    }
  }
  set start [lindex $pins $start_index]
  set end [lindex $pins end]
  set start_kind [instance_kind $start]
  set end_kind [instance_kind $end]
  set class "[dict get {port in macro macro reg reg} $start_kind]2[dict get {port out macro macro reg reg logic reg} $end_kind]"
  set slack [expr { [$path_end slack] * 1e9 }]
  if { ![dict exists $class_worst $class] } {
    dict set class_worst $class $slack
    dict set class_failing $class 0
  }
  if { $slack < 0 } {
    dict incr class_failing $class
  }
  if { [llength $worst_paths] < 10 } {
    set cells {}
    foreach pin [lrange $pins $start_index+1 end-1] {
      lappend cells [get_full_name [$pin instance]]
    }
    lappend worst_paths [list $slack $class [get_full_name $start] [get_full_name $end] \
      [llength [lsort -unique $cells]] [expr { [$path_end data_arrival_time] * 1e9 }]]
  }
}

puts "PATH CLASSES (worst slack ns, failing endpoints)"
dict for {class slack} $class_worst {
  puts [format "  %-12s %8.3f %6d" $class $slack [dict get $class_failing $class]]
}
puts "WORST 10 PATHS (slack ns, class, logic depth, arrival ns, start, end)"
foreach path $worst_paths {
  lassign $path slack class start end depth arrival
  puts [format "  %8.3f %-11s %3d %7.3f %s -> %s" $slack $class $depth $arrival $start $end]
}

sta::redirect_file_begin $report_dir/place_worst_paths.rpt
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3
sta::redirect_file_end

# ECO RESERVE
# Setup slack kept for the two planned ECOs: 2.5 ns into the E5 sum, 1.0 ns into the biquad output,
# 0.3 ns into the biquad state.
foreach {label pattern reserve} {
  "E5 sum" u_channel*/sum_e5*/D 2.5
  "biquad output" u_channel*/u_biquad/filter_out*/D 1.0
  "biquad state" u_channel*/u_biquad/state_s*/D 0.3
} {
  set ends [sta::find_timing_paths -path_delay max -scenes slow -to [get_pins $pattern] \
    -group_path_count 1 -endpoint_path_count 1]
  set slack [expr { [[lindex $ends 0] slack] * 1e9 }]
  puts [format "ECO RESERVE %-14s slack %.3f ns, needs %.1f ns: %s" $label $slack $reserve \
    [expr { $slack >= $reserve ? "met" : "MISSED" }]]
}

# AREA
report_design_area
set counts {cells 0 taps 0 macros 0}
set areas {cells 0.0 taps 0.0 macros 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind cells
  if { [$master isBlock] } {
    set kind macros
  } elseif { [string match *tapvpwrvgnd* [$master getName]] } {
    set kind taps
  }
  dict incr counts $kind
  dict set areas $kind [expr { [dict get $areas $kind] + [$master getWidth] * [$master getHeight] / 1e6 }]
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * double([$core dy]) / 1e6 }]
puts [format "AREA placed cells %d (%.0f um2), taps %d (%.0f um2), macros %d (%.0f um2)" \
  [dict get $counts cells] [dict get $areas cells] [dict get $counts taps] [dict get $areas taps] \
  [dict get $counts macros] [dict get $areas macros]]
puts [format "AREA utilization %.1f%% of the core (cells, taps and macros over %.0f um2)" \
  [expr { 100 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area }] $core_area]

# PLACEMENT PICTURE
# Instance boxes by unit, drawn by flow/layout_image.py
set groups {
  {^u_(regs|axil)/} configuration
  {^u_(clkgen|word_reset|cfg_reset|cfg_reset_word|seq_in)/} clocks
  {/g_tone\\\[0\\\]} tone0
  {/g_tone\\\[1\\\]} tone1
  {/g_tone\\\[2\\\]} tone2
  {/u_noise/} noise
  {/u_biquad/} biquad
  {/u_sdm/} modulator
  {/u_linearizer/} linearizer
  {^u_channel\d/} channel
}
set box_file [open $flow_dir/place_boxes.txt w]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if { [string match *tapvpwrvgnd* [$master getName]] } {
    continue
  }
  set group other
  if { [$master isBlock] } {
    set group macro
  } else {
    foreach {pattern label} $groups {
      if { [regexp $pattern $name] } {
        set group $label
        break
      }
    }
  }
  set box [$inst getBBox]
  puts $box_file "$group [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $box_file "blockage [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]"
}
set die [$block getDieArea]
puts $box_file "die 0 0 [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]"
close $box_file
