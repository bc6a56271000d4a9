# ----------------------------------------------------------------------------
# plan.tcl : floorplan sizes and margins for both levels
# ----------------------------------------------------------------------------
# Every size is a whole number of sites (0.48 um) across and of rows (3.78 um)
# up, so macros, channels and rows line up at both levels.

set plan(site)              0.48

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
# The first synthesis at 16 lags gave 4,748 flops and 434,600 um2 once the
# flops are scan flops, 46.6% of this core. Repair and clones bring that to
# 48.3% at placement, which leaves about four points of the 52% target for
# the clock tree and hold repair.
set plan(tile_width)        1050.24
set plan(tile_height)       899.64
set plan(tile_margin_x)     2.88
set plan(tile_margin_y)     3.78
set plan(top_layer,ddm_tile) Metal4

# West and east pins share their heights, so the chain runs straight across
# the 20 um channel from one tile to the next. They are centred on mid-height
# at four Metal3 tracks apart.
set plan(side_pin_pitch)    1.68

# The north pins (clk, rst_n, drain) sit east of the I SRAM above the tile,
# which is flush with the column's west side. Past its 702.83 um and its halo,
# x = 763 to 1,030 um is kept for them, clear of the SRAM's corner.
set plan(north_pin_x0)      763.20
set plan(north_pin_x1)      1029.60

# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------
# Across: two end strips, four tiles and three channels.
#   2 x 39.84 + 4 x 1,050.24 + 3 x 20.16 = 4,341.12 um of core
# Up, from the south edge of the core:
#   tile row            899.64
#   spine row            26.46
#   I row               136.97   (SRAM height)
#   integrator channel   70.93
#   Q row               136.97
#   logic band          112.51   (what is left)
#   power row           118.78   (SRAM height)
# Outside the tiles the core holds 2.75 mm2, of which the ten SRAMs take
# 0.96 mm2. The first synthesis of the block's own logic (19,764 cells) took
# it to 53.4% at placement, over the 52% target.
set plan(end_strip)         39.84
set plan(channel)           20.16
set plan(top_margin_x)      9.60
set plan(top_margin_y)      7.56
set plan(top_core_width)    4341.12
set plan(top_core_height)   1504.44
set plan(i_row_y)           926.10
set plan(q_row_y)           1134.00
set plan(power_row_y)       1383.48
set plan(top_layer,ddm_top) Metal5

# Keep-out around the SRAMs. The pin side needs room for about 100 nets a
# macro to fan out, the other sides only for the grid and a little spacing.
set plan(sram_halo_pins)    20.0
set plan(sram_halo_other)   5.0
set plan(power_sram_gap)    40.32

# Density of the placement and the highest allowed in the logic band
set plan(place_density,ddm_tile) 0.60
set plan(place_density,ddm_top)  0.55
set plan(band_density_max)  0.60

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set plan(tile_chains)       8
set plan(top_chains)        9

# ----------------------------------------------------------------------------
# Register duplication
# ----------------------------------------------------------------------------
# A register is cloned when it drives at least this many loads and lies on a
# path with less than the slack margin. Each copy takes about loads_per_copy
# loads, nearest first.
set plan(dup_min_fanout)    16
set plan(dup_slack_margin)  0.3
set plan(dup_loads_per_copy) 24
set plan(dup_max_copies)    16
