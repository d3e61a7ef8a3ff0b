# SLOW CORNER ALONE
set ::env(STA_CORNER) slow
source flow/load.tcl
read_db $flow_dir/results/6_final.odb
set ::clock_tree_built 1
read_timing_setup
set block [ord::get_db_block]

# Names as sign-off reads them, so that its SPEF matches
foreach object [concat [$block getInsts] [$block getNets]] {
  if { [regsub -all {\\/} [$object getName] / plain] } {
    $object rename $plain
  }
}
sta::set_path_divider |
read_spef -corner slow $::env(REPAIR_SPEF_DIR)/ss_100C_1v60.spef
sta::set_path_divider /

# LATE CLUSTERS
# Placement estimates put the ungated registers' clusters at the west edge on time, but routed they
# came up to 0.535 ns after the word clock mean at sign-off (u_seq_in, port registers, bar 0.5 ns).
# A cluster more than 0.3 ns late is listed with the net one level up, which the repair feeds it from.
set word_times {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  lappend word_times [expr { [lindex [dict values $corners] 0] * 1e9 }]
}
set word_mean [expr { [tcl::mathop::+ {*}$word_times] / [llength $word_times] }]
set out [open $::env(REPAIR_LATE_CLUSTERS) w]
foreach inst [$block getInsts] {
  if { ![string match clkbuf_cluster_* [$inst getName]] } {
    continue
  }
  set times {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
      lappend times [expr { [lindex [dict values $arrival] 0] * 1e9 }]
    }
  }
  set late [expr { [tcl::mathop::+ {*}$times] / [llength $times] - $word_mean }]
  set leaf_buffer [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  if { $late > 0.3 && [string match *clkbuf* [[$leaf_buffer getMaster] getName]] } {
    set upper [[$leaf_buffer findITerm A] getNet]
    puts $out [list [$inst getName] [format %.3f $late] [$upper getName]]
    puts [format "LATE %s %.3f ns after the word clock mean of %.3f ns" [$inst getName] $late $word_mean]
  }
}
close $out
