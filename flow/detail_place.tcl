# ----------------------------------------------------------------------------
# detail_place.tcl : design repair and legal placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
load_stage 5_gpl

# Every port that switches gets a buffer of its own. It also parts a scan_out
# from a functional output that the chain's last flop drives.
buffer_ports -inputs -outputs

# Slew, capacitance and fanout, with placement parasitics
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

save_stage 6_place
