Run power-trial-1: bin and drain data held at zero, on a trial tile
===================================================================

1. Change tried
---------------

The bin and drain registers of a lag are clocked through gates that rest
low, which leaves each flop's master latch open while the gate is shut. The
shared sum of a lag then toggles the data pins of all six bin registers on
every cycle. In an sta session with power-baseline-1's activity, holding the
data pins still took the bin registers from 19.48 to 5.81 mW and the drain
registers from 15.88 to 11.99 mW. These are upper bounds, since they take the
data pins as never toggling.

The trial ANDed each bin register's data with its bin select and each drain
register's data with its drain enable (``ddm_lag``), on a copy of the
repository with the flow of this release. The tile's bench passed on it (7
runs), and so did the block's workload on its gate-level netlist.

2. Trial tile, to the tree stage
--------------------------------

The tile was built from synthesis to ``7_cts`` at 4 threads.

=========================  ================  ================
Figure at ``7_cts``        Release 1.0       Trial
=========================  ================  ================
cells                      20,156            23,951
cell area (um2)            407,454           433,377
setup WNS, slow (ns)       +0.250            +0.283
hold WNS, fast (ns)        +0.069            +0.076
=========================  ================  ================

3. Flat power at the tree stage
-------------------------------

``scripts/flat_power.sh`` ran on each tile's ``7_cts`` netlist with the
block's final netlist of release 1.0, without parasitics (``FLAT_NO_SPEF``),
at the typical corner in ``func``. Both runs passed their bench and replay
checks.

================================  ============  ============  ============
Unit, four tiles (mW)             Release 1.0   Trial         Change
================================  ============  ============  ============
lag bin registers                 19.22         10.16         -9.05
lag drain registers               15.39         16.19         +0.80
lag adders and selects            8.16          10.37         +2.21
other tile logic (clones)         1.27          2.75          +1.48
tile clock tree                   19.40         20.03         +0.63
fan-out and repair buffers        0.78          1.03          +0.25
each tile                         18.69         17.75         -0.94
block, SRAMs counted              116.29        112.53        -3.76
================================  ============  ============  ============

Holding the data at zero saves only part of the bound, because each opening
of a gate now takes the data from zero to the sum and back. For the drain
registers, which shift on 72 of 186 cycles, that costs more than it saves.
The isolating gates, and the 45 clones of the bin select that the register
duplication made for their fan-out, add power of their own and 6.4% of cell
area.

4. Conclusion
-------------

The drain part was dropped. The bin part alone is estimated at about 6 mW
less at the block (the bin registers' 9 mW less the gates and clones), at
about 3 points of tile utilization, which the utilization band does not
leave. It stays a candidate only if another change frees area.
