Run r12: second release 1.1 build, tile signed off but for port skew
=====================================================================

1. What was run
---------------

``make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record`` on a fresh clone of
commit 943beb2 (W1, W2, the SRAM branch change and the ECO fix), with an
empty build folder, from 22:56. It was stopped at 00:11, after the tile's
sign-off, with the block in its flow, because the tile failed port skew.

2. Tile
-------

The tile's stages, to the views, took 57 minutes. Its ``7_cts`` database is
byte-identical to r11's, and its ECO gave the same figures as the trial on
r11's routed tile.

=========  ========  ===============  ===============  ===============
Stage      Cells     Cell area (um2)  Setup WNS, slow  Hold WNS, fast
=========  ========  ===============  ===============  ===============
9_route    21,467    400,773.7        +0.403 ns        +0.061 ns
10_eco     21,487    400,955.2        +0.352 ns        +0.056 ns
=========  ========  ===============  ===============  ===============

Utilization is 52.62% (release 1.0: 53.58%). The slow view's insertion is
1.973 ns (release 1.0: 1.545 ns), the fast view's 0.776 ns.

Sign-off (signoff-tile, in r12's build) passed every check but ``clocks``.
Setup +0.352 ns, hold +0.046 ns, power 14.76 mW at the tile's own run
(release 1.0: 20.93 mW)::

    FAIL  clocks       8 of 10 items passed, 61 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.50216 ns (at most 0.3), u_rotator_a/rotated_q[0]$_DFF_PN0_/CLK at 1.838, mean 2.34; 13 of 3835 port registers over
            fail port_skew/func/typ_1p20V_25C/clk: 0.3003 ns (at most 0.3), u_rotator_a/rotated_q[0]$_DFF_PN0_/CLK at 1.115, mean 1.415; 1 of 3835 port registers over
    SIGNOFF FAIL ddm_tile (not signed off): 26 passed; failed: clocks

3. Cause
--------

Sizing the clock buffers (W2) slowed the gated subtrees, where most buffers
went to ``sg13g2_buf_2``, more than the ungated registers' tree, which the
tree builder had balanced with ``sg13g2_buf_8`` delay buffers that keep
their size. The registers' mean arrival rose from 1.956 ns
(signoff-tile-12) to 2.34 ns, and the earliest ungated registers arrived
0.50 ns before it, against the tile's 0.3 ns (design review, P8). The tree stage's spread (0.468 against
0.436 ns, cts-size-1) did not show this.

4. Decision
-----------

W2 is turned off (commit afa8fd1), leaving the tile's tree as in release
1.0, whose port skew was 0.2496 ns. W1 alone took the block's flat figure
19% below release 1.0's at the tree stage (power-trial-2). W2 can come back
once the ungated branch is balanced again after sizing.

5. Not reached
--------------

The block's flow, its sign-off, the own checks and the simulations.
