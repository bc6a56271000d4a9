# ----------------------------------------------------------------------------
# source_latency.sdc : 6 ns of source latency on clk, above the 5.1 ns limit
# ----------------------------------------------------------------------------

set_clock_latency -source 6.0 [get_clocks clk]
