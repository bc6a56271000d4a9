Runs clean-4 and clean-5: block ECO without weak buffers
========================================================

1. Runs
-------

Both runs are ``make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record``, rerun by
the stamps from the first stage that changed. Each ECO edit reran the tile
from its repair stage, whose views came out byte-identical, so the block
reran from its own repair stage on the tree and routing of clean-3 (run
record top-route-10).

=========  ========  ==================================================
Run        Commit    Build
=========  ========  ==================================================
clean-4    1954b6a   build folder of clean-3
clean-5    d8e366e   a fresh clone, with a copy of the stage files and
                     stamps of clean-4 (levels only), started 08:45
=========  ========  ==================================================

2. Block ECO
------------

In clean-4, with ``sg13g2_buf_1`` and ``buf_2`` barred from the block's repair,
``repair_design`` split the fanout nets behind ``sg13g2_dlygate4sd3_1`` cells, the
smallest buffers left to it. Their nets had no extracted wire, so repair
found no setup miss, and once routed each drove 0.2 to 0.3 pF at 1.2 to 1.9
ns of slew. clean-5 keeps the delay cells out of design and setup repair as
well, and lets them back for hold repair. The ECO's figures at the slow
corner (setup) and the worse corner (hold) are listed in the following
table.

================================  =================  =================
Step                              clean-4            clean-5
================================  =================  =================
before the ECO (9_route)          -0.783 / -0.064    -0.783 / -0.064
after the first reroute           -1.305 / +0.011    -0.184 / +0.023
after the second round            -0.355 / +0.043    +0.278 / +0.049
sign-off slack                    fail, -0.355       pass
================================  =================  =================

The second round of clean-5 resized 7 cells and added one buffer in
``repair_design``, resized one cell for setup, and added 11 hold buffers, then
routed again. Its antenna repair took two rounds and left no net.

3. Tile clock branch
--------------------

The trim of the ECO removed one ``sg13g2_dlygate4sd1_1`` from each tile's chain
(run record top-route-10). On the final layout of clean-5 (flow extraction),
the tiles' clock pins lie within 0.036 ns of their targets at both corners,
as listed in the following table.

========  ==========  ==========
Tile      Slow (ns)   Fast (ns)
========  ==========  ==========
u_tile0   +0.025      -0.008
u_tile1   -0.020      -0.011
u_tile2   -0.036      -0.024
u_tile3   -0.027      -0.017
========  ==========  ==========

4. Sign-off
-----------

The tile gave SIGNOFF PASS with 28 checks in both runs (signoff-tile-10 and
signoff-tile-11), with the figures of clean-2, and its release bars passed
again on clean-5 (release-tile-2, 28 checks).

The block's sign-off of clean-4 (signoff-top-7) failed slack, clocks and
antenna. The block's sign-off of clean-5 (signoff-top-8) passed slack and
found no antenna net. Its antenna check fails only on the pending row of
clean-2's net, which nothing fails under any more::

    fail pending/*: nothing fails under the pending row ddm_top:antenna: remove the row
    fail port_skew/func/slow_1p08V_125C/clk: 0.58644 ns (at most 0.5), u_stream/gen_entry[0].entry[31]$_DFF_PN0_/CLK at 3.725, mean 3.139; 1 of 104 port registers over

The port register's clock runs through the delay buffers that the tree
builder put ahead of the entry's clock gate, and then through two repeaters
that the tree stage added to ``u_stream/delaybuf_0_clk`` after the builder had
balanced that branch (0.2 ns). The row is removed and the port skew listed
in signoff/pending.

5. Own checks and simulations
-----------------------------

``make signoff`` of clean-5 ran flat timing itself (own-checks-8). To fit
the session, the other checks were started by hand on the same final files
beside it (``make -f signoff.mk own-clock-slew``, ``own-clock-insertion``,
``own-utilization``, ``make own-current-density``, each into build/own-par,
and ``scripts/antenna_strict.sh``, ``scan_shift_sim.sh``, ``four_state_sim.sh``
and ``scan_reset_sim.sh``), and ``make signoff`` was stopped in its own checks
once they had ended. Their results are listed in the following table.

======================  ==============================================  ==================
Check                   Result on clean-5                               Run
======================  ==============================================  ==================
flat timing             setup +0.278 ns, hold +0.049 ns, every mode     own-checks-8
clock slew              pass; block 0.216 ns, tile 0.170 ns at slow     own-checks-8
clock insertion         3.463 ns slow, 1.442 ns fast (limit 5.1 ns)     own-checks-8
utilization, channels   53.6% and 53.9%, 20.16 um                       own-checks-8
current density         pass, every layer of both levels                own-checks-8
strict antenna          fail, 8 gates at 200.01 to 206.80               antenna-strict-2
scan shift              17 passed, 0 failed                             scan-shift-6
four-state              6 passed, 0 failed                              four-state-6
scan reset, netlists    3 passed, 0 failed                              scan-reset-gate-2
======================  ==============================================  ==================

On clean-4 (own-checks-7), clock slew had already passed (0.224 ns worst),
and flat timing failed only on the block's own setup miss (-0.355 ns), so
the compute reset into the tiles no longer binds. The strict antenna deck
gave the same 8 gates on both layouts, six of them SRAM input gates of
``u_sram_i2`` along its pin edge and two of one cell at (3,269.8, 1,380.3).
Sign-off's antenna check, which reads the SRAMs' LEF antenna areas, passes
them.

6. Open
-------

The port skew at ``u_stream/gen_entry[0].entry[31]`` and the 8 gates of the
strict antenna deck stand in signoff/pending. The block's release bars were
not run on clean-5. ``make handoff -j2`` in the clone of clean-5 wrote every
view of both levels and read all 31 back, 0 failed (handoff-2), with the
block's mean insertion at the sample port registers at 3.119, 1.940 and
1.302 ns (slow, typical, fast).
