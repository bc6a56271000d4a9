Run top-place-1: first block placement
=======================================

1. Result
---------

The block was synthesized with the tile as a black box and placed around four
copies of the tile-place-2 abstract with ``make top-place``. The tile's timing
views come from its placed database, so every figure here that crosses a tile
pin is an estimate. Synthesis gave 19,764 cells without ABC buffers and ties,
5,922 of them flops, against a plan of 14,500 cells.

The stages of the run compare as follows, with setup at the slow corner, hold
at the worse of the two corners and ideal clocks.

==============  ==========  ==========  ===========  =========  ===========
Stage           WNS (ns)    TNS (ns)    Hold (ns)    Cells      Utilization
==============  ==========  ==========  ===========  =========  ===========
floorplan       -16.092     -28397.8    -0.793       19,791     49.7%
6_place         -4.670      -371.0      -0.648       21,588     53.4%
placed          +0.017      0.000       -0.648       21,595     53.4%
==============  ==========  ==========  ===========  =========  ===========

The duplication stage cloned ``u_detector/stage_slice[2]`` (97 loads, five
copies, slack -1.301 ns before). All 31 floorplan checks pass but one.

In a second run (top-place-2) the block's part of each compute chain runs
east and back west, so that it ends beside the west pins of ``u_tile0``.
The first run's chains ended at the east end and crossed the block back to
the tile. In a third (top-place-3) the ``steer_`` pins are centred on the
logic band that holds the steering unit. The runs compare as follows at the
placed stage.

===========  ==========  ===========  ===========  ======
Run          WNS (ns)    Hold (ns)    Area (um2)   Clones
===========  ==========  ===========  ===========  ======
top-place-1  +0.017      -0.648       512,662      4
top-place-2  +0.031      -0.641       512,564      4
top-place-3  +0.144      -0.636       512,782      5
===========  ==========  ===========  ===========  ======

The picture below is from top-place-3, and a second run of it gave the same
figures.

2. Decisions
------------

The block grid was first built with Metal5 straps over the block's own cells,
as planned. ``pdngen`` then left every Metal1 rail without a via stack to
TopMetal1::

    [WARNING PDN-0178] Remaining channel (9.6000, 906.9800) - (4350.7200, 925.6400) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

The rails now join TopMetal1 directly, and Metal5 straps are kept to the SRAM
macro grid and the tiles' own grid. This also leaves Metal5 to the block's
signals over its own cells.

The netlist from Yosys gave each tile instance the parameters that slang saw,
which OpenROAD's Verilog reader refuses (``STA-0171 ... syntax error``). The
Makefile now drops them when it copies the netlist.

3. Open
-------

Utilization is 53.4% at placement, before the clock tree and hold repair,
against a target of 52% at the final layout. With the usual 15 to 20% growth
the block needs about 240,000 um2 more free area, which is about 56 um more
height on the present width. Hold misses by up to 0.64 ns at the slow corner, on
the 2P SRAMs' data inputs, which need about 0.95 ns::

    u_sram_q0/u_macro/A_DIN[13] (RM_IHPSG13_2P_256x32_c2_bm_bist)    0.95    0.31   -0.64 (VIOLATED)

The early SRAM clock branch and hold repair are planned to cover it. The top's own cells crowd the west half and the power row beside the
ring, and the east end of the power row is nearly empty.

.. image:: ddm_top_placed.png
