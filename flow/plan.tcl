# ----------------------------------------------------------------------------
# plan.tcl : floorplan sizes and margins for both levels
# ----------------------------------------------------------------------------
# Every size is a whole number of sites (0.48 um) across and of rows (3.78 um)
# up, so macros, channels and rows line up at both levels.

set plan(site)              0.48

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
# At 12 lags the placed tile holds 362,300 um2 of cells. The clock tree takes
# about 1,340 buffers, because each of the 24 gated bin and drain clocks
# reaches 120 flops spread over half the tile, and the scan enable gets a tree
# of its own. The tile was sized for 9% of growth from placement (396,000 um2
# at 52%). With hold and setup repair it grew by 11% to 403,400 um2, which is
# 52.9% of the core.
#   width   1,050.24   column width, kept for the I SRAM (702.83) and the
#                      drain bus and slice beside it
#   core    1,044.48 x 729.54 (193 rows) = 761,989 um2
#   height    737.10   195 rows with one row of margin at each edge
# Placement then lands at 47.5%.
set plan(tile_width)        1050.24
set plan(tile_height)       737.10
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
# Up, from the south edge of the core (rows of 3.78 um):
#   tile row            737.10   (195 rows)
#   spine row            26.46   (7 rows, I row at 763.56)
#   I row               136.97   (SRAM height)
#   integrator channel   70.93   (Q row at 971.46, 257 rows)
#   Q row               136.97
#   logic band          146.53   (power row at 1,254.96, 332 rows)
#   power row           118.78   (SRAM height)
#   spare                 2.18   (core 1,375.92, 364 rows)
# The core less the four tiles is 2,876,504 um2. At 52% that holds the ten
# SRAMs (956,498 um2) and 539,300 um2 of cells. The placed block holds
# 513,200 um2, which leaves about 5% of growth for the tree and hold repair.
set plan(end_strip)         39.84
set plan(channel)           20.16
set plan(top_margin_x)      9.60
set plan(top_margin_y)      7.56
set plan(top_core_width)    4341.12
set plan(top_core_height)   1375.92
set plan(i_row_y)           763.56
set plan(q_row_y)           971.46
set plan(power_row_y)       1254.96
set plan(top_layer,ddm_top) Metal5

# Keep-out around the SRAMs. The pin side needs room for about 100 nets a
# macro to fan out, the other sides only for the grid and a little spacing.
set plan(sram_halo_pins)    20.0
set plan(sram_halo_other)   5.0
set plan(power_sram_gap)    40.32
set plan(row_gap)           1.0

# Utilization bands (percent)
# The final layout must land within two points of the 52% target. The routed
# tile grew by 11% from detailed placement (tree and scan enable 8%, repair
# 3%) and by 15% from global placement. With 3 points of doubt either way,
# 52% / 1.18 and 52% / 1.08 bound the placed tile. At the block the SRAMs do
# not grow, so each 1% of cell growth moves it by only 0.18 points, and growth
# of 4 to 14% from placement gives the block's band.
set plan(utilization_final)          {50.0 54.0}
set plan(utilization_placed,ddm_tile) {44.1 48.1}
set plan(utilization_placed,ddm_top)  {49.5 51.5}

# Density of the placement and the highest allowed in the logic band
set plan(place_density,ddm_tile) 0.60
set plan(place_density,ddm_top)  0.55
# Timing-driven global placement, off at both levels. In the block it took
# setup after placement from +0.08 to +0.74 ns, but global routing then ended
# with 77 overflows between the SRAM rows, and with more tracks given to
# Metal3 and Metal5 the incremental global route after repair ran over 30
# minutes in maze routing without finishing (top-route-4z, top-route-4).
set plan(place_timing_driven,ddm_tile) 0
set plan(place_timing_driven,ddm_top)  0
set plan(band_density_max)  0.60

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# Leaves of eight sinks keep to the kit's fanout limit. Clusters of 100 um
# driven by sg13g2_buf_4, with 150 um between trunk buffers, took a fifth
# fewer buffers than the default tree on the gated bin clocks. Leaves of
# sg13g2_buf_2 gave 160 ps of clock slew at the typical corner, and wider trunk
# spacing left the roots of the rotators' 64-flop clocks driving 16 leaves.
set plan(cts_cluster_size)     8
set plan(cts_cluster_diameter) 100
set plan(cts_buffer_distance)  150
set plan(cts_buffers)          {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set plan(cts_sink_buffer)      sg13g2_buf_4
set plan(cts_root_buffer)      sg13g2_buf_8
# Register clock slew (ns, slow corner, placement estimates) above which a
# leaf of the block gets a buffer at its registers' centre. The block's
# steering leaves read 0.37 and 0.41 ns there and 167 ps at the typical
# corner in sign-off (limit 150 ps); its other leaves read at most 0.17 ns
# there and passed. The tile passed with its tree as built; at 0.14 ns its
# nine buffered leaves broke the port skew (0.353 ns, at most 0.3) and clock
# slew (183 ps) in signoff-tile-6, so the tile has none. Three of the block's
# leaves that read under 0.20 ns there reached 0.22 ns once routed, near the
# clock-path limit of 0.23 ns (clock-slew-1), so the block's bar is 0.18 ns.
set plan(cts_leaf_slew,ddm_tile) {}
set plan(cts_leaf_slew,ddm_top)  0.18
set plan(cts_leaf_gap)           400.0

# Clock buffer sizes, smallest first, and the slew (ns, slow corner, placement
# estimates) that each buffer's loads must keep to. As built, 1,286 of the
# tile's 1,336 clock buffers were sg13g2_buf_8, most driving three or four
# registers. Sized to 0.15 ns, the tile's clock group fell from 17.3 to
# 10.6 mW with every clock net at the full rate, its worst clock pin went
# from 0.176 to 0.177 ns and its mean insertion from 2.15 to 2.43 ns (run
# cts-size-1). Routed and signed off, the sized tile failed port skew: 13
# ungated registers arrived up to 0.502 ns before the mean at the slow
# corner, against 0.3 ns (r12). Sizing is off at both levels until the
# ungated branch is balanced again after it.
set plan(cts_size_buffers)       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set plan(cts_size_slew,ddm_tile) {}
set plan(cts_size_slew,ddm_top)  {}

# Slew and capacitance margins (percent of the Liberty limits). The block's
# long nets around the SRAM rows met the 2.5 ns slew limit with sg13g2_buf_2
# driving 0.48 pF, 1.3 ns of delay (top-route-2), so the block repairs to half
# the limit.
set plan(slew_margin,ddm_tile) 0
set plan(cap_margin,ddm_tile)  0
set plan(slew_margin,ddm_top)  50
set plan(cap_margin,ddm_top)   20

# Longest wire (um) that repair leaves without a buffer, none at both levels.
# A detector net that global routing estimated at 0.106 pF came out of
# detailed routing at 0.186 pF behind an sg13g2_a22oi_1 (top-route-4x); a
# limit of 300 um raised the block's utilization after the tree from 53.3% to
# 54.3% (top-route-4y), over the plan's band, and at 500 um the incremental
# global route after its 263 buffers did not finish (top-route-4z).
set plan(max_wire_length,ddm_tile) {}
set plan(max_wire_length,ddm_top)  {}

# Wire capacitance by corner, as a factor on the nominal extraction rules and
# the platform's layer values. Sign-off extracts with the nominal rules and
# writes the slow corner's SPEF with its capacitance unit at 1.12 pF and the
# fast one's at 0.88 pF, resistance unchanged. With nominal wires the block's
# repair read +0.218 ns where sign-off read -0.355 ns (signoff-top-2).
set plan(rc_scale)             {slow 1.12 typ 1.0 fast 0.88}

# Repair margins (ns), for the step from estimated to extracted wires. On the
# first routed tile, sign-off read setup 0.23 ns worse than global route, and
# a hold margin of 0.05 ns left 2 ps.
set plan(setup_margin)         0.25
set plan(hold_margin)          0.08

# After routing, repair reads the same extraction as sign-off, and the margin
# covers the full reroute that follows. On the block's first routed database
# that reroute moved the detector's worst path by 0.08 ns (top-eco-1).
set plan(eco_setup_margin)     0.20
set plan(eco_hold_margin)      0.05
set plan(eco_delay_cell)       sg13g2_dlygate4sd3_1

# Global-route share of each layer's tracks held back. Metal2 keeps most of
# its tracks for pin access, which the detailed router needs most.
set plan(grt_adjustment,ddm_tile) {Metal2 0.65 Metal3 0.15 Metal4 0.15}
set plan(grt_adjustment,ddm_top)  {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set plan(droute_end_iter)      64

# Tie cells hold at most this many loads within one square of the bin size
set plan(tie_max_loads)     24
set plan(tie_bin)           100.0

# Fill without decap
set plan(fill_cells)           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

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
