source flow/load.tcl
read_db $flow_dir/3_1_global_place.odb
read_timing_setup
set block [ord::get_db_block]
set failures 0

# CONSTRAINTS
# flow.mk fails the run on read_sdc's "not found" warnings. The forwarded clock port carries a
# generated clock and no data, so it is the one endpoint that may stand unconstrained, and the
# clock pin of an unused SRAM port is tied high, so it is the one clock pin that may have no clock.
proc tied_high { name } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 || ![string match sky130_sram_* [get_property [$pin instance] ref_name]] } {
    return 0
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if { $net eq "NULL" || [$net getFirstOutput] eq "NULL" } {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr { [string match *__conb_* [[[$driver getInst] getMaster] getName]] &&
                 [[$driver getMTerm] getName] eq "HI" }]
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
puts $setup_report
foreach line [split $setup_report "\n"] {
  if { [regexp {^\s+(\S+)$} $line -> item] && $item ne "cfg_clk_o" } {
    if { [tied_high $item] } {
      puts "TIED HIGH $item"
      continue
    }
    puts "UNCONSTRAINED $item"
    incr failures
  }
}

# MACROS
# Inside the core, fixed and clear of each other and of every standard cell row
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
       [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] ||
       [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    puts "ILLEGAL MACRO [$inst getName] at [$box xMin] [$box yMin], [$inst getPlacementStatus]"
    incr failures
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMax] > [$box xMin] && [$row_box xMin] < [$box xMax] &&
         [$row_box yMax] > [$box yMin] && [$row_box yMin] < [$box yMax] } {
      puts "ILLEGAL MACRO [$inst getName] over row [$row getName]"
      incr failures
      break
    }
  }
}

# SUPPLIES
# Every supply pin on its net, and each net one connected grid. Cells are not on their rows
# before legalization, so the grid is judged without them.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      puts "UNCONNECTED SUPPLY [$inst getName]/[[$iterm getMTerm] getName]"
      incr failures
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning } message] } {
    puts "UNCONNECTED SUPPLY grid of $net: $message"
    incr failures
  }
}

puts "CI CHECKS $failures failures"
if { $failures > 0 } {
  exit 1
}
