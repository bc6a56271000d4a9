# ----------------------------------------------------------------------------
# global_route.tcl : global route, repair on its wires, antennas
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 7_cts
set_propagated_clock [all_clocks]

if {$level eq "ddm_top"} {
  source [file join $project_dir flow ddm_top tile_antennas.tcl]
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Crowding Metal2 slows the detailed router most, so Metal2 keeps the larger
# part of its tracks for pin access.
set_routing_layers -signal Metal2-$plan(top_layer,$level) -clock Metal2-$plan(top_layer,$level)
foreach {layer adjustment} $plan(grt_adjustment,$level) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report [file join $build_dir reports 8_grt.congestion.rpt]
global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# No wire-length limit here: after 263 buffers for long wires, the
# incremental global route that follows did not finish (top-route-4z).
estimate_parasitics -global_routing
set plan(max_wire_length,$level) {}
repair_design_margins
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $plan(setup_margin)
repair_timing -hold -hold_margin $plan(hold_margin)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas sg13g2_antennanp -iterations 5
check_antennas -report_file [file join $build_dir reports 8_grt.antenna.rpt]
check_placement -verbose
check_supplies
check_constraints

estimate_parasitics -global_routing
set ::parasitics_source "global route"
save_stage 8_grt
