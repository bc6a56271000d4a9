# ----------------------------------------------------------------------------
# scan_shift_sim.tcl : scan chain lengths and netlist from a database
# ----------------------------------------------------------------------------

# Chains are traced from each scan_in port through SCD pins, buffers,
# inverters and the tiles' own scan pins, to a scan_out port. A tile instance
# counts the length that the tile's database gives for its chain.

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Tile chain lengths
array set tile_length {}
if {[info exists ::env(SCAN_TILE_LENGTHS)] && $::env(SCAN_TILE_LENGTHS) ne ""} {
  set handle [open $::env(SCAN_TILE_LENGTHS)]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] >= 3} {
      set tile_length([lindex $line 0]) [lindex $line 2]
    }
  }
  close $handle
}

proc port_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} { return $index }
  return 0
}

# Scan-side sinks of a net: SCD pins, tile scan inputs and scan_out ports,
# looking through buffers and inverters
proc scan_sinks {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] current inverted
    set queue [lrange $queue 1 end]
    if {[lsearch -exact $seen [$current getName]] >= 0} { continue }
    lappend seen [$current getName]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set instance [$iterm getInst]
      set master [[$instance getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $instance $inverted]
      } elseif {$master eq "ddm_tile" && [string match "scan_in*" $pin]} {
        lappend found [list tile $instance [port_index $pin] $inverted]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master -> kind] && $pin eq "A"} {
        foreach output [$instance getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]]
          }
        }
      }
    }
  }
  return $found
}

proc output_net {instance pin} {
  set iterm [$instance findITerm $pin]
  if {$iterm eq "NULL"} { return "NULL" }
  return [$iterm getNet]
}

# Chain lengths
array set chain_flops {}
set report [open $::env(SCAN_LENGTHS) w]
set branches {}
set chained 0
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[string match "scan_in*" [$bterm getName]]} {
    lappend scan_inputs [list [port_index [$bterm getName]] $bterm]
  }
}

# Chain by chain
foreach entry [lsort -integer -index 0 $scan_inputs] {
  lassign $entry chain bterm
  set net [$bterm getNet]
  set length 0
  set inversions 0
  set end ""
  set visited 0
  while {$net ne "NULL" && $visited < 100000} {
    incr visited
    set sinks [scan_sinks $net]

    # Flops that take a chain bit but pass it to no scan pin hang off the chain
    if {[llength $sinks] > 1} {
      set onward {}
      foreach sink $sinks {
        if {[lindex $sink 0] eq "flop" && [llength [scan_sinks [output_net [lindex $sink 1] Q]]] == 0} {
          lappend branches [[lindex $sink 1] getName]
        } else {
          lappend onward $sink
        }
      }
      set sinks $onward
    }
    if {[llength $sinks] != 1} {
      puts "FAIL chain $chain: [llength $sinks] scan sinks on net [$net getName] after $length flops"
      set end ""
      break
    }
    set sink [lindex $sinks 0]
    set inversions [expr {$inversions ^ [lindex $sink end]}]
    switch [lindex $sink 0] {
      port {
        set end [lindex $sink 1]
        break
      }
      flop {
        incr length
        lappend chain_flops($chain) [lindex $sink 1]
        set net [output_net [lindex $sink 1] Q]
      }
      tile {
        set index [lindex $sink 2]
        if {![info exists tile_length($index)]} {
          puts "FAIL chain $chain: no length for tile chain $index"
          break
        }
        incr length $tile_length($index)
        set net [output_net [lindex $sink 1] "scan_out\[$index\]"]
      }
    }
  }
  if {$end eq ""} {
    puts "FAIL chain $chain: no scan_out port reached"
    puts $report "$chain - $length $inversions"
  } else {
    puts "chain $chain: $length flops to $end, [expr {$inversions ? {inverted} : {not inverted}}]"
    puts $report "$chain [port_index $end] $length $inversions"
  }
  incr chained $length
}

# Every flop on a chain
set flops 0
set tile_flops 0
foreach instance [$block getInsts] {
  set master [[$instance getMaster] getName]
  if {[string match "sg13g2_sdf*" $master]} {
    incr flops
  } elseif {[string match "sg13g2_df*" $master]} {
    puts "FAIL [$instance getName] is a flop without scan"
    incr flops
  } elseif {$master eq "ddm_tile"} {
    foreach index [array names tile_length] { incr tile_flops $tile_length($index) }
  }
}
puts "[expr {$flops + $tile_flops}] flops, $chained on chains"
if {[llength $branches] > 0} {
  puts "FAIL [llength $branches] flops take a chain bit but pass it on to no scan pin: [lrange $branches 0 9]"
}
if {$chained + [llength $branches] != $flops + $tile_flops} {
  puts "FAIL [expr {$flops + $tile_flops - $chained - [llength $branches]}] flops are on no chain"
}
close $report

# Broken link for the failure demonstration: the eleventh flop of the chain
# takes the tenth flop's scan input, so the chain is one flop short while the
# lengths above stay those of the database
if {[info exists ::env(SCAN_BREAK)] && $::env(SCAN_BREAK) ne ""} {
  set flops_on $chain_flops($::env(SCAN_BREAK))
  set bypass [[[lindex $flops_on 9] findITerm SCD] getNet]
  set broken [[lindex $flops_on 10] findITerm SCD]
  $broken disconnect
  $broken connect $bypass
  puts "link broken: [[lindex $flops_on 10] getName] takes the scan input of [[lindex $flops_on 9] getName]"
}

# A net that keeps a port's name but not the port (a tie left from
# synthesis) would merge with the port in the written netlist
foreach net [$block getNets] {
  set name [$net getName]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    puts "note: net $name is not port $name, renamed in the simulated netlist"
    $net rename "renamed_$name"
  }
}

write_verilog $::env(SCAN_NETLIST)
