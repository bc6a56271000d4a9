# ----------------------------------------------------------------------------
# floorplan_pin_moved.tcl : placed tile with west_strobe moved north
# ----------------------------------------------------------------------------
# The floorplan check must refuse this database.

source [file join [file dirname [info script]] .. .. flow common.tcl]
read_db [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : [stage_file placed]}]

place_pin -pin_name west_strobe -layer Metal4 -location [list 300.0 $plan(tile_height)] \
  -pin_size {0.3 1.0} -force_to_die_boundary

write_db [file join $build_dir pin_moved.odb]
