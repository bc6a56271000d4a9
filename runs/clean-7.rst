Run clean-7: release 1.1, make signoff from an empty build
==========================================================

1. Run
------

clean-7 is ``make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record`` on a fresh
clone of commit 16985e7 with an empty build folder (a link under
/var/cache). It started at 03:44 on 2026-12-26 and ended at 08:42 (4 hours 59 minutes) with
``make signoff: 0 steps failed``. The flow ran on 4 threads and each
sign-off on 8 cores. A second build of the same commit (repro-2, section 5)
ran beside it on 4 threads, and the tile's release bars ran beside the
block's flow, so the later stages took longer than in clean-6. The stage
files came out at the following times.

=====================================  ==========  ==========
Stages                                 Tile        Block
=====================================  ==========  ==========
synthesis to placement                 2 min       4 min
tree                                   1 min       4 min
global route                           1 min       4 min
detailed route                         27 min      22 min
repair after routing and reroute       40 min      53 min
slew stage                             1 min       10 min
final, GDS and (tile) views            2 min       1 min
sign-off                               8 min       38 min
=====================================  ==========  ==========

The tile's sign-off ran beside the block's flow. The own checks, the flat
power measurement among them, took 77 minutes after the block's
sign-off, and the three simulations 10 minutes.

2. Stages
---------

The stage reports give the following figures (setup at the slow corner,
hold at the fast corner).

==========  ===============================  ===============================
Stage       Tile: cells, util., setup/hold   Block: cells, util., setup/hold
==========  ===============================  ===============================
placed      18,607, 48.31%, -0.007 / +0.035  22,879, 51.67%, -0.344 / -0.416
7_cts       20,896, 53.67%, +0.265 / +0.075  26,599, 53.63%, +0.185 / +0.071
8_grt       20,956, 53.76%, +0.251 / +0.080  26,938, 53.74%, +0.242 / +0.063
9_route     20,970, 53.77%, +0.397 / +0.057  26,943, 53.74%, -0.099 / -0.004
10_eco      20,993, 53.79%, +0.421 / +0.057  26,996, 53.78%, +0.265 / +0.054
11_slew     20,993, 53.79%, +0.420 / +0.080  26,996, 53.78%, +0.272 / +0.052
==========  ===============================  ===============================

The tile's slew stage found no pin over its Liberty limits and copied the
ECO's database. Its report reads hold from the new extraction, which gives
+0.080 ns where the ECO's own report gave +0.057 ns. The block's ECO printed
the following lines, the same as r14's::

    eco: tile clock branch, 4 changes
    eco: late clock branches, 0 delay buffers removed
    eco: 6 SRAM outputs buffered
    eco: 0 hold delay cells
    eco: 356 nets changed
    eco: after the reroute, setup -0.016 ns, hold 0.044 ns
    eco: after the second round, setup 0.265 ns, hold 0.054 ns

The first reroute missed setup by 0.016 ns (clean-6: 0.238 ns), and the
second round met it. The block's slew stage sized the one driver that r14
had shown::

    slew: 5 pin misses, 1 cells resized, 0 misses left
    slew: 1 cells resized, 0 moved, 2 nets routed again
    slew: 0 pin misses after the reroute
    slew: setup 0.272 ns, hold 0.052 ns

3. Sign-off
-----------

Both levels gave SIGNOFF PASS with --record::

    SIGNOFF PASS ddm_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS ddm_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The lock check has no lock folder beside a fresh clone. ``signoff lock`` in
the project's own folder gives LOCK PASS (0 of 113 locked files missing or
changed). The release bars ran after each level's sign-off had recorded its
figures, each in its own output folder, the tile's beside the block's flow
and the block's beside the own checks::

    SIGNOFF PASS ddm_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults   (release-tile-5)
    SIGNOFF PASS ddm_top: 30 passed; not applicable: lock, frozen, rebuilt, faults                    (release-top-4)

The main figures are listed in the following table against clean-6
(release 1.0).

==================================  ====================  ====================
Figure                              clean-6 (1.0)         clean-7 (1.1)
==================================  ====================  ====================
tile setup / hold slack             +0.381 / +0.043 ns    +0.437 / +0.054 ns
tile power                          20.93 mW              15.65 mW
tile cell area                      408,302 um2           409,893 um2
tile port skew, slow                0.2496 ns             0.2404 ns
tile clock-pin slew, typical        (not recorded)        119.2 ps
block setup / hold slack            +0.336 / +0.054 ns    +0.272 / +0.052 ns
block port skew, slow               0.369 ns              0.323 ns
block clock-pin slew, typical       109.0 ps              116.8 ps
block power                         113.46 mW             90.68 mW
block IR drop                       0.18%                 0.14%
block cell area                     594,884 um2           590,493 um2
block wire length                   2.52 m                2.47 m
==================================  ====================  ====================

The tile drew 15.65 mW at its own run by sign-off's figure, 3.20 mW of it
in the clock network, 7.25 mW sequential and 5.20 mW combinational. The
block's 90.68 mW are 10.38 mW of clock network, 10.17 mW sequential, 1.72 mW
combinational and 68.41 mW of macros (the four tiles at 15.65 mW each and
the SRAMs). Sign-off's groups of release 1.0 were not recorded, and its
layouts are no longer on this machine.

The mutant runs left the survivors of verif-mutants-3, six at the block,
which are release 1.0's (run record verification), and two at the tile, which
came with the drain read-out and are read in run record verif-mutants-3.
The bars were met at both levels: the block caught 96.7% of all drawn
mutants and 75% of the control mutants, the tile 96.7% and 95%. Coverage
was 100% of lines and branches at the block, and 100% of lines and 99.1%
of branches at the tile.

4. Own checks, simulations and hand-off
---------------------------------------

The own checks of clean-7 (own-checks-10) passed, 0 of 8 failed. Their
figures are listed in the following table.

==================================  ==========================================
Check                               clean-7
==================================  ==========================================
flat timing, ``func``               setup +0.272 ns slow, hold +0.052 ns fast
flat timing, ``shift``              setup +6.616 ns slow, hold +0.052 ns fast
clock insertion, sample ports       3.643 ns slow, 1.503 ns fast (limit 5.1)
tile clock pins against targets     -0.045 to -0.002 ns slow, -0.035 to
                                    -0.005 ns fast (limit 0.10)
clock-path slew, slow               tile 0.183 ns, block 0.194 ns (limit 0.230)
utilization                         tile 53.8%, block 53.8%
channels between tiles              20.16 um
current density                     every layer and cut within its limit,
                                    at most 26.3% (block Metal1, VDD)
strict antenna deck                 PASS, 0 markers (antenna-strict-5)
flat power                          PASS, 12 passed (run power-final-1)
==================================  ==========================================

The clock-path slew script read every pin of both trees in each mode and
corner, 27,004 pins through the tiles and 9,182 in the block. The worst
pins are listed in the following table (limit 0.230 ns, none over).

========  =======  ====================================================  =========
Level     Corner   Worst pin                                             Slew (ns)
========  =======  ====================================================  =========
ddm_tile  slow     ``u_tile0/clkbuf_leaf_10_clk_regs/A``                 0.183
ddm_tile  typical  ``u_tile0/clkbuf_leaf_10_clk_regs/A``                 0.121
ddm_tile  fast     ``u_tile0/clkbuf_leaf_10_clk_regs/A``                 0.081
ddm_top   slow     ``u_slice1/sum_i[16]`` clock pin                      0.194
ddm_top   typical  ``clkbuf_4_0_0_u_stream/gen_entry[2].entry_clk/A``    0.117
ddm_top   fast     ``clk_sram_column24071/A``                            0.087
========  =======  ====================================================  =========

The block's worst clock pin regained 28 ps at the slow corner against
release 1.0's 0.222 ns, and the SRAM column buffers no longer hold it.

The simulations passed: four-state 6 of 6 (four-state-8), scan shift 17
of 17 chains (scan-shift-8) and the scan reset on the final netlists 3 of 3
seeds (scan-reset-gate-4). The scan shift found the block's chain 7 at 2,446
flops, longer than the 2,400-cycle shift of the scan reset simulation, so
commit c41c2cd lengthened that shift to 2,500 cycles, and the simulation was
run again on clean-7's netlists (scan-reset-gate-5)::

    seed 11: first maps match the model
    seed 12: first maps match the model
    seed 13: first maps match the model
    3 passed, 0 failed

``make handoff`` on clean-7 (handoff-4) built every view of both levels and
read all 31 back, 0 failed. The block's insertion at the sample port
registers is 3.145 ns slow, 1.951 ns typical and 1.306 ns fast (mean of
13 registers; the latest late arrival is 3.593 ns slow). The tile's views
carry 1.517, 0.953 and 0.639 ns.

5. Repetition (repro-2)
-----------------------

A second clone of 16985e7 was built to the block's GDS in a build folder
of its own (``make top-final NUM_CORES=4``), beside clean-7 on the same
machine. Every stage file of both levels has the same SHA-256 in the two
builds: ``1_synth.v`` to ``placed.odb``, ``7_cts.odb`` to ``11_slew.odb``,
``6_final.odb`` and ``6_final.v``, and the tile's LEF, Liberty views and
insertion files. The GDS files differ only in their date records, as the
following lines of a record-by-record comparison show::

    ddm_top:  7025276 records; differing by type: {'BGNLIB': 1, 'BGNSTR': 341}
    ddm_tile: 2692914 records; differing by type: {'BGNLIB': 1, 'BGNSTR': 55}

r14 built the same stage inputs on another machine of the same kind (its
slew stage ran on r14's routed block). Its figures equal clean-7's in every
figure that both runs read: the tile's placed, routed and ECO reports, its
sign-off (+0.43663 / +0.053728 ns, 15.647 mW, 409,893 um2, 23,210 timed
endpoints), the block's 9_route report, the ECO's lines and the slew stage's
lines. r14's files were lost with its machine, so no hash of them can be
compared. The flow of this commit therefore repeats on one machine byte for
byte and gave the same figures on a second machine.

6. Not run
----------

The failing cases of the own checks (``make own-checks-fail``) are not
part of ``make signoff``. They ran after the own checks on the same build
(own-checks-fail-4), and every bad input failed as intended. The strict
antenna cases gave, among others, the following lines::

    FAIL antenna/strict 1 gate over the ratio (7 markers), worst 239.98 on Metal1 at (0.75, 0)
    PASS antenna/strict 0 markers                                                              (small plate)

Density was not checked by either sign-off, as in release 1.0.
