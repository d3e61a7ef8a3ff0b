foreach name {ECO_METAL_DB ECO_METAL_NETS ECO_METAL_OUT} {
  if { ![info exists ::env($name)] } {
    error "$name is not set"
  }
}
set threads 8
if { [info exists ::env(THREADS)] } {
  set threads $::env(THREADS)
}
set_thread_count $threads
set out_dir $::env(ECO_METAL_OUT)
set work_dir $out_dir/eco_metal

set changed {}
set stream [open $::env(ECO_METAL_NETS)]
foreach line [split [read $stream] \n] {
  set name [string trim $line]
  if { $name ne "" } {
    dict set changed $name 1
  }
}
close $stream
if { [dict size $changed] == 0 } {
  error "no nets in $::env(ECO_METAL_NETS)"
}

# Wire opcodes of a net as a list, with the decoder's junction ids kept so that branches can be
# encoded again in another database.
proc wire_ops { wire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    } elseif { $op == $odb::dbWireDecoder_PATH } {
      lappend ops [list PATH [[$decoder getLayer] getName] [$decoder getWireType]]
    } elseif { $op == $odb::dbWireDecoder_JUNCTION } {
      lappend ops [list JUNCTION [$decoder getJunctionValue] [[$decoder getLayer] getName] \
        [$decoder getWireType]]
    } elseif { $op == $odb::dbWireDecoder_POINT } {
      lappend ops [list POINT [$decoder getJunctionId] {*}[$decoder getPoint]]
    } elseif { $op == $odb::dbWireDecoder_POINT_EXT } {
      lappend ops [list POINT_EXT [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
    } elseif { $op == $odb::dbWireDecoder_TECH_VIA } {
      lappend ops [list TECH_VIA [$decoder getJunctionId] [[$decoder getTechVia] getName]]
    } elseif { $op == $odb::dbWireDecoder_VIA } {
      lappend ops [list VIA [$decoder getJunctionId] [[$decoder getVia] getName]]
    } elseif { $op == $odb::dbWireDecoder_RECT } {
      # getRect's output arguments are not wrapped for Tcl: the four offsets are the operands
      # stored from the opcode on.
      set id [$decoder getJunctionId]
      lappend ops [list RECT [$wire getData $id] [$wire getData [expr { $id + 1 }]] \
        [$wire getData [expr { $id + 2 }]] [$wire getData [expr { $id + 3 }]]]
    } elseif { $op == $odb::dbWireDecoder_ITERM } {
      set iterm [$decoder getITerm]
      lappend ops [list ITERM [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    } elseif { $op == $odb::dbWireDecoder_BTERM } {
      lappend ops [list BTERM [[$decoder getBTerm] getName]]
    } else {
      error "wire of [[$wire getNet] getName]: opcode $op is not handled"
    }
  }
  return $ops
}

if { [info exists ::env(ECO_METAL_STEP)] && $::env(ECO_METAL_STEP) eq "route" } {
  # SCRATCH SESSION
  # Routing with held nets made special crashes on a design read from the .odb, so this session
  # reads the DEF that the main session wrote. Its result is only the changed nets' wire opcodes.
  set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
  read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
  foreach master {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    read_lef build/views/lef/$master.lef
  }
  read_def $work_dir/input.def
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]

  # HELD NETS AS SPECIAL WIRES
  # Each routed shape becomes a special box: path segments keep their layer width and end
  # extension, vias and patches stay where they are. The router then sees them as fixed. The
  # boxes are COREWIRE because the router extends both ends of a special box of shape NONE by half
  # its width.
  set held 0
  set boxes 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [dict exists $changed [$net getName]] } {
      continue
    }
    $net setSpecial
    incr held
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set layer ""
    set last {}
    foreach op [wire_ops $wire] {
      switch [lindex $op 0] {
        PATH - JUNCTION {
          set layer [$tech findLayer [lindex $op end-1]]
          set half [expr { [$layer getWidth] / 2 }]
          set last {}
        }
        POINT - POINT_EXT {
          lassign $op kind id x y ext
          if { $kind eq "POINT" } {
            set ext $half
          }
          set point [list $x $y $ext]
          if { [llength $last] > 0 } {
            lassign $last x0 y0 ext0
            if { $x0 == $x } {
              if { $y0 > $y } {
                lassign [list $x $y $ext $x0 $y0 $ext0] x0 y0 ext0 x y ext
              }
              odb::dbSBox_create $swire $layer [expr { $x - $half }] [expr { $y0 - $ext0 }] \
                [expr { $x + $half }] [expr { $y + $ext }] COREWIRE
            } elseif { $y0 == $y } {
              if { $x0 > $x } {
                lassign [list $x $y $ext $x0 $y0 $ext0] x0 y0 ext0 x y ext
              }
              odb::dbSBox_create $swire $layer [expr { $x0 - $ext0 }] [expr { $y - $half }] \
                [expr { $x + $ext }] [expr { $y + $half }] COREWIRE
            } else {
              error "[$net getName]: diagonal segment at $x $y"
            }
            incr boxes
          }
          set last $point
        }
        TECH_VIA - VIA {
          if { [lindex $op 0] eq "TECH_VIA" } {
            set via [$tech findVia [lindex $op 2]]
          } else {
            set via [$block findVia [lindex $op 2]]
          }
          odb::dbSBox_create $swire $via [lindex $last 0] [lindex $last 1] COREWIRE
          incr boxes
          if { [[$via getBottomLayer] getName] eq [$layer getName] } {
            set layer [$via getTopLayer]
          } else {
            set layer [$via getBottomLayer]
          }
          set half [expr { [$layer getWidth] / 2 }]
          set last [list [lindex $last 0] [lindex $last 1] $half]
        }
        RECT {
          lassign $op kind dx1 dy1 dx2 dy2
          lassign $last x y
          odb::dbSBox_create $swire $layer [expr { $x + $dx1 }] [expr { $y + $dy1 }] \
            [expr { $x + $dx2 }] [expr { $y + $dy2 }] COREWIRE
          incr boxes
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  puts "held nets $held, special boxes $boxes"

  # GLOBAL ROUTE
  set_routing_layers -signal met1-met3
  set_global_routing_layer_adjustment met1 0.45
  set_global_routing_layer_adjustment met2 0.35
  set_global_routing_layer_adjustment met3 0.1
  global_route -verbose

  # DETAILED ROUTE
  # Capped at 40 iterations, so that the stage ends within about 45 minutes at 4 threads. What
  # is left then stays in the DRC report, and the main session fails on it.
  detailed_route -output_drc $work_dir/route_drc.rpt -verbose 1 -droute_end_iter 40

  # CHANGED WIRES
  set stream [open $work_dir/changed_wires.txt w]
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      puts $stream [list $name {}]
    } else {
      puts $stream [list $name [wire_ops $wire]]
    }
  }
  close $stream
  exit
}

# MAIN SESSION
read_db $::env(ECO_METAL_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
file delete -force $work_dir $out_dir/results
file mkdir $work_dir $out_dir/results

# INPUT CHECKS
# A changed net that still has wiring, or a held net of two or more pins without any, means the
# patch was not prepared as this stage expects.
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "changed net $name is not in the database"
  }
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    error "changed net $name is a special or supply net"
  }
  if { [$net getWire] ne "NULL" } {
    error "changed net $name still has its old wiring"
  }
}
set unrouted {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] ne "NULL" } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 } {
    lappend unrouted [$net getName]
  }
}
if { [llength $unrouted] > 0 } {
  error "[llength $unrouted] held nets have no wiring, first [lrange $unrouted 0 4]"
}
write_def $work_dir/input.def

# SCRATCH ROUTE
set openroad_exe openroad
if { [info exists ::env(OPENROAD_EXE)] } {
  set openroad_exe $::env(OPENROAD_EXE)
}
set ::env(ECO_METAL_STEP) route
set start [clock seconds]
if { [catch { exec $openroad_exe -no_init -exit [info script] > $work_dir/route.log 2>@1 } message] } {
  error "scratch route failed ($message), see $work_dir/route.log"
}
unset ::env(ECO_METAL_STEP)
puts "scratch route [expr { [clock seconds] - $start }] s"

# DETAILED ROUTE DRC
if { ![file exists $work_dir/route_drc.rpt] } {
  error "no DRC report from the detailed route"
}
set stream [open $work_dir/route_drc.rpt]
set report [read $stream]
close $stream
set violations [regexp -all -line {^\s*violation type:} $report]
puts "detailed route DRC violations $violations"

# VIOLATIONS AT SPARE PINS
set spare_pins {}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
        set box [$iterm getBBox]
        lappend spare_pins [list "[$inst getName]/[[$iterm getMTerm] getName]" \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set at_spares 0
set type ""
set sources ""
set margin [expr { round(0.14 * $dbu) }]
foreach line [split $report \n] {
  if { [regexp {violation type:\s*(.*)$} $line - type] } {
    set type [string trim $type]
    continue
  }
  if { [regexp {srcs:\s*(.*)$} $line - sources] } {
    continue
  }
  if { ![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} $line - \
         x0 y0 x1 y1 layer] } {
    continue
  }
  lassign [lmap value [list $x0 $y0 $x1 $y1] { expr { round($value * $dbu) } }] x0 y0 x1 y1
  set pins {}
  foreach pin $spare_pins {
    lassign $pin name px0 py0 px1 py1
    if { $px0 - $margin <= $x1 && $px1 + $margin >= $x0 && $py0 - $margin <= $y1 && $py1 + $margin >= $y0 } {
      lappend pins $name
    }
  }
  if { [llength $pins] } {
    incr at_spares
  }
  puts [format "violation %-16s %-5s (%.3f, %.3f) %s, %s" $type $layer [expr { $x0 / double($dbu) }] \
    [expr { $y0 / double($dbu) }] [expr { [llength $pins] ? "at spare pin [join $pins {, }]" : "not at a spare pin" }] \
    [string trim $sources]]
}
if { $violations > 0 } {
  error "$violations DRC violations left in $work_dir/route_drc.rpt, $at_spares of them at spare pins"
}

# SPLICE
set encoder [odb::dbWireEncoder]
set lengths {}
set vias {}
set stream [open $work_dir/changed_wires.txt]
set routed 0
while { [gets $stream line] >= 0 } {
  lassign $line name ops
  set net [$block findNet $name]
  if { [llength $ops] == 0 } {
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 } {
      error "changed net $name was not routed"
    }
    puts "changed net $name has fewer than two pins and no wire"
    continue
  }
  incr routed
  $encoder begin [odb::dbWire_create $net]
  set ids {}
  set layer ""
  set last {}
  foreach op $ops {
    switch [lindex $op 0] {
      PATH {
        set layer [$tech findLayer [lindex $op 1]]
        $encoder newPath $layer [lindex $op 2]
        set last {}
      }
      JUNCTION {
        set layer [$tech findLayer [lindex $op 2]]
        $encoder newPath [dict get $ids [lindex $op 1]] [lindex $op 3]
        set last {}
      }
      POINT {
        lassign $op kind id x y
        dict set ids $id [$encoder addPoint $x $y]
      }
      POINT_EXT {
        lassign $op kind id x y ext
        dict set ids $id [$encoder addPoint $x $y $ext]
      }
      TECH_VIA {
        set via [$tech findVia [lindex $op 2]]
        dict set ids [lindex $op 1] [$encoder addTechVia $via]
      }
      VIA {
        set via [$block findVia [lindex $op 2]]
        if { $via eq "NULL" } {
          error "$name: via [lindex $op 2] of the scratch route is not in the database"
        }
        dict set ids [lindex $op 1] [$encoder addVia $via]
      }
      RECT {
        $encoder addRect {*}[lrange $op 1 4]
      }
      ITERM {
        $encoder addITerm [[$block findInst [lindex $op 1]] findITerm [lindex $op 2]]
      }
      BTERM {
        $encoder addBTerm [$block findBTerm [lindex $op 1]]
      }
    }

    # LAYER USE
    switch [lindex $op 0] {
      POINT - POINT_EXT {
        set point [lrange $op 2 3]
        if { [llength $last] > 0 } {
          set length [expr { abs([lindex $point 0] - [lindex $last 0]) + \
            abs([lindex $point 1] - [lindex $last 1]) }]
          dict incr lengths [$layer getName] $length
        } else {
          dict incr lengths [$layer getName] 0
        }
        set last $point
      }
      TECH_VIA - VIA {
        dict incr vias [$via getName]
        if { [[$via getBottomLayer] getName] eq [$layer getName] } {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
        dict incr lengths [$layer getName] 0
      }
      RECT {
        dict incr lengths [$layer getName] 0
      }
    }
  }
  $encoder end
}
close $stream
puts "nets routed $routed of [dict size $changed]"

# LAYER REPORT
set used_layers {}
foreach {name length} $lengths {
  puts [format "wire length %-5s %10.2f um" $name [expr { double($length) / $dbu }]]
  lappend used_layers $name
}
foreach {name count} $vias {
  set via [$tech findVia $name]
  if { $via eq "NULL" } {
    set via [$block findVia $name]
  }
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if { [$layer getType] eq "CUT" && [lsearch -exact $used_layers [$layer getName]] < 0 } {
      lappend used_layers [$layer getName]
    }
  }
  puts [format "via %-28s %6d" $name $count]
}
puts "layers used by the changed nets: [lsort $used_layers]"
set forbidden {}
foreach name $used_layers {
  if { $name ni {li1 mcon met1 via met2 via2 met3} } {
    lappend forbidden $name
  }
}
if { [llength $forbidden] > 0 } {
  error "changed nets use [join $forbidden {, }]"
}

# ANTENNAS
set antenna_nets 0
foreach name [dict keys $changed] {
  if { [check_antennas -net $name] > 0 } {
    puts "antenna violation on $name"
    incr antenna_nets
  }
}
puts "antenna violations on changed nets $antenna_nets"
if { $antenna_nets > 0 } {
  error "$antenna_nets changed nets break the antenna rules"
}

# RESULTS
write_db $out_dir/results/6_final.odb
write_def $out_dir/results/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]] } {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out_dir/results/6_final.v

# HELD NETS
set python_exe python3
if { [info exists ::env(PYTHON_EXE)] } {
  set python_exe $::env(PYTHON_EXE)
}
if { [catch { exec $python_exe [file dirname [info script]]/eco_metal_compare.py $work_dir/input.def \
  $out_dir/results/6_final.def $::env(ECO_METAL_NETS) } message] } {
  error "held wiring check failed:\n$message"
}
puts $message
