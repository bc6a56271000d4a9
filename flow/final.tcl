# ----------------------------------------------------------------------------
# final.tcl : fill, final database, netlist and DEF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 11_slew
set_propagated_clock [all_clocks]

# Fill cells only. Decap cells added after routing can break spacing to the
# wires, so the rows are closed with plain fill.
filler_placement $plan(fill_cells)
check_placement
check_supplies

# Extraction drops the router's patches, so every view is written first.
write_def [file join $build_dir 6_final.def]
write_verilog [file join $build_dir 6_final.v]
write_db [stage_file 6_final]
read_extracted_parasitics 6_final
report_stage 6_final
