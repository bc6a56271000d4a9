Run clean-8: the status request fix, make signoff from an empty build
=====================================================================

1. Run
------

clean-8 is ``make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record`` in a fresh
clone with an empty build folder (a link under /var/cache). It started at
14:12 on 2026-12-26 on commit 34d8800, which makes the status request of
the ring crossing wait for compute-ready (design review, S1). At 14:43,
while the tile was in its ECO stage, the clone was moved to commit 7165123,
which adds the tests of S1 and changes no stage input. The flow ran on 4
threads and each sign-off on 8 cores. The release bars, the hand-off views,
the failing cases of the own checks and the probes of sections 5 and 6 ran
beside it, each in an output folder of its own.

The first pass stopped at the block's slew stage at 16:09, on 10 pins of
one net over the 1.75 ns bar (section 3). Commit a4f7473 changed the slew
stage, the clone was moved to it, and ``make signoff`` was started again at
16:56 on the same build folder. It ended at 18:55 with ``make signoff: 1
steps failed``, which is the own checks (section 5). The stamps reran only
the stages whose inputs had changed: the tile's slew stage, which found nothing and kept its
ECO database, the tile's final stage, GDS and views (the same LEF and
Liberty, so the block's stages up to its ECO stayed), and the block's slew
stage, final stage and GDS. The stage files came out at the following
times.

=====================================  ==============  ==============
Stages                                 Tile            Block
=====================================  ==============  ==============
synthesis to placement                 14:12 to 14:14  15:05 to 15:09
tree                                   1 min           3 min
global route                           1 min           7 min
detailed route                         19 min          16 min
repair after routing and reroute       29 min          27 min
slew stage (second pass)               under 1 min     7 min
final, GDS and (tile) views            2 min           1 min
sign-off                               6 min           29 min
=====================================  ==============  ==============

2. Stages
---------

The stage reports give the following figures (setup at the slow corner,
hold at the fast corner). The tile's are those of clean-7 in every line,
since its netlist and inputs did not change.

==========  ===============================  ===============================
Stage       Tile: cells, util., setup/hold   Block: cells, util., setup/hold
==========  ===============================  ===============================
placed      18,607, 48.31%, -0.007 / +0.035  22,940, 51.70%, +0.032 / -0.415
7_cts       20,896, 53.67%, +0.265 / +0.075  26,521, 53.61%, +0.197 / +0.068
8_grt       20,956, 53.76%, +0.251 / +0.080  26,992, 53.79%, +0.212 / +0.058
9_route     20,970, 53.77%, +0.397 / +0.057  27,003, 53.80%, -0.503 / +0.000
10_eco      20,993, 53.79%, +0.421 / +0.057  27,049, 53.82%, +0.189 / +0.031
11_slew     20,993, 53.79%, +0.420 / +0.080  27,050, 53.82%, +0.189 / +0.004
==========  ===============================  ===============================

The block's routed setup miss (-0.503 ns) was a reset recovery path behind
two ``sg13g2_buf_1`` fan-out buffers with 0.31 and 0.20 pF of wire, which
the ECO bars. The ECO printed the following lines, and its first reroute met
setup, so no second round ran::

    eco: tile clock branch, 4 changes
    eco: late clock branches, 4 delay buffers removed
    eco: 12 SRAM outputs buffered
    eco: 0 hold delay cells
    eco: 309 nets changed
    eco: antenna repair, 1 rounds, 0 nets over the ratio left
    eco: after the reroute, setup 0.189 ns, hold 0.031 ns

3. Slew stage
-------------

In the first pass the block's slew stage found 10 pins over its bar, all
on ``test_mode``, and no cell that it could size::

    before u_control/u_compute_reset_sync/_4_/A 1.7956 slow
    before ANTENNA_18/A 1.7955 slow
    ...
    slew: 10 pin misses, 0 cells resized, 10 misses left

``test_mode`` enters on the west edge at (0, 331) and runs to both reset
synchronizers at the top edge, 1.0 and 2.2 mm along it. buffer_ports skips
an input under case analysis, so the port drove the whole net, 0.45 pF of
wire, 16 antenna diodes and 4 gate pins, 0.49 pF in all, from the
``sg13g2_buf_2`` that the constraints give every input. The slew stage now
puts a ``sg13g2_buf_8`` 20 um inside the core from an input port whose own
net is over the bar, legalizes it and routes both nets again. The second
pass printed::

    slew: 10 pin misses, 0 cells resized, 1 ports to buffer, 0 misses left
    slew: 0 cells resized, 1 ports buffered, 0 moved, 2 nets routed again
    slew: antenna repair, 0 rounds, 0 nets over the ratio left
    slew: 0 pin misses after the reroute
    slew: setup 0.189 ns, hold 0.004 ns

The hold figure of the stage's report comes from the new extraction. Its
worst path runs from ``steer_valid`` to ``steer_taken`` (+0.004 ns), an
input port timed against the flow's own port constraints. Sign-off, which
times the ports with its own budgets, gave +0.030 ns on a path from an SRAM
read register to the detector (section 4).

4. Sign-off
-----------

Both levels gave SIGNOFF PASS with --record::

    SIGNOFF PASS ddm_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS ddm_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The lock check has no lock folder beside a fresh clone. The release bars
ran after each level's sign-off had recorded its figures, each in its own
output folder. release-tile-6 ran on the tile of the first pass, and
release-tile-7 again on the tile that the second pass rebuilt::

    SIGNOFF PASS ddm_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults   (release-tile-6, release-tile-7)
    SIGNOFF PASS ddm_top: 30 passed; not applicable: lock, frozen, rebuilt, faults                    (release-top-5)

The main figures are listed in the following table against clean-7
(release 1.1).

==================================  ====================  ====================
Figure                              clean-7 (1.1)         clean-8
==================================  ====================  ====================
tile setup / hold slack             +0.437 / +0.054 ns    +0.437 / +0.054 ns
tile power                          15.65 mW              15.65 mW
tile port skew, slow                0.2404 ns             0.2404 ns
tile clock-pin slew, typical        119.2 ps              119.2 ps
block setup / hold slack            +0.272 / +0.052 ns    +0.189 / +0.030 ns
block port skew, slow               0.323 ns              0.356 ns
block clock-pin slew, typical       116.8 ps              99.1 ps
block power                         90.68 mW              92.61 mW
block IR drop                       0.14%                 0.16%
block cell area                     590,493 um2           591,772 um2
block wire length                   2.47 m                2.52 m
block synthesized cells             20,569                20,590
==================================  ====================  ====================

The block's 92.61 mW are 12.20 mW of clock network, 10.15 mW sequential,
1.86 mW combinational and 68.41 mW of macros (the four tiles at 15.65 mW
each and the SRAMs). The block's worst hold path at sign-off runs from
``u_sram_i2/read_data[21]`` to ``u_detector/collected_i[21]`` (+0.0305 ns,
fast corner, ``func``), where clean-7 had +0.052 ns.

Coverage was 100% of lines and branches at the block, and 100% of lines and
99.1% of branches at the tile. The mutant runs left the survivors of
clean-7: six at the block (run record verification) and two at the tile
(run record verif-mutants-3). The block caught 96.7% of all drawn mutants
and 75% of the control mutants, the tile 96.7% and 95%. The block's new
case ``status_release`` runs as an extra bench under coverage and mutants,
and does not catch the status snapshot's enable mutant (survivor 90),
because every count after the release is 0 with or without it.

5. Own checks, simulations and hand-off
---------------------------------------

The own checks of clean-8 (own-checks-11) ended with ``own checks: 2 of 8
failed``. The clock-path slew check failed on one pin of the block and the
strict antenna deck on two gates by a tile's edge, and the other six checks
passed. Their figures are listed in the following table.

==================================  ==========================================
Check                               clean-8
==================================  ==========================================
flat timing, ``func``               setup +0.189 ns slow, hold +0.030 ns fast
flat timing, ``shift``              setup +6.388 ns slow, hold +0.030 ns fast
clock insertion, sample ports       3.427 ns slow, 1.421 ns fast (limit 5.1)
tile clock pins against targets     +0.006 to +0.072 ns slow, -0.011 to
                                    +0.029 ns fast (limit 0.10)
clock-path slew, slow               FAIL: tile 0.183 ns, block 0.297 ns at
                                    one pin, 1 over the limit of 0.230
utilization                         tile 53.8%, block 53.8%
channels between tiles              20.16 um
current density                     every layer and cut within its limit,
                                    at most 38.4% (block Metal1, VSS)
strict antenna deck                 FAIL: 2 gates at a cumulative 414.46,
                                    4 more within 220 (antenna-strict-6)
flat power                          PASS, 12 passed (power-final-2)
==================================  ==========================================

The flat power measurement (power-final-2) gave the following block
power, with the SRAMs from their access counts, against power-final-1 on
clean-7's layouts. 99.96% of the pins were annotated at every corner.

======  ==========================  ==========================
Mode    clean-7 typ / slow / fast   clean-8 typ / slow / fast
======  ==========================  ==========================
func    112.79 / 95.73 / 137.78 mW  114.73 / 97.37 / 140.04 mW
shift   86.61 / 72.61 / 105.21 mW   87.03 / 72.96 / 105.68 mW
======  ==========================  ==========================

The block draws 1.7% more than clean-7 at the typical corner in ``func``,
and 17.2% less than release 1.0's 138.56 mW. The SRAMs' counted share is
unchanged (23.27 mW), and the timer's part rose from 99.01 to 100.95 mW.
Sign-off's figure rose by a like amount (90.68 to 92.61 mW) with each tile
counted at the tile's own run, which points to the block's cells. The split
was not read further.

The clock-path slew check read 27,004 pins through the tiles and 9,435 in
the block in each mode and corner. One block pin is over the limit at the
slow and typical corners::

    FAIL slew/block/func/slow 9435 pins, worst 0.297 ns at clock_repeater_1443988/A, 1 over 0.230 ns
    FAIL slew/block/func/typ 9435 pins, worst 0.232 ns at clock_repeater_1443988/A, 1 over 0.230 ns
    PASS slew/block/func/fast 9435 pins, worst 0.193 ns at clock_repeater_1443988/A, 0 over 0.230 ns

The pin is the input of the second repeater of a chain that the tree stage
built from ``clock_repeater_1433987`` at (1,327, 1,125) um to a leaf
buffer at (1,332, 945) um. The stage placed the two repeaters for a path of
about 300 um round the macros, with the second at (1,109, 1,034) um. The
router took the net up to the top edge of the die, along it and down again,
1,246 um and 0.21 pF of wire behind a ``sg13g2_buf_8``. The flow's slew
stage did not see the pin, since the timer's slew check does not apply the
constraints' ``set_max_transition -clock_path``: the flow's own extraction
reads 0.30 ns there and reports no violator. The item stands in
signoff/pending.

The strict antenna deck failed on two gates inside ``u_tile0``, 12 um
from its west edge, by the tile's ``scan_in`` and ``west_i`` pins::

    Ant.b  Metal4..TopMetal2   (61.5, 344.74)-(61.63, 345.29)  Metal4 377.34, cumulative 414.46, limit 200
    Ant.b  Metal4..TopMetal2   (61.5, 346.32)-(61.63, 347.16)  Metal4 377.34, cumulative 414.46, limit 200
    4 gates over the metal ratio limit and within 1.1 times it, cumulative 200.86 to 205.04
    FAIL antenna/strict 2 gates over the ratio (26 markers), worst 377.34 on Metal4 at (61.5, 344.74)

The tile is clean-7's, whose block gave no marker, so block wiring that
joins one of the tile's nets brings the Metal4 area. A GDS written from the
block's ECO database, before the slew stage, on a copy of the build gave the
same two gates and the same four within the allowance, so the port buffer
of the slew stage did not bring them. The tile net and the block wiring
were not read. The item stands in signoff/pending.

The simulations passed: four-state 13 of 13 (four-state-10),
scan shift 17 of 17 chains (scan-shift-9) and the scan reset on the final
netlists 3 of 3 seeds (scan-reset-gate-6). ``make handoff`` on clean-8
(handoff-5) built every view of both levels and read all 31 back, 0
failed. The block's insertion at the sample port registers is 3.029 ns
slow, 1.881 ns typical and 1.262 ns fast (mean of 13 registers; the latest
late arrival is 3.377 ns slow). The tile's views carry 1.517, 0.953 and
0.639 ns, as in clean-7.

6. Trial of a midpoint repeater
-------------------------------

On a copy of clean-8's build, a script that is not part of the flow found
the clock nets whose load pin is over 0.230 ns on the flow's extraction
(only this net), walked the net's route from driver to load in the
database's DEF, and put a ``sg13g2_buf_8`` at half its length, (972.75,
1,378.86) um, then legalized it and routed the two nets again::

    trial: clock_repeater_net_1433978 routed 1246.02 um, midpoint (972.75, 1378.86)
    trial: clock_midpoint_05313 at 972480 1379700
    trial: 1 repeaters, 0 moved, 2 nets routed again
    clock_midpoint_05313/A ^ 0.14:0.14 v 0.13:0.13
    clock_repeater_1443988/A ^ 0.11:0.11 v 0.10:0.10
    trial: setup 0.189 ns, hold 0.004 ns

The router left 0 violations and the antenna check 0 nets. Both pins of the
split net read under the limit at the slow corner on the flow's extraction,
and the stage's slacks did not move. Neither sign-off nor the own checks
were run on the trial, and the script is not in the repository. Like the
slew stage, it must find the pins in one session and change the database in
a second one, since extraction drops the router's patches from the database
in memory: a first version that did both in one session stopped in detailed
routing on non-orthogonal patches (DRT-1010).

7. Not run
----------

The failing cases of the own checks (``make own-checks-fail``) are not part
of ``make signoff``. They ran after the own checks on the same build
(own-checks-fail-5), and every bad input failed as intended. Density was not checked by either sign-off. No second build
of the final stage inputs from an empty folder was made, so clean-8's
stages before the slew stage come from the first pass on 34d8800.
