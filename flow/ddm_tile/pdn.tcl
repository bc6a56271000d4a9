# ----------------------------------------------------------------------------
# pdn.tcl : tile power grid, Metal5 straps as supply pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]
load_stage 3_scan

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# Metal4 stripes every 84 sites feed the rails. The Metal5 straps every ten
# rows are the tile's supply pins, and leave most of Metal5 to the block's
# own wiring over the tile.
define_pdn_grid -name tile -voltage_domains CORE -pins Metal5
add_pdn_stripe  -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe  -grid tile -layer Metal4 -width 1.60 -pitch 40.32 -offset 20.16
add_pdn_stripe  -grid tile -layer Metal5 -width 2.20 -pitch 37.80 -offset 18.90 -extend_to_boundary
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}
pdngen

check_supplies

save_stage 4_pdn
