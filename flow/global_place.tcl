source flow/load.tcl
read_db $flow_dir/2_5_scan.odb
read_timing_setup
set_eco_guard_band

# CELL CHOICE
set_dont_use {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}

# The forwarding buffer is kept as written, or remove_buffers would take it out. The clock gates
# and the test clock mux stay free: dont_touch on them stops the resizer from buffering scan_en
# to their SCE pins (RSZ-3006).
set block [ord::get_db_block]
set forward [$block findInst u_clkgen/u_forward]
$forward setDoNotTouch 1

# BUFFERS
# Synthesis buffers go, the resizer buffers again against placed wires; ports get their own.
remove_buffers
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
# PLACE_DENSITY overrides the target for trial runs
set density 0.5
if { [info exists ::env(PLACE_DENSITY)] } {
  set density $::env(PLACE_DENSITY)
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The band between the two sine tables carries all horizontal traffic from the west band and is
# filled with logic, so the router detoured nets around the tables (up to twice their length).
# The placer sees the router's layer adjustments and inflates cells where it congests.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_placement -timing_driven -routability_driven -density $density

# LINEARIZER OUTPUT REGISTERS
# The E8 registers and their zeroing gates are moved against the SRAM data pins that feed them,
# because a read data pin drives at most 27.6 fF, far less than a wire to the east band. A fence
# region around them made the placer diverge (GPL-0305), so they are moved here and legalized
# with the rest.
proc is_flop { inst } {
  string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]
}

# Cells from a data pin forward to the first register, through at most three gates
proc data_pin_cells { net depth } {
  set cells {}
  foreach sink [$net getITerms] {
    set inst [$sink getInst]
    if { ![$sink isInputSignal] || [[$inst getMaster] isBlock] } {
      continue
    }
    lappend cells $inst
    if { [is_flop $inst] || $depth == 0 } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        set cells [concat $cells [data_pin_cells [$output getNet] [expr { $depth - 1 }]]]
      }
    }
  }
  return $cells
}

set dbu [$block getDbUnitsPerMicron]
set halo [expr { round(20 * $dbu) }]
set row_height [expr { round(2.72 * $dbu) }]
set moved 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || ![string match *linearizer* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if { ![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    if { [$pin yMin] > ([$box yMin] + [$box yMax]) / 2 } {
      set y [expr { [$box yMax] + $halo + $row_height }]
    } else {
      set y [expr { [$box yMin] - $halo - 2 * $row_height }]
    }
    foreach cell [lsort -unique [data_pin_cells [$iterm getNet] 3]] {
      $cell setLocation [expr { $x - [[$cell getMaster] getWidth] / 2 }] $y
      incr moved
    }
  }
}
puts "DATA PINS $moved cells moved against the linearizer read data pins"

# CLOCKED SPARE FLOPS
# Two beside each biquad output register, on its gated clock and scan enable with data tied low,
# so that the tree is built and balanced with them and the stitcher chains them. A flop joined
# to a leaf after the tree would move that leaf by up to 46 ps with no clock cell to recover it.
set spare_flop [[ord::get_db] findMaster sky130_fd_sc_hd__sdfxtp_1]
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
foreach channel {0 1} {
  set outputs [lsearch -all -inline -regexp [lmap inst [$block getInsts] { $inst getName }] \
    "^u_channel$channel/u_biquad/filter_out\\\\\\\["]
  if { [llength $outputs] != 16 } {
    utl::error FLW 403 "u_channel$channel: [llength $outputs] biquad output register bits, 16 expected"
  }
  set xs {}
  set ys {}
  foreach name $outputs {
    set box [[$block findInst $name] getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set x [lindex [lsort -integer $xs] 8]
  set y [lindex [lsort -integer $ys] 8]
  set register [$block findInst [lindex $outputs 0]]
  set clock [[$register findITerm CLK] getNet]
  set enable [[$register findITerm SCE] getNet]

  set tie [odb::dbInst_create $block $tie_master spare_ck_ch${channel}_tie]
  set low [odb::dbNet_create $block spare_ck_ch${channel}_lo]
  [$tie findITerm LO] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  foreach index {0 1} {
    set flop [odb::dbInst_create $block $spare_flop spare_ck_ch${channel}_$index]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SCE] connect $enable
    [$flop findITerm D] connect $low
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
  }
  puts "SPARES u_channel$channel: two clocked flops on [$clock getName] beside [lindex $outputs 0]"
}

source flow/scan_stitch.tcl
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

write_db $flow_dir/3_1_global_place.odb
