.. ----------------------------------------------------------------------------
.. lags-per-tile.rst : choice of LAGS_PER_TILE from placed cell counts
.. ----------------------------------------------------------------------------

==========================================
LAGS_PER_TILE from the placed tile's cells
==========================================

The plan sizes the tile at about 17,000 placed cells and lets
``LAGS_PER_TILE`` settle between 12 and 20 (even) after trial synthesis. The
tile was synthesized and placed at 16 and at 12 with the same flow and
outline. The counts are listed in the following table.

=====  ==============  =================================  ============================  ==================
L      Synthesis run   Cells at synthesis (no ABC         Placement run                 Placed cells
                       buffers, no ties)
=====  ==============  =================================  ============================  ==================
16     tile-synth-1    19,291 (4,748 flops)               tile-place-2                  21,330
12     tile-synth-2    15,868 (3,772 flops)               tile-place-3                  17,484
=====  ==============  =================================  ============================  ==================

Cells fall by about 960 a lag at placement, so L = 14 would give about
19,400. L = 12 is nearest 17,000 (2.8% over), and ``LAGS_PER_TILE`` was set to
12. The map then holds 48 lags by 6 bins (288 cells), and the block performs
48 despread-accumulates a cycle. Both testbenches were regenerated from the
model at L = 12 and pass (sign-off bench runs sim-tile and sim-top).

The tile's outline was still the one sized for L = 16 in tile-place-3, so its
utilization of 38.8% is not a result. The outline is derived again for L = 12.
Nothing was padded or cut to reach the count.
