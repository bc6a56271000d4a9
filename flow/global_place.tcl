# ----------------------------------------------------------------------------
# global_place.tcl : global placement, scan stitching and flow checks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
load_stage 4_pdn

set timing_driven {}
if {$plan(place_timing_driven,$level)} {
  set timing_driven -timing_driven
}
global_placement -density $plan(place_density,$level) -routability_driven {*}$timing_driven

source [file join $project_dir flow scan_stitch.tcl]

# Flow checks
check_macros
check_supplies 0
check_constraints

save_stage 5_gpl
