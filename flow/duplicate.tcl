# ----------------------------------------------------------------------------
# duplicate.tcl : clone heavily loaded registers by placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
load_stage 6_place
estimate_parasitics -placement

set block [ord::get_db_block]

proc center {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# The loads behind a net, through repair buffers, and those buffers
proc leaf_loads {net buffers_name} {
  upvar $buffers_name buffers
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[cell_kind $inst] eq "buffer"} {
      lappend buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[leaf_loads [$output getNet] buffers]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Splits loads into groups of equal size along their wider spread.
proc split_loads {loads count} {
  set xs {}
  set ys {}
  set keyed {}
  foreach iterm $loads {
    lassign [center $iterm] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $iterm]
  }
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
  set sorted [lsort -integer -index $axis $keyed]
  set groups {}
  set total [llength $sorted]
  for {set group 0} {$group < $count} {incr group} {
    set first [expr {$group * $total / $count}]
    set last  [expr {($group + 1) * $total / $count - 1}]
    lappend groups [lmap entry [lrange $sorted $first $last] {lindex $entry 2}]
  }
  return $groups
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [center $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# ----------------------------------------------------------------------------
# Candidates from post-placement timing
# ----------------------------------------------------------------------------
set candidates {}
foreach inst [$block getInsts] {
  if {[cell_kind $inst] ne "scan_flop"} continue
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set buffers {}
  set loads [leaf_loads $net buffers]
  if {[llength $loads] < $plan(dup_min_fanout)} continue
  set slack [get_property [sta::find_pin [$inst getName]/Q] slack_max]
  if {$slack eq "INF" || $slack >= $plan(dup_slack_margin)} continue
  lappend candidates [list $slack $inst]
}
set candidates [lsort -real -index 0 $candidates]

# ----------------------------------------------------------------------------
# Cloning
# ----------------------------------------------------------------------------
# A clone shares the functional inputs of its original (D, clock, reset and
# scan enable), so it holds the same value in functional mode. The original
# keeps the group of loads nearest to it. The clones follow the original in
# its scan chain, each taking scan data from the Q before it, and the
# original's successor (a flop's SCD or a tile's scan input) moves to the
# last clone's Q.
proc chain_successor {iterm} {
  set pin [[$iterm getMTerm] getName]
  return [expr {$pin eq "SCD" || ([[[$iterm getInst] getMaster] isBlock] && [string match scan_in* $pin])}]
}

set duplication_report [open [file join $build_dir reports duplicated.rpt] w]
puts $duplication_report [format "%-60s %8s %6s %6s" register slack loads copies]
set clones 0
foreach entry $candidates {
  lassign $entry slack inst
  set net [[$inst findITerm Q] getNet]
  set buffers {}
  set loads [leaf_loads $net buffers]

  # The next stage of the chain is no logic load.
  set logic_loads {}
  foreach iterm $loads {
    if {![chain_successor $iterm]} {
      lappend logic_loads $iterm
    }
  }
  set copies [expr {min($plan(dup_max_copies), max(2, int(ceil(double([llength $logic_loads]) / $plan(dup_loads_per_copy)))))}]
  if {[llength $logic_loads] < $copies} continue

  # Buffers go in name order. A handle's text is its address, so sorting
  # handles gave a different order, and layout, from run to run.
  if {[llength $buffers]} {
    remove_buffers {*}[lsort -unique [lmap buffer $buffers {$buffer getName}]]
  }

  lassign [center [$inst findITerm Q]] own_x own_y
  set groups [split_loads $logic_loads $copies]
  set nearest 0
  set best Inf
  set index 0
  foreach group $groups {
    lassign [centroid $group] x y
    set distance [expr {abs($x - $own_x) + abs($y - $own_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }

  set chain_net [[$inst findITerm Q] getNet]
  set successors {}
  foreach iterm [$chain_net getITerms] {
    if {[chain_successor $iterm]} {
      lappend successors $iterm
    }
  }

  set copy 0
  set index -1
  foreach group $groups {
    if {[incr index] == $nearest} continue
    incr copy
    set name "[$inst getName]_copy$copy"
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin in {Q SCD} || [$iterm getNet] eq "NULL"} continue
      [$clone findITerm $pin] connect [$iterm getNet]
    }
    [$clone findITerm SCD] connect $chain_net
    set clone_net [odb::dbNet_create $block "${name}_q"]
    [$clone findITerm Q] connect $clone_net
    set chain_net $clone_net
    foreach load $group {
      $load disconnect
      $load connect $clone_net
    }
    lassign [centroid $group] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clones
  }
  foreach iterm $successors {
    $iterm disconnect
    $iterm connect $chain_net
  }
  puts $duplication_report [format "%-60s %8.3f %6d %6d" [$inst getName] $slack [llength $logic_loads] $copies]
}
puts $duplication_report "clones $clones"
close $duplication_report

# ----------------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------------
# Setup repair runs here because the block's timing views of the tile are
# written from this database. Without it the reset tree that repair_design
# builds from sg13g2_buf_1 misses recovery by about 3 ns.
estimate_parasitics -placement
repair_design_margins
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
check_constraints

save_stage placed
