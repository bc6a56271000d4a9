# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [stage_file placed]}]
if {![file exists $database]} {
  puts "FAIL no database $database"
  exit 1
}
read_db $database
read_timing_views
read_constraints func

set block [ord::get_db_block]
set failures {}
set checked 0

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}
proc pass {message} {
  global checked
  incr checked
  puts "ok   $message"
}
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc grown {box left bottom right top} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 + $right}] [expr {$y1 + $top}]]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Cells without fill and decap over the core. At the block, SRAMs count as
# used and tile outlines are taken out of the core. A final layout is held to
# the target band, and a placed one to the band from which the expected
# growth reaches it.
set final [string match *6_final* [file tail $database]]
set band [expr {$final ? $plan(utilization_final) : $plan(utilization_placed,$level)}]
lassign $band band_min band_max
set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match sg13g2_decap* [$master getName]]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "ddm_tile"} {
    set free [expr {$free - $area}]
  } else {
    set used [expr {$used + $area}]
  }
}
set utilization [expr {100.0 * $used / $free}]
set stage_name [expr {$final ? "final" : "placed"}]
if {$utilization < $band_min || $utilization > $band_max} {
  fail [format "utilization %.1f%% outside the %s band of %.1f%% to %.1f%%" $utilization $stage_name $band_min $band_max]
} else {
  pass [format "utilization %.1f%% (%s band %.1f%% to %.1f%%)" $utilization $stage_name $band_min $band_max]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# The flow's top signal layer must be the one the limits lock, and no pin or
# grid shape may lie above the supply layer.
set limits [read [set handle [open [file join $project_dir signoff $level.limits.toml]]]]
close $handle
if {![regexp {top_layer\s*=\s*"(\w+)"} $limits -> locked_layer] || ![regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> supply_layer]} {
  fail "no routing layers in signoff/$level.limits.toml"
} elseif {$plan(top_layer,$level) ne $locked_layer} {
  fail "flow routes up to $plan(top_layer,$level), the limits lock $locked_layer"
} else {
  pass "signal layers up to $locked_layer"
}
set tech [[ord::get_db] getTech]
set highest_signal [[$tech findLayer $locked_layer] getRoutingLevel]
set highest_supply [[$tech findLayer $supply_layer] getRoutingLevel]
set bad_layers 0
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $highest_supply : $highest_signal}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        incr bad_layers
        fail "port [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest_supply} {
        incr bad_layers
        fail "$net grid on [$layer getName]"
        break
      }
    }
  }
}
if {!$bad_layers} {
  pass "ports and grid within $supply_layer"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc pin_box {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  return [box_um [[lindex [$bterm getBPins] 0] getBBox]]
}
proc edge_of {box} {
  global block
  lassign [box_um [$block getDieArea]] x0 y0 x1 y1
  lassign $box px0 py0 px1 py1
  if {$px0 <= $x0 + 0.01} { return west }
  if {$px1 >= $x1 - 0.01} { return east }
  if {$py0 <= $y0 + 0.01} { return south }
  if {$py1 >= $y1 - 0.01} { return north }
  return inside
}
proc expect_side {pattern side} {
  global block
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} continue
    incr count
    set found [edge_of [box_um [[lindex [$bterm getBPins] 0] getBBox]]]
    if {$found ne $side} {
      lappend wrong "[$bterm getName] on $found"
    }
  }
  if {!$count} {
    fail "no port matches $pattern"
  } elseif {[llength $wrong]} {
    fail "$pattern must be on the $side edge: [join $wrong {, }]"
  } else {
    pass "$pattern on the $side edge ($count)"
  }
}

if {$level eq "ddm_tile"} {
  foreach pattern {west_* scan_in* scan_en} {
    expect_side $pattern west
  }
  foreach pattern {east_* scan_out*} {
    expect_side $pattern east
  }
  foreach pattern {clk rst_n drain_*} {
    expect_side $pattern north
  }

  # East pins face their west partners.
  set unmatched {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regsub {^east_} $name west_ partner] || [regsub {^scan_out} $name scan_in partner]} {
      if {abs([lindex [pin_box $name] 1] - [lindex [pin_box $partner] 1]) > 0.01} {
        lappend unmatched $name
      }
    }
  }
  if {[llength $unmatched]} {
    fail "east pins not level with their west partners: [join $unmatched {, }]"
  } else {
    pass "east pins level with their west partners"
  }

  # North pins clear of the I SRAM above
  set outside {}
  foreach pattern {clk rst_n drain_*} {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      lassign [pin_box [$bterm getName]] x0 y0 x1 y1
      if {$x0 < $plan(north_pin_x0) || $x1 > $plan(north_pin_x1)} {
        lappend outside [$bterm getName]
      }
    }
  }
  if {[llength $outside]} {
    fail "north pins outside x = $plan(north_pin_x0) to $plan(north_pin_x1) um: [join $outside {, }]"
  } else {
    pass "north pins within x = $plan(north_pin_x0) to $plan(north_pin_x1) um"
  }
}

if {$level eq "ddm_top"} {
  foreach pattern {sample_in_* steer_* scan_en test_mode {scan_in\[[0-7]\]}} {
    expect_side $pattern west
  }
  foreach pattern {sample_out_* {scan_out\[[0-7]\]}} {
    expect_side $pattern east
  }
  foreach pattern {clk rst_n map_* ring_* {scan_in\[8\]} {scan_out\[8\]}} {
    expect_side $pattern north
  }
}

# ----------------------------------------------------------------------------
# Macros, orientation and keep-outs
# ----------------------------------------------------------------------------
proc cells_in {box} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[overlaps [box_um [$inst getBBox]] $box]} {
      lappend found [$inst getName]
    }
  }
  return $found
}
proc blocked {box} {
  global block
  foreach blockage [$block getBlockages] {
    set covered [box_um [$blockage getBBox]]
    lassign $covered cx0 cy0 cx1 cy1
    lassign $box x0 y0 x1 y1
    if {$cx0 <= $x0 + 0.01 && $cy0 <= $y0 + 0.01 && $cx1 >= $x1 - 0.01 && $cy1 >= $y1 - 0.01} {
      return 1
    }
  }
  return 0
}

# Cell centres, so that a database from before legalization is judged too
if {$level eq "ddm_tile"} {
  set outside 0
  foreach inst [$block getInsts] {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$x < $core_x0 || $y < $core_y0 || $x > $core_x1 || $y > $core_y1} {
      incr outside
    }
  }
  if {$outside} {
    fail "$outside cells outside the core"
  } else {
    pass "every cell inside the core"
  }
}

if {$level eq "ddm_top"} {
  set tiles [instances_of ddm_tile]
  set tile_boxes [lmap tile $tiles {box_um [$tile getBBox]}]

  # Tile row along the south edge, channels and end strips
  set faults {}
  foreach tile $tiles box $tile_boxes {
    if {[$tile getOrient] ne "R0"} { lappend faults "[$tile getName] is [$tile getOrient]" }
    if {abs([lindex $box 1] - $core_y0) > 0.01} { lappend faults "[$tile getName] is off the south edge" }
  }
  foreach left [lrange $tile_boxes 0 end-1] right [lrange $tile_boxes 1 end] {
    set channel [expr {[lindex $right 0] - [lindex $left 2]}]
    if {$channel <= 0 || $channel > 25.0} { lappend faults [format "channel of %.2f um" $channel] }
  }
  set west_strip [expr {[lindex $tile_boxes 0 0] - $core_x0}]
  set east_strip [expr {$core_x1 - [lindex $tile_boxes end 2]}]
  foreach strip [list $west_strip $east_strip] {
    if {$strip < 20.0 || $strip > 40.0} { lappend faults [format "end strip of %.2f um" $strip] }
  }
  if {[llength $faults]} {
    fail "tile row: [join $faults {, }]"
  } else {
    pass [format "tile row: channels at most 25 um, end strips %.2f and %.2f um" $west_strip $east_strip]
  }

  # SRAM columns: I above its tile facing north, Q above that facing south,
  # power SRAMs facing south above the logic band
  set faults {}
  set column_boxes [dict create]
  foreach sram [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist] {
    set name [regsub {/u_macro$} [$sram getName] ""]
    set part [expr {[regexp {(^|[^a-z])i($|[^a-z])} $name] ? "i" : "q"}]
    set want [expr {$part eq "i" ? "MX" : "R0"}]
    if {[$sram getOrient] ne $want} { lappend faults "$name is [$sram getOrient], not $want" }
    regexp {(\d+)\D*$} $name -> column
    dict set column_boxes $column $part [box_um [$sram getBBox]]
  }
  foreach column [dict keys $column_boxes] {
    lassign [lindex $tile_boxes $column] tx0 ty0 tx1 ty1
    lassign [dict get $column_boxes $column i] ix0 iy0 ix1 iy1
    lassign [dict get $column_boxes $column q] qx0 qy0 qx1 qy1
    if {$ix0 < $tx0 - 0.01 || $ix1 > $tx1 + 0.01 || $qx0 < $tx0 - 0.01 || $qx1 > $tx1 + 0.01} {
      lappend faults "SRAMs of tile $column leave its column"
    }
    if {$iy0 < $ty1 || $qy0 < $iy1} { lappend faults "SRAMs of tile $column are out of row order" }
  }
  set power_y0 Inf
  foreach sram [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist] {
    if {[$sram getOrient] ne "R0"} { lappend faults "[$sram getName] is [$sram getOrient], not R0" }
    set power_y0 [expr {min($power_y0, [lindex [box_um [$sram getBBox]] 1])}]
  }
  if {[llength $faults]} {
    fail "SRAMs: [join $faults {, }]"
  } else {
    pass "SRAM rows and orientation"
  }

  # Halos: a blockage covers each SRAM and its halo, and holds no cell.
  set faults {}
  set halo_boxes {}
  foreach sram [concat [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist] [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist]] {
    set box [box_um [$sram getBBox]]
    set narrow $plan(sram_halo_other)
    set wide $plan(sram_halo_pins)
    if {[$sram getOrient] eq "MX"} {
      set halo [grown $box $narrow $narrow $narrow $wide]
    } else {
      set halo [grown $box $narrow $wide $narrow $narrow]
    }
    lappend halo_boxes $halo
    if {![blocked $halo]} { lappend faults "[$sram getName] has no full halo" }
    set inside [cells_in $halo]
    if {[llength $inside]} { lappend faults "[llength $inside] cells in the halo of [$sram getName]" }
  }
  foreach left [lrange $tile_boxes 0 end-1] right [lrange $tile_boxes 1 end] {
    set channel [list [lindex $left 2] [lindex $left 1] [lindex $right 0] [lindex $right 3]]
    set inside [cells_in $channel]
    if {[llength $inside]} { lappend faults "[llength $inside] cells in a tile channel" }
  }
  if {[llength $faults]} {
    fail "keep-outs: [join $faults {, }]"
  } else {
    pass "keep-outs around SRAMs and in the tile channels are clear"
  }

  # No tile pin under an SRAM or its halo: each pin's way out, one spine row
  # long, must stay clear of them.
  set reach [expr {$plan(i_row_y) - $plan(tile_height)}]
  set blocked_pins {}
  foreach tile $tiles {
    set origin [box_um [$tile getBBox]]
    foreach iterm [$tile getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        set box [box_um [$mpin getBBox]]
        set box [list [expr {[lindex $box 0] + [lindex $origin 0]}] [expr {[lindex $box 1] + [lindex $origin 1]}] \
                      [expr {[lindex $box 2] + [lindex $origin 0]}] [expr {[lindex $box 3] + [lindex $origin 1]}]]
        switch [expr {[lindex $box 3] >= [lindex $origin 3] - 0.01 ? "north" : "side"}] {
          north { set way [grown $box 0 0 0 $reach] }
          side  { set way [grown $box 1 0 1 0] }
        }
        foreach halo $halo_boxes {
          if {[overlaps $way $halo]} {
            lappend blocked_pins "[$tile getName]/[[$iterm getMTerm] getName]"
            break
          }
        }
      }
    }
  }
  if {[llength $blocked_pins]} {
    fail "tile pins under an SRAM or its halo: [join [lrange $blocked_pins 0 5] {, }]"
  } else {
    pass "no tile pin under an SRAM or its halo"
  }

  # Logic band density
  set q_top 0.0
  dict for {column parts} $column_boxes {
    set q_top [expr {max($q_top, [lindex [dict get $parts q] 3])}]
  }
  set band_y0 [expr {$q_top + $plan(sram_halo_other)}]
  set band_y1 [expr {$power_y0 - $plan(sram_halo_pins)}]
  set band [list $core_x0 $band_y0 $core_x1 $band_y1]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set width [expr {min($x1, $core_x1) - max($x0, $core_x0)}]
    set height [expr {min($y1, $band_y1) - max($y0, $band_y0)}]
    if {$width > 0 && $height > 0} {
      set cell_area [expr {$cell_area + $width * $height}]
    }
  }
  set density [expr {$cell_area / (($core_x1 - $core_x0) * ($band_y1 - $band_y0))}]
  if {$density > $plan(band_density_max)} {
    fail [format "logic band density %.2f over %.2f" $density $plan(band_density_max)]
  } else {
    pass [format "logic band density %.2f (at most %.2f)" $density $plan(band_density_max)]
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is followed from its scan_in port through the scan data pins,
# and through the tiles at the block, to the scan_out port of the same index.
# The scan data pin, tile pin or port that a net reaches, through any repair
# buffers on the way
proc chain_step {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [cell_kind $inst] eq "scan_flop" && ![regexp {_copy\d+$} [$inst getName]]} {
        return [list flop $inst]
      }
      if {[[$inst getMaster] getName] eq "ddm_tile" && [string match scan_in* $pin]} {
        return [list tile $iterm]
      }
      if {[cell_kind $inst] eq "buffer" && [$iterm isInputSignal]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        return [list port $port]
      }
    }
  }
  return {}
}

set chains [expr {$level eq "ddm_tile" ? $plan(tile_chains) : $plan(top_chains)}]
set on_chain [dict create]
set ring_flops {}
if {$level eq "ddm_top"} {
  foreach pin [all_registers -edge_triggered -clock [get_clocks ring_clk] -clock_pins] {
    lappend ring_flops [[[sta::sta_to_db_pin $pin] getInst] getName]
  }
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "chain $chain has no scan_in"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set tiles_passed {}
  set last ""
  set ended ""
  while {1} {
    lassign [chain_step $net] kind found
    if {$kind eq "flop"} {
      set flop $found
      if {[dict exists $on_chain [$flop getName]]} {
        fail "chain $chain meets [$flop getName] twice"
        break
      }
      dict set on_chain [$flop getName] $chain
      if {$chain == 8 && [lsearch -exact $ring_flops [$flop getName]] < 0} {
        fail "chain 8 holds [$flop getName], which is not on ring_clk"
      }
      if {$chain < 8 && [lsearch -exact $ring_flops [$flop getName]] >= 0} {
        fail "chain $chain holds ring flop [$flop getName]"
      }
      set last $flop
      incr length
      set net [[$flop findITerm Q] getNet]
      continue
    }
    if {$kind eq "tile"} {
      set tile_pin $found
      set tile [$tile_pin getInst]
      lappend tiles_passed [$tile getName]
      set net [[$tile findITerm [regsub scan_in [[$tile_pin getMTerm] getName] scan_out]] getNet]
      set last ""
      continue
    }
    if {$kind eq "port"} {
      set ended [$found getName]
    }
    break
  }
  set expected_tiles [expr {$level eq "ddm_top" && $chain < 8 ? [lmap tile [instances_of ddm_tile] {$tile getName}] : {}}]
  if {$ended ne "scan_out\[$chain\]"} {
    fail "chain $chain ends at '$ended', not scan_out\[$chain\]"
  } elseif {$tiles_passed ne $expected_tiles} {
    fail "chain $chain passes tiles '$tiles_passed', not '$expected_tiles'"
  } elseif {$last ne "" && [regexp {stage1} [$last getName]]} {
    fail "chain $chain ends on synchronizer stage [$last getName]"
  } elseif {$length == 0} {
    fail "chain $chain holds no flop"
  } else {
    pass "chain $chain: $length flops[expr {[llength $tiles_passed] ? ", then [join $tiles_passed {, }]" : ""}], scan_in\[$chain\] to $ended"
  }
}
set missing 0
foreach inst [$block getInsts] {
  if {[cell_kind $inst] eq "scan_flop" && ![dict exists $on_chain [$inst getName]]} {
    if {[regexp {_copy\d+$} [$inst getName]]} continue
    incr missing
  }
}
if {$missing} {
  fail "$missing scan flops on no chain"
} else {
  pass "every scan flop is on a chain, clones aside"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures]} {
  puts "check_floorplan: $level FAIL ([llength $failures] of [expr {$checked + [llength $failures]}])"
  exit 1
}
puts "check_floorplan: $level PASS ($checked checks)"
