# SLOW CORNER ALONE
set ::env(STA_CORNER) slow
source flow/load.tcl
if { [info exists ::env(THREADS)] } {
  set_thread_count $::env(THREADS)
}
foreach name {ECO_START ECO_PATCH ECO_SETUP ECO_SPEF_DIR ECO_CHAINS ECO_BLOCKED} {
  if { ![info exists ::env($name)] } {
    error "$name is not set"
  }
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_timing_setup
source flow/spare_rules.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $flow_dir/reports $flow_dir/results
source $::env(ECO_SETUP)

# SNAPSHOT
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    dict set before [$net getName] [net_pins $net]
  }
}
set start_cells {}
set start_pins {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { [is_spare $inst] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict lappend start_pins [$inst getName] [[$iterm getMTerm] getName] [$net getName]
      }
    }
  }
}

# FREE SPARES
# A spare gate is free while every input is tied low and its output is open. A clocked spare flop
# is free while its data input is tied low.
proc spare_free { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if { [string match spare_ck_* [$inst getName]] } {
      if { $pin eq "D" && ![tied_low $iterm] } {
        return 0
      }
    } elseif { [$iterm isInputSignal] && ![tied_low $iterm] } {
      return 0
    } elseif { [$iterm isOutputSignal] && $net ne "NULL" } {
      return 0
    }
  }
  return 1
}
# The held wiring stays, so a spare with a signal pin that takes no contact beside it
# (flow/eco_spare_access.py) is never taken: the router left shorts at such pins. The clocked
# spares are fixed by their function and stay.
set blocked {}
set stream [open $::env(ECO_BLOCKED)]
foreach line [split [string trim [read $stream]] \n] {
  if { [llength $line] } {
    dict set blocked [lindex $line 0] [lrange $line 1 end]
  }
}
close $stream
set free {}
set left_out 0
foreach inst [$block getInsts] {
  if { [is_spare $inst] && ![string match *__conb_* [[$inst getMaster] getName]] && [spare_free $inst] } {
    if { [dict exists $blocked [$inst getName]] && [$inst getName] ni {spare_ck_ch0_0 spare_ck_ch1_0} } {
      incr left_out
      continue
    }
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
set free_count 0
dict for {master insts} $free {
  incr free_count [llength $insts]
}
puts "ECO SPARES $free_count free spare cells to choose from, $left_out left out for a pin without room for a contact\
  ([dict size $blocked] listed)"
set start_free $free

# NETLIST PATCH
# The hand edits and the netlist patch make their cells as usual, unplaced; each is then folded
# onto a free spare below and removed again. The patch's sweep section is left out.
eco_hand_edits $block
set hand_cells {}
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] } {
    dict set hand_cells [$inst getName] 1
  }
}
set patch_file [open $::env(ECO_PATCH)]
set patch [read $patch_file]
close $patch_file
set sweep [string first "\n# SWEEP\n" $patch]
if { $sweep >= 0 } {
  set patch [string range $patch 0 $sweep]
}
eval $patch
set new_cells {}
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] } {
    lappend new_cells $inst
  }
}
foreach name [dict keys $start_cells] {
  if { [$block findInst $name] eq "NULL" } {
    error "the patch removes $name, which a metal-only change cannot"
  }
}
puts "ECO patch: [llength $new_cells] new cells to map onto spares"

# BUFFER TREES
# A new input on a buffered signal reads the copy nearest to its spare (flow/eco_apply.tcl).
proc tree_root { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![regexp {__(buf|clkbuf)_\d+$} [[[$driver getInst] getMaster] getName]]
         || [is_spare [$driver getInst]] } {
      return $net
    }
    set above [[[$driver getInst] findITerm A] getNet]
    if { $above eq "NULL" || [$above getSigType] in {POWER GROUND CLOCK} || [llength [$above getBTerms]] > 0 } {
      return $net
    }
    set net $above
  }
}
proc tree_nets { net } {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]] && ![is_spare $inst] } {
      set output [[$inst findITerm X] getNet]
      if { $output ne "NULL" && [$output getSigType] ni {POWER GROUND CLOCK} } {
        lappend nets {*}[tree_nets $output]
      }
    }
  }
  return $nets
}
set free_inputs {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && $net ne "NULL" && [dict exists $before [$net getName]]
         && [$net getSigType] ni {POWER GROUND CLOCK} && [llength [tree_nets [tree_root $net]]] > 1 } {
      dict set free_inputs [$inst getName]/[[$iterm getMTerm] getName] [tree_root $net]
    }
  }
}

# WANTED PLACES
# As in an ordinary ECO: per axis, the median of the ends of the boxes around each net's other
# placed pins, with a few sweeps so that chains of new cells settle.
proc net_boxes { inst placed free_inputs } {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
         || [dict exists $free_inputs [$inst getName]/[[$iterm getMTerm] getName]] } {
      continue
    }
    set box {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst eq $inst || ![dict exists $placed [$other_inst getName]] } {
        continue
      }
      lassign [$other_inst getLocation] x y
      if { $box eq "" } {
        set box [list $x $y $x $y]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr { min($x0, $x) }] [expr { min($y0, $y) }] [expr { max($x1, $x) }] [expr { max($y1, $y) }]]
      }
    }
    if { $box ne "" } {
      lassign $box x0 y0 x1 y1
      lappend xs $x0 $x1
      lappend ys $y0 $y1
    }
  }
  return [list $xs $ys]
}
proc median { values } {
  set values [lsort -integer $values]
  set middle [expr { [llength $values] / 2 }]
  return [expr { ([lindex $values [expr { $middle - 1 }]] + [lindex $values $middle]) / 2 }]
}
set placed {}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] } {
    dict set placed [$inst getName] 1
  }
}
set waiting $new_cells
for { set round 0 } { $round < 20 && [llength $waiting] > 0 } { incr round } {
  set still {}
  set found {}
  foreach inst $waiting {
    lassign [net_boxes $inst $placed $free_inputs] xs ys
    if { [llength $xs] == 0 } {
      lappend still $inst
      continue
    }
    $inst setLocation [median $xs] [median $ys]
    $inst setPlacementStatus PLACED
    lappend found [$inst getName]
  }
  foreach name $found {
    dict set placed $name 1
  }
  set waiting $still
}
if { [llength $waiting] > 0 } {
  error "no place found for [lmap inst $waiting { $inst getName }]"
}
for { set sweep 0 } { $sweep < 10 } { incr sweep } {
  foreach inst $new_cells {
    lassign [net_boxes $inst $placed $free_inputs] xs ys
    if { [llength $xs] > 0 } {
      $inst setLocation [median $xs] [median $ys]
    }
  }
}

# SPARE CHOICE
# New registers take their channel's clocked spare at the biquad output register's leaf. Gates
# take the nearest free spare of their cell, or of the same function at another drive, scarce
# cells first; a few sweeps then move each gate to a nearer free spare once its neighbours have
# theirs.
proc function_of { master } {
  regsub {_\d+$} $master {}
}
proc candidates { master } {
  global free
  if { [dict exists $free $master] && [llength [dict get $free $master]] } {
    return [dict get $free $master]
  }
  set found {}
  dict for {other insts} $free {
    if { [function_of $other] eq [function_of $master] } {
      lappend found {*}$insts
    }
  }
  return $found
}
proc take { spare } {
  global free
  set master [[$spare getMaster] getName]
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $spare]
}
proc give_back { spare } {
  global free
  dict lappend free [[$spare getMaster] getName] $spare
}
proc nearest { pool x y } {
  set best ""
  set best_distance 1e18
  foreach spare $pool {
    lassign [$spare getLocation] sx sy
    set distance [expr { abs($sx - $x) + abs($sy - $y) }]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best $spare
    }
  }
  return $best
}

set assigned {}
set gates {}
foreach inst $new_cells {
  set master [[$inst getMaster] getName]
  if { [string match *df* $master] } {
    if { ![regexp {^u_channel(\d)/} [$inst getName] - channel] } {
      error "new register [$inst getName] belongs to no channel"
    }
    set spare [$block findInst spare_ck_ch${channel}_0]
    if { $spare eq "NULL" || ![spare_free $spare] } {
      error "no free clocked spare for [$inst getName]"
    }
    if { [lsearch -exact [candidates [[$spare getMaster] getName]] $spare] >= 0 } {
      take $spare
    }
    dict set assigned [$inst getName] $spare
  } else {
    lappend gates [list $inst [llength [candidates $master]]]
  }
}
set gates [lmap item [lsort -integer -index 1 $gates] { lindex $item 0 }]
foreach inst $gates {
  lassign [$inst getLocation] x y
  set spare [nearest [candidates [[$inst getMaster] getName]] $x $y]
  if { $spare eq "" } {
    error "no free spare for [$inst getName] ([[$inst getMaster] getName])"
  }
  take $spare
  dict set assigned [$inst getName] $spare
}
for { set sweep 0 } { $sweep < 4 } { incr sweep } {
  foreach inst $new_cells {
    dict set placed [$inst getName] 1
    lassign [[dict get $assigned [$inst getName]] getLocation] x y
    $inst setLocation $x $y
  }
  set moves 0
  foreach inst $gates {
    lassign [net_boxes $inst $placed $free_inputs] xs ys
    if { [llength $xs] == 0 } {
      continue
    }
    set current [dict get $assigned [$inst getName]]
    set spare [nearest [concat [candidates [[$current getMaster] getName]] [list $current]] [median $xs] [median $ys]]
    if { $spare ne $current } {
      give_back $current
      take $spare
      dict set assigned [$inst getName] $spare
      lassign [$spare getLocation] x y
      $inst setLocation $x $y
      incr moves
    }
  }
  puts "ECO spare sweep $sweep: $moves gates moved to a nearer spare"
}

# COMPACT CONES
# The netlist patch of a register's input is a cone some 14 gates deep that reads loop nets spread
# over the biquad. Placed gate by gate beside its nets, it hopped between spare groups at every
# level. Each connected cone is therefore gathered on the free spares nearest its middle, scarce
# cells first, and then improved by moves and swaps among those spares that shorten its nets.
proc cone_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} } {
      lappend nets $net
    }
  }
  return $nets
}
proc net_length { net } {
  set box {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if { $box eq "" } {
      set box [list $x $y $x $y]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr { min($x0, $x) }] [expr { min($y0, $y) }] [expr { max($x1, $x) }] [expr { max($y1, $y) }]]
    }
  }
  if { $box eq "" } {
    return 0
  }
  lassign $box x0 y0 x1 y1
  return [expr { $x1 - $x0 + $y1 - $y0 }]
}
proc nets_length { nets } {
  set total 0
  foreach net [lsort -unique $nets] {
    incr total [net_length $net]
  }
  return $total
}

set cone_cells {}
foreach inst $gates {
  if { ![dict exists $hand_cells [$inst getName]] } {
    dict set cone_cells [$inst getName] $inst
  }
}
set cones {}
set seen {}
dict for {name inst} $cone_cells {
  if { [dict exists $seen $name] } {
    continue
  }
  set cone {}
  set front [list $inst]
  dict set seen $name 1
  while { [llength $front] } {
    set next {}
    foreach member $front {
      lappend cone $member
      foreach net [cone_nets $member] {
        foreach iterm [$net getITerms] {
          set other [[$iterm getInst] getName]
          if { [dict exists $cone_cells $other] && ![dict exists $seen $other] } {
            dict set seen $other 1
            lappend next [dict get $cone_cells $other]
          }
        }
      }
    }
    set front $next
  }
  lappend cones $cone
}

# A cone that reads a biquad loop gathers on that loop's island of spares (flow/spares.tcl).
proc cone_channel { cone } {
  foreach inst $cone {
    foreach net [cone_nets $inst] {
      if { [regexp {^u_channel(\d)/u_biquad/} [$net getName] - channel] } {
        return $channel
      }
    }
  }
  return ""
}
foreach cone $cones {
  set xs [lmap inst $cone { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $cone { lindex [$inst getLocation] 1 }]
  set channel [cone_channel $cone]
  set island [lmap inst [$block getInsts] {
    if { $channel ne "" && [string match spare_i${channel}_* [$inst getName]] } { set inst } else continue
  }]
  if { [llength $island] } {
    set xs [lmap inst $island { lindex [$inst getLocation] 0 }]
    set ys [lmap inst $island { lindex [$inst getLocation] 1 }]
  }
  set anchor_x [median $xs]
  set anchor_y [median $ys]
  foreach inst $cone {
    give_back [dict get $assigned [$inst getName]]
  }
  set order [lsort -integer -index 1 [lmap inst $cone { list $inst [llength [candidates [[$inst getMaster] getName]]] }]]
  foreach item $order {
    set inst [lindex $item 0]
    set spare [nearest [candidates [[$inst getMaster] getName]] $anchor_x $anchor_y]
    take $spare
    dict set assigned [$inst getName] $spare
    $inst setLocation {*}[$spare getLocation]
  }

  set reach [expr { 120 * $dbu }]
  for { set sweep 0 } { $sweep < 4 } { incr sweep } {
    set improved 0
    foreach inst $cone {
      set current [dict get $assigned [$inst getName]]
      set master [[$current getMaster] getName]
      set options {}
      foreach spare [candidates $master] {
        lassign [$spare getLocation] sx sy
        if { abs($sx - $anchor_x) + abs($sy - $anchor_y) <= $reach } {
          lappend options [list $spare ""]
        }
      }
      foreach other $cone {
        if { $other ne $inst && [[[dict get $assigned [$other getName]] getMaster] getName] eq $master } {
          lappend options [list [dict get $assigned [$other getName]] $other]
        }
      }
      set nets [cone_nets $inst]
      set best_gain 0
      set best ""
      set here [$current getLocation]
      foreach option $options {
        lassign $option spare other
        set touched $nets
        if { $other ne "" } {
          lappend touched {*}[cone_nets $other]
        }
        set length_before [nets_length $touched]
        $inst setLocation {*}[$spare getLocation]
        if { $other ne "" } {
          $other setLocation {*}$here
        }
        set gain [expr { $length_before - [nets_length $touched] }]
        $inst setLocation {*}$here
        if { $other ne "" } {
          $other setLocation {*}[$spare getLocation]
        }
        if { $gain > $best_gain } {
          set best_gain $gain
          set best $option
        }
      }
      if { $best ne "" } {
        lassign $best spare other
        if { $other eq "" } {
          give_back $current
          take $spare
        } else {
          dict set assigned [$other getName] $current
          $other setLocation {*}$here
        }
        dict set assigned [$inst getName] $spare
        $inst setLocation {*}[$spare getLocation]
        incr improved
      }
    }
    if { $improved == 0 } {
      break
    }
  }
  puts [format "ECO cone of %d gates gathered at (%.0f, %.0f) um, %.0f um of its nets" [llength $cone] \
    [expr { $anchor_x / double($dbu) }] [expr { $anchor_y / double($dbu) }] \
    [expr { [nets_length [concat {*}[lmap inst $cone { cone_nets $inst }]]] / double($dbu) }]]
}

# FOLDING
# Each new cell's connections go to its spare, whose tie connections are cut first; the new cell
# and, for a register, its output net go. A register's loads join the clocked spare's output
# net, which keeps its place in the scan chain.
set used_report {}
foreach inst $new_cells {
  set spare [dict get $assigned [$inst getName]]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  $spare setDoNotTouch 0
  set register [string match spare_ck_* [$spare getName]]
  dict for {pin net} $pins {
    set target [$spare findITerm $pin]
    if { $target eq "NULL" } {
      error "[$spare getName] has no pin $pin"
    }
    if { $register && $pin eq "Q" } {
      set spare_q [$target getNet]
      foreach load [$net getITerms] {
        $load disconnect
        $load connect $spare_q
      }
      odb::dbNet_destroy $net
      continue
    }
    set old [$target getNet]
    if { $old ne "NULL" } {
      $old setDoNotTouch 0
      $target disconnect
    }
    $target connect $net
  }
  foreach iterm [$spare getITerms] {
    if { [$iterm isInputSignal] && [tied_low $iterm] && !($register && [[$iterm getMTerm] getName] in {SCD SCE CLK}) } {
      error "[$spare getName]/[[$iterm getMTerm] getName] stays tied low"
    }
  }
  dict lappend used_report [[$spare getMaster] getName] [$spare getName]
}

# NEAREST COPY OF A BUFFERED NET
set moved_inputs 0
dict for {pin root} $free_inputs {
  regexp {^(.*)/([^/]+)$} $pin - name terminal
  set spare [dict get $assigned $name]
  set iterm [$spare findITerm $terminal]
  lassign [$spare getLocation] x y
  set best [$iterm getNet]
  set best_distance 1e18
  foreach copy [tree_nets $root] {
    set driver [$copy getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr { abs($dx - $x) + abs($dy - $y) }]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best $copy
    }
  }
  if { $best ne [$iterm getNet] } {
    $iterm disconnect
    $iterm connect $best
    incr moved_inputs
  }
}
puts "ECO $moved_inputs spare inputs moved to a nearer copy of their net"

# TIMING ON SIGN-OFF'S PARASITICS
# Changed nets on placement estimates, the rest as extracted
proc changed_net_list { } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ni {POWER GROUND} && (![dict exists $::before [$net getName]]
         || [dict get $::before [$net getName]] ne [net_pins $net]) } {
      lappend nets $net
    }
  }
  return $nets
}
proc estimate_nets { nets } {
  foreach net $nets {
    est::estimate_parasitic_net [get_nets [$net getName]]
  }
}
proc worst_slack_to { pins min_max } {
  set worst ""
  foreach path [find_timing_paths -to $pins -path_delay $min_max -group_path_count 1] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}
proc report_channels { title } {
  foreach channel {0 1} {
    set groups [list loop [get_pins u_channel$channel/u_biquad/state_s*/D] \
      round_up [get_pins spare_ck_ch${channel}_0/D] channel [get_pins u_channel$channel/*/D]]
    set line [format "ECO TIMING %-12s channel %d" $title $channel]
    foreach {name pins} $groups {
      append line [format "  %s setup %.3f hold %.3f" $name [worst_slack_to $pins max] [worst_slack_to $pins min]]
    }
    puts $line
  }
}
estimate_parasitics -placement
sta::set_path_divider |
read_spef -corner slow $::env(ECO_SPEF_DIR)/ss_100C_1v60.spef
sta::set_path_divider /
estimate_nets [changed_net_list]
report_channels "before taps"

# LOOP TAPS
# A loop net that drives new cells carries their wire to the island, and the state registers lost
# their reserve to that load. Each such net with less than 0.3 ns of setup slack to state_s (the
# loop's reserve in the flow) has its new loads moved behind one spare buffer near its driver, in
# rounds until no loop tap is left under it. The loop is searched as in flow/spares.tcl but
# without its depth limit, because the worst taps lie nine levels ahead of state_s.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}
set loop_nets {}
foreach channel {0 1} {
  set front {}
  foreach inst [$block getInsts] {
    if { [regexp "^u_channel$channel/u_biquad/state_s\\\\\\\[\\d+\\\\\\\]" [$inst getName]] } {
      lappend front [[$inst findITerm D] getNet]
    }
  }
  set seen {}
  while { [llength $front] } {
    set next {}
    foreach net $front {
      if { $net eq "NULL" || [dict exists $loop_nets [$net getName]] } {
        continue
      }
      dict set loop_nets [$net getName] $channel
      set driver [driver_of $net]
      if { $driver eq "" } {
        continue
      }
      set inst [$driver getInst]
      if { [dict exists $seen [$inst getName]] || [string match *df* [[$inst getMaster] getName]]
           || [[$inst getMaster] isBlock] || [is_spare $inst] } {
        continue
      }
      dict set seen [$inst getName] 1
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND CLOCK} } {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
}

set used_spares {}
dict for {name spare} $assigned {
  dict set used_spares [$spare getName] 1
}
proc new_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if { [dict exists $::used_spares [$inst getName]] && [$iterm isInputSignal]
         && [lsearch -exact [dict get $::before [$net getName]] $pin] < 0 } {
      lappend loads $iterm
    }
  }
  return $loads
}
proc tap_slack { net } {
  set channel [dict get $::loop_nets [$net getName]]
  set driver [driver_of $net]
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set worst ""
  foreach path [find_timing_paths -through $pin -to [get_pins u_channel$channel/u_biquad/state_s*/D] \
                  -path_delay max -group_path_count 1] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}
# A loop spare buffer serves when it stands within 30 um of the driver, otherwise the nearest
# free one does.
proc tap_buffer { channel x y } {
  set pool {}
  foreach master {sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_6} {
    if { [dict exists $::free $master] } {
      lappend pool {*}[dict get $::free $master]
    }
  }
  set loop_pool {}
  foreach spare $pool {
    lassign [$spare getLocation] sx sy
    if { [string match spare_bq${channel}_* [$spare getName]] && abs($sx - $x) + abs($sy - $y) <= 30 * $::dbu } {
      lappend loop_pool $spare
    }
  }
  if { [llength $loop_pool] } {
    return [nearest $loop_pool $x $y]
  }
  return [nearest $pool $x $y]
}
proc distance_to { inst x y } {
  lassign [$inst getLocation] ix iy
  expr { abs($ix - $x) + abs($iy - $y) }
}

set tap_reserve 0.3
set taps {}
set tap_names {}
foreach net [changed_net_list] {
  if { [dict exists $before [$net getName]] && [dict exists $loop_nets [$net getName]] && [llength [new_loads $net]] } {
    lappend tap_names [$net getName]
  }
}
puts "ECO [llength $tap_names] loop nets drive new cells"
for { set round 0 } { $round < 4 } { incr round } {
  set wanted {}
  foreach name $tap_names {
    if { [dict exists $taps $name] } {
      continue
    }
    set slack [tap_slack [$block findNet $name]]
    if { $slack ne "" && $slack < $tap_reserve } {
      lappend wanted [list $name $slack]
    }
  }
  if { [llength $wanted] == 0 } {
    break
  }
  foreach item [lsort -real -index 1 $wanted] {
    lassign $item name slack
    set net [$block findNet $name]
    set channel [dict get $loop_nets $name]
    set driver [driver_of $net]
    lassign [[$driver getInst] getLocation] x y
    set loads [new_loads $net]
    set reach [tcl::mathfunc::min {*}[lmap load $loads { distance_to [$load getInst] $x $y }]]
    set buffer [tap_buffer $channel $x $y]
    if { $buffer eq "" } {
      error "no free spare buffer for the loop tap $name"
    }

    # A buffer no nearer than half the way to the new loads would leave the loop net as long.
    set gap [distance_to $buffer $x $y]
    if { $gap > $reach / 2 } {
      puts [format "ECO TAP round %d %s slack %.3f ns left as it is: nearest free buffer %s at %.1f um, new loads at %.1f um" \
        $round $name $slack [$buffer getName] [expr { $gap / double($dbu) }] [expr { $reach / double($dbu) }]]
      dict set taps $name ""
      continue
    }
    take $buffer
    $buffer setDoNotTouch 0
    foreach iterm [$buffer getITerms] {
      if { [$iterm isInputSignal] && [tied_low $iterm] } {
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
      }
    }
    set output [odb::dbNet_create $block eco_tap_[dict size $taps]]
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    dict set used_spares [$buffer getName] 1
    dict lappend used_report [[$buffer getMaster] getName] [$buffer getName]
    dict set taps $name [$buffer getName]
    puts [format "ECO TAP round %d %s slack %.3f ns, %d new loads at %.1f um moved behind %s at %.1f um" $round $name \
      $slack [llength $loads] [expr { $reach / double($dbu) }] [$buffer getName] [expr { $gap / double($dbu) }]]
    estimate_nets [list $net $output]
  }
}

# GATES BESIDE THE TAP
# Where no free buffer stands nearer to a tap's driver than half the way to its new loads, the
# cone gate that reads the tap moves instead to a free spare of its cell near the driver. A move
# stays only when the worse of the channel's loop and round_up setup gets better, because the
# gate then drives the cone's wire back to the island.
proc move_gate { from to } {
  set nets {}
  foreach iterm [$from getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set nets [[$iterm getMTerm] getName] $net
      $iterm disconnect
    }
  }
  if { [dict exists $::start_pins [$from getName]] } {
    foreach {pin name} [dict get $::start_pins [$from getName]] {
      set net [[ord::get_db_block] findNet $name]
      $net setDoNotTouch 0
      [$from findITerm $pin] connect $net
    }
  }
  $from setDoNotTouch 1
  $to setDoNotTouch 0
  foreach iterm [$to getITerms] {
    if { [$iterm isInputSignal] && [tied_low $iterm] } {
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
    }
  }
  dict for {pin net} $nets {
    [$to findITerm $pin] connect $net
  }
  give_back $from
  take $to
  dict unset ::used_spares [$from getName]
  dict set ::used_spares [$to getName] 1
  estimate_nets [dict values $nets]
}
proc loop_worst { channel } {
  expr { min([worst_slack_to [get_pins u_channel$channel/u_biquad/state_s*/D] max],
             [worst_slack_to [get_pins spare_ck_ch${channel}_0/D] max]) }
}
proc nearest_few { pool x y count } {
  set ranked [lsort -integer -index 1 [lmap spare $pool { list $spare [distance_to $spare $x $y] }]]
  lmap item [lrange $ranked 0 [expr { $count - 1 }]] { lindex $item 0 }
}

set gate_moves {}
for { set round 0 } { $round < 4 } { incr round } {
  set moved 0
  dict for {name buffer} $taps {
    if { $buffer ne "" } {
      continue
    }
    set net [$block findNet $name]
    set channel [dict get $loop_nets $name]
    lassign [[[driver_of $net] getInst] getLocation] x y
    foreach load [new_loads $net] {
      set gate [$load getInst]
      if { [string match spare_ck_* [$gate getName]] } {
        continue
      }
      set master [[$gate getMaster] getName]
      set current [loop_worst $channel]
      set best ""
      set best_slack $current
      if { ![dict exists $free $master] } {
        continue
      }
      foreach spare [nearest_few [dict get $free $master] $x $y 3] {
        if { [distance_to $spare $x $y] >= [distance_to $gate $x $y] } {
          continue
        }
        move_gate $gate $spare
        set slack [loop_worst $channel]
        move_gate $spare $gate
        if { $slack > $best_slack + 0.005 } {
          set best $spare
          set best_slack $slack
        }
      }
      if { $best ne "" } {
        move_gate $gate $best
        dict set gate_moves [$best getName] [$gate getName]
        puts [format "ECO TAP GATE round %d %s: %s moved to %s, %.1f um from the driver, channel %d loop and round_up %.3f -> %.3f ns" \
          $round $name [$gate getName] [$best getName] [expr { [distance_to $best $x $y] / double($dbu) }] \
          $channel $current $best_slack]
        incr moved
        break
      }
    }
  }
  if { $moved == 0 } {
    break
  }
}

set buffered [llength [lmap {name buffer} $taps { if { $buffer ne "" } { set buffer } else continue }]]
puts "ECO LOOP TAPS [dict size $taps] under the reserve, $buffered of them buffered, [dict size $gate_moves] cone gates moved beside them"
set used_report {}
foreach name [lsort [dict keys $used_spares]] {
  dict lappend used_report [[[$block findInst $name] getMaster] getName] $name
}
report_channels "after taps"

# NOTHING PLACED, MOVED OR ADDED
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_cells $name] ||
       [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    puts "ECO cell changed: $name"
    incr changed_cells
  }
}
if { $changed_cells > 0 || [llength [$block getInsts]] != [dict size $start_cells] } {
  error "$changed_cells cells added, moved or resized; a metal-only change keeps every cell"
}

# CHANGED NETS
set changed_nets [changed_net_list]
set net_file [open $flow_dir/eco_nets.txt w]
foreach net $changed_nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  puts $net_file [$net getName]
}
close $net_file
puts "ECO [llength $changed_nets] nets to route again"

# SPARES TAKEN
# Beside each cell the free spares of it that stood within 150 um of a start cell on a changed
# net; the pool is sized to hold twice what the change takes.
set loads {}
foreach net $changed_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![is_spare $inst] } {
      dict set loads [$inst getName] [$inst getLocation]
    }
  }
}
proc near_loads { inst } {
  lassign [$inst getLocation] x y
  dict for {name place} $::loads {
    lassign $place lx ly
    if { hypot($lx - $x, $ly - $y) <= 150 * $::dbu } {
      return 1
    }
  }
  return 0
}
set used_count 0
set short 0
set report [open $flow_dir/reports/eco_spares.txt w]
puts $report "spare cells taken by the change, by cell, and free spares of that cell within 150 um"
puts $report "of the [dict size $loads] start cells on its nets"
dict for {master names} $used_report {
  set near [llength [lmap spare [dict get $start_free $master] { if { [near_loads $spare] } { set spare } else continue }]]
  set verdict [expr { $near >= 2 * [llength $names] ? "twice" : "SHORT" }]
  if { $verdict eq "SHORT" } {
    incr short
  }
  set line [format "  %-32s %3d taken %4d near  %s" $master [llength $names] $near $verdict]
  puts $report $line
  puts "ECO SPARES $line"
  incr used_count [llength $names]
}
puts $report [format "  %-32s %3d taken, %d cells with less than twice near" total $used_count $short]
puts $report "\nspare cells taken"
dict for {master names} $used_report {
  foreach name [lsort $names] {
    puts $report "  $name $master"
  }
}
close $report
puts "ECO SPARES $used_count spare cells taken"

# TIMING AFTER THE CHANGE
estimate_nets $changed_nets
puts "ECO timing after the patch"
report_worst_slack -max
report_worst_slack -min
set through {}
foreach net $changed_nets {
  lappend through {*}[get_pins -of_objects [get_nets [$net getName]]]
}
report_checks -path_delay max -through $through -format end -group_path_count 10

file copy -force $::env(ECO_CHAINS) $flow_dir/scan_chains.txt
write_db $flow_dir/eco_spares.odb
