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
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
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
# The held wiring stays, so spares with a pin under another net's met1 (flow/eco_spare_access.py)
# count as 50 um further away: the router left shorts at such pins.
set blocked {}
set stream [open $::env(ECO_BLOCKED)]
foreach line [split [string trim [read $stream]] \n] {
  if { [llength $line] } {
    dict set blocked [lindex $line 0] 1
  }
}
close $stream
set free {}
foreach inst [$block getInsts] {
  if { [is_spare $inst] && ![string match *__conb_* [[$inst getMaster] getName]] && [spare_free $inst] } {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
set free_count 0
dict for {master insts} $free {
  incr free_count [llength $insts]
}
puts "ECO SPARES $free_count free spare cells in the start database, [dict size $blocked] of them with a pin under held met1"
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
    if { [dict exists $::blocked [$spare getName]] } {
      set distance [expr { $distance + 50 * $::dbu }]
    }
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
    # The clocked spares stand where the register's leaf is, so the pin-access filter does not
    # apply to them.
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
        if { abs($sx - $anchor_x) + abs($sy - $anchor_y) <= $reach && ![dict exists $blocked [$spare getName]] } {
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
set changed_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && (![dict exists $before [$net getName]]
       || [dict get $before [$net getName]] ne [net_pins $net]) } {
    lappend changed_nets $net
  }
}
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

# TIMING ON SIGN-OFF'S PARASITICS
# Changed nets on placement estimates, the rest as extracted
estimate_parasitics -placement
sta::set_path_divider |
read_spef -corner slow $::env(ECO_SPEF_DIR)/ss_100C_1v60.spef
sta::set_path_divider /
foreach net $changed_nets {
  est::estimate_parasitic_net [get_nets [$net getName]]
}
puts "ECO timing after the patch"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -through [get_pins -of_objects [get_nets [lmap net $changed_nets { $net getName }]]] \
  -format end -group_path_count 10

file copy -force $::env(ECO_CHAINS) $flow_dir/scan_chains.txt
write_db $flow_dir/eco_spares.odb
