# ----------------------------------------------------------------------------
# setup_miss.sdc : setup uncertainty of a whole period, so setup must fail
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup [get_property [get_clocks clk] period] [get_clocks clk]
