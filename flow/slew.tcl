# ----------------------------------------------------------------------------
# slew.tcl : last repair of slew misses on the routed and extracted wires
# ----------------------------------------------------------------------------
# The ECO's repair_design judges the nets that it works on by its own wire
# estimate (EST-0027: wire load models, of which the kit has none), not by
# the extraction that it reads. At the block of run clean-7 a sg13g2_buf_1
# from placement (fanout3655) kept 0.41 pF of routed wire to four buffers up
# to 430 um away: 2.65 ns at the slow corner against the Liberty's 2.507 ns,
# and sign-off's electrical check failed on its five pins. The ECO had left
# the net as the routing stage gave it.
#
# This stage reads the extracted wires, gives the driver of each pin over
# the bar the next stronger cell of its own kind until no pin is over, then
# legalizes the changed cells and routes again only the nets of the cells
# that changed or moved. Extraction drops the router's patches from the
# database in memory, so the misses are found in one session
# (SLEW_STEP=find) and the cells are changed in a second one, on the
# database as the ECO wrote it (SLEW_STEP=apply).

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 10_eco
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set change_file [file join $build_dir 11_slew.changes]
set report_file [file join $build_dir reports 11_slew.rpt]

# The block's bar is 70% of sg13g2_buf_1's 2.507 ns input limit at the slow
# corner, and each pin's own Liberty limit where that is lower. At clean-7's
# block, 5 pins were over 1.75 ns, all on fanout3655's net. A bar at the
# block's repair margin (half the limit, 1.25 ns) found 35 pins, and 16 of
# them, behind ports, reset synchronizers and cells of the strongest size,
# could not be brought under it by sizing. The tile's repair works at the
# Liberty limits themselves (slew margin 0), and so does this stage there:
# at clean-7's tile, 7 pins read 1.80 to 1.99 ns, within their limits.
array set slew_bars {ddm_tile {} ddm_top 1.75}
set slew_bar $slew_bars($level)

# Pins over the bar at any corner, as "pin slew" pairs.
proc slew_misses {} {
  global slew_bar report_file
  if {$slew_bar ne ""} {
    set_max_transition $slew_bar [current_design]
  }
  set misses {}
  foreach corner $::timing_corners {
    set rpt [file join [file dirname $report_file] 11_slew.$corner.tmp]
    report_check_types -max_slew -violators -corner $corner -digits 4 > $rpt
    set handle [open $rpt]
    foreach line [split [read $handle] \n] {
      if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> pin limit slew]} {
        lappend misses [list $pin $slew $corner]
      }
    }
    close $handle
    file delete $rpt
  }
  return $misses
}

# The next stronger cell of an instance's own kind (sg13g2_buf_1 to
# sg13g2_buf_2 and so on), or "" if there is none or it is barred.
proc stronger_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_)([0-9]+)$} $name -> stem drive]} { return "" }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells */${stem}*] {
    set cell_name [get_name $cell]
    if {![regexp "^[string map {. \\.} $stem](\[0-9\]+)\$" $cell_name -> other]} continue
    if {$other <= $drive || [get_property $cell dont_use]} continue
    if {$best eq "" || $other < $best_drive} {
      set best $cell_name
      set best_drive $other
    }
  }
  return $best
}

# The instance that drives a pin's net, or "" for a port or a macro.
proc driver_of {pin_name} {
  global block
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} { return "" }
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL"} { return "" }
  set net [$db_pin getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} { return "" }
      return $inst
    }
  }
  return ""
}

# The input port that drives a pin's net, or "".
proc port_of {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} { return "" }
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL"} { return "" }
  set net [$db_pin getNet]
  if {$net eq "NULL"} { return "" }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
  }
  return ""
}

# Inputs under case analysis (test_mode) get no port buffer from
# buffer_ports, so their wire is driven from the port alone. At clean-8's
# block test_mode ran 2.9 mm from the west edge to both reset synchronizers
# with 16 antenna diodes, 0.49 pF, and read 1.80 ns at the slow corner.
# Such a port gets a buffer beside it, as buffer_ports gives the others.
set port_buffer sg13g2_buf_8

if {$::env(SLEW_STEP) eq "find"} {
  read_extracted_parasitics 11_slew_before
  set changes [dict create]
  set first [slew_misses]
  for {set round 0} {$round < 4} {incr round} {
    set misses [slew_misses]
    if {![llength $misses]} break
    set drivers [dict create]
    foreach miss $misses {
      set inst [driver_of [lindex $miss 0]]
      if {$inst ne ""} { dict set drivers [$inst getName] $inst }
    }
    set resized 0
    dict for {name inst} $drivers {
      set master [stronger_master $inst]
      if {$master eq ""} continue
      replace_cell $name $master
      dict set changes $name $master
      incr resized
    }
    if {!$resized} break
  }
  # Misses behind an input port wait for its buffer, and are judged after
  # the reroute.
  set ports [dict create]
  set left {}
  foreach miss [slew_misses] {
    set port [port_of [lindex $miss 0]]
    if {$port ne ""} {
      dict set ports $port $port_buffer
    } else {
      lappend left $miss
    }
  }
  set handle [open $report_file w]
  set bar [expr {$slew_bar eq "" ? "their Liberty limits" : "$slew_bar ns or their own limit"}]
  puts $handle "# written by flow/slew.tcl: pins over $bar, on the extracted 10_eco"
  foreach miss $first { puts $handle "before [join $miss { }]" }
  dict for {name master} $changes { puts $handle "resized $name $master" }
  dict for {port master} $ports { puts $handle "buffered port $port $master" }
  foreach miss $left { puts $handle "left [join $miss { }]" }
  close $handle
  set handle [open $change_file w]
  dict for {name master} $changes { puts $handle "$name $master" }
  dict for {port master} $ports { puts $handle "port $port $master" }
  close $handle
  puts "slew: [llength $first] pin misses, [dict size $changes] cells resized, [dict size $ports] ports to buffer, [llength $left] misses left"
  if {[llength $left]} {
    error "slew: [llength $left] pins stay over the bar ([lindex $left 0]), see $report_file"
  }
  exit
}

# ----------------------------------------------------------------------------
# Apply
# ----------------------------------------------------------------------------
set changes {}
set handle [open $change_file]
set ports {}
foreach line [split [read $handle] \n] {
  if {[llength $line] == 2} { lappend changes $line }
  if {[llength $line] == 3 && [lindex $line 0] eq "port"} { lappend ports [lrange $line 1 2] }
}
close $handle
if {![llength $changes] && ![llength $ports]} {
  file copy -force [stage_file 10_eco] [stage_file 11_slew]
  puts "slew: nothing to change, [file tail [stage_file 10_eco]] kept as it was"
  report_stage 11_slew
  exit
}

global_route -start_incremental
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
set changed_insts {}
foreach change $changes {
  lassign $change name master
  set inst [$block findInst $name]
  replace_cell $name $master
  lappend changed_insts $inst
}

# Port buffers, placed 20 um inside the core from the port
set core [$block getCoreArea]
set port_count 0
foreach entry $ports {
  lassign $entry port master
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set margin [ord::microns_to_dbu 20]
  set px [expr {min(max($px, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set py [expr {min(max($py, [$core yMin] + $margin), [$core yMax] - $margin)}]
  insert_buffer -buffer_cell $master -net [[$bterm getNet] getName] \
    -location [list [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]] \
    -buffer_name slew_port_buffer_$port_count -net_name slew_port_net_$port_count
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    error "slew: port $port drives [llength $iterms] pins after its buffer, not one"
  }
  lappend changed_insts [[lindex $iterms 0] getInst]
  incr port_count
}

# Only the resized cells move in legalisation, and the neighbours that make
# room for them.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed_insts} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set moved $changed_insts
foreach inst [$block getInsts] {
  if {$inst ni $changed_insts && [dict get $places [$inst getName]] ne [$inst getLocation]} {
    lappend moved $inst
  }
}
check_placement -verbose

# The nets of changed and moved cells lose their wires and are routed again.
set nets [dict create]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "slew: [llength $changes] cells resized, $port_count ports buffered, [expr {[llength $moved] - [llength $changed_insts]}] moved, [dict size $nets] nets routed again"
global_route -end_incremental
set drc_report [file join $build_dir reports 11_slew.drc.rpt]
set_routing_layers -signal Metal2-$plan(top_layer,$level) -clock Metal2-$plan(top_layer,$level)
detailed_route -droute_end_iter $plan(droute_end_iter) -output_drc $drc_report -verbose 1
set antenna_report [file join $build_dir reports 11_slew.antenna.rpt]
for {set round 0} {$round < 3 && [check_antennas -report_file $antenna_report]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 3
  detailed_route -droute_end_iter $plan(droute_end_iter) -output_drc $drc_report -verbose 1
}
puts "slew: antenna repair, $round rounds, [check_antennas -report_file $antenna_report] nets over the ratio left"
check_supplies
write_db [stage_file 11_slew]

read_extracted_parasitics 11_slew
set left [slew_misses]
puts "slew: [llength $left] pin misses after the reroute"
puts [format "slew: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
report_stage 11_slew
if {[llength $left]} {
  error "slew: [llength $left] pins stay over the bar after the reroute ([lindex $left 0])"
}
