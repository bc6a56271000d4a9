Run power-final-1: block power of release 1.1, flat
===================================================

1. What was run
---------------

``scripts/flat_power.sh`` ran in clean-7's own checks (own-checks-10) on
the final netlists and parasitics of release 1.1 (commit 16985e7), as it
ran on release 1.0's layouts in power-baseline-1: the same bench, workload,
window, corners and modes, each corner and mode in an sta session of its
own, and each tile instance annotated from its own activity.

- The block's bench passed ``+test=workload`` on the final netlists, and the
  replay's outputs equalled the recorded run's in all 85,748 output changes
  (86,783 on release 1.0, whose tiles' scan outputs toggle differently in
  ``func``).
- The window is the same, maps 1 to 4 of the workload, 23,808 cycles of
  8.146 ns with a strobe every 6 cycles, so the figures are sustained
  operation.
- 431,434 of 431,599 pins (99.96%) carry an activity, against sign-off's
  bar of 95%.
- The report's own check passed (12 passed, 0 failed).

2. Results
----------

The block's power over the window is listed in the following table against
release 1.0 (power-baseline-1), with the SRAMs from their access counts.

======  ========  ============  =============  ===============  ==============
Mode    Corner    sta (mW)      SRAMs,         With SRAMs       Release 1.0,
                                counted (mW)   counted (mW)     counted (mW)
======  ========  ============  =============  ===============  ==============
func    typical   99.01         23.27          112.79           138.56
func    slow      84.13         19.56          95.73            117.02
func    fast      120.65        29.47          137.78           169.16
shift   typical   84.20         4.90           86.61            85.53
shift   slow      70.53         4.12           72.61            71.64
shift   fast      102.51        6.14           105.21           103.99
======  ========  ============  =============  ===============  ==============

At the typical corner in ``func`` the block draws 112.79 mW, 18.6% below
release 1.0's 138.56 mW, against the target of 124.7 mW or less. The slow
and fast corners fall by 18.2% and 18.6%. In ``shift`` the block draws 1.2%
to 1.4% more than release 1.0. ``shift`` has no target, and its
breakdown was not recorded for release 1.0, so the rise is not split by
unit. Leakage is 0.032 mW at the typical corner, 0.151 mW at the slow one
and 0.069 mW at the fast one.

The typical corner in ``func`` is broken down by unit in the following table
(all four tiles together, SRAMs at the timer's figure). The drain registers
of release 1.1 are split into the registers and the read-out.

================================  ==============  ==============  ==========
Unit                              Release 1.0     Release 1.1     Change
                                  (mW)            (mW)            (mW)
================================  ==============  ==============  ==========
tile clock tree                   27.54           13.37           -14.17
tile lag drain registers          15.88           2.12            -13.76
tile drain read-out                               1.42            +1.42
tile lag bin registers            19.48           18.82           -0.66
tile rotators                     11.74           11.69           -0.05
tile lag adders and selects       11.66           10.13           -1.53
tile fan-out and repair buffers   2.32            5.04            +2.72
other tile units                  2.35            4.27            +1.92
block clock tree                  11.73           10.32           -1.41
block SRAMs (timer)               9.49            9.49            0.00
block slices                      4.55            4.42            -0.13
block SRAM read registers         2.34            2.33            -0.01
block detector                    2.13            2.09            -0.04
block steering                    1.21            1.19            -0.02
block code generator              0.98            0.97            -0.01
other block units                 1.40            1.34            -0.06
total (sta)                       124.79          99.01           -25.78
================================  ==============  ==============  ==========

The tiles fell by 24.1 mW together (91.0 to 66.9 mW), mostly through W1:
13.8 mW in the drain registers, which now load once a block instead of
shifting 72 times, and 14.2 mW in the tile's clock tree, whose drain
subtrees open 6 cycles a block instead of 78. The read-out costs 1.4 mW. The tile's fan-out buffers rose by 2.7 mW, since the
ECO now uses stronger buffers than ``sg13g2_buf_1`` on long nets (run r11).
"Other tile units" holds the word store, code segment, clock gates and the
rest, 4.27 mW, against 2.35 mW in release 1.0. The block's clock tree fell
by 1.4 mW with the new SRAM clock branch. The block SRAM read registers are
labelled "block SRAM wrappers" in the script's report.

By sta's groups the typical ``func`` figure is 40.80 mW of registers, 24.19
mW of clock network, 24.54 mW of combinational logic and 9.49 mW of macros
(release 1.0: 53.87, 39.84, 21.59 and 9.49 mW). The four tile instances read
16.72, 16.70, 16.72 and 16.72 mW (release 1.0: 22.75, 22.72, 22.75 and 22.75
mW).

3. SRAMs from their access counts
---------------------------------

The access counts are those of release 1.0, since the workload and the
block's RTL are the same: each two-port SRAM is counted at 2.82 mW against
1.17 mW from the timer, and each power SRAM at 0.33 mW against 0.05 mW. The
SRAMs' share, 23.27 mW at the typical corner, is taken from the counts as
in release 1.0.

4. Against sign-off's figures
-----------------------------

Sign-off gives 90.68 mW for the block (signoff-top-11) and 15.65 mW for the
tile (signoff-tile-14). The flat figure at the timer's SRAMs is 99.01 mW,
9.2% higher, for the same three reasons as in release 1.0:

- The tiles read 66.86 mW in the block's workload against 62.59 mW from four
  copies of the tile's run (+4.3 mW). The tile's run ends with 734 cycles
  without strobes.
- The SRAMs read 9.49 mW in the window against 5.82 mW in sign-off's figure
  (+3.7 mW), which averages over the whole run, power-up included.
- The block's own logic reads 22.66 mW against 22.27 mW (+0.4 mW).

Sign-off's figure fell by 20.1% (113.46 to 90.68 mW) and the tile's by
25.2% (20.93 to 15.65 mW), against 18.6% by the flat measurement, whose
SRAMs do not change.

5. What was not checked
-----------------------

As in power-baseline-1, glitch power and power with the cell delays of the
layout were not measured, and the SRAM counts assume that the wrappers never
raise ``WEN`` and ``REN`` together.
