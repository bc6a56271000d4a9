# ----------------------------------------------------------------------------
# cts.tcl : clock tree, then setup and hold repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
load_stage placed
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# scan_en is held by case analysis in every mode, and repair skips a constant
# net, so its thousands of pins would keep one unbuffered wire. It is freed for
# one repair to get a buffer tree within the fanout limit.
unset_case_analysis [get_ports scan_en]
repair_design_margins
read_constraints func
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit's Liberty allows a fanout of 8 on every net, clock nets included,
# so a leaf buffer drives at most eight sinks. The block's SRAMs and tiles
# each get a branch of their own after the tree, the tiles' balanced to the
# insertion delay that comes with their views.
if {$level eq "ddm_top"} {
  source [file join $project_dir flow ddm_top sram_clock.tcl]
  source [file join $project_dir flow ddm_top tile_clock.tcl]
  detach_sram_clocks
  detach_tile_clocks
}
repair_clock_inverters
clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size         $plan(cts_cluster_size) \
  -sink_clustering_max_diameter $plan(cts_cluster_diameter) \
  -sink_clustering_buffer       $plan(cts_sink_buffer) \
  -distance_between_buffers     $plan(cts_buffer_distance) \
  -buf_list                     $plan(cts_buffers) \
  -root_buf                     $plan(cts_root_buffer) \
  -dont_use_dummy_load \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# One buffer beside each clock port, as the only load of the port's net. The
# constraints drive each clock port with a sg13g2_buf_2, which can't drive the
# wire to the tree's roots within the clock-path limit of 0.23 ns: without the
# buffer the slow corner read 0.35 ns at the block (clock-slew-1), over roots
# and branches up to 710 um from the port, and 0.351 ns at the tile's root
# buffer clkbuf_0_clk (clean-9's tile, signed off alone).
proc buffer_clock_port {port_name cell} {
  set port [[ord::get_db_block] findBTerm $port_name]
  set net [$port getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [ord::dbu_to_microns [$core xMin]] + 5.0), [ord::dbu_to_microns [$core xMax]] - 5.0)}]
  set y [expr {min(max($y, [ord::dbu_to_microns [$core yMin]] + 5.0), [ord::dbu_to_microns [$core yMax]] - 5.0)}]
  insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $loads \
    -location [list $x $y] -buffer_name ${port_name}_port_buffer -net_name ${port_name}_port
  foreach load $loads {
    [[sta::sta_to_db_pin [get_pins $load]] getNet] setSigType CLOCK
  }
}
set clock_ports(ddm_tile) {clk}
set clock_ports(ddm_top)  {clk ring_clk}

if {$level eq "ddm_top"} {
  build_sram_branch
  build_tile_branch
}
foreach port $clock_ports($level) {
  buffer_clock_port $port $plan(cts_root_buffer)
}
if {$level eq "ddm_top"} {
  tune_sram_branch [file join $build_dir reports 7_cts.sram_clock.rpt]
  tune_tile_branch [file join $build_dir reports 7_cts.tile_clock.rpt]
}

# The tree builder can leave a trunk buffer over the fanout limit, which
# repair never touches on a clock net. Its loads are split by position into
# groups of eight, each behind a buffer of its own, and the stage stops on any
# net still over the limit.
set split_master [[ord::get_db] findMaster $plan(cts_sink_buffer)]
set splits 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= $plan(cts_cluster_size)} continue
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $plan(cts_cluster_size)} {
    set group [lrange $loads $first [expr {$first + $plan(cts_cluster_size) - 1}]]
    incr splits
    set buffer [odb::dbInst_create [ord::get_db_block] $split_master clock_split_$splits]
    set split_net [odb::dbNet_create [ord::get_db_block] clock_split_net_$splits]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $split_net
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $split_net
    }
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

set crowded {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  if {$loads > $plan(cts_cluster_size)} {
    lappend crowded "[$net getName] ($loads)"
  }
}
if {[llength $crowded]} {
  error "[llength $crowded] clock nets over the fanout limit, first [lindex $crowded 0]"
}

# Port budgets count from the mean clock arrival at the registers, which the
# constraints find only once the tree is built.
set ::clock_tree_built 1
read_constraints func

estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_latency > [file join $build_dir reports 7_cts.latency.rpt]

# ----------------------------------------------------------------------------
# Clock buffer sizes
# ----------------------------------------------------------------------------
# The tree builder clusters the sinks of a clock net only above 200 sinks.
# Below that it ends the H-tree in leaves of three to seven registers, and
# every buffer of the tree is the root buffer or the largest of the buffer
# list. Each clock buffer is set to the smallest of plan(cts_size_buffers) and
# stepped up while one of its loads sees more than plan(cts_size_slew). The
# tree builder's delay buffers (delaybuf_*) keep their size, because their
# delay balances the gated trees against the ungated registers.
proc clock_load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

if {$plan(cts_size_slew,$level) ne ""} {
  set sized {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[cell_kind $inst] ne "buffer" || [string match delaybuf* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    replace_cell [get_cells [$inst getName]] [lindex $plan(cts_size_buffers) 0]
    lappend sized $inst
  }

  # A net whose load cell was replaced reads as a bare pin load to
  # estimate_parasitics until the constraints are read again, so every
  # round reads them.
  set largest [expr {[llength $plan(cts_size_buffers)] - 1}]
  set rounds 10
  for {set round 1} {$round <= $rounds} {incr round} {
    read_constraints func
    estimate_parasitics -placement
    set upsized 0
    foreach inst $sized {
      set step [lsearch -exact $plan(cts_size_buffers) [[$inst getMaster] getName]]
      if {$step < $largest && [clock_load_slew $inst] > $plan(cts_size_slew,$level)} {
        replace_cell [get_cells [$inst getName]] [lindex $plan(cts_size_buffers) [expr {$step + 1}]]
        incr upsized
      }
    }
    if {!$upsized} break
  }
  if {$upsized} {
    error "clock buffer sizes still changing after $rounds rounds"
  }
  set counts {}
  foreach inst $sized {
    dict incr counts [[$inst getMaster] getName]
  }
  puts "cts: [llength $sized] clock buffers sized in $round rounds, $counts"
}

# ----------------------------------------------------------------------------
# Clock leaves with long wires
# ----------------------------------------------------------------------------
# Sign-off holds every register clock pin to 150 ps of slew at the typical
# corner. Two leaves of the steering unit's frozen registers, each behind one
# sg13g2_buf_8 over a long wire, reached 167 ps (signoff-top-2). A leaf whose
# registers see more than plan(cts_leaf_slew) at the slow corner gets a
# sg13g2_buf_8 of its own at their centre. The wire to that buffer then gets
# repeaters at most plan(cts_leaf_gap) apart: one 945 um long read 0.32 ns
# at the slow corner, over the clock-path limit (clock-slew-1).
set leaf_buffers 0
foreach net [[ord::get_db_block] getNets] {
  if {$plan(cts_leaf_slew,$level) eq ""} break
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [cell_kind [$iterm getInst]] ni {scan_flop flop}} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend sinks $name
    set worst [expr {max($worst, [get_property [get_pins $name] slew_max])}]
  }
  if {![llength $sinks] || $worst <= $plan(cts_leaf_slew,$level)} continue
  set sum_x 0
  set sum_y 0
  foreach name $sinks {
    lassign [[[sta::sta_to_db_pin [get_pins $name]] getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [ord::dbu_to_microns [expr {$sum_x / [llength $sinks]}]]
  set y [ord::dbu_to_microns [expr {$sum_y / [llength $sinks]}]]
  puts [format "cts: leaf %s, %d registers, slew %.3f ns, buffered" [$net getName] [llength $sinks] $worst]
  insert_buffer -buffer_cell $plan(cts_root_buffer) -load_pins $sinks -location [list $x $y] \
    -buffer_name clock_leaf_$leaf_buffers -net_name clock_leaf_net_$leaf_buffers
  set leaf_buffer [[[[sta::sta_to_db_pin [get_pins [lindex $sinks 0]]] getNet] getFirstOutput] getInst]
  [[$leaf_buffer findITerm X] getNet] setSigType CLOCK
  set leaf_input [$leaf_buffer findITerm A]

  lassign [iterm_center [$net getFirstOutput]] driver_x driver_y
  set repeater 0
  foreach point [lrange [clock_branch_stops $driver_x $driver_y $x $y $plan(cts_leaf_gap)] 0 end-1] {
    incr repeater
    insert_buffer -buffer_cell $plan(cts_root_buffer) -net [[$leaf_input getNet] getName] \
      -load_pins [iterm_name $leaf_input] -location $point \
      -buffer_name clock_leaf_${leaf_buffers}_$repeater -net_name clock_leaf_net_${leaf_buffers}_$repeater
    clock_net_of $leaf_input
  }
  incr leaf_buffers
}
puts "cts: $leaf_buffers clock leaves buffered"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold is repaired with a margin for the step from placement estimates to
# extracted wires. Both corners are loaded, so the fast one binds.
repair_design_margins
repair_timing -setup -setup_margin $plan(setup_margin)
repair_timing -hold -hold_margin $plan(hold_margin)
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
check_constraints

estimate_parasitics -placement
report_clock_latency > [file join $build_dir reports 7_cts.latency.rpt]
report_clock_skew >> [file join $build_dir reports 7_cts.latency.rpt]
save_stage 7_cts
