# ----------------------------------------------------------------------------
# detail_route.tcl : detailed route and antenna check
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 8_grt
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set drc_report [file join $build_dir reports 9_route.drc.rpt]
set_routing_layers -signal Metal2-$plan(top_layer,$level) -clock Metal2-$plan(top_layer,$level)
detailed_route \
  -droute_end_iter      $plan(droute_end_iter) \
  -output_drc           $drc_report \
  -verbose 1

# Long nets can break the antenna rule again once routed. Each round of
# repair costs another pass of the router.
set antenna_report [file join $build_dir reports 9_route.antenna.rpt]
for {set round 0} {$round < 2 && [check_antennas -report_file $antenna_report]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 3
  detailed_route \
    -droute_end_iter      $plan(droute_end_iter) \
    -output_drc           $drc_report \
    -verbose 1
}
check_antennas -report_file $antenna_report
check_supplies

# Extraction drops the router's patches, so the database is written first.
write_db [stage_file 9_route]
read_extracted_parasitics 9_route
report_stage 9_route
