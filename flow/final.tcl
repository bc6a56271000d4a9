# ----------------------------------------------------------------------------
# final.tcl : fill, final database, netlist and DEF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 9_route
set_propagated_clock [all_clocks]

# Fill cells only. Decap cells added after routing can break spacing to the
# wires, so the rows are closed with plain fill.
filler_placement $plan(fill_cells)
check_placement
check_supplies

extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set ::parasitics_source extracted
save_stage 6_final
write_def [file join $build_dir 6_final.def]
write_verilog [file join $build_dir 6_final.v]
