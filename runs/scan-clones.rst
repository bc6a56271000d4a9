.. ----------------------------------------------------------------------------
.. scan-clones.rst : register clones stitched into the scan chains
.. ----------------------------------------------------------------------------

=====================================
Run scanfix-1: clones on the chains
=====================================

1. Cause
--------

The register duplication stage gave each clone its original's scan data
input but left its output off every chain. In shift mode a clone then copies
its original's predecessor and is neither loaded nor observed on its own.
``scripts/scan_shift_sim.sh`` on the placed databases of this round reports
them::

    ddm_tile trace: 3774 flops, 3772 on chains
    ddm_tile trace: FAIL 2 flops take a chain bit but pass it on to no scan pin: {sample_stage\[6\]$_DFF_PN0__copy2} ...
    ddm_top trace: 21021 flops, 21010 on chains
    ddm_top trace: FAIL 11 flops take a chain bit but pass it on to no scan pin: {u_detector/stage_slice\[2\]$_DFF_PN0__copy4} ...

2. Fix
------

Each clone now follows its original in the chain. The first clone takes its
scan data from the original's Q, each further clone from the clone before
it, and the original's successor (a flop's SCD, or a tile's scan input at
the block) moves to the last clone's Q. The functional inputs are shared as
before.

Both levels were placed again from their netlists with the change, in
``build/scanfix`` (``make BUILD=build/scanfix tile-place``, then the block's
placement stages on the same views of the tile), and the script was run on
those databases.

3. Result
---------

The chains before and after the change compare as follows.

==========  =============================  =============================
Level       Before (this round's placed)   After (build/scanfix)
==========  =============================  =============================
tile        3,772 of 3,774 on chains       3,774 of 3,774 on chains
block       21,010 of 21,021 on chains     21,029 of 21,029 on chains
==========  =============================  =============================

Chains grew by one flop for each clone (tile chain 4 to 473 flops). The shift
simulation passes every chain of the tile and the block::

    ddm_tile trace: 3774 flops, 3774 on chains
    ddm_top trace: 21029 flops, 21029 on chains
    ddm_top shift: chain 8: 2362 flops, 256 bits arrived after exactly 2362 edges
    17 passed, 0 failed

Placement figures
are unchanged (tile setup -0.065 ns, block hold -0.639 ns at the slow corner,
utilization 51.1%).

4. Open
-------

The signed-off tile and the routed block were built before the change, so
``make`` now places both levels again. That rebuild, and a sign-off of the
shift mode on it, are left for the next round.
