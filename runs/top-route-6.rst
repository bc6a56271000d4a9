.. ----------------------------------------------------------------------------
.. top-route-6.rst : the tiles' clock branch, block pass on the current flow
.. ----------------------------------------------------------------------------

================================================================
Tile clock branch balanced to the views, block on the current flow
================================================================

1. Why
------

Block pass top-route-5 (run record top-route-4, section 4) read -1.746 ns
after detailed routing. A hold delay cell on a steering net from ``u_tile0``
to ``u_tile1`` had been placed above the rowless channel between them, and
the repair stage after routing then stopped at GRT-0232. The run record
asked for hold repair to stay off the tile-to-tile nets.

A scratch timing session on top-route-5's global-route database (its own
scripts, not committed) read why those nets needed hold cells at all. The
tree builder fed each tile's ``clk`` pin as a sink of the register tree, and
added delay buffers ahead of two of them (``delaybuf_23`` to ``delaybuf_25``
ahead of ``u_tile1``, ``delaybuf_0`` and ``delaybuf_1`` ahead of
``u_tile2``). The pins' arrivals at the slow corner were:

=========  ==================
Tile       ``clk`` pin (ns)
=========  ==================
u_tile0    1.90
u_tile1    2.94
u_tile2    2.31
u_tile3    2.01
=========  ==================

``u_tile1``'s registers were thus clocked 1.2 ns after ``u_tile0``'s at the
slow corner and 0.54 ns after at the fast one. That is more than a steering
path's hold slack between equally clocked tiles (about 0.56 ns at the fast
corner from the views: 0.91 ns clock to output, 0.30 ns hold, 0.05 ns
uncertainty). On top-route-5's routed database, 37 hold cells lay between
two tiles, 6 between a tile and the block, and 125 inside the block (a
count by name and driver, same scratch session).

2. Flow change
--------------

- The views' sessions (``flow/abstract.tcl``) also write the tile's insertion
  delay at their corner, the mean clock arrival at the tile's registers from
  its ``clk`` port: ``ddm_tile_CORNER.insertion`` beside each Liberty file.
  On the tile of signoff-tile-7: 1.5430 ns slow, 0.9718 ns typical,
  0.6505 ns fast. The three Liberty files and the LEF came out byte for byte
  as before.
- The block keeps the tiles' ``clk`` pins out of the tree
  (``flow/ddm_top/tile_clock.tcl``), as it does the SRAMs' clock pins. After
  the tree a branch of its own feeds them: a ``sg13g2_buf_8`` below the
  ``clk`` port, one on the centre line in the spine row (the hub), and from
  there one chain of ``sg13g2_buf_8`` repeaters, at most 650 um apart, along
  the spine row to each tile's pin.
- Delay cells after the hub then bring each tile's pin to the block
  registers' mean arrival less the tile's insertion delay, at the slow
  corner. The tiles' registers and the block's then share one mean arrival,
  which is what the port budgets of both levels count from. Each round adds
  to each early tile the longest of ``sg13g2_dlygate4sd3_1``,
  ``sg13g2_dlygate4sd1_1`` and ``sg13g2_buf_2`` that fits its shortfall.
  A tile that is already late is left as it is and reported in
  ``7_cts.tile_clock.rpt``.

A first scratch version had repeaters 300 um apart and one delay cell size.
Its ``u_tile3`` arrived 0.71 ns late, and a ``sg13g2_dlygate4sd3_1`` gave
0.93 ns where 0.35 ns had been assumed, which put ``u_tile1`` 0.72 ns late.
Both points led to the committed version.

3. Block pass top-route-6
-------------------------

The pass is the flow as committed, from the floorplan, on the views of
tile-route-7 (signoff-tile-7), at 4 threads.

The tile branch after tuning (``7_cts.tile_clock.rpt``, placement
estimates, arrival midway between early and late):

=========  ==========  ==========  ==========  ==========  ==========================
Tile       Pin slow    Off slow    Pin fast    Off fast    Cells added
=========  ==========  ==========  ==========  ==========  ==========================
u_tile0    1.567       +0.156      0.677       +0.072      none
u_tile1    1.429       +0.018      0.585       -0.021      3 ``sg13g2_buf_2``
u_tile2    1.465       +0.054      0.621       +0.016      1 ``sg13g2_buf_2``
u_tile3    1.729       +0.317      0.786       +0.180      none (late)
=========  ==========  ==========  ==========  ==========  ==========================

The target was 1.411 ns slow and 0.606 ns fast: the block registers' mean
arrival (2.954 and 1.256 ns) less the tile's insertion delay. ``u_tile3``,
the farthest from the port (about 2.45 mm of branch), stays 0.32 ns late at
the slow corner, and the spread between the tiles is 0.30 ns slow and
0.21 ns fast, against 1.04 ns and 0.54 ns before.

The flow's figures by stage (setup at the slow corner):

==============  ===========  ===========  ===========  ============
Stage           Setup (ns)   Hold slow    Hold fast    Utilization
==============  ===========  ===========  ===========  ============
clock tree      +0.305       +0.203       +0.069       53.38%
global route    +0.214       +0.211       +0.080       53.52%
detailed route  +0.218       +0.019       -0.043       53.52%
repair, routed  +0.257       +0.184       +0.043       53.54%
==============  ===========  ===========  ===========  ============

Against top-route-5: the tree's hold repair added 520 hold buffers (826
before), global-route repair 147 (2 before, which left -0.085 ns), and no
hold cell lies on a net between two tiles or between a tile and the block
(the same count by name and driver on the global-route database: 157 hold
cells, all inside the block). The one hold miss after detailed routing,
-0.043 ns at the fast corner, ran from ``u_tile2`` ``drain_i[1]`` to
``u_slice2/word_i[1]`` in the block rows. The repair stage after routing
resized 54 cells and added 14 buffers for 76 slew and 6 capacitance misses on
the extracted wires, and 10 hold buffers. It then rerouted in full (282 nets
changed) with no DRC marker left.

The two branch procedures were then made to share their first steps (the
pins back on the port's net, the port's place). The tree stage, run again
with that code on the same placed database in a scratch folder, wrote a
``7_cts.odb`` byte for byte equal to the pass's, so the later stages were
kept.

4. Sign-off and the project's own checks
----------------------------------------

signoff-top-3, the whole run on top-route-6 with the tile of signoff-tile-7,
passed 27 checks, DRC, LVS, equivalence, crossings, antenna and IR drop
among them. It failed slack, clocks and electrical only because the five
pending rows of signoff-top-2 (setup -0.355 ns, ``B_DOUT[2]`` at 66.2 fF in
two modes, clock slew 167 ps in two modes) had nothing failing under them
any more, and the check 'record' was open. Its figures: setup +0.257 ns,
hold +0.043 ns, 109.5 mW, 583,486 um2 of cells, 2.40 m of wire. The rows
were removed and the whole run was made again with ``--record``
(signoff-top-4, section 5).

The project's own checks on signoff-tile-7 and signoff-top-3 (own-checks-4)
all passed:

===================  ==========================================================
Check                Result
===================  ==========================================================
flat timing          setup +0.085 ns (the compute reset into ``u_tile1``, a
                     recovery check), hold +0.184 ns slow and +0.052 ns fast;
                     shift +6.524 ns and +0.052 ns
clock insertion      3.275 ns slow, 1.349 ns fast at the sample port registers
                     (limit 5.1 ns)
utilization          tile 53.6%, block 53.5% (band 50 to 54%); channels
                     20.16 um (at most 25 um)
current density      at most 20.1% of a limit (VDD, Metal1)
clock slew           nothing to judge: the constraints set no clock-path
                     limit, so sign-off's own clock slew check stands
===================  ==========================================================

The flat setup margin of 0.085 ns lies on the reset tree: the compute reset
synchronizer's output runs through six fanout buffers in the block and eight
in ``u_tile1`` to one of its registers. The scan shift simulation through every chain of both levels
(scan-shift-3) passed 17 of 17, and the four-state simulation (four-state-3)
6 of 6.

5. Recorded sign-off run (signoff-top-4)
----------------------------------------

With signoff/pending empty, the whole run on the same files, with
``--record``, gave SIGNOFF PASS (30 checks passed; frozen, rebuilt, faults
and record had nothing to judge, the last because the run wrote the block's
first 17 figures to runs/signoff.csv). Figures from its report:

===========================  ==========================================
Figure                       Value
===========================  ==========================================
setup, every mode, corner    +0.257 ns
hold, every mode, corner     +0.043 ns
power                        109.5 mW
static IR drop               0.15% (VSS), 0.13% (VDD), limit 1%
clock slew at typical        114 ps (limit 150 ps), 0 of 5,931 pins over
port skew, ``clk``           0.280 ns slow, 0.143 ns fast (limit 0.5 ns)
cell area                    583,486 um2
wire length                  2.40 m
===========================  ==========================================


6. SRAM branch lead (top-route-7)
---------------------------------

In top-route-6 the SRAM branch led the block registers by 0.49 ns at the
slow corner and lagged them by 0.009 ns at the fast one, against the
specification's about 1 ns (section 6). Before its tuning the lead was
1.136 ns, 0.136 ns over the aim, and the tuning added a delay cell because
it knew no cell's delay before the first; the cell gave 0.645 ns. The tuning
now starts from that delay as its guess and adds a cell only while the
excess is more than half a cell's delay.

Pass top-route-7 ran the flow as committed from the tree on, on the placed
database of top-route-6. The SRAM branch kept its lead of 1.136 ns slow and
0.265 ns fast with no delay cell. The tile branch came out as in
top-route-6 (the same cells; the target moved by 0.02 ns with the
registers' mean).

==============  ===========  ===========  ===========  ============
Stage           Setup (ns)   Hold slow    Hold fast    Utilization
==============  ===========  ===========  ===========  ============
clock tree      +0.303       +0.203       +0.073       53.20%
global route    +0.225       +0.209       +0.079       53.33%
detailed route  +0.106       +0.065       -0.019       53.33%
repair, routed  +0.468       +0.209       +0.045       53.35%
==============  ===========  ===========  ===========  ============

The tree's hold repair added 473 hold buffers (520 in top-route-6) and
global-route repair 130 (147). The repair stage after routing resized 60
cells and added 21 buffers for 82 slew and 6 capacitance misses, and 22
hold buffers. It then rerouted in full (343 nets changed), and antenna repair
took three rounds (6, 1, 0 nets) with no DRC marker left. The hold cells
in the final database lie inside the block only (the count by name and
driver of section 1).

Sign-off of top-route-7 (signoff-top-5, whole, with ``--record``) gave
SIGNOFF PASS, 30 checks passed, and replaced the block's figures in
runs/signoff.csv:

===========================  ==========================================
Figure                       Value
===========================  ==========================================
setup, every mode, corner    +0.479 ns
hold, every mode, corner     +0.045 ns
power                        109.4 mW
static IR drop               0.14% (VSS), 0.11% (VDD), limit 1%
clock slew at typical        125 ps (limit 150 ps), 0 of 5,931 pins over
port skew, ``clk``           0.266 ns slow, 0.110 ns fast (limit 0.5 ns)
cell area                    578,139 um2
wire length                  2.39 m
===========================  ==========================================

The project's own checks on signoff-tile-7 and signoff-top-5 (own-checks-5)
passed, 0 of 5 failed: flat setup +0.140 ns (the same reset path into
``u_tile1``), hold +0.193 ns slow and +0.052 ns fast; clock insertion
3.328 ns slow and 1.360 ns fast; utilization 53.6% and 53.4%; channels
20.16 um; current density at most 19.2% of a limit. The scan shift
simulation (scan-shift-4) passed 17 of 17 and the four-state simulation
(four-state-4) 6 of 6.

The block's routed layout of top-route-7 (GDS, all layers):

.. image:: ddm_top_routed.png
