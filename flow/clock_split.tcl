# SLOW CORNER ALONE
set ::env(STA_CORNER) slow
source flow/load.tcl
if { ![info exists ::env(REPAIR_SPEF_DIR)] } {
  error "REPAIR_SPEF_DIR is not set"
}
read_db $flow_dir/results/6_final.odb
set block [ord::get_db_block]
file mkdir $flow_dir/reports

# NAMES AS SIGN-OFF READS THEM
# The tree builder escapes slashes in its names; sign-off makes them plain before it extracts.
foreach object [concat [$block getInsts] [$block getNets]] {
  if { [regsub -all {\\/} [$object getName] / plain] } {
    $object rename $plain
  }
}

# HEAVY CLOCK NETS
# A clock net routed round the SRAM pin fields can come out several times its length: in the first
# clean run one level of the ungated tree carried 0.40 pF for two loads 300 um away, 0.64 ns of
# slew, and put the seq_in registers 0.65 ns after the word clock mean. A clock net of more than
# 0.30 pF on sign-off's SPEF gets a second driver of the same cell beside the first, which takes
# the loads on the far side of the net's middle, and both nets are routed again. This runs as a
# session of its own ahead of the post-route repair, which then reads an extraction made after it.
set net_caps [exec awk {
  /^\*NAME_MAP/ { in_map = 1; next }
  /^\*PORTS/ || /^\*D_NET/ { in_map = 0 }
  in_map && /^\*[0-9]+ / { names[$1] = $2 }
  /^\*D_NET/ && $3 > 0.30 { print names[$2], $3 }
} $::env(REPAIR_SPEF_DIR)/ss_100C_1v60.spef]

remove_fillers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -start_incremental

set changed {}
set split 0
foreach {name cap} $net_caps {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getSigType] ne "CLOCK" && ![string match clknet* $name] } {
    continue
  }
  if { [$net getFirstOutput] eq "NULL" } {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if { ![string match *clkbuf_* [[$driver getMaster] getName]] } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] < 2 } {
    puts [format "SPLIT clock net %s carries %.3f pF for its single load" $name $cap]
    continue
  }
  set xs [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set ranked [lsort -integer -index 0 [lmap iterm $loads { list [lindex [[$iterm getInst] getLocation] $axis] $iterm }]]
  lassign [$driver getLocation] driver_x driver_y
  set half [lrange $ranked [expr { [llength $ranked] / 2 }] end]
  if { [lindex $half 0 0] <= [lindex [list $driver_x $driver_y] $axis] } {
    set half [lrange $ranked 0 [expr { [llength $ranked] / 2 - 1 }]]
  }
  set clone [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_route_split"]
  $clone setLocation $driver_x $driver_y
  $clone setPlacementStatus PLACED
  [$clone findITerm A] connect [[$driver findITerm A] getNet]
  set clone_net [odb::dbNet_create $block "${name}_route_split"]
  $clone_net setSigType CLOCK
  [$clone findITerm X] connect $clone_net
  foreach entry $half {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $clone_net
  }
  lappend changed $net $clone_net [[$driver findITerm A] getNet]
  puts [format "SPLIT clock net %s, %d of %d loads to a second driver (%.3f pF)" $name \
    [llength $half] [llength $loads] $cap]
  incr split
}
puts "SPLIT $split heavy clock nets split"
global_connect

# LEGALIZE THE NEW DRIVERS
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![string match *_route_split [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# WIRES TO REDO
foreach net $changed {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# DETAILED ROUTE
set_routing_layers -signal met1-met4
detailed_route -output_drc $flow_dir/reports/split_drc.rpt -verbose 1
for { set pass 0 } { $pass < 2 && [check_antennas] > 0 } { incr pass } {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $flow_dir/reports/split_drc.rpt -verbose 1
}
check_antennas -report_file $flow_dir/reports/split_antennas.rpt

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 \
  sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect

# RESULTS
write_db $flow_dir/results/6_final.odb
write_def $flow_dir/results/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]] } {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $flow_dir/results/6_final.v
# The old GDS goes; flow.mk's recipe streams the new one.
file delete $flow_dir/results/6_final.gds
