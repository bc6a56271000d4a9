Run clean-10: the tile's clock port buffered, make signoff from an empty build
==============================================================================

1. Run
------

clean-10 is ``make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record`` in a fresh
clone with an empty build folder (a link under /var/cache). It started at
12:12 on 2026-12-27 on commit 7a36ac4 and ran in one invocation. At 13:30,
while the block was in detailed routing and before any own check ran, the
clone was moved to commit 8ca927f, which changes only the project's
clock-path slew check and its failing cases (section 4). The flow ran on 4
threads and each sign-off on 8 cores. The machine was new, so nothing of
clean-9's build was at hand.

The stage files came out at the following times.

=====================================  ==============  ==============
Stages                                 Tile            Block
=====================================  ==============  ==============
synthesis to placement                 12:12 to 12:14  13:08 to 13:13
tree                                   1 min           3 min
global route                           1 min           8 min
detailed route                         32 min          18 min
repair after routing and reroute       19 min          31 min
slew stage                             1 min           9 min
final, GDS and (tile) views            2 min           1 min
sign-off                               7 min           26 min
=====================================  ==============  ==============

2. Tile clock port
------------------

Signed off alone, under its own constraints, the tile of clean-9 broke the
clock-path limit of 0.230 ns at the slow corner in both modes. The
constraints drive the tile's ``clk`` with a ``sg13g2_buf_2``, and the port
drove the tree's root buffer and one delay buffer of the tree over the wire
from the north edge. The flow's slew stage and the project's clock-path
slew check both left a net driven from a port to the level above, where the
tile's pin read 0.12 ns. The check now also judges the tile alone (section
4), and on the tile of commit 89ad9d1, rebuilt from empty on this machine
(clock-slew-alone-1), it printed::

    NOTE slew/ddm_tile-alone/func/slow port clk 0.349 ns, loads clkbuf_0_clk/A 0.351 ns, delaybuf_28_clk/A 0.349 ns
    FAIL slew/ddm_tile-alone/func/slow 6752 pins, worst 0.351 ns at clkbuf_0_clk/A, 3 over 0.230 ns
    FAIL slew/ddm_tile-alone/shift/slow 6752 pins, worst 0.351 ns at clkbuf_0_clk/A, 3 over 0.230 ns

The rebuilt tile's sign-off passed with the figures that clean-9 recorded
(setup +0.437 ns, hold +0.054 ns, 15.65 mW; its record check passed 14 of
14 against the run table of sign-off), so clean-9's tile was rebuilt exactly.

The tree stage now puts a ``sg13g2_buf_8`` beside the tile's clock port
(``clk_port_buffer2744``, 5 um inside the core from the pin), as it already
did for the block's ``clk`` and ``ring_clk``. The port then drives one pin.
The slew stage counts the pins of a net driven from a port like any other
clock pin, so such a pin over its bar of 0.200 ns now stops the stage, and
none was found at either level. On clean-10's tile (clock-slew-alone-2, the
same check on signoff-tile-19's netlist and SPEF)::

    NOTE slew/ddm_tile-alone/func/slow port clk 0.045 ns, loads clk_port_buffer2744/A 0.045 ns
    PASS slew/ddm_tile-alone/func/slow 6754 pins, worst 0.177 ns at clkbuf_leaf_10_clk_regs/A, 0 over 0.230 ns

The buffer raises the tile's insertion delay by one stage, and the tile
views read 1.698, 1.060 and 0.705 ns at the slow, typical and fast corners
(clean-9: 1.517, 0.953 and 0.639 ns). The block's tile branch is tuned to
the new views in its tree stage. Each tile clock pin at the block now loads
only the port buffer and reads 0.032 to 0.034 ns of slew at the slow corner
(clean-9: 0.120 to 0.122 ns).

3. Sign-off
-----------

Both levels gave SIGNOFF PASS with --record::

    SIGNOFF PASS ddm_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record   (signoff-tile-19)
    SIGNOFF PASS ddm_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record                    (signoff-top-15)

The release bars ran after the figures were recorded, each in its own
output folder::

    SIGNOFF PASS ddm_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults   (release-tile-10)
    SIGNOFF PASS ddm_top: 30 passed; not applicable: lock, frozen, rebuilt, faults                    (release-top-7)

The main figures are listed in the following table against clean-9.

==================================  ====================  ====================
Figure                              clean-9               clean-10
==================================  ====================  ====================
tile setup / hold slack             +0.437 / +0.054 ns    +0.378 / +0.058 ns
tile port skew, slow                0.240 ns              0.236 ns
tile clock-pin slew, typical        119.2 ps              116.3 ps
tile power                          15.65 mW              15.67 mW
tile placed cells                   20,993                20,984
block setup / hold slack            +0.189 / +0.030 ns    +0.101 / +0.048 ns
block port skew, slow               0.356 ns              0.341 ns
block clock-pin slew, typical       99.1 ps               106.1 ps
block power                         92.63 mW              92.66 mW
block IR drop                       0.16%                 0.16%
block cell area                     591,852 um2           591,834 um2
block wire length                   2.523 m               2.522 m
==================================  ====================  ====================

The block's worst setup path is now its own, from
``u_slice2/partial_q[9]`` to ``u_slice2/sum_q[20]`` at the slow corner
(+0.101 ns), through a ``sg13g2_buf_1`` fan-out buffer with 1.14 ns of
slew. The block's slew stage reads +0.101 ns of setup and +0.015 ns of hold
on the flow's port constraints (clean-9: +0.189 and +0.004 ns). It again
buffered ``test_mode``, split two clock nets over 0.200 ns and gave six of
``u_tile0``'s west inputs a diode.

4. Own checks
-------------

The clock-path slew check (``make own-clock-slew``) now runs a second set
of sessions, one a mode and corner, on the tile alone: its sign-off netlist
and SPEF under the tile's own constraints, with the driving cell that they
give the port. Loaded drivers without parasitics fail it. Its failing cases
gained two: the lowered tile limit now also fails the tile alone, and a
tile SPEF with every second net removed fails on annotation
(own-checks-fail-7).

The own checks of clean-10 (own-checks-13) ended with ``own checks: 1 of 8
failed``. Their figures are listed in the following table.

==================================  ==========================================
Check                               clean-10
==================================  ==========================================
flat timing, ``func``               setup +0.101 ns slow, hold +0.048 ns fast
clock insertion, sample ports       3.459 ns slow, 1.434 ns fast (limit 5.1)
tile clock pins against targets     FAIL at the slow corner: u_tile0 +0.072,
                                    u_tile1 -0.035, u_tile2 +0.115, u_tile3
                                    +0.139 ns (limit 0.10); fast +0.014,
                                    -0.032, +0.031, +0.040 ns
clock-path slew, slow               flat: tile 0.177 ns, block 0.181 ns, none
                                    of 27,012 and 9,440 pins over 0.230; tile
                                    alone 0.177 ns, none of 6,754 over
utilization                         tile 53.8%, block 53.8%
channels between tiles              20.16 um
current density                     every layer and cut within its limit,
                                    at most 38.1% (block Metal1, VDD)
strict antenna deck                 PASS, 20 markers, 4 gates at 200.25 within
                                    220 (antenna-strict-8)
flat power                          PASS, 12 passed (power-final-4): ``func``
                                    114.78 / 97.41 / 140.11 mW typ / slow /
                                    fast, ``shift`` 87.05 / 72.97 / 105.70 mW
==================================  ==========================================

The tile clock pins miss their balance targets. The block's tree stage
tuned them on its placement estimates to +0.029, +0.040, -0.014 and -0.011
ns at the slow corner (report 7_cts.tile_clock.rpt), against targets that
the larger tile insertion moved 0.18 ns earlier. Routed and extracted,
``u_tile2`` and ``u_tile3`` arrive 0.108 and 0.129 ns later than that
estimate, while ``u_tile1`` arrives 0.096 ns earlier. The cause of the
difference was not read. At 7a36ac4 no stage tuned the branch after
routing, and commit 3d175bb adds that to the slew stage (run record
clean-11).
Sign-off and the flat timing across the hierarchy pass with the pins where
they are.

5. Simulations and hand-off
---------------------------

The simulations passed: four-state 13 of 13 (four-state-12), scan shift 17
of 17 chains with block chain 7 at 2,446 flops (scan-shift-11) and the scan
reset on the final netlists 3 of 3 seeds (scan-reset-gate-8). The
invocation ended with ``make signoff: 1 steps failed``, the own checks.
``make handoff`` on clean-10 (handoff-7) built every view of
both levels and read all 31 back, 0 failed. The tile's views give an
insertion of 1.698, 1.060 and 0.705 ns and the block's 3.055, 1.898 and
1.272 ns at the slow, typical and fast corners.

6. Not run
----------

The density check of sign-off's decks was not run (sign-off notes "density
was not checked"). The failing cases of the own checks are not part of
``make signoff`` and ran beside it on the same build.
