# ----------------------------------------------------------------------------
# eco.tcl : repair on extracted wires and reroute
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 9_route
set_propagated_clock [all_clocks]
read_extracted_parasitics 10_eco_before

set block [ord::get_db_block]

# Each signal net's pins with their cells' places and masters, so that the
# nets whose wires no longer fit are found after the repair.
proc net_pins {} {
  global block
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

set before [net_pins]
set before_places [dict create]
foreach inst [$block getInsts] {
  dict set before_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design_margins
repair_timing -setup -setup_margin $plan(eco_setup_margin)
repair_timing -hold -hold_margin $plan(eco_hold_margin)

# Hold misses that repair leaves (RSZ-0064, at the tiles' drain outputs) get
# a delay cell in front of the endpoint, up to three on one pin.
set delay_cells 0
for {set round 0} {$round < 3} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $plan(eco_hold_margin) -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $ends]} break
  foreach path $ends {
    set pin [get_property $path endpoint]
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} continue
    lassign [[$db_pin getInst] getLocation] x y
    insert_buffer -buffer_cell $plan(eco_delay_cell) -load_pins [get_full_name $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name hold_delay_$delay_cells -net_name hold_delay_net_$delay_cells
    incr delay_cells
  }
}
puts "eco: $delay_cells hold delay cells"

# Only new and changed cells move in legalisation.
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    set key [$inst getName]
    if {[dict exists $before_places $key] && [dict get $before_places $key] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------
# The router does not take the old wires as they stand: routed again around
# them, the block gave over 200,000 shorts and spacing markers. Once anything
# has changed, every signal wire is removed and the whole design is routed
# again on the kept guides.
set changed {}
dict for {name entries} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $entries} continue
  lappend changed $name
}
set rerouted 0
if {[llength $changed]} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [llength $changed] nets changed, $rerouted wires removed"

# Extraction drops the router's minimum-area patches from the database in
# memory (sign-off's routing and drc checks then found 9,084 Metal2 areas
# short in signoff-tile-6). With nothing changed, the routed database stands
# as it was written.
if {![llength $changed]} {
  file copy -force [stage_file 9_route] [stage_file 10_eco]
  puts "eco: nothing changed, [file tail [stage_file 9_route]] kept as it was"
  report_stage 10_eco
  exit
}
global_route -end_incremental -congestion_report_file [file join $build_dir reports 10_eco.congestion.rpt]

if {[llength $changed]} {
  set drc_report [file join $build_dir reports 10_eco.drc.rpt]
  set_routing_layers -signal Metal2-$plan(top_layer,$level) -clock Metal2-$plan(top_layer,$level)
  detailed_route -droute_end_iter $plan(droute_end_iter) -output_drc $drc_report -verbose 1

  set antenna_report [file join $build_dir reports 10_eco.antenna.rpt]
  for {set round 0} {$round < 2 && [check_antennas -report_file $antenna_report]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 3
    detailed_route -droute_end_iter $plan(droute_end_iter) -output_drc $drc_report -verbose 1
  }
  check_antennas -report_file $antenna_report
}
check_supplies
check_constraints

write_db [stage_file 10_eco]
read_extracted_parasitics 10_eco
report_stage 10_eco
