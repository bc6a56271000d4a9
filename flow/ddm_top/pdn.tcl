# ----------------------------------------------------------------------------
# pdn.tcl : block power grid, tile and SRAM connections
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]
load_stage 3_scan

# Supplies, with the SRAMs' array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Block grid
# ----------------------------------------------------------------------------
# Rails join TopMetal1 through a via stack. The TopMetal2 straps are the
# block's supply pins. Metal5 straps stay over the SRAMs (below) and inside
# the tiles. Over the block's own cells Metal5 is left to signals, because
# Metal5 straps there blocked every rail's via stack to TopMetal1 (PDN-0179).
define_pdn_grid -name block -voltage_domains CORE -pins TopMetal2
add_pdn_stripe  -grid block -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid block -layer TopMetal1 -width 3.00 -pitch 50.40 -offset 25.20
add_pdn_stripe  -grid block -layer TopMetal2 -width 4.00 -pitch 50.40 -offset 25.20 -extend_to_boundary
add_pdn_connect -grid block -layers {Metal1 TopMetal1}
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# The block's TopMetal1 stripes pass over each tile and drop onto its Metal5
# straps.
define_pdn_grid -macro -name tiles -cells ddm_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The SRAMs' supply pins run upright on Metal4. Metal5 stripes across each
# macro pick them up and reach TopMetal1.
define_pdn_grid -macro -name srams -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe  -grid srams -layer Metal5 -width 2.20 -pitch 18.90 -offset 9.45
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen -failed_via_report [file join $build_dir reports pdn_failed_vias.rpt]

check_supplies 0

save_stage 4_pdn
