# SCAN STITCH ON THE PLACED DATABASE
# Stitches 3_place.odb again in memory, chains written to build/checks. STITCH_FAULT=spare first
# frees the scan enable of one idle spare flop, which the stitcher must refuse.
source flow/load.tcl
read_db $flow_dir/3_place.odb
source flow/spare_rules.tcl
set block [ord::get_db_block]

if { [info exists ::env(STITCH_FAULT)] && $::env(STITCH_FAULT) eq "spare" } {
  foreach inst [$block getInsts] {
    if { [string match *sdfxtp* [[$inst getMaster] getName]] && [is_idle_spare_flop $inst] } {
      [[$inst findITerm SCE] getNet] setDoNotTouch 0
      [$inst findITerm SCE] disconnect
      puts "FAULT scan enable of [$inst getName] left open"
      break
    }
  }
}

file mkdir build/checks/stitch
set flow_dir build/checks/stitch
source flow/scan_stitch.tcl
puts "STITCH CHECK passed"
