# SCAN CHAINS BY LOCATION
# The flops are cut into eight horizontal stripes of equal count, south to north, one chain a
# stripe. Each chain runs east along the upper half of its stripe and back west along the lower
# half, so it starts and ends at the west edge beside its own scan_in and scan_out pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr { [[$block getCoreArea] xMin] / double($dbu) }]
set column_width 20.0

proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 301 "no port $name"
  }
  if { [$bterm getNet] eq "NULL" } {
    $bterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$bterm getNet]
}

proc output_net { inst } {
  set q [$inst findITerm Q]
  if { [$q getNet] eq "NULL" } {
    $q connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
  }
  return [$q getNet]
}

# Serpentine over 20 um columns, west to east or east to west
proc snake { members west_to_east } {
  global core_x0 column_width
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set column [expr { int(($x - $core_x0) / $column_width) }]
    if { !$west_to_east } {
      set column [expr { -$column }]
    }
    set key_y [expr { $column % 2 ? -$y : $y }]
    lappend keyed [list $column $key_y $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

proc is_first_sync_stage { inst } {
  regexp {^u_\w*reset\w*/sync_q\\\[0\\\]} [$inst getName]
}

# Idle spares stay off the chains. Any other flop without a clock stops the stitch.
source flow/spare_rules.tcl
set flops {}
set idle_spares 0
foreach inst [$block getInsts] {
  if { [regexp {^sky130_fd_sc_hd__s(df|edf)\w+$} [[$inst getMaster] getName]] } {
    if { [is_idle_spare_flop $inst] } {
      incr idle_spares
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if { $clock eq "NULL" || [tie_level [$inst findITerm CLK]] ne "" } {
      utl::error FLW 310 "scan flop [$inst getName] has no clock and is not an idle spare"
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
      [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
  }
}
set flops [lsort -real -index 2 $flops]
puts "SCAN $idle_spares idle spare flops left off the chains"
set chain_count [llength [lsearch -all -inline [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in*}]]
set total [llength $flops]

set chain_file [open $flow_dir/scan_chains.txt w]
set start 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length [expr { $total / $chain_count + ($chain < $total % $chain_count ? 1 : 0) }]
  set stripe [lrange $flops $start [expr { $start + $length - 1 }]]
  incr start $length

  set half [expr { $length / 2 }]
  set order [concat [snake [lrange $stripe $half end] 1] [snake [lrange $stripe 0 [expr { $half - 1 }]] 0]]

  # Keep a synchronizer's first stage off the chain end
  if { [is_first_sync_stage [lindex $order end]] } {
    set index [expr { [llength $order] - 2 }]
    while { [is_first_sync_stage [lindex $order $index]] } {
      incr index -1
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }

  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties scan_out low; the tie cell and its net give way to the chain's last flop.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  if { $tie_net ne "NULL" } {
    foreach iterm [$tie_net getITerms] {
      if { [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1" } {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    $scan_out disconnect
    if { [llength [$tie_net getITerms]] == 0 } {
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $previous

  puts [format "SCAN chain %d: %d flops, %s to %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
  foreach inst $order {
    puts $chain_file "  [$inst getName]"
  }
}
close $chain_file
