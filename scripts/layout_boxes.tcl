# ----------------------------------------------------------------------------
# layout_boxes.tcl : die, macros, cells and blockages as boxes
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]
read_db [stage_file placed]
set block [ord::get_db_block]

set output [open [file join $build_dir placed.boxes] w]
proc emit {kind box} {
  global output
  puts $output "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
emit die [$block getDieArea]
foreach blockage [$block getBlockages] {
  emit blockage [$blockage getBBox]
}
foreach inst [$block getInsts] {
  set kind [cell_kind $inst]
  if {$kind eq "macro"} {
    set kind [expr {[[$inst getMaster] getName] eq "ddm_tile" ? "tile" : "sram"}]
  }
  emit $kind [$inst getBBox]
}
close $output
