# ----------------------------------------------------------------------------
# utilization.tcl : tile and block utilization, channels between tiles
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow plan.tcl]

# Both levels are held to the final band of flow/plan.tcl, which the
# floorplan was sized for: 52% with two points either way. Two points are
# about 4% of the cell area, the doubt in the growth from the clock tree and
# repair that the floorplan could only estimate.
lassign $plan(utilization_final) band_min band_max
set channel_max 25.0

set passed 0
set failed 0
proc result {ok item text} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $item $text"
  } else {
    incr failed
    puts "FAIL $item $text"
  }
}

proc um {dbu} {
  return [expr {double($dbu) / $::dbu_per_um}]
}
proc box_area {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

# Standard cells, SRAMs and tiles of a block, fill and decap left out
proc cell_areas {block} {
  set areas [dict create cells 0.0 srams 0.0 tiles {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {$name eq "ddm_tile"} {
      dict lappend areas tiles $inst
    } elseif {[string match RM_IHPSG13_* $name]} {
      dict set areas srams [expr {[dict get $areas srams] + $area}]
    } elseif {[$master isBlock]} {
      error "unexpected macro $name"
    } elseif {[$master isFiller] || [string match sg13g2_decap* $name] || [string match sg13g2_fill* $name]} {
      continue
    } else {
      dict set areas cells [expr {[dict get $areas cells] + $area}]
    }
  }
  return $areas
}

# Each level in a database of its own, so both can be open in one session
proc open_block {variable} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    error "no database in $variable"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env($variable)
  set block [[$db getChip] getBlock]
  set ::dbu_per_um [$block getDbUnitsPerMicron]
  return $block
}

set status [catch {
  # --------------------------------------------------------------------------
  # Tile
  # --------------------------------------------------------------------------
  set block [open_block TILE_DB]
  if {[$block getName] ne "ddm_tile"} { error "TILE_DB holds [$block getName]" }
  set areas [cell_areas $block]
  set core [box_area [$block getCoreArea]]
  set tile_pct [expr {100.0 * [dict get $areas cells] / $core}]
  result [expr {$tile_pct >= $band_min && $tile_pct <= $band_max}] utilization/ddm_tile \
    [format "%.1f%% (%.0f um2 of cells over %.0f um2 of core, band %.1f to %.1f%%)" \
       $tile_pct [dict get $areas cells] $core $band_min $band_max]
} message]
if {$status} { result 0 utilization/ddm_tile $message }

set status [catch {
  # --------------------------------------------------------------------------
  # Block
  # --------------------------------------------------------------------------
  set block [open_block TOP_DB]
  if {[$block getName] ne "ddm_top"} { error "TOP_DB holds [$block getName]" }
  set areas [cell_areas $block]
  set tiles [dict get $areas tiles]
  if {[llength $tiles] != 4} { error "[llength $tiles] tile instances, not 4" }
  set free [box_area [$block getCoreArea]]
  foreach tile $tiles {
    set free [expr {$free - [box_area [$tile getBBox]]}]
  }
  set used [expr {[dict get $areas cells] + [dict get $areas srams]}]
  set top_pct [expr {100.0 * $used / $free}]
  result [expr {$top_pct >= $band_min && $top_pct <= $band_max}] utilization/ddm_top \
    [format "%.1f%% (%.0f um2 of cells and %.0f um2 of SRAM over %.0f um2 of core less tiles, band %.1f to %.1f%%)" \
       $top_pct [dict get $areas cells] [dict get $areas srams] $free $band_min $band_max]

  # --------------------------------------------------------------------------
  # Channels between tiles
  # --------------------------------------------------------------------------
  # Tiles must stand in one row, west to east by instance name.
  set row {}
  foreach tile $tiles {
    lappend row [list [$tile getName] [$tile getBBox]]
  }
  set row [lsort -dictionary -index 0 $row]
  for {set i 1} {$i < [llength $row]} {incr i} {
    lassign [lindex $row [expr {$i - 1}]] west_name west_box
    lassign [lindex $row $i] east_name east_box
    set gap [expr {[um [$east_box xMin]] - [um [$west_box xMax]]}]
    set in_row [expr {[$east_box yMin] == [$west_box yMin]}]
    result [expr {$in_row && $gap >= 0 && $gap <= $channel_max}] channel/$west_name/$east_name \
      [format "%.2f um (at most %.1f um)%s" $gap $channel_max [expr {$in_row ? "" : ", tiles not in one row"}]]
  }
} message]
if {$status} { result 0 utilization/ddm_top $message }

puts "$passed passed, $failed failed"
exit [expr {$failed == 0 ? 0 : 1}]
