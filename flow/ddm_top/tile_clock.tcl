# ----------------------------------------------------------------------------
# tile_clock.tcl : clock branch to the four tiles, balanced to their views
# ----------------------------------------------------------------------------
# Left to the tree builder, the tiles' clock pins came 1.90, 2.94, 2.31 and
# 2.01 ns after the clock port at the slow corner (top-route-5): delay buffers
# ahead of u_tile1 and u_tile2 put u_tile1's registers 1.2 ns after
# u_tile0's, so every steering path from u_tile0 to u_tile1 needed delay
# cells, which the placer could only put above the rowless channel between
# them. The tile pins are therefore kept out of the tree and fed from the
# clock port by a branch of their own: one trunk down the block's centre line
# to a hub above the tile row, then one chain of repeaters along the row to
# each tile. Delay cells after the hub bring each tile's pin to the block
# registers' mean arrival less the tile's own insertion delay (written with
# its timing views), so that the tiles' registers and the block's share one
# mean arrival, which the port budgets of both levels count from.

set tile_clock_cell   sg13g2_buf_8
set tile_repeater_gap 650.0
set tile_hub_rise     15.0

# Wire values (kohm and pF per um, typical) for the branch's own nets while it
# is tuned. The platform's clock wire (2.49 ohm/um) made each 650 um stage 0.1 ns
# slower than extraction did once routed, so the far tiles were padded to a
# target they then reached early. These are the routed chain nets' own values
# (Metal3 under the tree's spacing rule, top-route-7): 0.57 to 0.67 ohm/um and
# 0.074 to 0.088 fF/um.
set tile_branch_wire_rc {0.60e-3 0.85e-4}

# Cells that the tuning may add, with their first guess of delay (ns) at the
# slow corner; each guess is replaced by what the cell gave once it is used.
set tile_delay_cells {sg13g2_dlygate4sd3_1 0.90 sg13g2_dlygate4sd1_1 0.40 sg13g2_buf_2 0.12}

proc tile_clock_iterms {} {
  set found {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [instances_of ddm_tile]] {
    lappend found [$inst findITerm clk]
  }
  if {[llength $found] != 4} {
    error "tile clock: expected four ddm_tile clock pins, found [llength $found]"
  }
  return $found
}

# Tile insertion delay at a corner, from the file written with the view
proc tile_insertion {corner} {
  global tile_dir
  set path [file join $tile_dir ddm_tile_$corner.insertion]
  set file [open $path]
  set value ""
  foreach line [split [read $file] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set value [string trim $line]
  }
  close $file
  if {![string is double -strict $value]} {
    error "tile clock: no insertion delay in $path"
  }
  return $value
}

# Before the tree
proc detach_tile_clocks {} {
  set port_net [clock_port_net]
  foreach iterm [tile_clock_iterms] {
    if {[$iterm getNet] ne $port_net} {
      error "[iterm_name $iterm] is not on the clock port's net"
    }
    $iterm disconnect
  }
}

# Arrivals at the tiles' pins with the branch's own wire values, then the
# platform's wire values back for everything else
proc tile_pin_arrivals {iterms} {
  global tile_branch_wire_rc
  lassign $tile_branch_wire_rc resistance capacitance
  foreach corner $::timing_corners {
    set_wire_rc -corner $corner -clock -resistance $resistance \
      -capacitance [expr {$capacitance * [rc_scale $corner]}]
  }
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  set arrivals {}
  foreach iterm $iterms {
    dict set arrivals [[$iterm getInst] getName] [pin_clock_arrival [iterm_name $iterm]]
  }
  set_parasitic_model
  estimate_parasitics -placement
  return $arrivals
}

# Arrival (ns, midway between early and late) at one pin, by corner
proc pin_clock_arrival {name} {
  set pin [sta::find_pin $name]
  set vertex [lindex [$pin vertices] 0]
  set result {}
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
    if {$clock ne "clk"} continue
    dict for {corner time} $corners {
      dict set result $corner [expr {1e9 * $time}]
    }
  }
  return $result
}

# A buffer ahead of the loads, at a place, on a clock net of its own
proc tile_clock_stage {cell net loads x y name} {
  insert_buffer -buffer_cell $cell -net [$net getName] \
    -load_pins [lmap iterm $loads {iterm_name $iterm}] \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
  return [clock_net_of [lindex $loads 0]]
}

# Stops from one point to another, at most tile_repeater_gap apart, the
# last at the far end
proc tile_clock_stops {from to} {
  global tile_repeater_gap
  set count [expr {max(1, int(ceil(abs($to - $from) / $tile_repeater_gap)))}]
  set stops {}
  for {set i 1} {$i <= $count} {incr i} {
    lappend stops [expr {$from + ($to - $from) * $i / double($count)}]
  }
  return $stops
}

# After the tree: root below the port, trunk down to the hub, one chain a tile
proc build_tile_branch {} {
  global tile_clock_cell tile_hub_rise
  set iterms [tile_clock_iterms]
  lassign [attach_to_clock_port $iterms 20.0] port_x port_y
  set tile_top 0.0
  foreach iterm $iterms {
    set tile_top [expr {max($tile_top, [ord::dbu_to_microns [[[$iterm getInst] getBBox] yMax]])}]
  }
  set hub_y [expr {$tile_top + $tile_hub_rise}]

  # Root and trunk, shared by all four tiles
  set net [tile_clock_stage $tile_clock_cell [clock_port_net] $iterms $port_x $port_y clk_tile_root]
  set stop 0
  foreach y [tile_clock_stops $port_y $hub_y] {
    incr stop
    set net [tile_clock_stage $tile_clock_cell $net $iterms $port_x $y clk_tile_trunk$stop]
  }
  set ::tile_hub_net $net
  set ::tile_hub_xy [list $port_x $hub_y]

  # One chain a tile along the row, its last repeater over the tile's pin
  set ::tile_chain_heads {}
  foreach iterm $iterms {
    set tile [[$iterm getInst] getName]
    lassign [iterm_center $iterm] pin_x pin_y
    set net $::tile_hub_net
    set stop 0
    set head ""
    foreach x [tile_clock_stops $port_x $pin_x] {
      incr stop
      set net [tile_clock_stage $tile_clock_cell $net [list $iterm] $x $hub_y clk_${tile}_$stop]
      if {$head eq ""} {
        set head [[$net getFirstOutput] getInst]
      }
    }
    dict set ::tile_chain_heads $tile $head
  }

  # The tiles' compute reset gets its branch in the same step (below)
  build_tile_reset_branch
}

# Delay cells between the hub and each chain until the tile's pin reaches its
# target at the slow corner: the block registers' mean arrival less the
# tile's insertion delay. Each round adds to each early tile the longest cell
# whose delay is at most its shortfall plus half the shortest cell's, and
# stops when no tile has a cell to add. A tile already late is left and
# reported.
proc tune_tile_branch {report_file} {
  global tile_delay_cells
  set report [open $report_file w]
  set insertion [dict create slow [tile_insertion slow] fast [tile_insertion fast]]
  puts $report "# tile clock branch: arrivals at the tiles' clk pins after each round of delay cells"
  puts $report "tile insertion (ns): slow [dict get $insertion slow], fast [dict get $insertion fast]"
  puts $report [format "%-5s %-8s %-6s %10s %10s %10s %10s %s" step tile corner pin_ns regs_ns target_ns off_ns added]

  set iterms [tile_clock_iterms]
  set step 0
  set last_cell {}
  set last_arrival {}
  set cell_delay $tile_delay_cells
  set shortest [tcl::mathfunc::min {*}[dict values $cell_delay]]
  while {1} {
    detailed_placement
    estimate_parasitics -placement
    lassign [::clock_arrival::measure clk] name pins means
    set arrivals [tile_pin_arrivals $iterms]
    set added 0
    foreach iterm $iterms {
      set tile [[$iterm getInst] getName]
      set arrival [dict get $arrivals $tile]
      # What the last cell added to this tile gave
      if {[dict exists $last_cell $tile]} {
        set gain [expr {[dict get $arrival slow] - [dict get $last_arrival $tile]}]
        if {$gain > 0.0} {
          dict set cell_delay [dict get $last_cell $tile] $gain
        }
        dict unset last_cell $tile
      }
      set regs [expr {1e9 * [dict get $means slow]}]
      set short [expr {$regs - [dict get $insertion slow] - [dict get $arrival slow]}]
      set cell ""
      set best 0.0
      dict for {candidate delay} $cell_delay {
        if {$delay <= $short + $shortest / 2.0 && $delay > $best} {
          set cell $candidate
          set best $delay
        }
      }
      if {$step >= 24} {
        set cell ""
      }
      foreach corner {slow fast} {
        set regs [expr {1e9 * [dict get $means $corner]}]
        set target [expr {$regs - [dict get $insertion $corner]}]
        set pin [dict get $arrival $corner]
        puts $report [format "%-5d %-8s %-6s %10.3f %10.3f %10.3f %10.3f %s" \
          $step $tile $corner $pin $regs $target [expr {$pin - $target}] [expr {$corner eq "slow" ? $cell : ""}]]
      }
      if {$cell eq ""} continue
      set head [dict get $::tile_chain_heads $tile]
      set head_input [$head findITerm A]
      lassign [iterm_center $head_input] x y
      set name clk_${tile}_delay[expr {$step + 1}]
      insert_buffer -buffer_cell $cell -net [[$head_input getNet] getName] \
        -load_pins [iterm_name $head_input] -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
      clock_net_of $head_input
      dict set ::tile_chain_heads $tile [[[$head_input getNet] getFirstOutput] getInst]
      dict set last_cell $tile $cell
      dict set last_arrival $tile [dict get $arrival slow]
      incr added
    }
    if {!$added} break
    incr step
  }
  close $report
}

# ----------------------------------------------------------------------------
# Compute reset to the tiles
# ----------------------------------------------------------------------------
# Placement's fanout repair hung the tiles' rst_n pins at the ends of its
# sg13g2_buf_1 and buf_2 tree: u_tile2's pin read 7.66 ns at the slow corner,
# 4.8 ns after the synchronizer's clock, and its slow edge cost the tile's
# input buffer 0.44 ns more than the tile's timing view allows for. Flat
# timing then missed recovery into u_tile2 by 0.202 ns, while the block alone
# met the view's check by +0.1 ns (clean-2, own-checks-6). So the four pins
# leave that tree and get a branch of their own from the synchronizer's
# output: a buffer beside it, then one chain of buffers a tile round the
# macros, at most tile_reset_gap apart, its last buffer beside the tile's pin.
set tile_reset_cell sg13g2_buf_8
set tile_reset_gap  500.0

# The net that a pin's chain of buffers starts from
proc unbuffered_net {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {[cell_kind $inst] ne "buffer"} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  error "tile reset: no driver ahead of [iterm_name $iterm] within 64 buffers"
}

# Buffers left with no load, from a net back towards its driver
proc remove_unloaded_buffers {net} {
  set removed 0
  while {[llength [$net getBTerms]] == 0} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads]} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} break
    set inst [$driver getInst]
    if {[cell_kind $inst] ne "buffer"} break
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input_net
  }
  return $removed
}

proc build_tile_reset_branch {} {
  global tile_reset_cell tile_reset_gap
  set block [ord::get_db_block]
  set iterms [lmap inst [instances_of ddm_tile] {$inst findITerm rst_n}]
  set roots [lsort -unique [lmap iterm $iterms {[unbuffered_net $iterm] getName}]]
  if {[llength $roots] != 1} {
    error "tile reset: the tiles' rst_n pins come from [llength $roots] nets: $roots"
  }
  set root [$block findNet [lindex $roots 0]]
  set removed 0
  foreach iterm $iterms {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $root
    incr removed [remove_unloaded_buffers $old]
  }
  set driver [$root getFirstOutput]
  lassign [iterm_center $driver] root_x root_y
  insert_buffer -buffer_cell $tile_reset_cell -net [$root getName] \
    -load_pins [lmap iterm $iterms {iterm_name $iterm}] \
    -location [list $root_x $root_y] -buffer_name tile_reset_root -net_name tile_reset_root
  set hub [[lindex $iterms 0] getNet]
  set placed 0
  foreach iterm $iterms {
    set tile [[$iterm getInst] getName]
    lassign [iterm_center $iterm] pin_x pin_y
    set net $hub
    set stop 0
    foreach point [clock_branch_stops $root_x $root_y $pin_x $pin_y $tile_reset_gap 1] {
      incr stop
      insert_buffer -buffer_cell $tile_reset_cell -net [$net getName] \
        -load_pins [iterm_name $iterm] -location $point \
        -buffer_name tile_reset_${tile}_$stop -net_name tile_reset_${tile}_$stop
      set net [$iterm getNet]
      incr placed
    }
  }
  puts "cts: tile reset from [[$driver getInst] getName], $removed buffers of the old tree removed, [expr {$placed + 1}] placed"
}

# ----------------------------------------------------------------------------
# Trim after routing
# ----------------------------------------------------------------------------
# Tuned on placement estimates, the tiles' pins came 0.081 to 0.158 ns late
# at the slow corner and 0.015 to 0.055 ns at the fast one once routed
# (clean-2). On the extracted layout, each tile whose pin is off its target
# loses the delay cell of its chain whose own delay, at both corners, best
# matches the lateness, or gains a sg13g2_buf_2 ahead of its chain when early;
# a change is made only where it brings the worse corner's offset closer to
# the target by more than trim_gain.
set trim_gain 0.02

# Delay (ns) through a cell at each corner, from its input to its output
proc cell_delays {inst} {
  set input  [pin_clock_arrival "[$inst getName]/A"]
  set output [pin_clock_arrival "[$inst getName]/X"]
  return [dict create slow [expr {[dict get $output slow] - [dict get $input slow]}] \
                      fast [expr {[dict get $output fast] - [dict get $input fast]}]]
}

# A cell taken out of its clock chain: its loads move to its input's net
proc bypass_cell {inst} {
  set input_net  [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# First cell of a tile's chain: the one fed by the trunk's last buffer
proc chain_head {iterm} {
  set inst [[[$iterm getNet] getFirstOutput] getInst]
  for {set depth 0} {$depth < 64} {incr depth} {
    set feeder [[[$inst findITerm A] getNet] getFirstOutput]
    if {$feeder eq "NULL" || $feeder eq ""} break
    if {[regexp {^clk_tile_(root|trunk)} [[$feeder getInst] getName]]} {
      return $inst
    }
    set inst [$feeder getInst]
  }
  error "tile clock: no trunk ahead of [iterm_name $iterm]"
}

proc trim_tile_branch {report_file} {
  global trim_gain
  set insertion [dict create slow [tile_insertion slow] fast [tile_insertion fast]]
  lassign [::clock_arrival::measure clk] name pins means
  set report [open $report_file w]
  puts $report "# tile clock branch trimmed on the extracted layout: offsets (ns) from each tile's target"
  puts $report [format "%-8s %10s %10s  %s" tile slow_off fast_off change]

  # Delay of one sg13g2_buf_2 delay cell, from the chains that have one
  set buffer_delay ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_u_tile\d_delay\d+$} [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_buf_2"} {
      set buffer_delay [cell_delays $inst]
      break
    }
  }

  set trimmed 0
  foreach iterm [tile_clock_iterms] {
    set tile [[$iterm getInst] getName]
    set arrival [pin_clock_arrival [iterm_name $iterm]]
    set offset {}
    foreach corner {slow fast} {
      set target [expr {1e9 * [dict get $means $corner] - [dict get $insertion $corner]}]
      dict set offset $corner [expr {[dict get $arrival $corner] - $target}]
    }
    set now [expr {max(abs([dict get $offset slow]), abs([dict get $offset fast]))}]
    set best_score $now
    set best_action ""
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp "^clk_${tile}_delay\\d+$" [$inst getName]]} continue
      set delays [cell_delays $inst]
      set score [expr {max(abs([dict get $offset slow] - [dict get $delays slow]), abs([dict get $offset fast] - [dict get $delays fast]))}]
      if {$score < $best_score - $trim_gain} {
        set best_score $score
        set best_action [list remove $inst]
      }
    }
    if {$buffer_delay ne ""} {
      set score [expr {max(abs([dict get $offset slow] + [dict get $buffer_delay slow]), abs([dict get $offset fast] + [dict get $buffer_delay fast]))}]
      if {$score < $best_score - $trim_gain} {
        set best_score $score
        set best_action [list add]
      }
    }
    set change "none"
    if {[lindex $best_action 0] eq "remove"} {
      set inst [lindex $best_action 1]
      set change "removed [$inst getName] ([[$inst getMaster] getName])"
      bypass_cell $inst
      incr trimmed
    } elseif {[lindex $best_action 0] eq "add"} {
      set head_input [[chain_head $iterm] findITerm A]
      lassign [iterm_center $head_input] x y
      insert_buffer -buffer_cell sg13g2_buf_2 -net [[$head_input getNet] getName] \
        -load_pins [iterm_name $head_input] -location [list $x $y] \
        -buffer_name clk_${tile}_trim -net_name clk_${tile}_trim_net
      clock_net_of $head_input
      set change "added clk_${tile}_trim (sg13g2_buf_2)"
      incr trimmed
    }
    puts $report [format "%-8s %10.3f %10.3f  %s, expected worse offset %.3f" $tile \
      [dict get $offset slow] [dict get $offset fast] $change $best_score]
  }
  close $report
  puts "eco: tile clock branch, $trimmed changes"
}
