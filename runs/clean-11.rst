Run clean-11: tile clock pins balanced again in the slew stage
==============================================================

1. Run
------

clean-11 is ``make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record`` on commit
3d175bb, in a fresh clone whose build folder is a copy of clean-10's (run
record clean-10) without its own checks, release bars and hand-off views.
It started at 15:24 on 2026-12-27. 3d175bb changes only the slew stage and
the block's list of its inputs, so the stamps ran the slew stage of both
levels and what follows it: the tile's final database, GDS and views, the
tile's sign-off beside the block's flow, the block's final database and
GDS, the block's sign-off, the own checks and the simulations. Every stage
up to the ECO of both levels is clean-10's. The tile's slew stage again
found nothing to change, and its views came out identical, so no earlier
stage of the block ran.

2. Tile clock pins
------------------

clean-10 missed the tile clock balance (own check, limit 0.10 ns) at the
slow corner with ``u_tile2`` at +0.115 ns and ``u_tile3`` at +0.139 ns
(own-checks-13). The block's tree stage tunes each tile's chain with delay
cells on its placement estimates, and once routed the chains to those two
tiles were 0.108 and 0.129 ns slower than that estimate.

The slew stage now reads the offsets on its own extraction and gives a tile
more than 0.05 ns off at the slow corner the next faster or slower cell for
one delay cell of its chain, from the tree stage's list (``sg13g2_dlygate4sd3_1``,
``sg13g2_dlygate4sd1_1``, ``sg13g2_buf_2``), while that brings the pin
nearer its target. The cells are changed with the stage's other resized
cells, legalised and routed again. The block printed::

    slew: tile clock u_tile0 +0.080 ns at the slow corner, -0.038 ns after its swaps
    slew: tile clock u_tile1 -0.027 ns at the slow corner, -0.027 ns after its swaps
    slew: tile clock u_tile2 +0.125 ns at the slow corner, +0.006 ns after its swaps
    slew: tile clock u_tile3 +0.147 ns at the slow corner, +0.026 ns after its swaps
    slew: 3 cells resized, 1 ports buffered, 2 clock repeaters, 6 tile input diodes, 0 moved, 18 nets routed again
    slew: setup 0.101 ns, hold 0.015 ns
    slew: tile clock offsets after the reroute, slow: u_tile0 -0.038, u_tile1 -0.035, u_tile2 -0.005, u_tile3 +0.014 ns
    slew: tile clock offsets after the reroute, fast: u_tile0 -0.031, u_tile1 -0.032, u_tile2 -0.017, u_tile3 -0.009 ns

Each of the three tiles had one ``sg13g2_dlygate4sd1_1`` changed to a
``sg13g2_buf_2``. The same stage had run first on a copy of clean-10's
build (slew-trial-2) and given the same lines.

3. Sign-off
-----------

Both levels gave SIGNOFF PASS with --record::

    SIGNOFF PASS ddm_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record   (signoff-tile-20)
    SIGNOFF PASS ddm_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record                    (signoff-top-16)

The release bars ran after the figures were recorded, each in its own
output folder::

    SIGNOFF PASS ddm_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults   (release-tile-11)
    SIGNOFF PASS ddm_top: 30 passed; not applicable: lock, frozen, rebuilt, faults                    (release-top-8)

The tile's figures equal clean-10's. The block's main figures are listed
against clean-10's in the following table. Its worst paths are clean-10's:
setup from ``u_slice2/partial_q[9]`` to ``u_slice2/sum_q[20]`` at the slow
corner and hold from ``u_sram_i1/read_data[15]`` to
``u_detector/collected_i[15]`` at the fast corner.

==================================  ====================  ====================
Figure                              clean-10              clean-11
==================================  ====================  ====================
block setup / hold slack            +0.101 / +0.048 ns    +0.101 / +0.048 ns
block port skew, slow               0.3414 ns             0.3414 ns
block power                         92.660 mW             92.659 mW
block cell area                     591,834 um2           591,817 um2
block wire length                   2,522,139 um          2,522,153 um
==================================  ====================  ====================


4. Own checks, simulations and hand-off
---------------------------------------

The own checks (own-checks-14) ended with ``own checks: 0 of 8 failed``. Their
figures are listed in the following table.

==================================  ==========================================
Check                               clean-11
==================================  ==========================================
flat timing, ``func``               setup +0.101 ns slow, hold +0.048 ns fast
clock insertion, sample ports       3.459 ns slow, 1.434 ns fast (limit 5.1)
tile clock pins against targets     slow -0.038, -0.035, -0.005, +0.014 ns,
                                    fast -0.031, -0.032, -0.017, -0.009 ns
                                    (``u_tile0`` to ``u_tile3``, limit 0.10)
clock-path slew, slow               flat: tile 0.177 ns, block 0.181 ns, none
                                    of 27,012 and 9,440 pins over 0.230; tile
                                    alone 0.177 ns, none of 6,754 over
utilization                         tile 53.8%, block 53.8%
channels between tiles              20.16 um
current density                     every layer and cut within its limit,
                                    at most 38.1% (block Metal1, VDD)
strict antenna deck                 PASS, 20 markers, 4 gates at 200.25 within
                                    220 (antenna-strict-9)
flat power                          PASS, 12 passed (power-final-5): ``func``
                                    114.780 / 97.410 / 140.105 mW typ / slow
                                    / fast, ``shift`` 87.045 / 72.969 / 105.698
                                    mW, within 0.002 mW of clean-10's
==================================  ==========================================

The simulations passed: four-state 13 of 13 (four-state-13), scan shift 17
of 17 chains with block chain 7 at 2,446 flops (scan-shift-12) and the scan
reset on the final netlists 3 of 3 seeds (scan-reset-gate-9). The
invocation ended with ``make signoff: 0 steps failed``. ``make handoff`` on clean-11 (handoff-8) built every view of
both levels and read all 31 back, 0 failed, with the insertion figures of
clean-10. The failing cases of the own checks ran beside the own checks on
the same build (own-checks-fail-8) and every bad input failed as intended.

5. Not run
----------

clean-11 did not start from an empty build. Its stages up to the ECO are
clean-10's, which did. The density check of sign-off's decks was not run.
The failing cases of the own checks are not part of ``make signoff`` and
ran beside it on the same build.
