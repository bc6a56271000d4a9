.. ----------------------------------------------------------------------------
.. top-place-5.rst : block placement at 12 lags
.. ----------------------------------------------------------------------------

===================================
Run top-place-5: block at 12 lags
===================================

1. Result
---------

The block was synthesized again at ``LAGS_PER_TILE`` = 12 (top-synth-2,
19,790 cells without ABC buffers and ties, 5,922 flops) and placed around
four copies of the tile-place-5 abstract. The block's own logic hardly
depends on the lag count, so it is about as large as at 16 lags. Figures that
cross a tile pin rest on the placed tile's views and are estimates.

The runs compare as follows.

===========  ===========  ========  =========  ==========  ===========  ============
Run          Tile height  WNS (ns)  Hold (ns)  Area (um2)  Core height  Utilization
===========  ===========  ========  =========  ==========  ===========  ============
top-place-3  899.64       +0.144    -0.636     512,782     1,504.44     53.4%
top-place-4  699.30       +0.133    -0.627     513,198     1,338.12     51.2%
top-place-5  737.10       -0.079    -0.643     512,733     1,375.92     51.1%
===========  ===========  ========  =========  ==========  ===========  ============

2. Decisions
------------

The logic band grew from 112.51 um to 146.53 um (nine rows), which brings the
placed block to 51.1%. The SRAMs do not grow, so the expected 4 to 14% of cell
growth through the tree and hold repair lands the block at 52 to 53.5%. The
floorplan check now holds a placed design to a band of utilization from which
that growth reaches the target, 49.5 to 51.5% at the block and 44.5 to 49.5%
at the tile, and a final layout to 50 to 54%.

All 31 floorplan checks pass. The logic band density is 0.38.

3. Open
-------

The worst setup path is the tile's own ``rst_n`` check seen through its
placed view::

    u_control/u_compute_reset_sync/stage2$_DFF_PN0_/Q -> u_tile3/rst_n   -0.079

Hold misses by up to 0.64 ns at the 2P SRAM data inputs with ideal clocks,
which the early SRAM branch of the tree and hold repair are to cover. No tree
was built at the block.

.. image:: ddm_top_placed.png
