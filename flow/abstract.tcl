# ----------------------------------------------------------------------------
# abstract.tcl : tile abstract and one timing view a session
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
read_db [stage_file 6_final]

set view $::env(VIEW)
if {$view eq "lef"} {
  write_abstract_lef [file join $build_dir ddm_tile.lef]
  exit
}

# Views come from the routed tile with its built tree, so each arc holds the
# tile's own clock insertion delay. The driving cell is left out of the
# constraints, because write_timing_model adds its delay to every arc from a
# port.
read_timing_views $view
set ::timing_view 1
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
read_extracted_parasitics abstract_$view
write_timing_model -library_name ddm_tile_$view -cell_name ddm_tile \
  [file join $build_dir ddm_tile_$view.lib]

# The tile's own insertion delay, the mean clock arrival at its registers
# from its clock port, which the block's tile clock branch allows for.
set insertion [mean_clock_arrival clk]
set file [open [file join $build_dir ddm_tile_$view.insertion] w]
puts $file "# ddm_tile: mean clock arrival (ns) at the tile's registers from its clk port,"
puts $file "# $view corner, written by flow/abstract.tcl from the routed tile"
puts $file [format "%.4f" $insertion]
close $file
