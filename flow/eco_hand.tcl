# The start database with the change's hand edits, as a netlist for scripts/eco_netlist.py
source flow/load.tcl
read_db $::env(ECO_START)
source $::env(ECO_SETUP)
eco_hand_edits [ord::get_db_block]
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]] } {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(ECO_HAND_NETLIST)
