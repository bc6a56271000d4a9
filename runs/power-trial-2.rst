Run power-trial-2: drain read-out and clock buffer sizes at the tree stage
==========================================================================

1. What was run
---------------

Four tiles were built to ``7_cts`` at 4 threads and measured with
``scripts/flat_power.sh`` beside the block's final netlist of release 1.0,
without parasitics (``FLAT_NO_SPEF``), at the typical corner in ``func``:

- release 1.0's tile, as built (``7_cts.odb`` of clean-6);
- W1, the drain registers loaded once a block and read out through a
  multiplexer (RTL of commit 2b48dda, before the review's per-lag arrays,
  which change no logic);
- W2, every tile clock buffer sized to its loads (variant F of cts-size-1)
  on release 1.0's RTL;
- W1 and W2 together (commits 2b48dda and f18db00).

Every run passed the block's workload bench on the gate-level netlists and
the replay comparison. From these runs on, the simulation also traces cells
whose names begin with an underscore, which raised the annotated share from
99.49% to 99.96%.

2. Results
----------

===================================  ===========  ========  ========  ========
Figure at ``7_cts``                  Release 1.0  W1        W2        W1 + W2
===================================  ===========  ========  ========  ========
tile cells                           20,156       21,037    19,954    21,223
tile cell area (um2)                 407,454      409,076   387,872   397,243
setup WNS, slow (ns)                 +0.250       +0.263    +0.300    +0.256
hold WNS, fast (ns)                  +0.069       +0.074    +0.074    +0.073
each tile, flat (mW)                 18.69        13.20     15.99     12.34
block, SRAMs counted (mW)            116.28       94.13     105.50    90.74
===================================  ===========  ========  ========  ========

The four tiles' units, in mW:

================================  ============  ========  ========  ========
Unit                              Release 1.0   W1        W2        W1 + W2
================================  ============  ========  ========  ========
tile clock tree                   19.40         9.64      8.91      5.19
lag drain registers               15.39         2.08      15.35     2.11
lag bin registers                 19.22         18.59     19.20     18.54
lag adders and selects            8.16          6.97      8.05      7.09
rotators                          9.73          9.75      9.65      9.87
drain read-out                    0             1.19      0         1.33
fan-out and repair buffers        0.78          1.66      0.80      1.92
other tile logic                  1.26          2.16      1.26      2.58
================================  ============  ========  ========  ========

W1 takes most of the drain registers' power, and also half of the tile's
tree, since the drain gates' subtrees now open on 6 cycles a block instead
of 78. W2 then sizes the remaining tree down. Together they take the block's
figure 22% below release 1.0's at this stage.

3. Not checked
--------------

No parasitics were read, so switching power on wires is left out of every
column. These are trial figures: release 1.1's figures come from the routed and
signed-off build.
