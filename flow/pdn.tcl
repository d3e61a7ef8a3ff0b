source flow/load.tcl
read_db $flow_dir/2_3_pins.odb
read_timing_setup

# WELL TAPS
# The kit's rule is 15 um from any point of a well to a tap.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# met1 rails under the rows, met4 north to south, met5 east to west. met5 carries the block's
# supply pins. Pitches and widths are a first choice, to be set by the static drop at 3% per rail.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 55.2 -offset 27.6
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 54.4 -offset 27.2
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRIDS
# Core met4 stays out of the 20 um halo. The met5 straps run on over each SRAM and drop onto
# the met4 sides of its ring.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -halo {20 20 20 20} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $flow_dir/2_4_pdn.odb
