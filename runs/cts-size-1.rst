Run cts-size-1: clock buffer sizes of the tile's tree
=====================================================

1. Cause
--------

Of release 1.0's 1,336 tile clock buffers (every buffer that drives a clock
net), 1,286 are ``sg13g2_buf_8``. The tree builder chose them at ``7_cts``,
and no later stage resized them. Reading OpenROAD's tree builder gave three
reasons:

- It clusters the sinks of a clock net, and so uses the sink buffer
  (``sg13g2_buf_4``), only above 200 sinks, a constant of the builder. Only
  the word store's clock (288 sinks) and the net of the 39 clock gates got
  clustered leaves. Every gated net of 16 to 120 registers, and ``clk``'s
  register net of exactly 200, got a bare H-tree.
- It characterizes one buffer, the list's largest, so every trunk buffer is
  ``sg13g2_buf_8``. A last level without a buffer of its own gets the root
  buffer, also ``sg13g2_buf_8``.
- It splits until a region holds fewer than 8 sinks, so a gated net of 120
  registers ends in 32 leaves of about 4: 658 leaves drive 4 registers and
  192 drive 3.

2. Runs
-------

Each variant ran the tile's ``7_cts`` stage, and the promising ones
``8_grt``, from release 1.0's ``placed.odb`` at 4 threads. Clock power is
report_power's Clock group at the typical corner with estimated parasitics
and every clock net at the full clock rate. "Workload" weights each buffer by
its gate's enable rate in power-baseline-1's activity, an estimate of the
tile's tree in the block's workload. Slew is the worst register or gate
clock pin at the slow corner.

=================================  =======  =========  =========  ==================  =========  =========  ========  ===========
Variant                            Stage    Clock      Workload   Buffers 2 / 4 / 8   Worst      Mean       Setup     Cell area
                                            (mW)       (mW)                           slew (ns)  insertion  WNS (ns)  (um2)
                                                                                                 (ns)
=================================  =======  =========  =========  ==================  =========  =========  ========  ===========
release 1.0                        7_cts    17.35      5.89       0 / 50 / 1,286      0.176      2.148      +0.250    407,454
tree buffer ``sg13g2_buf_4``       7_cts    13.20      4.66       0 / 1,058 / 289     0.194      2.510      +0.379    397,546
root and tree ``sg13g2_buf_4``     7_cts    11.96      4.03       0 / 1,336 / 0       0.295      2.660      +0.258    403,143
leaves sized to 0.15 ns (S1)       7_cts    12.47      4.42       722 / 214 / 400     0.176      2.176      +0.233    394,864
all sized to 0.15 ns (F)           7_cts    10.60      3.63       970 / 293 / 73      0.177      2.430      +0.300    387,872
F, trunk bar 0.10 ns               7_cts    11.08      3.81       842 / 362 / 132     0.176      2.342      +0.247    393,516
buffer distance 300 um only        7_cts    16.10      5.34       0 / 54 / 1,142      0.224      2.060      +0.003    396,782
release 1.0                        8_grt    18.45      6.28       0 / 50 / 1,286      0.182      2.325      +0.195    408,148
S1                                 8_grt    13.54      4.79       722 / 214 / 400     0.186      2.369      +0.248    396,461
F                                  8_grt    11.63      4.00       970 / 293 / 73      0.192      2.697      +0.265    388,648
F, buffer distance 225 um          8_grt    11.63      3.94       798 / 287 / 120     0.242      2.617      +0.264    387,532
=================================  =======  =========  =========  ==================  =========  =========  ========  ===========

Smaller masters forced on the tree builder broke the 0.230 ns clock-path
limit on the register net's leaves, which spread over about 1,000 um, so the
size has to follow each buffer's load. A wider buffer spacing looked clean at
placement but broke the limit at global route.

3. Change
---------

After the tree, every tile clock buffer except the builder's delay buffers is
set to ``sg13g2_buf_2`` and stepped up through ``sg13g2_buf_4`` and
``sg13g2_buf_8`` while one of its loads reads more than 0.15 ns at the slow
corner on placement estimates (variant F). The delay buffers keep their
size, since they balance the gated trees against the ungated registers.

Against release 1.0 at ``8_grt``, F takes the tile's clock group from 18.45
to 11.63 mW and the workload estimate from 6.28 to 4.00 mW a tile, about
9 mW for four tiles. The worst clock pin goes from 0.182 to 0.192 ns at the
slow corner and from 0.125 to 0.131 ns at typical, with 772 register pins
above 0.15 ns at the slow corner and none above 0.20 ns. Cell area falls by
19,600 um2 (4.8%) and about 200 hold buffers fewer are needed. Setup WNS goes
from +0.195 to +0.265 ns, hold at the fast corner stays +0.080 ns. The mean
insertion rises from 2.33 to 2.70 ns.

4. Not checked
--------------

No variant was routed or signed off, so the routed clock-path slew, the
tile's port skew (0.3 ns) and the tile's timing views were not seen. The
block's tree, which balances its tile branches to the views' insertion, was
not built with the new tile. Shift-mode timing was not checked. The power
figures are estimates with placement or global-route parasitics and clock
activity from the enables' rates, not a flat run.
