set_thread_count 8

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set liberty_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set flow_dir build/flow
if { [info exists ::env(FLOW_DIR)] } {
  set flow_dir $::env(FLOW_DIR)
}
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8}

# CORNERS
# The SRAMs ship a typical view only, which stands in at both corners. STA_CORNER loads one corner
# alone, as sign-off does: with both in one session a generated clock mixes their latencies.
set corners {slow fast}
if { [info exists ::env(STA_CORNER)] } {
  set corners $::env(STA_CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  set lib [dict get {slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib} $corner]
  read_liberty -corner $corner $liberty_dir/$lib
  foreach master $sram_masters {
    read_liberty -corner $corner build/views/lib/$master.lib
  }
}

# CONSTRAINTS
proc read_timing_setup { {mode func} } {
  global platform_dir sram_masters
  read_sdc constraints/jig_$mode.sdc
  source $platform_dir/setRC.tcl

  # scan_en is left free in the flow, so that the resizer buffers its 2,000 loads and shift
  # paths are repaired too. Sign-off holds it at 0 in the functional mode.
  if { $mode eq "func" } {
    unset_case_analysis [get_ports scan_en]
    set_input_delay 6.0 -clock clk [get_ports scan_en]
  }

  # 5% on-chip variation on cells and nets, 10% on the typical-only SRAM views
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  foreach master $sram_masters {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$master]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$master]
  }
}

# ECO GUARD BAND
# The two planned ECOs add logic ahead of the E5 sums and the biquad output registers, which must
# keep 2.5 and 1.0 ns of setup slack at ss, and ECO B reads the biquad loop, whose state registers
# keep 0.3 ns. Every repair sees that reserve as extra setup
# uncertainty on those registers' clock pins (0.364 ns is the word clock's own). A pin
# uncertainty replaces the clock's for hold too, so the hold value is set again. Reports leave it
# out and print the reserve instead.
proc set_eco_guard_band { } {
  foreach {pattern reserve} {
    u_channel*/sum_e5*/CLK 2.5
    u_channel*/u_biquad/filter_out*/CLK 1.0
    u_channel*/u_biquad/state_s*/CLK 0.3
  } {
    set pins [get_pins $pattern]
    set_clock_uncertainty -setup [expr { 0.364 + $reserve }] $pins
    set_clock_uncertainty -hold 0.05 $pins
  }
}
