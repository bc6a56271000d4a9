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

proc inst_places {} {
  global block
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# Only new and changed cells move in legalisation.
proc legalize_changed {before_places} {
  global block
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
}

# The router does not take the old wires as they stand: routed again around
# them, the block gave over 200,000 shorts and spacing markers. Every signal
# wire is removed and the whole design is routed again on the kept guides.
proc reroute_all {} {
  global block build_dir plan level
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
  puts "eco: $removed wires removed"
  global_route -end_incremental -congestion_report_file [file join $build_dir reports 10_eco.congestion.rpt]

  set drc_report [file join $build_dir reports 10_eco.drc.rpt]
  set_routing_layers -signal Metal2-$plan(top_layer,$level) -clock Metal2-$plan(top_layer,$level)
  detailed_route -droute_end_iter $plan(droute_end_iter) -output_drc $drc_report -verbose 1

  set antenna_report [file join $build_dir reports 10_eco.antenna.rpt]

  # Up to five rounds: at the block, two rounds went from 11 nets to 3 and
  # then 1, which sign-off then failed (clean-2).
  set antenna_rounds 5
  for {set round 0} {$round < $antenna_rounds && [check_antennas -report_file $antenna_report]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 3
    detailed_route -droute_end_iter $plan(droute_end_iter) -output_drc $drc_report -verbose 1
  }
  set antenna_left [check_antennas -report_file $antenna_report]
  puts "eco: antenna repair, $round rounds, $antenna_left nets over the ratio left"
}

set before [net_pins]
set before_places [inst_places]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
global_route -start_incremental

# The block's tile clock branch, trimmed on the extracted layout
if {$level eq "ddm_top"} {
  source [file join $project_dir flow ddm_top sram_clock.tcl]
  source [file join $project_dir flow ddm_top tile_clock.tcl]
  trim_tile_branch [file join $build_dir reports 10_eco.tile_clock.rpt]
  trim_late_branches [file join $build_dir reports 10_eco.late_branches.rpt]
}

# New nets have no extracted wires here, so repair sees them as short and
# takes the smallest buffer. At the block it split a 9-load net behind a
# sg13g2_buf_1 (clean-3), and with that barred, behind a
# sg13g2_dlygate4sd3_1 (clean-4), each then driving 0.2 to 0.3 pF at 1.2
# to 1.9 ns of slew once routed. In the tile, nets that the routing stage's
# antenna diodes had taken over the fanout limit went behind sg13g2_buf_1
# cells, one at 1.16 ns of slew on the drain read-out's select, and setup
# fell from +0.403 to -0.685 ns (r11). Delay cells come back for hold repair.
set weak_buffers [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2 */sg13g2_dlygate*}]
set delay_cells  [get_lib_cells {*/sg13g2_dlygate*}]
set_dont_use $weak_buffers
repair_design_margins

# An SRAM output over 80% of its 64 fF limit (kit's slow Liberty) gets a
# buffer beside its pin. Repair leaves the SRAMs' outputs alone, and
# u_sram_i1's B_DOUT[2] read 63 fF here and 65.6 fF once the wires were
# routed again (clean-1 sign-off). The bar is set on the whole design while
# the report is read, and only SRAM pins are taken from it.
set sram_output_cap    0.0512
set sram_output_buffer sg13g2_buf_4
set cap_report [file join $build_dir reports 10_eco.sram_cap.rpt]
set_max_capacitance $sram_output_cap [current_design]
report_check_types -max_capacitance -violators -digits 4 > $cap_report
set_max_capacitance 1000 [current_design]
set sram_buffers 0
set handle [open $cap_report]
foreach line [split [read $handle] \n] {
  if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} continue
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL" || ![string match RM_* [[[$db_pin getInst] getMaster] getName]] || ![$db_pin isOutputSignal]} continue
  set loads [lmap iterm [[$db_pin getNet] getITerms] {expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}}]
  lassign [$db_pin getAvgXY] found x y
  insert_buffer -buffer_cell $sram_output_buffer -net [[$db_pin getNet] getName] -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name sram_output_$sram_buffers -net_name sram_output_net_$sram_buffers
  incr sram_buffers
}
close $handle
foreach inst [$block getInsts] {
  if {[string match sram_output_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "eco: $sram_buffers SRAM outputs buffered"

repair_timing -setup -setup_margin $plan(eco_setup_margin)
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $plan(eco_hold_margin)

# Hold misses that repair leaves (RSZ-0064, at the tiles' drain outputs) get
# a delay cell in front of the endpoint, up to three on one pin.
set hold_delays 0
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
      -buffer_name hold_delay_$hold_delays -net_name hold_delay_net_$hold_delays
    incr hold_delays
  }
}
puts "eco: $hold_delays hold delay cells"

legalize_changed $before_places

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------
set changed {}
dict for {name entries} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $entries} continue
  lappend changed $name
}
puts "eco: [llength $changed] nets changed"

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
reroute_all
check_supplies
check_constraints

write_db [stage_file 10_eco]
read_extracted_parasitics 10_eco

# ----------------------------------------------------------------------------
# Second round
# ----------------------------------------------------------------------------
# Where the reroute left a miss, a second round sizes cells on the new
# extraction, without new buffers for setup, whose nets it could not see,
# then repairs hold and routes again.
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
puts [format "eco: after the reroute, setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
if {$setup_slack < 0.0 || $hold_slack < 0.0} {
  set before_places [inst_places]
  global_route -start_incremental
  set_dont_use $weak_buffers
  repair_design_margins
  repair_timing -setup -setup_margin $plan(eco_setup_margin) -skip_buffering -skip_gate_cloning
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $plan(eco_hold_margin)
  legalize_changed $before_places
  reroute_all
  check_supplies
  write_db [stage_file 10_eco]
  read_extracted_parasitics 10_eco
  puts [format "eco: after the second round, setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
}
report_stage 10_eco
