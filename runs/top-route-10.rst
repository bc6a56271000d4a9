Run top-route-10 and clean-3: clock wires round the macros, tile reset branch
=============================================================================

1. Causes
---------

Three misses of clean-2 (own-checks-6) were read on its final layout.

Clock slew
   ``clkbuf_6_10_0_clk_regs`` drove four repeater chains whose first
   repeaters stood 200 to 300 um away in four directions, 0.312 pF of wire in
   all, and read 0.438 ns at the slow corner. Other nets were short on the
   straight measure but routed round an SRAM: ``clock_repeater_593823`` to
   its one load is 361 um apart and carried 0.279 pF of wire (0.366 ns), and
   the tree builder's ``clkbuf_5_12_0_clk_regs`` crossed the Q row to its one
   load the same way. The SRAMs block Metal1 to Metal4, and Metal5 over them
   carries the macro grid, so such a wire runs through a column gap.

Flat setup on the compute reset
   Placement's fanout repair hung the tiles' ``rst_n`` pins at the ends of its
   ``sg13g2_buf_1`` and ``buf_2`` tree. u_tile2's pin read 7.66 ns, and its slow
   edge cost the tile's input buffer 0.44 ns more than the tile's view allows
   for, so flat timing missed recovery by 0.202 ns while the block alone met
   the view's check.

Antenna
   The ECO's repair ran two rounds (11 nets, then 3) and left one net, which
   sign-off failed.

2. Fixes
--------

The tree stage now measures each tree wire along the shortest path round the
macros (an L shape, or a Z shape whose middle leg runs along a macro's edge).
A load farther than 400 um on that path gets a chain of its own, and where a
driver has two or more such loads, each chain starts with a repeater beside
it. The four tile ``rst_n`` pins leave placement's tree for a branch from the
synchronizer's output: a ``sg13g2_buf_8`` beside it, then one chain a tile,
at most 500 um between buffers and the last beside the pin. After routing,
the ECO trims the tile clock branch on the extracted layout, and its antenna
repair runs up to five rounds.

3. Tree stage in a scratch build (top-route-10)
-----------------------------------------------

A first version put a repeater beside every driver of a chain: 322 repeaters
on 139 wires. Its global route had no overflow at first, but three gcells of
the integrator channel at the column-2 SRAMs (x 2,225 to 2,887 um) ended one
track over after setup repair, and hold repair stopped with GRT-0232. With
the beside-driver repeater only for drivers of two or more chains, 294
repeaters were placed and global route passed, as listed in the following
table.

======================  ==========  ==========  ==========
Stage (top-route-10)    Setup (ns)  Hold, fast  Reset path
======================  ==========  ==========  ==========
tree, estimated         +0.263      +0.072      +1.749
global route            +0.219      +0.074      +1.958
======================  ==========  ==========  ==========

4. clean-3
----------

``make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record`` at commit e4e967d reran
the tile from its ECO (views byte-identical, tile sign-off PASS, 28 checks)
and the block from its tree stage, with the figures of top-route-10 up to
global route. Detailed routing then read setup -0.783 ns at the slow corner,
on nets in the integrator channel whose extracted wires were two to three
times the global route's (``u_slice2/_1402_``: 0.046 pF estimated, 0.124 pF
extracted).

The ECO's trim of the tile clock branch gave the following result.

========  ==========  ==========  =======================================
Tile      Slow (ns)   Fast (ns)   Change
========  ==========  ==========  =======================================
u_tile0   +0.212      +0.071      one ``sg13g2_dlygate4sd1_1`` removed
u_tile1   +0.170      +0.067      one ``sg13g2_dlygate4sd1_1`` removed
u_tile2   +0.180      +0.082      one ``sg13g2_dlygate4sd1_1`` removed
u_tile3   +0.195      +0.091      one ``sg13g2_dlygate4sd1_1`` removed
========  ==========  ==========  =======================================

The removals were expected to leave each tile within 0.027 ns of its target
at the worse corner. The ECO's repair found 73 slew, 9 capacitance and one
fanout miss. It split the 9-load net behind ``u_control/fanout2631`` with a
new ``sg13g2_buf_1``, whose net had no extracted wire, so repair saw it as
short and then found no setup miss. After the full reroute, that buffer
drove 0.293 pF at 1.84 ns of slew, and the stage ended at setup -1.304 ns
(TNS -41.7 ns), hold +0.039 ns. One antenna round took the nets from 5 to 0.
The run was stopped in the block's sign-off, so it has no sign-off result.

5. Next
-------

The ECO now keeps ``sg13g2_buf_1`` and ``buf_2`` out of the block's repair, and
runs a second round where the reroute leaves a miss: sizing only for setup
on the new extraction, hold repair, and another full reroute (commit
1954b6a, run clean-4).
