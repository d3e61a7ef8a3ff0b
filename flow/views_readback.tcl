set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set_thread_count 1

# Any message of a reader fails the readback, since it leaves a net or a constraint behind
proc read_cleanly { command file } {
  sta::redirect_string_begin
  set failed [catch { $command $file } message]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if { $failed } {
    error "[file tail $file]: $message"
  }
  if { [regexp {WARNING|ERROR} $messages] } {
    error "[file tail $file] does not read cleanly"
  }
}

# LIBRARIES
# The netlist instantiates the SRAMs, so their flow views are read beside the hand-off set.
set platform_lef $::env(FLOW_HOME)/platforms/sky130hd/lef
read_lef $platform_lef/sky130_fd_sc_hd.tlef
read_lef $platform_lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
  read_lef build/views/lef/$master.lef
}
read_lef $views/jig_top.lef

set liberty [dict get {
  slow sky130_fd_sc_hd__ss_100C_1v60
  fast sky130_fd_sc_hd__ff_n40C_1v95
  typical sky130_fd_sc_hd__tt_025C_1v80
} $corner]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$liberty.lib
foreach master $sram_masters {
  read_liberty build/views/lib/$master.lib
}
read_liberty $views/jig_top_$corner.lib

# NETLIST AND PARASITICS
read_verilog $views/jig_top.v
link_design jig_top
read_cleanly read_spef $views/jig_top_$corner.spef

# A driver without loads has no wire, so the SPEF has nothing for it. Every other driver must be
# annotated in full. A port's net is found by the port's name, as the written netlist names it, and
# a port without such a net counts as unannotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set floating 0
set unannotated {}
foreach line [split $annotation \n] {
  if { [regexp {^Found \d+ (partially )?unannotated} $line -> partially] } {
    set section [expr { $partially eq "" ? "unannotated" : "partial" }]
  } elseif { [regexp {^\s+(\S+)$} $line -> name] } {
    set pin [get_pins -quiet $name]
    if { $pin ne "" } {
      set net [$pin net]
      set terminals 1
    } else {
      set net [get_nets -quiet $name]
      set terminals 2
    }
    if { $net ni {"" NULL} } {
      set terminals [expr { [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] }]
    }
    if { $section eq "unannotated" && $terminals < 2 } {
      incr floating
    } else {
      lappend unannotated "$name ($section)"
    }
  }
}
puts "READBACK $corner $mode SPEF: [llength $unannotated] drivers unannotated, $floating without loads"
if { [llength $unannotated] } {
  puts [join $unannotated \n]
  error "jig_top_$corner.spef leaves [llength $unannotated] driven nets unannotated"
}

# CONSTRAINTS
read_cleanly read_sdc $views/jig_$mode.sdc
set_propagated_clock [all_clocks]

# PORT TIMING
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach {group direction patterns} {
  sequencer    input  seq_*
  axi_inputs   input  axi_*
  scan_inputs  input  {scan_in* scan_en}
  resets       input  {rst_n cfg_rst_n}
  delay_line   output dl_*
  axi_outputs  output axi_*
  scan_outputs output scan_out*
} {
  set ports [get_ports -filter "direction == $direction" $patterns]
  set end [expr { $direction eq "input" ? "-from" : "-to" }]
  set slacks {}
  foreach side {max min} {
    puts "PORTS $group $side"
    report_checks $end $ports -path_delay $side -format full_clock_expanded -digits 3
    set worst ""
    foreach path [find_timing_paths $end $ports -path_delay $side] {
      set slack [get_property $path slack]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
    }
    if { $worst eq "" } {
      lappend slacks none
    } else {
      lappend slacks [format %.3f $worst]
    }
  }
  puts [format "READBACK %-7s %-5s %-12s setup %8s  hold %8s" $corner $mode $group {*}$slacks]
}
