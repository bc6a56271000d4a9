# ----------------------------------------------------------------------------
# slew.tcl : last repairs on the routed and extracted wires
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
# that changed or moved. Clock nets over the clock-path bar, tile inputs
# without a diode and tile clock pins off their balance targets are mended in
# the same pass. Extraction drops the
# router's patches from the database in memory, so the misses are found in
# one session (SLEW_STEP=find) and the cells are changed in a second one, on
# the database as the ECO wrote it (SLEW_STEP=apply).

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

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------
# report_check_types does not apply set_max_transition -clock_path, so the
# clock pins are read here. At clean-8's block the tree stage placed a
# repeater pair for a 300 um path round the macros, and the router took
# 1.25 mm along the top of the die: 0.297 ns at the slow corner against the
# constraints' 0.230 ns. Such a net gets a sg13g2_buf_8 at the middle of its
# routed path. The bar leaves 30 ps of the limit for sign-off's extraction.
set clock_bar 0.200
set clock_repeater sg13g2_buf_8

# Load pins of every clock tree over the bar, as "pin slew" pairs. Pins on a
# net driven from a clock port count too: the tree stage gives each clock port
# a buffer beside it, so such a miss has no repeater to take and stops the
# stage.
proc clock_misses {} {
  global clock_bar
  set pins [dict create]
  foreach clock [all_clocks] {
    foreach pin [get_fanout -from [get_property $clock sources] -flat] {
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
      dict set pins [get_full_name $pin] $pin
    }
  }
  set misses {}
  dict for {name pin} $pins {
    set slew [get_property $pin slew_max]
    if {$slew <= $clock_bar} continue
    lappend misses [list $name $slew]
  }
  return $misses
}

# The point of a routed net at half the path from its driver to one load,
# in database units, kept off the macros and the core's edge. The path is
# taken over the wire's segments, split where another segment ends on them,
# with vias joining layers at one point.
proc route_midpoint {net driver load} {
  global block
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set segments {}
  set last ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last ""
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $last ne $point} { lappend segments [list $last $point] }
      set last $point
    }
  }

  # Graph of the segments, split at every end point that lies on them
  set points [lsort -unique [concat {*}$segments]]
  set edges [dict create]
  foreach segment $segments {
    lassign $segment a b
    lassign $a ax ay
    lassign $b bx by
    set on [list $a $b]
    foreach point $points {
      lassign $point px py
      if {$px >= min($ax, $bx) && $px <= max($ax, $bx) && $py >= min($ay, $by) && $py <= max($ay, $by)} {
        lappend on $point
      }
    }
    set on [lsort -unique $on]
    set on [lsort -command [list apply {{ax ay p q} {
      expr {abs([lindex $p 0] - $ax) + abs([lindex $p 1] - $ay) - abs([lindex $q 0] - $ax) - abs([lindex $q 1] - $ay)}
    }} $ax $ay] $on]
    for {set i 1} {$i < [llength $on]} {incr i} {
      set p [lindex $on [expr {$i - 1}]]
      set q [lindex $on $i]
      set length [expr {abs([lindex $p 0] - [lindex $q 0]) + abs([lindex $p 1] - [lindex $q 1])}]
      dict lappend edges $p [list $q $length]
      dict lappend edges $q [list $p $length]
    }
  }
  if {![dict size $edges]} { return "" }

  # Nodes at the driver and the load
  set ends {}
  foreach iterm [list $driver $load] {
    set box [$iterm getBBox]
    set best ""
    dict for {point -} $edges {
      lassign $point px py
      set dx [expr {max(0, [$box xMin] - $px, $px - [$box xMax])}]
      set dy [expr {max(0, [$box yMin] - $py, $py - [$box yMax])}]
      if {$best eq "" || $dx + $dy < $best_distance} {
        set best $point
        set best_distance [expr {$dx + $dy}]
      }
    }
    lappend ends $best
  }
  lassign $ends start end

  # Shortest path from driver to load
  set distance [dict create $start 0]
  set previous [dict create]
  set open [list $start]
  set done [dict create]
  while {[llength $open]} {
    set node [lindex [lsort -command [list apply {{distance p q} {
      expr {[dict get $distance $p] - [dict get $distance $q]}
    }} $distance] $open] 0]
    set open [lsearch -all -inline -not -exact $open $node]
    dict set done $node 1
    if {$node eq $end} break
    foreach edge [dict get $edges $node] {
      lassign $edge next length
      if {[dict exists $done $next]} continue
      set through [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        if {![dict exists $distance $next]} { lappend open $next }
        dict set distance $next $through
        dict set previous $next $node
      }
    }
  }
  if {![dict exists $distance $end]} { return "" }
  set path [list $end]
  while {[lindex $path 0] ne $start} {
    set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
  }
  set total [dict get $distance $end]

  # Placeable points every 2 um along the path, the one nearest half way
  set core [$block getCoreArea]
  set margin [ord::microns_to_dbu 10]
  set halo [ord::microns_to_dbu 5]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
  }
  set step [ord::microns_to_dbu 2]
  set walked 0
  set best ""
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] ax ay
    lassign [lindex $path $i] bx by
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    for {set along 0} {$along <= $length} {incr along $step} {
      set fraction [expr {$length ? double($along) / $length : 0.0}]
      set x [expr {round($ax + ($bx - $ax) * $fraction)}]
      set y [expr {round($ay + ($by - $ay) * $fraction)}]
      set off [expr {abs($walked + $along - $total / 2.0)}]
      if {$best ne "" && $off >= $best_off} continue
      if {$x < [$core xMin] + $margin || $x > [$core xMax] - $margin || $y < [$core yMin] + $margin || $y > [$core yMax] - $margin} continue
      set clear 1
      foreach box $macros {
        if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
          set clear 0
          break
        }
      }
      if {!$clear} continue
      set best [list $x $y $total]
      set best_off $off
    }
    incr walked $length
  }
  return $best
}

# ----------------------------------------------------------------------------
# Tile inputs
# ----------------------------------------------------------------------------
# The global route stage gives each tile input a diode (the tile's abstract
# has no antenna areas), but hold repair later puts buffers between some
# diodes and their tile pins. At clean-8's block, hold5209 drove u_tile0's
# west_code over 340 um of Metal4 and 288 um of Metal5 without a diode, and
# the strict antenna deck read a ratio of 414 on the tile's input gate. Each
# tile input whose net has no diode gets one beside the pin.
set diode_master sg13g2_antennanp

proc tile_inputs_without_diode {} {
  global diode_master
  set found {}
  foreach tile [instances_of ddm_tile] {
    foreach iterm [$tile getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set block_cells 0
      set diodes 0
      foreach other [$net getITerms] {
        set master [[$other getInst] getMaster]
        if {[$master getName] eq $diode_master} { incr diodes }
        if {![$master isBlock]} { incr block_cells }
      }
      if {$diodes || (!$block_cells && ![llength [$net getBTerms]])} continue
      lappend found [list [$net getName] "[$tile getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $found
}


# ----------------------------------------------------------------------------
# Tile clock pins
# ----------------------------------------------------------------------------
# The tree stage balances the tiles' clock pins on its placement estimates,
# and routed a pin can land further from its target than the tile clock check
# allows (clean-10: u_tile2 +0.115 and u_tile3 +0.139 ns at the slow corner,
# against 0.10 ns). A pin more than tile_offset_bar off at the slow corner
# gets a delay cell of its chain swapped for the next faster or slower one of
# the tree stage's list, while that brings the pin nearer its target.
set tile_offset_bar 0.05
if {$level eq "ddm_top"} {
  source [file join $project_dir flow ddm_top tile_clock.tcl]
}

# Offsets (ns) of the tiles' clock pins from their targets at a corner, by
# tile
proc tile_offsets {corner} {
  lassign [::clock_arrival::measure clk] name pins means
  set target [expr {1e9 * [dict get $means $corner] - [tile_insertion $corner]}]
  set offsets [dict create]
  foreach iterm [tile_clock_iterms] {
    set tile [[$iterm getInst] getName]
    set arrival [pin_clock_arrival "$tile/[[$iterm getMTerm] getName]"]
    dict set offsets $tile [expr {[dict get $arrival $corner] - $target}]
  }
  return $offsets
}

# Delay cell swaps, as a dict of instance to master, made in this session
proc tile_delay_swaps {} {
  global tile_offset_bar tile_delay_cells block
  set order [dict keys $tile_delay_cells]
  set swaps [dict create]
  for {set round 0} {$round < 4} {incr round} {
    set swapped 0
    dict for {tile offset} [tile_offsets slow] {
      if {abs($offset) <= $tile_offset_bar} continue
      set names {}
      foreach inst [$block getInsts] {
        if {[string match clk_${tile}_delay* [$inst getName]]} { lappend names [$inst getName] }
      }
      foreach name [lsort -dictionary $names] {
        set master [[[$block findInst $name] getMaster] getName]
        set index [lsearch -exact $order $master]
        set next [expr {$offset > 0 ? $index + 1 : $index - 1}]
        if {$index < 0 || $next < 0 || $next >= [llength $order]} continue
        replace_cell $name [lindex $order $next]
        set new [dict get [tile_offsets slow] $tile]
        if {abs($new) < abs($offset)} {
          dict set swaps $name [lindex $order $next]
          incr swapped
          break
        }
        replace_cell $name $master
      }
    }
    if {!$swapped} break
  }
  return $swaps
}

# buffer_ports, so their wire is driven from the port alone. At clean-8's
# block test_mode ran 2.9 mm from the west edge to both reset synchronizers
# with 16 antenna diodes, 0.49 pF, and read 1.80 ns at the slow corner.
# Such a port gets a buffer beside it, as buffer_ports gives the others.
set port_buffer sg13g2_buf_8

if {$::env(SLEW_STEP) eq "find"} {
  read_extracted_parasitics 11_slew_before

  # Clock nets over the bar, split where the worst load's path is half done
  set clock_first [lsort -real -decreasing -index 1 [clock_misses]]
  set clock_nets [dict create]
  foreach miss $clock_first {
    set db_pin [sta::sta_to_db_pin [sta::find_pin [lindex $miss 0]]]
    dict lappend clock_nets [[$db_pin getNet] getName] [list [lindex $miss 0] $db_pin]
  }
  set clocks {}
  set clock_left {}
  dict for {net_name loads} $clock_nets {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set point ""
    if {$driver ne "" && [$net getWire] ne "NULL"} {
      set point [route_midpoint $net $driver [lindex $loads 0 1]]
    }
    if {$point eq ""} {
      lappend clock_left "$net_name, no driving cell or routed path"
      continue
    }
    lassign $point x y length
    lappend clocks [list $net_name [lmap load $loads {lindex $load 0}] $x $y $length]
  }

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
  set diodes [tile_inputs_without_diode]
  set tile_before {}
  set tile_after {}
  if {$level eq "ddm_top"} {
    set tile_before [tile_offsets slow]
    dict for {name master} [tile_delay_swaps] { dict set changes $name $master }
    set tile_after [tile_offsets slow]
  }

  set handle [open $report_file w]
  set bar [expr {$slew_bar eq "" ? "their Liberty limits" : "$slew_bar ns or their own limit"}]
  puts $handle "# written by flow/slew.tcl: pins over $bar, on the extracted 10_eco"
  foreach miss $first { puts $handle "before [join $miss { }]" }
  dict for {name master} $changes { puts $handle "resized $name $master" }
  dict for {port master} $ports { puts $handle "buffered port $port $master" }
  foreach miss $left { puts $handle "left [join $miss { }]" }
  puts $handle "# clock pins over $clock_bar ns"
  foreach miss $clock_first { puts $handle "clock before [join $miss { }]" }
  foreach entry $clocks {
    lassign $entry net_name pins x y length
    puts $handle [format "clock repeater %s %s on %s, routed %.2f um, at (%.2f, %.2f) um" $clock_repeater \
      $net_name [join $pins {, }] [ord::dbu_to_microns $length] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  foreach entry $clock_left { puts $handle "clock left $entry" }
  foreach entry $diodes { puts $handle "diode for [lindex $entry 1] on [lindex $entry 0]" }
  dict for {tile offset} $tile_before {
    puts $handle [format "tile clock %s %+.3f ns, after swaps %+.3f ns" $tile $offset [dict get $tile_after $tile]]
  }
  close $handle
  set handle [open $change_file w]
  dict for {name master} $changes { puts $handle "$name $master" }
  dict for {port master} $ports { puts $handle "port $port $master" }
  foreach entry $clocks {
    lassign $entry net_name pins x y
    puts $handle [list clock $net_name $pins $x $y $clock_repeater]
  }
  foreach entry $diodes { puts $handle [list diode {*}$entry] }
  close $handle
  puts "slew: [llength $first] pin misses, [dict size $changes] cells resized, [dict size $ports] ports to buffer, [llength $left] misses left"
  puts "slew: [llength $diodes] tile inputs without a diode"
  dict for {tile offset} $tile_before {
    puts [format "slew: tile clock %s %+.3f ns at the slow corner, %+.3f ns after its swaps" $tile $offset [dict get $tile_after $tile]]
  }
  puts "slew: [llength $clock_first] clock pins over $clock_bar ns, [llength $clocks] clock nets to split, [llength $clock_left] left"
  if {[llength $left]} {
    error "slew: [llength $left] pins stay over the bar ([lindex $left 0]), see $report_file"
  }
  if {[llength $clock_left]} {
    error "slew: [llength $clock_left] clock nets can't be split ([lindex $clock_left 0]), see $report_file"
  }
  exit
}

# ----------------------------------------------------------------------------
# Apply
# ----------------------------------------------------------------------------
set changes {}
set handle [open $change_file]
set ports {}
set clocks {}
set diodes {}
foreach line [split [read $handle] \n] {
  if {[llength $line] == 2} { lappend changes $line }
  if {[llength $line] == 3 && [lindex $line 0] eq "port"} { lappend ports [lrange $line 1 2] }
  if {[llength $line] == 6 && [lindex $line 0] eq "clock"} { lappend clocks [lrange $line 1 end] }
  if {[llength $line] == 3 && [lindex $line 0] eq "diode"} { lappend diodes [lrange $line 1 2] }
}
close $handle
if {![llength $changes] && ![llength $ports] && ![llength $clocks] && ![llength $diodes]} {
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

# Clock repeaters, on the tree's own rule
set clock_count 0
foreach entry $clocks {
  lassign $entry net_name pins x y master
  set net [$block findNet $net_name]
  set rule [$net getNonDefaultRule]
  set loads [lmap name $pins {sta::find_pin $name}]
  insert_buffer -buffer_cell $master -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_midpoint_$clock_count -net_name clock_midpoint_net_$clock_count
  set new_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
  if {$new_net eq $net} {
    error "slew: no repeater was put on $net_name"
  }
  $new_net setSigType CLOCK
  if {$rule ne "NULL"} { $new_net setNonDefaultRule $rule }
  foreach iterm [$new_net getITerms] {
    if {[$iterm isOutputSignal]} { lappend changed_insts [$iterm getInst] }
  }
  incr clock_count
}

# Diodes beside tile inputs
set diode_count 0
foreach entry $diodes {
  lassign $entry net_name pin
  lassign [split $pin /] tile_name pin_name
  set iterm [[$block findInst $tile_name] findITerm $pin_name]
  set net [$block findNet $net_name]
  if {[$iterm getNet] ne $net} {
    error "slew: $pin is not on $net_name"
  }
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $diode_master] slew_tile_antenna_$diode_count]
  [$diode findITerm A] connect $net
  lassign [$iterm getAvgXY] found x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  lappend changed_insts $diode
  incr diode_count
}
if {$diode_count} { global_connect }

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
puts "slew: [llength $changes] cells resized, $port_count ports buffered, $clock_count clock repeaters, $diode_count tile input diodes, [expr {[llength $moved] - [llength $changed_insts]}] moved, [dict size $nets] nets routed again"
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
set clock_left [clock_misses]
puts "slew: [llength $left] pin misses after the reroute"
puts "slew: [llength $clock_left] clock pins over $clock_bar ns after the reroute"
foreach miss $clock_left { puts "slew: clock pin [join $miss { }]" }
puts [format "slew: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
if {$level eq "ddm_top"} {
  foreach corner {slow fast} {
    set text {}
    dict for {tile offset} [tile_offsets $corner] { lappend text [format "%s %+.3f" $tile $offset] }
    puts "slew: tile clock offsets after the reroute, $corner: [join $text {, }] ns"
  }
}
report_stage 11_slew
if {[llength $left]} {
  error "slew: [llength $left] pins stay over the bar after the reroute ([lindex $left 0])"
}
if {[llength $clock_left]} {
  error "slew: [llength $clock_left] clock pins stay over $clock_bar ns after the reroute ([lindex $clock_left 0])"
}
set diodes_left [tile_inputs_without_diode]
if {[llength $diodes_left]} {
  error "slew: [llength $diodes_left] tile inputs without a diode after the reroute ([lindex $diodes_left 0])"
}
