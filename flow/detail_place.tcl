# ----------------------------------------------------------------------------
# detail_place.tcl : design repair and legal placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
load_stage 5_gpl

# Slew, capacitance and fanout, with placement parasitics
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

save_stage 6_place
