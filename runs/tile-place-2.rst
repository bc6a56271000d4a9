Run tile-place-2: tile placement with setup repair
===================================================

1. Result
---------

The tile (``LAGS_PER_TILE`` = 16) was synthesized, scanned, given its grid and
placed with ``make tile-place`` on four threads. Synthesis gave 19,291 cells
without ABC buffers and ties, 4,748 of them flops. Placement ends at 21,330
cells and 48.3% utilization. Figures are at the slow corner with placement
parasitics and ideal clocks.

The two runs compare as follows.

=====================  ============  ============
Figure                 tile-place-1  tile-place-2
=====================  ============  ============
WNS, all groups (ns)   -3.095        -0.111
TNS (ns)               -1362.241     -5.319
WNS, clk group (ns)    +0.433        +0.433
WNS, recovery (ns)     -3.095        -0.111
Cells                  21,331        21,330
Cell area (um2)        449,888       449,915
=====================  ============  ============

2. Cause
--------

In tile-place-1 every failing endpoint was a recovery check from ``rst_n``.
The port has the tile's half-period budget of 4.07 ns, and ``repair_design``
had built the 4,750-flop reset tree from ``sg13g2_buf_1`` by slew alone::

    4.070    4.070 ^ input external delay
    1.090    5.850 ^ fanout1597/X (sg13g2_buf_1)
    1.277   10.159 ^ fanout2029/X (sg13g2_buf_1)
             -3.095   slack (VIOLATED)

3. Fix
------

The duplication stage now runs ``repair_timing -setup`` after cloning and
before legalizing. The repair took 17 s. The tile's timing views for the block
are written from this database, so they no longer carry the unrepaired tree.
One register was cloned, ``sample_stage[7]`` (215 loads, nine copies).
A second run from a clean build gave the same figures to the picosecond.

4. Open
-------

Recovery on ``rst_n`` still misses by 0.111 ns at placement. The 4.07 ns
outside the tile leave about 3.5 ns for a reset tree over the whole tile. A
reset register at the tile's north edge, which the duplication stage could
then clone, would remove the path. Hold was not repaired, and no clock tree,
global route or extraction was run.

.. image:: ddm_tile_placed.png
