Run r11: first release 1.1 build, stopped at the tile's ECO
===========================================================

1. What was run
---------------

``make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record`` on a fresh clone of
commit f18db00 (the drain read-out W1 and the sized tile clock buffers W2),
with an empty build folder, from 21:37. Commits up to 5f31f78 were pulled in
before the block's first stage: the SRAM branch's column chains starting
beside the root, and scripts and records that no stage reads. It was stopped
at 22:55, after the tile's final stage, because the tile missed setup.

2. Tile
-------

=========  ========  ===============  ===============  ===============
Stage      Cells     Cell area (um2)  Setup WNS, slow  Hold WNS, fast
=========  ========  ===============  ===============  ===============
7_cts      21,223    397,242.9        +0.256 ns        +0.073 ns
8_grt      21,450    400,681.2        +0.253 ns        +0.073 ns
9_route    21,467    400,773.7        +0.403 ns        +0.061 ns
10_eco     21,493    400,944.3        -0.685 ns        +0.049 ns
=========  ========  ===============  ===============  ===============

The ECO's repair found 8 nets over the fanout limit of 8, each a fan-out
buffer's net to which the routing stage's antenna repair had added diodes,
and split them behind ``sg13g2_buf_1`` cells, reading no wires for new nets.
After the reroute setup stood at -0.447 ns, and the second round, which
only sizes cells, left -0.685 ns. The worst path runs from a copy of the
read-out select ``drain_select[2]`` through ``fanout3457``
(``sg13g2_buf_1``, 9 loads, 0.183 pF, 1.156 ns of slew, 1.02 ns of delay)
into the read-out multiplexer::

    8    0.183    1.156    1.021    4.758 ^ fanout3457/X (sg13g2_buf_1)
    ...
                                    -0.685   slack (VIOLATED)

The same step had already been barred from weak buffers at the block
(clean-3, clean-4). It now is at both levels (commit 943beb2). The log also
showed the old second round's ``unset_dont_use`` reading the hold delay
counter instead of the list of delay cells (STA-0122 "cell '0' not found" in
clean-6), which is fixed in the same commit.

The fixed ECO ran on a copy of r11's routed tile at 4 threads (23 minutes).
Its repair again split 8 nets, now behind larger buffers, and after the
reroute setup stood at +0.352 ns and hold at +0.056 ns, so no second round
ran.

3. Not reached
--------------

The block's flow, both sign-off runs, the own checks and the simulations
were not reached.
