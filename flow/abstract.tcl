# ----------------------------------------------------------------------------
# abstract.tcl : tile abstract and one timing view a session
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
read_db [stage_file placed]

set view $::env(VIEW)
if {$view eq "lef"} {
  write_abstract_lef [file join $build_dir ddm_tile.lef]
  exit
}

# The view is written from placement parasitics, so the block's timing rests
# on an estimate until the tile is routed.
read_timing_views $view
set ::timing_view 1
read_constraints func
set_parasitic_model
estimate_parasitics -placement
write_timing_model -library_name ddm_tile_$view -cell_name ddm_tile \
  [file join $build_dir ddm_tile_$view.lib]
