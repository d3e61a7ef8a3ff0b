set db_file $::env(CLOCK_DB)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set spef $::env(CLOCK_SPEF)
set tree_built $::env(CLOCK_TREE_BUILT)
set_thread_count $::env(CLOCK_THREADS)

# LIBRARIES
set liberty_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_lib [dict get {slow sky130_fd_sc_hd__ss_100C_1v60 fast sky130_fd_sc_hd__ff_n40C_1v95} $corner]
read_liberty $liberty_dir/$corner_lib.lib
# SRAMs: typical view, derated by the SDC
foreach master {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
  read_liberty build/views/lib/$master.lib
}
read_db $db_file

# IDLE SPARE FLOPS
# Clock, data, scan input and scan enable tied low: no sink. CLOCK_FAULT=spare frees one's scan
# enable, which must then fail as an unclocked register.
source flow/spare_rules.tcl
if { $::env(CLOCK_FAULT) eq "spare" } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match *sdfxtp* [[$inst getMaster] getName]] && [is_idle_spare_flop $inst] } {
      [[$inst findITerm SCE] getNet] setDoNotTouch 0
      [$inst findITerm SCE] disconnect
      puts "CLOCKTREE fault scan enable of [$inst getName] left open"
      break
    }
  }
}

# CONSTRAINTS AND PARASITICS
if { $tree_built } {
  set ::clock_tree_built 1
}
read_sdc constraints/jig_$mode.sdc
if { $spef ne "" } {
  # Flat net names hold slashes, so the SPEF declares another divider. Read the file with its own
  # divider and go back to slashes for every name looked up below.
  if { [catch { exec grep -m1 {^\*DIVIDER} $spef } divider_line] } {
    error "no *DIVIDER line in $spef"
  }
  set spef_divider [lindex $divider_line 1]
  sta::redirect_string_begin
  set spef_failed [catch {
    sta::set_path_divider $spef_divider
    read_spef $spef
  } spef_error]
  sta::set_path_divider /
  set spef_said [sta::redirect_string_end]
  puts -nonewline $spef_said

  # A net or pin the reader cannot place is left without parasitics, so any message fails the check.
  set messages [lsearch -all -inline -not -regexp [split $spef_said \n] {^\s*$}]
  foreach line [lrange $messages 0 4] {
    puts "CLOCKTREE spefmessage $line"
  }
  puts "CLOCKTREE spefmessages [llength $messages]"
  if { $spef_failed } {
    error "read_spef $spef: $spef_error"
  }
  puts "CLOCKTREE parasitics spef $spef divider $spef_divider"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  puts "CLOCKTREE parasitics estimate placement"
}
puts "CLOCKTREE session $mode $corner $corner_lib [expr { $tree_built ? "propagated" : "ideal" }]"

proc ns { value } {
  if { ![string is double -strict $value] } {
    error "no arrival: $value"
  }
  return $value
}

# DIVIDERS
# A register that drives a generated clock's source cell, directly or through buffers, makes that
# clock: it is no sink of the tree and is reported apart.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
proc divider_path { input registers } {
  set path [list $input]
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set net [get_nets -quiet -of_objects $input]
    if { $net eq "" } {
      return {}
    }
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if { $driver eq "" } {
      return {}
    }
    lappend path $driver
    set inst [$driver instance]
    if { [dict exists $registers [get_full_name $inst]] } {
      return $path
    }
    if { ![regexp {__(clk)?(buf|inv)_} [get_property $inst ref_name]] } {
      return {}
    }
    set input [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
    lappend path $input
  }
  return {}
}
set divider_pins {}
set dividers {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if { [$source is_top_level_port] } {
      continue
    }
    foreach input [get_pins -of_objects [$source instance] -filter "direction == input"] {
      set path [divider_path $input $registers]
      if { [llength $path] } {
        lappend divider_pins {*}$path
        dict set dividers [get_full_name [[lindex $path end] instance]] 1
      }
    }
  }
}

# SINKS
# Clock arrival of the active edge, midway between the early and the late derate
set sinks {}
set unclocked 0
set idle_spares 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set inst [$pin instance]
  if { [regsub {.*/} $name {}] eq "CLK_N" } {
    error "falling-edge sink $name is not handled"
  }
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if { [llength $clocks] == 0 && [string match sky130_sram_* [get_property $inst ref_name]] } {
    continue
  }
  if { [llength $clocks] == 0 && [is_idle_spare_flop [sta::sta_to_db_inst $inst]] } {
    incr idle_spares
    continue
  }
  if { [llength $clocks] == 0 } {
    puts "CLOCKTREE unclocked $name"
    incr unclocked
    continue
  }
  if { [llength $clocks] > 1 } {
    error "sink $name has clocks $clocks"
  }
  set kind reg
  if { [string match sky130_sram_* [get_property $inst ref_name]] } {
    set kind sram
  } elseif { [dict exists $dividers [get_full_name $inst]] } {
    set kind divider
  }
  set early [ns [get_property $pin arrival_min_rise]]
  set late [ns [get_property $pin arrival_max_rise]]
  lappend sinks [list $kind [lindex $clocks 0] $name [expr { ($early + $late) / 2 }]]
}
puts "CLOCKTREE sinks [llength $sinks] unclocked $unclocked"
puts "CLOCKTREE idle $idle_spares"

# SRAM CLOCK PINS
# A port that is not used has its clock pin held high by a tie cell. Every SRAM clock pin that no clock
# reaches is reported with its driver and the constant the timer sees on it.
proc tie_state { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return {floating none}
  }
  switch [$net getSigType] {
    POWER { return [list high "power:[$net getName]"] }
    GROUND { return [list low "ground:[$net getName]"] }
  }
  set drivers {}
  set kinds {}
  foreach other [$net getITerms] {
    if { ![$other isOutputSignal] } {
      continue
    }
    set master [[[$other getInst] getMaster] getName]
    set term [[$other getMTerm] getName]
    lappend drivers "[[$other getInst] getName]/$term:$master"
    if { ([regexp {__conb_\d+$} $master] && $term eq "HI") || [regexp -nocase {tiehi|tieh} $master] } {
      lappend kinds high
    } elseif { ([regexp {__conb_\d+$} $master] && $term eq "LO") || [regexp -nocase {tielo|tiel} $master] } {
      lappend kinds low
    } else {
      lappend kinds driven
    }
  }
  foreach port [$net getBTerms] {
    lappend drivers "port:[$port getName]"
    lappend kinds [expr { [$port getIoType] eq "INPUT" ? "port" : "driven" }]
  }
  if { [llength $drivers] == 0 } {
    return [list floating "net:[$net getName]"]
  }
  set kinds [lsort -unique $kinds]
  set state [expr { [llength $kinds] == 1 ? [lindex $kinds 0] : "mixed" }]
  return [list $state [join $drivers ,]]
}
set sram_macros 0
foreach cell [get_cells -hierarchical *] {
  if { ![string match sky130_sram_* [get_property $cell ref_name]] } {
    continue
  }
  incr sram_macros
  foreach pin [get_pins -of_objects $cell] {
    if { ![regexp {/clk\d+$} [get_full_name $pin]] } {
      continue
    }
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if { [llength $clocks] } {
      continue
    }
    lassign [tie_state $pin] state drivers
    puts "CLOCKTREE sramtie [get_full_name $pin] $state sim [sta::pin_sim_logic_value $pin] drivers $drivers"
  }
}
puts "CLOCKTREE srammacros $sram_macros"

# LATENCY AND SKEW BY CLOCK
foreach clock [lsort -unique [lmap sink $sinks { lindex $sink 1 }]] {
  set times {}
  foreach sink $sinks {
    lassign $sink kind sink_clock name time
    if { $kind eq "reg" && $sink_clock eq $clock } {
      lappend times [list $time $name]
    }
  }
  if { [llength $times] == 0 } {
    continue
  }
  set times [lsort -real -index 0 $times]
  set values [lmap entry $times { lindex $entry 0 }]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  set mean_of($clock) $mean
  lassign [lindex $times 0] low low_pin
  lassign [lindex $times end] high high_pin
  puts [format "CLOCKTREE clock %s registers %d min %.4f mean %.4f max %.4f skew %.4f" \
    $clock [llength $times] $low $mean $high [expr { $high - $low }]]
  puts "CLOCKTREE extremes $clock $low_pin $high_pin"
}

# SRAMS, DIVIDERS AND CFG_CLK AGAINST THE WORD CLOCK
if { ![info exists mean_of(clk)] } {
  error "no register on clk"
}
foreach sink $sinks {
  lassign $sink kind sink_clock name time
  if { $kind in {sram divider} } {
    puts [format "CLOCKTREE %s %s clock %s arrival %.4f offset %.4f" $kind $name $sink_clock $time \
      [expr { $time - $mean_of(clk) }]]
  }
}
foreach clock [array names mean_of] {
  if { $clock ne "clk" } {
    puts [format "CLOCKTREE offset %s %.4f" $clock [expr { $mean_of($clock) - $mean_of(clk) }]]
  }
}

# CLOCK NETWORK
# Pins the clocks propagate through, and the path from each divider to its clock mux
set network {}
foreach pin [get_pins -hierarchical *] {
  if { [sta::is_clock $pin] } {
    dict set network [get_full_name $pin] $pin
  }
}
foreach pin $divider_pins {
  dict set network [get_full_name $pin] $pin
}

# ANNOTATION OF THE CLOCK NETS
# Every driver on the clock network, clock ports included, must carry a parasitic network from the
# SPEF that reaches all of its loads.
if { $spef ne "" } {
  set drivers {}
  dict for {name pin} $network {
    if { [$pin is_driver] && [get_nets -quiet -of_objects $pin] ni {"" NULL} } {
      dict set drivers $name [list $pin [get_full_name [get_nets -of_objects $pin]]]
    }
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if { [$source is_top_level_port] && [$source is_driver] } {
        dict set drivers [get_full_name $source] [list $source [get_full_name $source]]
      }
    }
  }

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation_report [sta::redirect_string_end]
  set partial {}
  set in_partial 0
  foreach line [split $annotation_report \n] {
    if { [regexp {^Found \d+ (partially )?unannotated} $line -> partly] } {
      set in_partial [expr { $partly ne "" }]
    } elseif { $in_partial && [regexp {^ (\S+)$} $line -> driver] } {
      dict set partial $driver 1
    }
  }

  set scene [sta::cmd_scene]
  set unannotated 0
  dict for {name entry} $drivers {
    lassign $entry pin net
    if { ![sta::parasitics_annotated $pin $scene] } {
      puts "CLOCKTREE unannotated $net driver $name none"
      incr unannotated
    } elseif { [dict exists $partial $name] } {
      puts "CLOCKTREE unannotated $net driver $name partial"
      incr unannotated
    }
  }
  puts "CLOCKTREE annotated [expr { [dict size $drivers] - $unannotated }] of [dict size $drivers]"
}

# TREE CELLS AND SLEW
set buffers 0
dict for {name pin} $network {
  if { [sta::is_clock $pin] && [get_property $pin direction] eq "output" &&
       [regexp {__(clk)?(buf|inv)} [get_property [$pin instance] ref_name]] } {
    incr buffers
  }
}
puts "CLOCKTREE buffers $buffers"
set slews {}
dict for {name pin} $network {
  set slew [get_property $pin slew_max]
  if { ![string is double -strict $slew] } {
    error "no slew at $name: $slew"
  }
  lappend slews [list $slew $name [get_property [$pin instance] ref_name]]
}
set slews [lsort -real -decreasing -index 0 $slews]
puts "CLOCKTREE slewpins [llength $slews]"
foreach entry [lrange $slews 0 9] {
  lassign $entry slew name cell
  puts [format "CLOCKTREE slew %.4f %s %s" $slew $name $cell]
}
set kinds {}
foreach entry $slews {
  dict incr kinds [regsub {_\d+$} [regsub {^sky130_fd_sc_hd__} [lindex $entry 2] {}] {}]
}
puts "CLOCKTREE slewkinds [join [lmap {kind count} $kinds { string cat $kind = $count }] { }]"
set over 0
foreach entry $slews {
  if { [lindex $entry 0] > $::env(CLOCK_SLEW_MAX) } {
    incr over
  }
}
puts "CLOCKTREE slewover $over limit $::env(CLOCK_SLEW_MAX)"
puts "CLOCKTREE end"
