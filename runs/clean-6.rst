Run clean-6: make signoff from an empty build
=============================================

1. Run
------

clean-6 is ``make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record`` on a fresh
clone of commit 02d2516 with an empty build folder (a link under
/var/cache). It started at 11:16 and ended at 14:36 with
``make signoff: 0 steps failed`` (3 hours 20 minutes). Commit d617ed6 was
pulled into the clone at 12:33, while the block was in detailed routing. It
changed the pending rows, the strict antenna check and its cases, none of
them an input of a stage, so no stamp changed. The flow ran on 4 threads and
each sign-off on 8 cores. The stage files came out at the following times.

=====================================  ==========  ==========
Stages                                 Tile        Block
=====================================  ==========  ==========
synthesis to placement                 2 min       4 min
tree                                   1 min       4 min
global route                           1 min       5 min
detailed route                         26 min      20 min
repair after routing and reroute       23 min      44 min
final, GDS and (tile) views            2 min       2 min
sign-off                               7 min       30 min
=====================================  ==========  ==========

The tile's sign-off ran beside the block's flow. The project's own checks
took 28 minutes after the block's sign-off, the strict antenna deck 739 s of
them, and the three simulations 10 minutes.

2. Sign-off
-----------

Both levels gave SIGNOFF PASS with --record::

    SIGNOFF PASS ddm_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS ddm_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The lock check has no lock folder beside a fresh clone. ``signoff lock`` in
the project's own folder gives LOCK PASS. The release bars were run on the
same layouts, each in its own output folder, the tile's beside the block's
flow and the block's beside its sign-off::

    SIGNOFF PASS ddm_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults   (release-tile-3)
    SIGNOFF PASS ddm_top: 30 passed; not applicable: lock, frozen, rebuilt, faults                    (release-top-2)

release-top-2 ran from 13:39 to 13:55, before the block's sign-off wrote
its figures at 13:58, so its record check compared with clean-5's recorded
figures. The release run ran 590 DRC rules against sign-off's 862, with the note
"the kit's extra rules were not run: this is a release of over 10,000
cells". Both runs note that density was not checked. The block's release
bars were run again after ``make signoff`` had ended (release-top-3, 15:00
to 15:30), so that the record check compared with clean-6's own figures::

    SIGNOFF PASS ddm_top: 30 passed; not applicable: lock, frozen, rebuilt, faults   (release-top-3)

The main figures are listed in the following table against clean-5.

===============================  ==================  ==================
Figure                           clean-5             clean-6
===============================  ==================  ==================
tile setup / hold slack          +0.381 / +0.043 ns  +0.381 / +0.043 ns
tile power                       20.93 mW            20.93 mW
block setup / hold slack         +0.278 / +0.049 ns  +0.336 / +0.054 ns
block port skew, slow            0.586 ns (fail)     0.369 ns
block clock-pin slew, typical    (pass)              109.0 ps
block power                      113.5 mW            113.5 mW
block IR drop                    0.18%               0.18%
block cell area                  594,950 um2         594,884 um2
block wire length                2.52 m              2.52 m
===============================  ==================  ==================

The block's ECO printed the same lines as top-eco-4, which ran the same ECO
on clean-5's routed block: 2 delay buffers of late branches removed, 305
nets changed, -0.238 ns after the first reroute and +0.336 ns after the
second round. The stages before it repeated those of clean-3 at the same
thread count.

3. Own checks and simulations
-----------------------------

The own checks of clean-6 (own-checks-9) passed, 0 of 6 failed. Their
figures are listed in the following table.

==================================  ==========================================
Check                               clean-6
==================================  ==========================================
flat timing, ``func``               setup +0.306 ns slow, hold +0.054 ns fast
flat timing, ``shift``              setup +6.710 ns slow, hold +0.054 ns fast
clock insertion, sample ports       3.476 ns slow, 1.445 ns fast (limit 5.1)
clock-path slew, slow               tile 0.170 ns, block 0.222 ns (limit 0.230)
utilization                         tile 53.6%, block 53.9%
channels between tiles              20.16 um
current density                     every layer and cut within its limit
strict antenna deck                 PASS, 8 gates at 200.01 to 206.80
==================================  ==========================================

The clock-path slew script read every pin of both trees, the tile's and
SRAM clock pins at the block among them, in each mode and corner. The
``func`` and ``shift`` modes gave the same figures, which are listed in the
following table (limit 0.230 ns, none over).

========  =======  ===============================================  ===============
Level     Corner   Worst pin                                        Slew (ns)
========  =======  ===============================================  ===============
ddm_tile  slow     ``u_tile0/u_rotator_a/product_y[5]`` clock pin   0.170
ddm_tile  typical  ``u_tile0/u_rotator_a/product_y[5]`` clock pin   0.108
ddm_tile  fast     ``u_tile3/clkbuf_0_clk/A``                       0.071
ddm_top   slow     ``clk_sram_column3_14068/A``                     0.222
ddm_top   typical  ``clk_sram_column3_14068/A``                     0.156
ddm_top   fast     ``clk_sram_column3_14068/A``                     0.119
========  =======  ===============================================  ===============

The strict deck (antenna-strict-4) found the same 8 gates as on clean-5
and top-eco-4. Each is over the kit's ratio of 200 and within the 220 that
sign-off's notes let stand on this deck, so the check lists them and
passes. The simulations passed: four-state 6 of 6 (four-state-7), scan shift
17 of 17 chains (scan-shift-7) and the scan reset on the final netlists 3 of
3 seeds (scan-reset-gate-3).

The tile clock pins, read on the final layout with the flow's extraction,
lie within 0.037 ns of their targets, as listed in the following table.

========  ==========  ==========
Tile      Slow (ns)   Fast (ns)
========  ==========  ==========
u_tile0   +0.037      -0.002
u_tile1   -0.008      -0.005
u_tile2   -0.025      -0.018
u_tile3   -0.015      -0.012
========  ==========  ==========

4. Hand-off
-----------

``make handoff`` on clean-6 (handoff-3) built every view of both levels and
read all 31 back, 0 failed. The block's insertion at the sample port
registers is 3.122 ns slow, 1.942 ns typical and 1.303 ns fast (mean of
13 registers; the latest late arrival is 3.425 ns slow).

5. Not run
----------

The failing cases of the own checks (``make own-checks-fail``) are not part
of ``make signoff``. They were run after it on the same build
(own-checks-fail-3), and every bad input failed as intended. The new strict
antenna cases gave the following lines::

    FAIL antenna/strict 1 gate over the ratio (7 markers), worst 239.98 on Metal1 at (0.75, 0)   (over_allowance)
    1 gate over the metal ratio limit and within 1.1 times it, cumulative 210.00                (within_allowance, passes)
