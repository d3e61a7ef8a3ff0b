foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_verilog $::env(SRAM_NETLIST)
link_design -hier $::env(SRAM_TOP)
set block [ord::get_db_block]
set clock_ports $::env(SRAM_CLOCK_PORTS)

# CELL KINDS
set buffer_cell {^sky130_fd_sc_\w+__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$}
set inverter_cell {^sky130_fd_sc_\w+__(inv|clkinv|clkinvlp|bufinv)_\d+$}
set gate_cell {^sky130_fd_sc_\w+__s?dlclkp_\d+$}
set tie_cell {^sky130_fd_sc_\w+__conb_\d+$}

# Flat netlists keep the slashes of their escaped names as "\/" in the database
proc plain { name } {
  return [string map {\\ {}} $name]
}

# The verilog reader joins 1'b0 and 1'b1 to nets of signal type GROUND and POWER
proc constant { net } {
  return [dict get {GROUND 0 POWER 1} [$net getSigType]]
}

proc is_constant { net } {
  return [expr { [$net getSigType] in {GROUND POWER} }]
}

# Each driver is {instance pin master iterm}, with an empty master for a top input port
proc drivers { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      lappend found [list [plain [$inst getName]] [[$iterm getMTerm] getName] [[$inst getMaster] getName] $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] in {INPUT INOUT} } {
      lappend found [list {} [plain [$bterm getName]] {} {}]
    }
  }
  return $found
}

proc driver_text { driver } {
  lassign $driver inst pin master
  if { $master eq "" } {
    return "port $pin"
  }
  return "$inst/$pin ($master)"
}

proc is_tie { driver level } {
  lassign $driver inst pin master
  set pattern [dict get {1 {(?i)(tiehi|tieh)} 0 {(?i)(tielo|tiel)}} $level]
  return [expr { ([regexp $::tie_cell $master] && $pin eq [dict get {1 HI 0 LO} $level])
                 || [regexp $pattern $master] }]
}

# CLOCK TRACE
proc clock_state { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return {0 {not connected}}
  }
  set inversions 0
  set stages {}
  for { set step 0 } { $step < 64 } { incr step } {
    set behind [expr { [llength $stages] ? " behind [lindex $stages end 0]" : "" }]
    if { [is_constant $net] } {
      return [list 0 "constant 1'b[constant $net]$behind"]
    }
    set found [drivers $net]
    if { [llength $found] == 0 } {
      return [list 0 "floating, no driver$behind"]
    }
    if { [llength $found] > 1 } {
      set names [lmap driver [lrange $found 0 2] { driver_text $driver }]
      return [list 0 "[llength $found] drivers: [join $names {, }]"]
    }
    lassign [lindex $found 0] inst pin master output
    if { $master eq "" } {
      if { $pin ni $::clock_ports } {
        return [list 0 "reaches input port $pin, which is no clock"]
      }
      if { $inversions % 2 } {
        return [list 0 "clock $pin inverted by an odd count of inverters"]
      }
      set gates [llength [lsearch -all -regexp -index 1 $stages $::gate_cell]]
      set text "clock $pin through [llength $stages] cells"
      if { $gates } {
        append text ", $gates of them clock gates"
      }
      return [list 1 $text]
    }
    lappend stages [list $inst $master]
    set cell [$output getInst]
    if { [regexp $::gate_cell $master] } {
      set input [$cell findITerm CLK]
    } elseif { [regexp $::buffer_cell $master] || [regexp $::inverter_cell $master] } {
      incr inversions [regexp $::inverter_cell $master]
      set inputs {}
      foreach mterm [[$cell getMaster] getMTerms] {
        if { [$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} } {
          lappend inputs [$mterm getName]
        }
      }
      if { [llength $inputs] != 1 } {
        return [list 0 "$master has inputs [list $inputs], expected one"]
      }
      set input [$cell findITerm [lindex $inputs 0]]
    } else {
      return [list 0 "driven by [driver_text [lindex $found 0]], which is no clock buffer"]
    }
    set net [$input getNet]
    if { $net eq "NULL" } {
      return [list 0 "clock input of $inst not connected"]
    }
  }
  return {0 {more than 64 cells back to a port}}
}

# TIES
proc tie_state { iterm level } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return {0 {not connected}}
  }
  set found [drivers $net]
  set said [dict get {1 high 0 low} $level]
  if { [is_constant $net] } {
    set value [constant $net]
    if { $value == $level && [llength $found] == 0 } {
      return [list 1 "tied $said, constant 1'b$value"]
    }
    set text [expr { $value == $level ? "constant 1'b$value shorted to a driver"
                     : "tied [dict get {1 high 0 low} $value], constant 1'b$value" }]
    if { [llength $found] } {
      append text ", driven by [driver_text [lindex $found 0]]"
    }
    return [list 0 $text]
  }
  if { [llength $found] == 0 } {
    return {0 {floating, no driver}}
  }
  set others {}
  foreach driver $found {
    if { ![is_tie $driver $level] } {
      lappend others $driver
    }
  }
  if { [llength $others] == 0 } {
    return [list 1 "tied $said by [driver_text [lindex $found 0]]"]
  }
  set ties [expr { [llength $found] - [llength $others] }]
  set other [lindex $others 0]
  if { [is_tie $other [expr { !$level }]] } {
    return [list 0 "tied [dict get {1 high 0 low} [expr { !$level }]] by [driver_text $other]"]
  }
  if { [lindex [clock_state $iterm] 0] } {
    return [list 0 "on a clock, driven by [driver_text $other]"]
  }
  return [list 0 "driven by [driver_text $other][expr { $ties ? " and a tie-$said" : "" }]"]
}

# SRAM PINS
set cells [llength [$block getInsts]]
puts "SRAMTIE design [plain [$block getName]] [llength [$block getModules]] $cells"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^sky130_sram_\w+$} $master] } {
    continue
  }
  set name [plain [$inst getName]]
  puts "SRAMTIE sram $name $master [[$inst getModule] getName]"
  foreach {pin kinds} {clk0 clock clk1 {clock high} csb1 high} {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      puts "SRAMTIE pin $name $pin none 0 no pin $pin on $master"
      continue
    }
    foreach kind $kinds {
      set state [expr { $kind eq "clock" ? [clock_state $iterm] : [tie_state $iterm 1] }]
      puts "SRAMTIE pin $name $pin $kind [lindex $state 0] [lindex $state 1]"
    }
  }

  # Every address bit of port 1, reported once
  set bits {}
  set ties {}
  foreach iterm [$inst getITerms] {
    if { [regexp {^addr1\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit] } {
      lappend bits [list $bit $iterm]
    }
  }
  set bad {}
  foreach entry [lsort -integer -index 0 $bits] {
    lassign $entry bit iterm
    lassign [tie_state $iterm 0] ok text
    if { !$ok } {
      lappend bad "addr1\[$bit\] $text"
    } elseif { [regexp {by (\S+)/} $text -> tie] } {
      dict set ties $tie 1
    }
  }
  if { [llength $bits] == 0 } {
    puts "SRAMTIE pin $name addr1 low 0 no pin addr1 on $master"
  } elseif { [llength $bad] } {
    puts "SRAMTIE pin $name addr1 low 0 [llength $bad] of [llength $bits] bits not tied low, [lindex $bad 0]"
  } else {
    set text "all [llength $bits] bits tied low"
    if { [dict size $ties] } {
      append text " by [dict size $ties] tie [expr { [dict size $ties] == 1 ? "cell" : "cells" }]"
    }
    puts "SRAMTIE pin $name addr1 low 1 $text"
  }
}
puts "SRAMTIE done"
