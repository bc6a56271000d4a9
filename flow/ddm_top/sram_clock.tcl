# ----------------------------------------------------------------------------
# sram_clock.tcl : early clock branch to the block's SRAMs
# ----------------------------------------------------------------------------
# The SRAMs' data inputs need about 1 ns of hold, and their read data gains
# the same when their clock leads the registers'. So the SRAM clock pins are
# kept out of the tree and fed from the clock port by a branch of their own,
# delayed until it leads the registers' mean arrival by sram_clock_lead.

set sram_clock_lead  1.0
set sram_clock_pins  {A_CLK B_CLK}
set sram_clock_cell  sg13g2_buf_8
set sram_delay_cell  sg13g2_dlygate4sd3_1
set sram_delay_guess 0.645

proc sram_clock_iterms {} {
  global srams sram_clock_pins
  set found {}
  foreach sram $srams {
    foreach inst [instances_of $sram] {
      foreach pin $sram_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
          lappend found $iterm
        }
      }
    }
  }
  return $found
}

proc clock_port_net {} {
  return [[[ord::get_db_block] findBTerm clk] getNet]
}

# Before the tree
proc detach_sram_clocks {} {
  set port_net [clock_port_net]
  foreach iterm [sram_clock_iterms] {
    if {[$iterm getNet] ne $port_net} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on the clock port's net"
    }
    $iterm disconnect
  }
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc mean_position {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [iterm_center $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# insert_buffer may number the names that it is given, so the new net is
# found from a load.
proc clock_net_of {load} {
  set net [$load getNet]
  $net setSigType CLOCK
  return $net
}

# Mean arrival (ns) at the SRAM clock pins and at the registers, by corner
proc sram_clock_arrivals {} {
  lassign [::clock_arrival::measure clk] name pins register_means
  set sram_times {}
  foreach iterm [sram_clock_iterms] {
    set pin [sta::find_pin [iterm_name $iterm]]
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
      if {$clock ne "clk"} continue
      dict for {corner time} $corners {
        dict lappend sram_times $corner $time
      }
    }
  }
  set result {}
  dict for {corner times} $sram_times {
    set sram [expr {1e9 * [tcl::mathop::+ {*}$times] / [llength $times]}]
    set registers [expr {1e9 * [dict get $register_means $corner]}]
    dict set result $corner [list $sram $registers [expr {$registers - $sram}]]
  }
  return $result
}

# After the tree: the detached pins back on the clock port's net, and a place
# (um) the given distance below the port's pin
proc attach_to_clock_port {iterms below} {
  set port_net [clock_port_net]
  foreach iterm $iterms {
    $iterm connect $port_net
  }
  estimate_parasitics -placement
  set port_box [[lindex [[[ord::get_db_block] findBTerm clk] getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [$port_box xMin]] [expr {[ord::dbu_to_microns [$port_box yMin]] - $below}]]
}

# Repeaters of a clock branch stand at most this far apart (um)
set clock_repeater_gap 650.0

# The SRAMs and tiles block Metal1 to Metal4, and Metal5 over them carries the
# SRAM grid's straps, so a wire between the logic band and the integrator
# channel goes round an SRAM through a column gap. The tree builder and the
# repeaters counted the straight distance: a repeater chain 361 um long on
# that measure read 0.279 pF of wire and 0.366 ns of slew at the slow corner
# (clean-2, own-checks-6). Paths are therefore drawn round the macros: the
# shortest of the two L shapes and the Z shapes whose middle leg runs along a
# macro's edge, plus macro_clearance, that crosses no macro.
set macro_clearance 10.0

proc macro_boxes {} {
  if {[info exists ::macro_box_cache]} {
    return $::macro_box_cache
  }
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
  set ::macro_box_cache $boxes
  return $boxes
}

# Whether an axis-parallel segment runs through a macro's inside
proc segment_crosses_macro {ax ay bx by} {
  foreach box [macro_boxes] {
    lassign $box xl yl xh yh
    if {$ay == $by} {
      if {$ay > $yl && $ay < $yh && max(min($ax, $bx), $xl) < min(max($ax, $bx), $xh)} {
        return 1
      }
    } elseif {$ax > $xl && $ax < $xh && max(min($ay, $by), $yl) < min(max($ay, $by), $yh)} {
      return 1
    }
  }
  return 0
}

proc path_length {points} {
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

# Corner points of the shortest path round the macros from one place to
# another; the straight L shape where no candidate is clear
proc path_round_macros {x0 y0 x1 y1} {
  global macro_clearance
  set candidates [list [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]] \
                       [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]]
  foreach box [macro_boxes] {
    lassign $box xl yl xh yh
    foreach x [list [expr {$xl - $macro_clearance}] [expr {$xh + $macro_clearance}]] {
      lappend candidates [list [list $x0 $y0] [list $x $y0] [list $x $y1] [list $x1 $y1]]
    }
    foreach y [list [expr {$yl - $macro_clearance}] [expr {$yh + $macro_clearance}]] {
      lappend candidates [list [list $x0 $y0] [list $x0 $y] [list $x1 $y] [list $x1 $y1]]
    }
  }
  set best [lindex $candidates 0]
  set best_length ""
  foreach points $candidates {
    set clear 1
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      if {[segment_crosses_macro {*}$a {*}$b]} {
        set clear 0
        break
      }
    }
    if {!$clear} continue
    set length [path_length $points]
    if {$best_length eq "" || $length < $best_length} {
      set best $points
      set best_length $length
    }
  }
  return $best
}

# Stops along the path round the macros at most a gap (um) apart, the last
# at the far end; with beside set, one more beside the start, so that a
# driver of several such paths sees none of their wires. A path within one
# gap gets only the far end.
proc clock_branch_stops {from_x from_y to_x to_y {gap ""} {beside 0}} {
  global clock_repeater_gap
  if {$gap eq ""} {
    set gap $clock_repeater_gap
  }
  set points [path_round_macros $from_x $from_y $to_x $to_y]
  set length [path_length $points]
  set count [expr {max(1, int(ceil($length / $gap)))}]
  set stops {}
  if {$count > 1 && $beside} {
    lappend stops [list $from_x $from_y]
  }
  for {set i 1} {$i <= $count} {incr i} {
    lappend stops [point_along $points [expr {$length * $i / double($count)}]]
  }
  return $stops
}

# The point a distance (um) along a path of corner points
proc point_along {points distance} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set step [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$distance <= $step && $step > 0.0} {
      set share [expr {$distance / $step}]
      return [list [expr {$ax + ($bx - $ax) * $share}] [expr {$ay + ($by - $ay) * $share}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lindex $points end]
}

# Straight stops, the last at the far end, for the SRAM branch, whose chains
# met the clock-path limit as built (0.151 ns worst at the SRAM clock pins,
# own-checks-6)
proc straight_branch_stops {from_x from_y to_x to_y} {
  global clock_repeater_gap
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {max(1, int(ceil($length / $clock_repeater_gap)))}]
  set stops {}
  for {set i 1} {$i <= $count} {incr i} {
    set share [expr {$i / double($count)}]
    lappend stops [list [expr {$from_x + ($to_x - $from_x) * $share}] [expr {$from_y + ($to_y - $from_y) * $share}]]
  }
  return $stops
}

# The tree builder can leave a buffer driving a few leaf buffers up to
# 980 um away, which read up to 0.34 ns of slew at the slow corner once
# routed (top-route-9), over the clock-path limit. Each load of a tree net
# whose path round the macros is longer than plan(cts_leaf_gap) gets a chain
# of repeaters of its own. Where a driver has two or more such loads, each
# chain's first repeater stands beside it: with the first repeaters 400 um
# out, one buffer drove four chains and read 0.438 ns (clean-2,
# own-checks-6). A repeater beside every driver put 322 repeaters on the tree
# and overflowed global route in the integrator channel (top-route-10). The
# tree's own buffers and its delay buffers are both drivers here.
proc repeat_long_tree_wires {} {
  global plan
  set repeated 0
  set chains 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    if {![regexp {^(clkbuf|delaybuf)_} [[$driver getInst] getName]] && ![regexp {/(clkbuf|delaybuf)_[^/]*$} [[$driver getInst] getName]]} continue
    lassign [iterm_center $driver] driver_x driver_y
    set far {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      lassign [iterm_center $load] x y
      if {[llength [clock_branch_stops $driver_x $driver_y $x $y $plan(cts_leaf_gap)]] > 1} {
        lappend far $load
      }
    }
    set beside [expr {[llength $far] > 1}]
    foreach load $far {
      lassign [iterm_center $load] x y
      set stops [clock_branch_stops $driver_x $driver_y $x $y $plan(cts_leaf_gap) $beside]
      incr chains
      foreach point [lrange $stops 0 end-1] {
        incr repeated
        insert_buffer -buffer_cell $plan(cts_root_buffer) -net [[$load getNet] getName] \
          -load_pins [iterm_name $load] -location $point \
          -buffer_name clock_repeater_$repeated -net_name clock_repeater_net_$repeated
        clock_net_of $load
      }
    }
  }
  puts "cts: $repeated repeaters on $chains long tree wires"
}

# After the tree: one buffer at the port, then a chain to each SRAM column
# and to the power row, its last buffer near the pins it drives. Fed as one
# star from the root, the far columns' buffers read 0.62 to 0.73 ns of clock
# slew at the slow corner (clock-slew-1).
proc build_sram_branch {} {
  global sram_clock_cell plan
  repeat_long_tree_wires
  set port_net [clock_port_net]
  set iterms [sram_clock_iterms]
  lassign [attach_to_clock_port $iterms 10.0] port_x port_y
  insert_buffer -buffer_cell $sram_clock_cell -net [$port_net getName] \
    -load_pins [lmap iterm $iterms {iterm_name $iterm}] \
    -location [list $port_x $port_y] -buffer_name clk_sram_root -net_name clk_sram
  set root_net [clock_net_of [lindex $iterms 0]]
  set ::sram_clock_root [[$root_net getFirstOutput] getInst]

  # Groups by column, from the I or Q SRAM's tile index, and the power row
  set groups {}
  foreach iterm $iterms {
    set name [[$iterm getInst] getName]
    if {[regexp {u_sram_[iq](\d+)/} $name -> column]} {
      dict lappend groups column$column $iterm
    } else {
      dict lappend groups power $iterm
    }
  }

  # Column buffers sit in the integrator channel, midway between the I row's
  # pins and the Q row's. A chain of more than one buffer starts beside the
  # root: the root that drove the columns' first wires, 392 to 615 um each,
  # read 0.222 ns of slew at column 3's first buffer at the slow corner
  # (own-checks-9), against the clock-path limit of 0.230 ns.
  dict for {group members} $groups {
    lassign [mean_position $members] x y
    set net $root_net
    set stops [straight_branch_stops $port_x $port_y $x $y]
    if {[llength $stops] > 1} {
      set stops [linsert $stops 0 [list $port_x $port_y]]
    }
    set stop 0
    foreach point $stops {
      incr stop
      set name [expr {$stop == [llength $stops] ? "clk_sram_$group" : "clk_sram_${group}_$stop"}]
      insert_buffer -buffer_cell $sram_clock_cell -net [$net getName] \
        -load_pins [lmap iterm $members {iterm_name $iterm}] \
        -location $point -buffer_name $name -net_name $name
      set net [clock_net_of [lindex $members 0]]
    }
  }
}

# Delay cells ahead of the root until the branch leads the registers by
# about sram_clock_lead at the slow corner. The fast corner then leads by
# less, which the SRAM inputs' hold allows (0.53 ns of slack at 0.59 ns of
# lead, top-route-2), while 1.9 ns of lead at the slow corner took that much
# from their setup. A cell is added only while the excess is more than half
# a cell's delay: the first guess is what one gave on this branch in
# top-route-6 (0.645 ns at the slow corner), where the tuning, then without a
# guess, added a cell to an excess of 0.136 ns and left a lead of 0.49 ns.
proc tune_sram_branch {report_file} {
  global sram_clock_lead sram_delay_cell sram_delay_guess
  set block [ord::get_db_block]
  set report [open $report_file w]
  puts $report [format "%-8s %-6s %10s %10s %10s" step corner sram_ns regs_ns lead_ns]

  set step 0
  set previous ""
  set delay $sram_delay_guess
  while {1} {
    detailed_placement
    estimate_parasitics -placement
    set arrivals [sram_clock_arrivals]
    dict for {corner values} $arrivals {
      puts $report [format "%-8d %-6s %10.3f %10.3f %10.3f" $step $corner {*}$values]
    }
    set lead [lindex [dict get $arrivals slow] 2]
    set excess [expr {$lead - $sram_clock_lead}]
    if {$previous ne ""} {
      set delay [expr {$previous - $lead}]
    }
    if {$excess <= 0.0 || $excess < $delay / 2.0 || $step >= 16} break

    set root_input [$::sram_clock_root findITerm A]
    lassign [iterm_center $root_input] x y
    incr step
    insert_buffer -buffer_cell $sram_delay_cell -net [[$root_input getNet] getName] \
      -load_pins [iterm_name $root_input] -location [list $x $y] \
      -buffer_name clk_sram_delay$step -net_name clk_sram_delay$step
    clock_net_of $root_input
    set previous $lead
  }
  close $report
}

# ----------------------------------------------------------------------------
# Late branches, trimmed after routing
# ----------------------------------------------------------------------------
# The tree builder balances a gated branch with delay buffers (delaybuf_*)
# before the repeaters above and the split of nets over the fanout limit add
# their own delay to it. In clean-5 that left the stream unit's entries 0
# and 2 behind u_stream/delaybuf_0_clk, two repeaters each and a sg13g2_buf_4
# split, 3.725 ns against the registers' mean of 3.139 ns at the slow corner,
# over sign-off's 0.5 ns for a port register (signoff-top-8), while entry 1
# of the same unit, with no delay buffer, arrived at 3.42 ns. On the extracted
# layout, a delay buffer whose registers all arrive more than
# late_branch_limit after the mean at the slow corner is taken out, where
# each of them still arrives no more than late_branch_floor before the mean
# at either corner without it, it drives no macro's clock pin, and its loads
# stand within late_branch_reach of it, so that its driver's wire grows by
# no more than that.
set late_branch_limit 0.25
set late_branch_floor 0.10
set late_branch_reach 20.0

# Instance ids of the registers and macros that a cell's outputs reach
# through buffers, inverters and clock gates
proc clock_sinks_below {inst registers} {
  set found_registers {}
  set macros 0
  set pending [list $inst]
  for {set visited 0} {[llength $pending] && $visited < 100000} {incr visited} {
    set pending [lassign $pending current]
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        if {[dict exists $registers [$load_inst getId]]} {
          lappend found_registers [$load_inst getId]
        } elseif {[[$load_inst getMaster] isBlock]} {
          incr macros
        } else {
          lappend pending $load_inst
        }
      }
    }
  }
  return [list [lsort -unique $found_registers] $macros]
}

proc trim_late_branches {report_file} {
  global late_branch_limit late_branch_floor late_branch_reach
  lassign [::clock_arrival::measure clk] name pins means

  # Each register's arrival from the mean (ns), by corner
  set offsets {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set offset {}
    foreach corner {slow fast} {
      dict set offset $corner [expr {1e9 * ([dict get $corners $corner] - [dict get $means $corner])}]
    }
    dict set offsets [[$iterm getInst] getId] $offset
  }

  set report [open $report_file w]
  puts $report "# delay buffers of the block's clock tree whose registers all arrive late, on the extracted layout"
  puts $report [format "%-40s %9s %10s %10s %10s %10s  %s" buffer registers slow_min slow_max fast_min delay_slow change]
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {(^|/)delaybuf_\d+_} [$inst getName]]} continue
    lassign [clock_sinks_below $inst $offsets] registers macros
    if {![llength $registers]} continue
    set slow [lmap id $registers {dict get $offsets $id slow}]
    set fast [lmap id $registers {dict get $offsets $id fast}]
    set slow_min [tcl::mathfunc::min {*}$slow]
    set fast_min [tcl::mathfunc::min {*}$fast]
    if {$slow_min <= $late_branch_limit} continue
    set delays [cell_delays $inst]

    set reach 0.0
    lassign [$inst getLocation] x y
    foreach load [[[$inst findITerm X] getNet] getITerms] {
      if {![$load isInputSignal]} continue
      lassign [[$load getInst] getLocation] load_x load_y
      set reach [expr {max($reach, [ord::dbu_to_microns [expr {abs($load_x - $x) + abs($load_y - $y)}]])}]
    }
    if {$macros} {
      set change "kept: drives $macros macro clock pins"
    } elseif {$reach > $late_branch_reach} {
      set change [format "kept: loads %.1f um away" $reach]
    } elseif {$slow_min - [dict get $delays slow] < -$late_branch_floor || $fast_min - [dict get $delays fast] < -$late_branch_floor} {
      set change "kept: registers would arrive early"
    } else {
      set change "removed"
    }
    puts $report [format "%-40s %9d %10.3f %10.3f %10.3f %10.3f  %s" [$inst getName] [llength $registers] \
      $slow_min [tcl::mathfunc::max {*}$slow] $fast_min [dict get $delays slow] $change]
    if {$change ne "removed"} continue
    foreach id $registers {
      foreach corner {slow fast} {
        dict set offsets $id $corner [expr {[dict get $offsets $id $corner] - [dict get $delays $corner]}]
      }
    }
    bypass_cell $inst
    incr removed
  }
  close $report
  puts "eco: late clock branches, $removed delay buffers removed"
}
