# ----------------------------------------------------------------------------
# slow_branch.sdc : u_tile2's clock chain 30% slow, its pin late
# ----------------------------------------------------------------------------

# The cells between the hub and u_tile2's pin, repeaters and delay cells
set_timing_derate -early 1.3 -cell_delay [get_cells clk_u_tile2_*]
set_timing_derate -late  1.3 -cell_delay [get_cells clk_u_tile2_*]
