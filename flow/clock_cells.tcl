source flow/load.tcl
read_db $::env(CLOCK_CELLS_DB)
set ::clock_tree_built 1
read_timing_setup func

# CLOCK NETWORK CELLS
# A cell whose output is on the clock network, as the power report groups it
set cells {}
foreach pin [get_pins -hierarchical *] {
  if { [get_property $pin direction] eq "output" && [sta::is_clock $pin] } {
    dict set cells [get_full_name [$pin instance]] [get_property [$pin instance] ref_name]
  }
}
set out [open $::env(CLOCK_CELLS_OUT) w]
dict for {name master} $cells {
  puts $out "$name\t$master"
}
close $out
puts "CLOCK CELLS [dict size $cells] written to $::env(CLOCK_CELLS_OUT)"
