.. ----------------------------------------------------------------------------
.. top-route-4.rst : scaled wires in the flow, clock leaves, flat timing stitched
.. ----------------------------------------------------------------------------

=========================================================================
Scaled wire capacitance, clock leaf buffers and flat timing across tiles
=========================================================================

1. Why
------

signoff-top-2 left three misses in the block, and the project's flat timing
left a hold miss whose cause was not settled (run record top-route-2,
sections 4 to 6). This record follows the changes that they called for.

=================================================  =============================================
Miss                                               Cause found
=================================================  =============================================
setup -0.355 ns, ``u_slice2`` (signoff-top-2)      sign-off writes the slow corner's SPEF with
                                                   ``*C_UNIT 1.12 PF`` and the fast one's with
                                                   0.88, resistance unchanged; the flow timed
                                                   nominal wires at every stage
``u_sram_i1`` ``B_DOUT[2]`` 66.2 fF over 64 fF     the same 12%
clock slew 167 ps at typical on 6 pins             two leaves of ``u_steering/frozen_clk`` with
                                                   long wires behind one ``sg13g2_buf_8`` each
flat hold -0.292 ns slow, -0.195 ns fast           the flat run read the tile's and the block's
(own-checks-2)                                     SPEF apart, so no net across a tile's edge had
                                                   a wire (256 drivers unannotated), and the tile's
                                                   clock port net lost its 0.1 ns of wire
=================================================  =============================================

2. Flow changes
---------------

- Wire estimates (``set_parasitic_model``) take the platform's layer values
  and scale each corner's capacitance by plan ``rc_scale`` (slow 1.12, typical
  1.0, fast 0.88).
- Extraction (``read_extracted_parasitics``) writes and reads one SPEF a
  corner, with ``adjust_rc`` at the same factors.
- A clock leaf of the block whose registers see more than 0.20 ns of clock
  slew at the slow corner on placement estimates gets a ``sg13g2_buf_8`` at
  its registers' centre, after the tree and before repair. (The first
  version, at 0.14 ns with a ``sg13g2_buf_4`` at both levels, is judged in
  sections 3 and 4.)
- The repair stage after routing keeps the routed database as written when
  it changes nothing (section 3).

A check of the extraction on the routed tile of signoff-tile-5 read setup
+0.2037 ns and hold +0.0524 ns, where sign-off read +0.204 and +0.052.

3. First tile pass with scaled wires (tile-route-5), and a fault in it
----------------------------------------------------------------------

The tile went through the whole flow again. Its repair stage changed
nothing, yet the stage's own report read setup -0.358 ns where detailed
routing had read +0.448 ns on the same database. The capacitance of
``sample_stage[6]`` had grown from 0.150 to 0.189 pF between the two reports.

``adjust_rc`` takes its factors against the extraction, not against the last
call, and keeps them through a later extraction in the same session. The
first version passed steps (1.12, then 0.88 / 1.12), so the fast corner got
0.786 and a second extraction in one session started from the kept factor.
The procedure now sets the factors back to 1 before it extracts and passes
each corner's factor as it is. Two extractions in one session then read the
same figures as sign-off, twice. The tile was routed again from detailed
routing on (tile-route-6); its earlier stages do not extract.

Sign-off of that tile (signoff-tile-6, 24 passed) failed three checks:

==========  =====================================================  ===============================================
Check       Seen                                                   Cause
==========  =====================================================  ===============================================
routing,    Metal2 minimum area 9,084 (router's rules), M2.d       the repair stage changed nothing and wrote the
drc         15,424 and M3.d 1,241 (kit's deck)                     database after an extraction, which drops the
                                                                   router's minimum-area patches (sign-off's note:
                                                                   ``no wire has a patch``)
clocks      port skew 0.353 ns at the slow corner (at most 0.3),   the nine leaves that the new leaf buffers
            ``sample_stage[5]``; clock slew 183 ps at typical      served, each a ``sg13g2_buf_4`` behind the
            on 19 pins (``u_rotator_a/product_y[5]``)              leaf's ``sg13g2_buf_8``, on registers spread
                                                                   along a long wire
==========  =====================================================  ===============================================

Setup (+0.484 ns) and hold (+0.051 ns) passed. The repair stage now keeps the
routed database as written when it changes nothing. The leaf buffers are a
``sg13g2_buf_8``, at 0.20 ns in the block and not at all in the tile, whose
tree passed as built (tile-route-7 from the tree on).

The tile passed from the tree on (signoff-tile-7, SIGNOFF PASS, recorded):
setup +0.473 ns, hold +0.047 ns, 53.57%, 20.9 mW, IR drop 0.05%, clock slew
114 ps, port skew 0.257 ns. Its repair stage added 2 buffers for fanout and
2 hold buffers, and the full reroute that followed wrote the patches again.

The routed tile of tile-route-7 (GDS, all layers):

.. image:: ddm_tile_routed.png

4. Block passes on scaled wires
-------------------------------

Each block pass below started from the same synthesis. Passes 4x, 4y and 4z
ran in scratch folders on the views of tile-route-6, the others on those of
tile-route-7. Figures are the flow's own, on scaled wires (setup at the slow
corner, hold at the fast one).

===========  ====================================  ==================================================
Pass         Change                                Result
===========  ====================================  ==================================================
4x           scaled wires, leaf buffers at         32 leaves buffered; global route -0.005 ns;
             0.14 ns (``sg13g2_buf_4``)            detailed route -1.306 ns; after repair -0.373 ns,
                                                   hold +0.036 ns
4y           as 4x, leaf buffers at 0.20 ns        4 steering leaves buffered; utilization 54.34%
             (``sg13g2_buf_8``), wires over        after the tree, over the plan's band of 50 to
             300 um buffered                       54%; stopped
4z           as 4y, timing-driven placement,       placed +0.737 ns (4x: +0.077), tree +0.376 ns,
             wires over 500 um buffered            53.61%; the global-route stage's repair added
                                                   263 buffers for 166 long wires, and the
                                                   incremental global route after it gave no
                                                   output for over 30 minutes; stopped
4            as 4z with tile-route-7's views       global route ended with 77 overflows (59 on
                                                   Metal5, 12 on Metal3) between the SRAM rows
                                                   where placement drew the detector and slice 1
                                                   together (GRT-0116)
4            with Metal3 and Metal5 holding back   no overflow; with the wire limit taken out of
             0.40 and 0.10 of their tracks         that stage, 35 buffers, and the incremental
                                                   global route after them still ran 34 minutes
                                                   in ``mazeRouteMSMD`` (seen in a stack trace);
                                                   stopped
===========  ====================================  ==================================================

In 4x the worst path after detailed routing ran from
``u_detector/stage_slice[2]`` through an ``sg13g2_a22oi_1`` driving 0.186 pF
(2.39 ns of slew) to ``u_detector/collected_q[19]``. Global routing had put
that net at 0.106 pF, so the router's detours, not the estimate, made it.

Timing-driven placement and the wire limit are off again, and the global
route holds back its earlier shares. The pass that follows keeps the scaled
wires and the leaf buffers at 0.20 ns (top-route-5).

Pass top-route-5 ran with the flow as committed, on the views of
tile-route-7, in a scratch folder. Four steering leaves were buffered (0.38,
0.46, 0.22 and 0.27 ns before). The figures are in the following table.

==============  ===========  ===========  ===========  ============
Stage           Setup (ns)   Hold slow    Hold fast    Utilization
==============  ===========  ===========  ===========  ============
clock tree      +0.290                    +0.074       53.29%
global route    +0.043       -0.086       -0.043       53.50%
detailed route  -1.746       -0.167       -0.124       53.51%
==============  ===========  ===========  ===========  ============

The worst path after detailed routing ran from ``u_tile0``
``east_steer_data[11]`` through a hold delay cell (``hold4834``,
``sg13g2_dlygate4sd3_1``) to ``u_tile1`` ``west_steer_data[11]``, with
0.812 pF and 0.679 pF on its two nets and 5.1 ns of slew at the tile output.
Global-route repair had placed the delay cell at (1124.16, 756.00) um, above
the 20 um channel between the two tiles, which holds no rows, so the net
between the tiles now climbs out of the channel and back. The block held 168
hold cells. The repair stage after routing resized 64 cells, added 7 buffers
and 146 hold buffers, and its incremental global route stopped with
``[ERROR GRT-0232] Routing congestion too high``. The pass has no routed
database.

The block that stands is therefore that of top-route-3 and signoff-top-2,
made by the flow of commit 7129a74 with the tile of signoff-tile-5. The
next pass has to keep hold repair on the tile-to-tile nets inside the
tiles' timing (an input hold margin in the tile) or place their delay cells
in the block rows at the channel's mouth, so that these nets stay in the
channel.

5. Repair with a reroute of only the changed nets (eco-inc-1)
--------------------------------------------------------------

On the routed block of top-route-3, a scratch repair stage with scaled wires
removed the wires of only the 440 nets that repair had changed (368 had
wires), in place of every signal wire. Repair added 37 buffers and resized 69
cells for slew and capacitance, resized 2 for setup and added 35 hold
buffers. ``detailed_route`` then stopped at once on wires that repair had not
touched:

::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3934.8, 907.96) end=(3934.29, 908.46), layer Metal2 on net tie_split_262_net
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(4029.6, 744.66) end=(4029.12, 750.96), layer Metal4 on net net3550

The flow keeps the full reroute on kept guides.

6. Flat timing with one stitched SPEF (own-checks-3)
-----------------------------------------------------

``scripts/stitch_spef.py`` writes one SPEF for the block and its four tiles.
Each block net that reaches a tile pin is joined to the tile's port net at a
node where the pin was, tile names take the instance as a prefix, and
coupling capacitance is grounded on the net's own node, as the timer does by
default. The flat script now fails a session in which a driver with loads
has no parasitics.

On the layouts of signoff-tile-5 and signoff-top-2, the result is in the
following table. The 292 drivers without parasitics are the SRAMs' unused
port A outputs and tile outputs that the block leaves open, none with a load.

==========  ==================  ==================  ==================
Session     Setup (ns)          Hold (ns)           Before (own-checks-2)
==========  ==================  ==================  ==================
func slow   -0.355              +0.113              hold -0.292
func fast   +2.407              +0.013              hold -0.195
shift slow  +6.749              +0.113              hold -0.292
shift fast  +7.662              +0.013              hold -0.195
==========  ==================  ==================  ==================

Setup equals sign-off's. Hold at the fast corner, +0.013 ns at the tile
drain outputs, is 7 ps below the block's sign-off through the tile's views
(+0.020 ns). The flat hold miss of own-checks-2 came from the missing wires.

Two new failure cases are run by ``own-checks-fail``: the block's SPEF given
as the tile's (refused: ``is of design ddm_top, not ddm_tile``) and a block
SPEF without its first net (``FAIL annotation/func/slow 1 loaded drivers
have no parasitics, first _641_/Y``).
