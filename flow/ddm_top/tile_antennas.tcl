# ----------------------------------------------------------------------------
# tile_antennas.tcl : diodes at the tiles' inputs and the gates they drive
# ----------------------------------------------------------------------------
# The tile's abstract carries no antenna areas, so check_antennas cannot see
# a long block wire on a tile's input, nor on a net that a tile drives. A
# diode is placed beside each tile input and beside each gate that a tile
# drives. Nets that only cross a channel from one tile to the next are about
# 20 um long and get none.

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc add_diode {net x y} {
  global block diode_master diodes
  incr diodes
  set diode [odb::dbInst_create $block $diode_master tile_antenna_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

proc only_tiles {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "ddm_tile"} {
      return 0
    }
  }
  return 1
}

foreach tile [instances_of ddm_tile] {
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[only_tiles $net]} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        set box [[$load getInst] getBBox]
        add_diode $net [$box xMin] [$box yMin]
      }
    }
  }
}
puts "tile antenna diodes: $diodes"

global_connect
detailed_placement
