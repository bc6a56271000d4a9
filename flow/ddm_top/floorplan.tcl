# ----------------------------------------------------------------------------
# floorplan.tcl : block outline, tile row, SRAM rows and pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

# Netlist
read_physical_views
read_timing_views
read_verilog [file join $build_dir 1_synth.v]
link_design ddm_top
set_repair_cells
read_constraints func

remove_buffers

set block [ord::get_db_block]
proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------
set core_x0 $plan(top_margin_x)
set core_y0 $plan(top_margin_y)
set core_x1 [expr {$core_x0 + $plan(top_core_width)}]
set core_y1 [expr {$core_y0 + $plan(top_core_height)}]
set width   [expr {$core_x1 + $plan(top_margin_x)}]
set height  [expr {$core_y1 + $plan(top_margin_y)}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
set_parasitic_model

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# Tile row along the south edge, u_tile0 at the west end
set tiles [instances_of ddm_tile]
if {[llength $tiles] != 4} {
  error "expected four ddm_tile instances, found [llength $tiles]"
}
set tile_x {}
foreach tile $tiles index {0 1 2 3} {
  set x [expr {$core_x0 + $plan(end_strip) + $index * ($plan(tile_width) + $plan(channel))}]
  lappend tile_x $x
  place_fixed $tile $x $core_y0 R0
}

# Coherent sum SRAMs, found by master and assigned to a tile and to I or Q by
# the slice and wrapper names that hold them.
set column_srams {}
foreach sram [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist] {
  set name [$sram getName]
  if {![regexp {(\d+)\D*$} [regsub {/u_macro$} $name ""] -> column]} {
    error "no tile index in SRAM name $name"
  }
  if {[regexp {(^|[^a-z])i($|[^a-z])} [regsub {/u_macro$} $name ""]]} {
    set part i
  } elseif {[regexp {(^|[^a-z])q($|[^a-z])} [regsub {/u_macro$} $name ""]]} {
    set part q
  } else {
    error "SRAM $name is neither I nor Q"
  }
  dict set column_srams $column $part $sram
}
foreach column {0 1 2 3} {
  foreach part {i q} {
    if {![dict exists $column_srams $column $part]} {
      error "no [string toupper $part] SRAM for tile $column"
    }
  }
}

# I SRAMs face north into the integrator channel, Q SRAMs face south into it.
# Both are flush with their column's west side.
foreach column {0 1 2 3} {
  set x [lindex $tile_x $column]
  place_fixed [dict get $column_srams $column i] $x [expr {$core_y0 + $plan(i_row_y)}] MX
  place_fixed [dict get $column_srams $column q] $x [expr {$core_y0 + $plan(q_row_y)}] R0
}

# Power SRAMs centred in the power row, facing south into the logic band
set power_srams [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $power_srams] != 2} {
  error "expected two power SRAMs, found [llength $power_srams]"
}
set power_width [ord::dbu_to_microns [[[lindex $power_srams 0] getMaster] getWidth]]
set pair_width [expr {2 * $power_width + $plan(power_sram_gap)}]
set x [snap [expr {$core_x0 + ($plan(top_core_width) - $pair_width) / 2}] $plan(site)]
foreach sram $power_srams {
  place_fixed $sram $x [expr {$core_y0 + $plan(power_row_y)}] R0
  set x [snap [expr {$x + $power_width + $plan(power_sram_gap)}] $plan(site)]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Rows stop short of every macro. A rail that ends on a macro's edge meets
# the SRAMs' own Metal1 there (M1.b, M1.e and a short in LVS).
cut_rows -halo_width_x $plan(row_gap) -halo_width_y $plan(row_gap)

# SRAM halos, wider on the pin side
proc halo {inst pin_side} {
  global block plan
  set box [$inst getBBox]
  set wide  [dbu $plan(sram_halo_pins)]
  set narrow [dbu $plan(sram_halo_other)]
  set south [expr {$pin_side eq "south" ? $wide : $narrow}]
  set north [expr {$pin_side eq "north" ? $wide : $narrow}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $narrow}] [expr {[$box yMin] - $south}] \
    [expr {[$box xMax] + $narrow}] [expr {[$box yMax] + $north}]
}
foreach sram [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist] {
  halo $sram [expr {[$sram getOrient] eq "MX" ? "north" : "south"}]
}
foreach sram $power_srams {
  halo $sram south
}

# No cells in the channels between tiles, which carry the chain's wires.
# Their rows are removed too. The routed tile's abstract has its Metal5
# straps as supply pins, and pdngen then cannot reach the rails left in a
# channel (PDN-0179).
foreach left [lrange $tiles 0 end-1] right [lrange $tiles 1 end] {
  odb::dbBlockage_create $block [[$left getBBox] xMax] [[$left getBBox] yMin] \
    [[$right getBBox] xMin] [[$right getBBox] yMax]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [[$left getBBox] xMax] && [$box xMax] <= [[$right getBBox] xMin]} {
      odb::dbRow_destroy $row
    }
  }
}

# The tile abstract comes from a placed tile, without its own wiring, so the
# block keeps off Metal1 to Metal4 over each tile, short of the pins at its
# edges, and crosses it on Metal5 only.
set tech [[ord::get_db] getTech]
foreach tile $tiles {
  set box [$tile getBBox]
  set inset [dbu 2.0]
  foreach layer {Metal1 Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Height of a tile pin in block coordinates
proc tile_pin_y {tile pin} {
  set mterm [[$tile getMaster] findMTerm $pin]
  set box [[lindex [$mterm getMPins] 0] getBBox]
  return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2 + [[$tile getBBox] yMin]}]]
}
proc side_pin {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x [snap $y 0.42]] -pin_size {1.0 0.3} -force_to_die_boundary
}
proc edge_pin {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list [snap $x 0.48] $y] -pin_size {0.3 1.0} -force_to_die_boundary
}

# Sample stream and compute chains at the heights of the tile pins they feed
set west_tile [lindex $tiles 0]
set east_tile [lindex $tiles end]
foreach {port tile_pin} {sample_in_strobe west_strobe sample_in_i[0] west_i[0] sample_in_i[1] west_i[1]
                         sample_in_q[0] west_q[0] sample_in_q[1] west_q[1]} {
  side_pin $port Metal3 0 [tile_pin_y $west_tile $tile_pin]
}
foreach {port tile_pin} {sample_out_strobe east_strobe sample_out_i[0] east_i[0] sample_out_i[1] east_i[1]
                         sample_out_q[0] east_q[0] sample_out_q[1] east_q[1]} {
  side_pin $port Metal3 $width [tile_pin_y $east_tile $tile_pin]
}
for {set chain 0} {$chain < 8} {incr chain} {
  side_pin "scan_in\[$chain\]"  Metal3 0      [tile_pin_y $west_tile "scan_in\[$chain\]"]
  side_pin "scan_out\[$chain\]" Metal3 $width [tile_pin_y $east_tile "scan_out\[$chain\]"]
}
side_pin scan_en   Metal3 0 [expr {[tile_pin_y $west_tile scan_en] - 1.68}]
side_pin test_mode Metal3 0 [expr {[tile_pin_y $west_tile scan_en] - 3.36}]

# Phase residual link on the upper west edge, centred on the logic band that
# holds the steering unit
set steer_ports [list steer_ready steer_valid]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend steer_ports "steer_data\[$bit\]"
}
set band_y0 [ord::dbu_to_microns [[[dict get $column_srams 0 q] getBBox] yMax]]
set band_y1 [ord::dbu_to_microns [[[lindex $power_srams 0] getBBox] yMin]]
set pitch 2.52
set y [expr {($band_y0 + $band_y1) / 2 - [llength $steer_ports] * $pitch / 2}]
foreach port $steer_ports {
  side_pin $port Metal3 0 $y
  set y [expr {$y + $pitch}]
}

# North edge: the ring and chain 8 above the ring's end of the power row, the
# clock and reset at the centre, the map stream above its end of the row. Both
# groups start 200 um clear of the power SRAMs, over the logic they serve.
set power_x0 [ord::dbu_to_microns [[[lindex $power_srams 0] getBBox] xMin]]
set power_x1 [ord::dbu_to_microns [[[lindex $power_srams end] getBBox] xMax]]
set x [expr {$power_x0 - 200.0}]
foreach port {scan_out[8] scan_in[8] ring_so ring_update ring_capture ring_shift ring_si ring_rst_n ring_clk} {
  edge_pin $port Metal4 $x $height
  set x [expr {$x - 7.68}]
}
set x [expr {$width / 2 - 7.68}]
foreach port {rst_n clk} {
  edge_pin $port Metal4 $x $height
  set x [expr {$x + 15.36}]
}
set map_ports {map_tready map_tvalid map_tlast}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend map_ports "map_tdata\[$bit\]"
}
set x [expr {$power_x1 + 200.0}]
foreach port $map_ports {
  edge_pin $port Metal4 $x $height
  set x [expr {$x + 3.84}]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the floorplan"
  }
}

save_stage 2_floorplan
