source flow/load.tcl
read_db $flow_dir/2_4_pdn.odb
read_timing_setup

# SCAN FLOPS
# Every flop becomes its scan twin (sky130_fd_sc_hd__dfxtp_1 to sdfxtp_1 and so on). The
# masters differ in pin count, so each instance is rebuilt under its own name with its nets
# and supplies. SCE goes to scan_en now, and SCD is joined when the chains are
# stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^sky130_fd_sc_hd__(df|edf)\w+$} [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

set replaced 0
foreach inst $flops {
  set name [$inst getName]
  set old_master [[$inst getMaster] getName]
  set new_master [$db findMaster [regsub {__} $old_master {__s}]]
  if { $new_master eq "NULL" } {
    utl::error FLW 201 "$name: $old_master has no scan twin"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $new_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr replaced
}
global_connect

puts "SCAN replaced $replaced flops with their scan twins"
write_db $flow_dir/2_5_scan.odb
