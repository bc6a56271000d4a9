# ----------------------------------------------------------------------------
# floorplan.tcl : tile outline, rows, tracks and pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

# Netlist
read_physical_views
read_timing_views
read_verilog [file join $build_dir 1_synth.v]
link_design ddm_tile
set_repair_cells
read_constraints func

# ABC's buffers are removed before placement, and repair puts back what the
# layout needs.
remove_buffers

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------
set width  $plan(tile_width)
set height $plan(tile_height)
set margin_x $plan(tile_margin_x)
set margin_y $plan(tile_margin_y)

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]

# The platform's tracks miss the cell grid, so every layer gets tracks on the
# site pitch across and the Metal1 pitch up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
set_parasitic_model

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# West and east pins pair up at one height each. scan_en has no partner.
set west_pins {scan_en}
set east_pins {{}}
for {set chain 0} {$chain < $plan(tile_chains)} {incr chain} {
  lappend west_pins "scan_in\[$chain\]"
  lappend east_pins "scan_out\[$chain\]"
}
foreach name {strobe i\[0\] i\[1\] q\[0\] q\[1\] code dump epoch steer_valid} {
  lappend west_pins west_$name
  lappend east_pins east_$name
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend west_pins "west_steer_data\[$bit\]"
  lappend east_pins "east_steer_data\[$bit\]"
}

set pitch $plan(side_pin_pitch)
set first_y [expr {round(($height / 2 - [llength $west_pins] * $pitch / 2) / 0.42) * 0.42}]
set y $first_y
foreach west $west_pins east $east_pins {
  place_pin -pin_name $west -layer Metal3 -location [list 0 $y] -pin_size {1.0 0.3} -force_to_die_boundary
  if {$east ne ""} {
    place_pin -pin_name $east -layer Metal3 -location [list $width $y] -pin_size {1.0 0.3} -force_to_die_boundary
  }
  set y [expr {$y + $pitch}]
}

# North pins, spread over the part of the edge that the I SRAM leaves free
set north_pins {clk rst_n drain_valid drain_epoch}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend north_pins "drain_i\[$bit\]"
}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend north_pins "drain_q\[$bit\]"
}
set window [expr {$plan(north_pin_x1) - $plan(north_pin_x0)}]
set pitch [expr {floor($window / [llength $north_pins] / 0.48) * 0.48}]
set x [expr {$plan(north_pin_x0) + $pitch / 2}]
foreach name $north_pins {
  set x [expr {round($x / 0.48) * 0.48}]
  place_pin -pin_name $name -layer Metal4 -location [list $x $height] -pin_size {0.3 1.0} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# Every port must have been placed by name above.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the floorplan"
  }
}

save_stage 2_floorplan
