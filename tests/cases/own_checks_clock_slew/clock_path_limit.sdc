# ----------------------------------------------------------------------------
# clock_path_limit.sdc : clock-path slew limit below any real tree
# ----------------------------------------------------------------------------

set_max_transition -clock_path 0.05 [get_clocks clk]
