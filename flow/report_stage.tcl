# Reads a stage's database in a session of its own, as report_place.tcl does, with the
# parasitics of that stage: REPORT_STAGE is cts, grt or route. REPORT_MODE is func (default) or
# shift, and STA_CORNER may load one corner alone, as sign-off does.
source flow/load.tcl
set stage $::env(REPORT_STAGE)
set database [dict get {cts 4_cts.odb grt 5_1_grt.odb route 5_2_route.odb final results/6_final.odb} $stage]
read_db $flow_dir/$database
set ::clock_tree_built 1
set mode func
if { [info exists ::env(REPORT_MODE)] } {
  set mode $::env(REPORT_MODE)
}
read_timing_setup $mode

switch $stage {
  cts { estimate_parasitics -placement }
  grt { estimate_parasitics -global_routing }
  default {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  }
}

# SETUP AT SS, HOLD AT FF
proc stage_slack { side scene } {
  set path_ends [sta::find_timing_paths -path_delay $side -scenes $scene -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1]
  set worst 1e9
  set total 0.0
  set failing 0
  foreach path_end $path_ends {
    set slack [expr { [$path_end slack] * 1e9 }]
    set worst [expr { min($worst, $slack) }]
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr failing
    }
  }
  return [list $worst $total $failing]
}
puts "TIMING $stage $mode, 5% OCV on cells and nets, 10% on the SRAMs"
foreach {label side scene} {setup max slow setup max fast hold min fast hold min slow} {
  if { $scene ni $corners } {
    continue
  }
  lassign [stage_slack $side $scene] worst total failing
  puts [format "TIMING %-5s %-4s WNS %8.3f ns, TNS %9.3f ns, %d failing endpoints" $label $scene $worst $total $failing]
}
puts "DRV slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count] violations"

sta::redirect_file_begin $flow_dir/reports/${stage}_${mode}_[join $corners _]_worst_paths.rpt
foreach {side scene} {max slow min fast} {
  if { $scene in $corners } {
    report_checks -path_delay $side -scenes $scene -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew capacitance fanout} -digits 3
  }
}
sta::redirect_file_end

# ECO RESERVE
foreach {label pattern reserve} [expr { $mode eq "func" && "slow" in $corners ? {
  "E5 sum" u_channel*/sum_e5*/D 2.5
  "biquad output" u_channel*/u_biquad/filter_out*/D 1.0
  "biquad state" u_channel*/u_biquad/state_s*/D 0.3
} : {} }] {
  set ends [sta::find_timing_paths -path_delay max -scenes slow -to [get_pins $pattern] \
    -group_path_count 1 -endpoint_path_count 1]
  set slack [expr { [[lindex $ends 0] slack] * 1e9 }]
  puts [format "ECO RESERVE %-14s slack %.3f ns, needs %.1f ns: %s" $label $slack $reserve \
    [expr { $slack >= $reserve ? "met" : "MISSED" }]]
}

# CLOCK ARRIVALS
# Register arrivals as the port budgets measure them, midway between early and late, by corner.
# Skew leaves out the divider, which hangs on the root.
set driver [get_pins -of_objects [get_nets -of_objects [get_pins u_clkgen/u_clock_mux/u_cell/A0]] \
  -filter "direction == output"]
while { [get_property [get_lib_cells -of_objects [$driver instance]] is_buffer] } {
  set input [get_pins -of_objects [$driver instance] -filter "direction == input"]
  set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
}
set divider [get_full_name [$driver instance]]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set word_mean {}
dict for {clock pins} $latencies {
  set times {}
  dict for {pin pin_corners} $pins {
    if { [get_full_name [$pin instance]] eq $divider } {
      continue
    }
    dict for {corner time} $pin_corners {
      dict lappend times $corner [expr { $time * 1e9 }]
    }
  }
  dict for {corner values} $times {
    set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    if { $clock eq "clk" } {
      dict set word_mean $corner $mean
    }
    puts [format "CLOCK %-8s %-4s %4d registers, insertion mean %.3f ns, min %.3f, max %.3f, skew %.3f ns" \
      $clock $corner [llength $values] $mean $low $high [expr { $high - $low }]]
  }
}

# SRAM clock pins against the word clock registers' mean; the unused ports' pins are tied high
set worst_offset 0.0
set clocked 0
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] -filter "name =~ clk*"] {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $arrivals clk] } {
    continue
  }
  incr clocked
  dict for {corner time} [dict get $arrivals clk] {
    set offset [expr { $time * 1e9 - [dict get $word_mean $corner] }]
    if { abs($offset) > abs($worst_offset) } {
      set worst_offset $offset
      set worst_pin "[get_full_name $pin] at $corner"
    }
  }
}
puts [format "CLOCK SRAM pins: %d clocked, largest offset from the word clock mean %.3f ns (%s)" $clocked $worst_offset $worst_pin]

# Slew at every pin of the clock network at ss, against the SDC's 0.5 ns
set worst_slew 0.0
foreach pin [get_pins -hierarchical *] {
  if { ![sta::is_clock $pin] } {
    continue
  }
  set slew [get_property $pin slew_max]
  if { $slew > $worst_slew } {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}
puts [format "CLOCK slew: worst %.3f ns on the clock network (%s) at %s, limit 0.5 ns" $worst_slew \
  $worst_slew_pin [join $corners ", "]]

report_design_area
