# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Flops in serpentine order: columns of about one band's height, south to
# north in even columns and north to south in odd ones, west to east overall.
proc serpentine {insts column_width {from west}} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set column [expr {int(($from eq "west" ? $x : 1.0e5 - $x) / $column_width)}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# At the block both ends of a chain are at one end, so the chain runs across
# through the southern half of its flops and back through the northern half.
proc out_and_back {insts column_width {from west}} {
  set halves [bands $insts 2]
  return [concat [serpentine [lindex $halves 0] $column_width $from] \
                 [lreverse [serpentine [lindex $halves 1] $column_width $from]]]
}

# Splits flops into groups of equal size from south to north.
proc bands {insts count} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [location $inst] 1] $inst]
  }
  set sorted [lsort -real -index 0 $keyed]
  set groups {}
  set total [llength $sorted]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last  [expr {($band + 1) * $total / $count - 1}]
    set group {}
    foreach entry [lrange $sorted $first $last] {
      lappend group [lindex $entry 1]
    }
    lappend groups $group
  }
  return $groups
}

# A synchronizer's first stage goes right before the stage it feeds, so its
# output never drives anything else and never ends a chain. First stages are
# kept out of the banding and put back once their second stage has a place.
proc synchronizer_pairs {flops} {
  set pairs [dict create]
  foreach inst $flops {
    if {![regexp {stage1} [$inst getName]]} continue
    foreach sink [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$sink getMTerm] getName] eq "D" && [cell_kind [$sink getInst]] eq "scan_flop"} {
        dict set pairs $inst [$sink getInst]
      }
    }
    if {![dict exists $pairs $inst]} {
      error "synchronizer stage [$inst getName] feeds no flop"
    }
  }
  return $pairs
}

proc with_first_stages {order pairs} {
  dict for {first second} $pairs {
    set index [lsearch -exact $order $second]
    if {$index >= 0} {
      set order [linsert $order $index $first]
    }
  }
  return $order
}

# The net that a pin drives, made if the pin drives nothing yet
proc driven_net {driver name} {
  global block
  set net [$driver getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $driver connect $net
  }
  return $net
}

proc take_input {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Stitches a chain from a driver (a port's net or a tile pin) through the
# flops in order, and returns the last flop's Q.
proc stitch {source order label} {
  set net $source
  set index 0
  foreach inst $order {
    take_input [$inst findITerm SCD] $net
    set net [driven_net [$inst findITerm Q] "${label}_$index"]
    incr index
  }
  return $net
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Drives an output port from a chain's end, dropping a tie cell that served it.
# A net that the port leaves behind but that still has loads (a tie shared
# with other constant inputs, or the last tile's scan output) is renamed,
# because a netlist would join it to the port by its name.
proc drive_port {name net} {
  global block
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old eq $net} return
  if {$old ne "NULL"} {
    $bterm disconnect
    if {![drop_if_idle $old] && [$old getName] eq $name} {
      set suffix link
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal] && [cell_kind [$iterm getInst]] eq "tie"} {
          set suffix tie
        }
      }
      $old rename "[regsub -all {[][]} $name _]$suffix"
    }
  }
  $bterm connect $net
}

proc drop_if_idle {net} {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    return 0
  }
  foreach driver $drivers {
    if {[cell_kind [$driver getInst]] eq "tie"} {
      odb::dbInst_destroy [$driver getInst]
    }
  }
  odb::dbNet_destroy $net
  return 1
}

proc scan_flops {} {
  global block
  set flops {}
  foreach inst [$block getInsts] {
    if {[cell_kind $inst] eq "scan_flop"} {
      lappend flops $inst
    }
  }
  return $flops
}

set chain_report [open [file join $build_dir reports scan_chains.rpt] w]

# ----------------------------------------------------------------------------
# Tile: eight chains, west to east
# ----------------------------------------------------------------------------
if {$level eq "ddm_tile"} {
  set chains $plan(tile_chains)
  set groups [bands [scan_flops] $chains]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set group [lindex $groups $chain]
    set order [serpentine $group [expr {$plan(tile_height) / $chains}]]
    set end [stitch [port_net "scan_in\[$chain\]"] $order scan_$chain]
    drive_port "scan_out\[$chain\]" $end
    puts $chain_report [format "chain %d  flops %5d  from scan_in\[%d\] to scan_out\[%d\]" $chain [llength $order] $chain $chain]
  }
}

# ----------------------------------------------------------------------------
# Block: chains 0 to 7 through the four tiles and then its own flops
# ----------------------------------------------------------------------------
# The tiles come first, so their scan inputs keep the connections that the
# RTL gives them, and the block's flops run out and back from the east end,
# where the scan_out ports are.
if {$level eq "ddm_top"} {
  set ring_flops {}
  foreach pin [all_registers -edge_triggered -clock [get_clocks ring_clk] -clock_pins] {
    lappend ring_flops [[sta::sta_to_db_pin $pin] getInst]
  }
  set pairs [synchronizer_pairs [scan_flops]]
  set ring_only {}
  set compute_flops {}
  foreach inst [scan_flops] {
    if {[dict exists $pairs $inst]} continue
    if {[lsearch -exact $ring_flops $inst] >= 0} {
      lappend ring_only $inst
    } else {
      lappend compute_flops $inst
    }
  }
  set stitched 0

  set tiles [instances_of ddm_tile]
  set chains [expr {$plan(top_chains) - 1}]
  set groups [bands $compute_flops $chains]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [port_net "scan_in\[$chain\]"]
    foreach tile $tiles {
      take_input [$tile findITerm "scan_in\[$chain\]"] $net
      set net [driven_net [$tile findITerm "scan_out\[$chain\]"] "scan_${chain}_[$tile getName]"]
    }
    set order [with_first_stages [out_and_back [lindex $groups $chain] 200.0 east] $pairs]
    set net [stitch $net $order scan_$chain]
    incr stitched [llength $order]
    drive_port "scan_out\[$chain\]" $net
    puts $chain_report [format "chain %d  %s, then block flops %5d" $chain [join [lmap tile $tiles {$tile getName}] ", "] [llength $order]]
  }

  set chain 8
  set order [with_first_stages [out_and_back $ring_only 200.0] $pairs]
  set end [stitch [port_net "scan_in\[$chain\]"] $order scan_$chain]
  drive_port "scan_out\[$chain\]" $end
  incr stitched [llength $order]
  puts $chain_report [format "chain %d  ring flops %5d" $chain [llength $order]]

  if {$stitched != [llength [scan_flops]]} {
    error "$stitched of [llength [scan_flops]] scan flops are on a chain"
  }
}

close $chain_report
