source flow/load.tcl
read_db $::env(CLOCK_REPORT_DB)
set ::clock_tree_built 1
read_timing_setup [expr { [info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "func" }]

# PARASITICS
# Sign-off's SPEF where given, else the placement estimate
if { [info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne "" } {
  set spef $::env(CLOCK_REPORT_SPEF)
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  puts "TREE parasitics $spef"
} else {
  estimate_parasitics -placement
  puts "TREE parasitics placement estimate"
}

# SUB-TREES
# A sink belongs to the nearest clock gate above it, else to the ungated tree of its clock. Its
# depth counts the buffers and inverters between it and the gate or the root.
proc sub_tree { pin } {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set depth 0
  while { [$net getFirstOutput] ne "NULL" } {
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if { [string match *sdlclkp* $master] } {
      return [list [regsub {/u_cell.*$} [$inst getName] {}] $depth]
    }
    if { [string match *mux2* $master] } {
      return [list "behind [regsub {/u_cell$} [$inst getName] {}]" $depth]
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      break
    }
    incr depth
    set net [$input getNet]
  }
  return [list ungated $depth]
}

set groups {}
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if { [llength $clocks] != 1 } {
    continue
  }
  set inst [$pin instance]
  set kind reg
  if { [string match sky130_sram_* [get_property $inst ref_name]] } {
    set kind sram
  }
  lassign [sub_tree $pin] tree depth
  set time [expr { ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 }]
  dict lappend groups "[lindex $clocks 0] $kind $tree" [list $time $depth [get_full_name $pin]]
}

set clk_times {}
dict for {key sinks} $groups {
  if { [lrange $key 0 1] eq "clk reg" } {
    lappend clk_times {*}[lmap sink $sinks { lindex $sink 0 }]
  }
}
set clk_mean [expr { [tcl::mathop::+ {*}$clk_times] / [llength $clk_times] }]
puts [format "TREE clk registers %d mean %.3f min %.3f max %.3f skew %.3f" [llength $clk_times] $clk_mean \
  [tcl::mathfunc::min {*}$clk_times] [tcl::mathfunc::max {*}$clk_times] \
  [expr { [tcl::mathfunc::max {*}$clk_times] - [tcl::mathfunc::min {*}$clk_times] }]]

puts [format "%-8s %-5s %-42s %5s %7s %7s %7s %6s %6s  %s" clock kind sub-tree sinks min mean max skew depth extremes]
foreach key [lsort [dict keys $groups]] {
  lassign $key clock kind
  set tree [lrange $key 2 end]
  set sinks [lsort -real -index 0 [dict get $groups $key]]
  set times [lmap sink $sinks { lindex $sink 0 }]
  set depths [lsort -unique -integer [lmap sink $sinks { lindex $sink 1 }]]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  puts [format "%-8s %-5s %-42s %5d %7.3f %7.3f %7.3f %6.3f %6s  %s .. %s" $clock $kind $tree [llength $sinks] \
    [lindex $times 0] $mean [lindex $times end] [expr { [lindex $times end] - [lindex $times 0] }] \
    [join $depths ,] [lindex $sinks 0 2] [lindex $sinks end 2]]
}

# CLOCK CELLS BY SUB-TREE
# Each buffer, inverter, gate and mux of the clock network counts towards the one sub-tree whose
# sinks it serves, or as shared where it serves several.
set served {}
dict for {key sinks} $groups {
  set tree [lrange $key 2 end]
  foreach sink $sinks {
    set net [[sta::sta_to_db_pin [get_pins [lindex $sink 2]]] getNet]
    while { [$net getFirstOutput] ne "NULL" } {
      set inst [[$net getFirstOutput] getInst]
      dict set served $inst $tree 1
      set input ""
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK A0} && [$iterm getNet] ne "NULL" } {
          set input $iterm
          break
        }
      }
      if { $input eq "" } {
        break
      }
      set net [$input getNet]
    }
  }
}
set cells_by_tree {}
dict for {inst trees} $served {
  set trees [dict keys $trees]
  set tree [expr { [llength $trees] == 1 ? [lindex $trees 0] : "shared" }]
  dict incr cells_by_tree "$tree [regsub {sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]"
}
set totals {}
dict for {key count} $cells_by_tree {
  dict incr totals [lrange $key 0 end-1] $count
}
puts [format "TREE clock cells %d" [tcl::mathop::+ {*}[dict values $totals]]]
foreach tree [lsort [dict keys $totals]] {
  set kinds {}
  foreach key [lsort [dict keys $cells_by_tree]] {
    if { [lrange $key 0 end-1] eq $tree } {
      lappend kinds "[lindex $key end] [dict get $cells_by_tree $key]"
    }
  }
  puts [format "    %-42s %4d  %s" $tree [dict get $totals $tree] [join $kinds ", "]]
}

# PATHS OF THE EXTREME SINKS
# Each stage of the tree from the root to the earliest and the latest word clock register
proc trace { name } {
  set pin [get_pins $name]
  set stages {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  lappend stages $name
  while { [$net getFirstOutput] ne "NULL" } {
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if { [string match *mux2* $master] } {
      set input "[$inst getName]/A0"
    } elseif { [string match *sdlclkp* $master] } {
      set input "[$inst getName]/CLK"
    } elseif { [$inst findITerm A] ne "NULL" } {
      set input "[$inst getName]/A"
    } else {
      set input ""
    }
    if { $input eq "" } {
      break
    }
    set db_input [sta::sta_to_db_pin [get_pins $input]]
    lappend stages $input
    set net [$db_input getNet]
    if { [llength $stages] > 20 } {
      break
    }
  }
  foreach stage [lreverse $stages] {
    set stage_pin [get_pins $stage]
    set inst [sta::sta_to_db_inst [$stage_pin instance]]
    lassign [$inst getLocation] x y
    set fanout [llength [[[sta::sta_to_db_pin $stage_pin] getNet] getITerms]]
    puts [format "    %-60s %-28s %7.3f ns  slew %5.3f  fanout %3d  at %6.0f %6.0f" $stage \
      [regsub {sky130_fd_sc_hd__} [[$inst getMaster] getName] {}] \
      [get_property $stage_pin arrival_max_rise] [get_property $stage_pin slew_max] $fanout \
      [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
  }
}
set clk_sinks {}
dict for {key sinks} $groups {
  if { [lrange $key 0 1] eq "clk reg" } {
    lappend clk_sinks {*}$sinks
  }
}
set clk_sinks [lsort -real -index 0 $clk_sinks]
puts "TREE earliest word clock register"
trace [lindex [lsearch -all -inline -not -glob -index 2 $clk_sinks u_clkgen/cfg_phase*] 0 2]
puts "TREE latest word clock register"
trace [lindex $clk_sinks end 2]
if { [info exists ::env(CLOCK_REPORT_TRACE)] } {
  foreach name $::env(CLOCK_REPORT_TRACE) {
    puts "TREE path to $name"
    trace $name
  }
}

# SLEW ON THE TREE
set slews {}
foreach pin [get_pins -hierarchical *] {
  if { [sta::is_clock $pin] } {
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
  }
}
set slews [lsort -real -decreasing -index 0 $slews]
set over_margin 0
set over_limit 0
foreach entry $slews {
  if { [lindex $entry 0] > 0.45 } {
    incr over_margin
  }
  if { [lindex $entry 0] > 0.5 } {
    incr over_limit
  }
}
puts [format "TREE slew pins %d, %d over 0.45 ns, %d over 0.5 ns" [llength $slews] $over_margin $over_limit]
foreach entry [lrange $slews 0 14] {
  lassign $entry slew name
  puts [format "    %.3f  %s" $slew $name]
}
