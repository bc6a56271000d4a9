.. ----------------------------------------------------------------------------
.. tile-outline-12.rst : tile outline at 12 lags, sized by its clock tree
.. ----------------------------------------------------------------------------

=========================================
Run tile-place-5: tile outline at 12 lags
=========================================

1. Result
---------

The tile at ``LAGS_PER_TILE`` = 12 is placed on a core of 1,044.48 um by
729.54 um (die 1,050.24 um by 737.10 um). The width is the column width that
the I SRAM and the drain bus above the tile need. Placement ends at 17,465
cells and 361,407 um2, 47.4% of the core, and the clock tree and repair after
it bring the tile to 51.2%. Figures are at the slow corner with placement
parasitics.

The runs compare as follows.

============  ========  ==========  ========  =========  ==========  ===========
Run           Height    Stage       WNS (ns)  Hold (ns)  Area (um2)  Utilization
============  ========  ==========  ========  =========  ==========  ===========
tile-place-4  699.30    placed      +0.093    -0.013     363,312     50.3%
tile-cts-1    699.30    clock tree  +0.048    +0.046     404,849     56.0%
tile-place-5  737.10    placed      -0.077    -0.010     361,407     47.4%
tile-cts-2    737.10    clock tree  +0.066    +0.050     389,956     51.2%
============  ========  ==========  ========  =========  ==========  ===========

2. Cause
--------

The first outline (tile-place-4) allowed about 4% of growth from placement to
the final layout. Its clock tree took 1,646 ``sg13g2_buf_8`` cells, 41,500
um2, and the tile reached 56.0% before routing. Each of the 24 gated bin and
drain clocks reaches 120 flops spread over half the tile::

    [INFO CTS-0098] Clock net "bin_clk_a\[0\]"
    [INFO CTS-0099]  Sinks 120
    [INFO CTS-0101]  Average sink wire length 478.67 um

3. Fix
------

Four tree settings were tried on the placed tile of tile-place-4, each with
leaves of eight sinks for the kit's fanout limit.

=========================================================  ========  ==========  ============
Setting                                                    Buffers   Area (um2)  Latency (ns)
=========================================================  ========  ==========  ============
60 um clusters, 100 um trunk spacing, buf_8                1,646     54,193      0.76 to 2.32
100 um clusters, 150 um spacing, buf_2 leaves              1,315     44,333      0.72 to 2.25
200 um clusters, 200 um spacing, buf_2 leaves              1,344     45,389      0.69 to 2.23
100 um clusters, one level, 300 um spacing, buf_4 leaves   1,183     41,539      0.67 to 2.07
=========================================================  ========  ==========  ============

The last setting gave the fewest buffers. With it the tile grows by about 8%
through the tree and its repair, and by about 1% more at global route, so the
outline was derived again for 396,000 um2 at 52%. The block's tile row grew
by the same 37.80 um. On the routed tile that setting later left two clock
nets over the fanout limit, and ``sg13g2_buf_2`` leaves broke the clock slew
limit, so the tree now has ``sg13g2_buf_4`` leaves with 150 um trunk spacing
(record "Runs tile-route-1 to 3: tile to GDS"). The routed tile holds 403,400 um2, 52.9% of the core.

4. Open
-------

Recovery from ``rst_n`` misses by 0.077 ns at placement and is met after the
tree (+0.066 ns). The clock latency spread of 1.4 ns comes from the gated
branches against the ungated ones and is left to hold repair. ``scan_en`` is
one unbuffered net of 3,814 pins, because case analysis hides it from
``repair_design``.

.. image:: ddm_tile_placed.png
