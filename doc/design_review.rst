.. ----------------------------------------------------------------------------
.. design_review.rst : review findings and their covering tests
.. ----------------------------------------------------------------------------

=========================
Camphor-DDM design review
=========================

1 Plan review
=============

The plan was reviewed before design work by reviewers who had no part in it.
They worked concrete cases through it and reported only faults that they could
show. Each finding, its fix and the test or run that covers it are listed in
the following table. The covering runs are the plusargs runs of the tile and
top testbenches and the flow stages named.

====  ========  ==============================================  ==============================================  ==================================================
ID    Severity  Failing case                                    Fix                                             Covering test or run
====  ========  ==============================================  ==============================================  ==================================================
R1    high      With strobes six cycles apart the west          Each sample is held beside the rotator for its  ``ddm_tile_tb`` ``+test=arithmetic``: random I and
                register takes the next sample while bins 3 to  six bins and the code segment advances with     Q on every sample, frequent chip transitions, all
                5 are still in the rotator, so they use the     bin 5. Latency stays 6.                         bins of every lag against the model
                wrong sample and chips.
R2    medium    With two intervals per map the detector still   The detector counts the banks that it has       ``ddm_top_tb`` ``+test=workload``: two intervals
                adds interval N when the power SRAMs swap, so   finished, and the swap follows its last write   per map with a different peak cell in each
                interval 2 lands in the wrong map.              of a map's last interval.
R3    medium    A commit inside the last block mixes old        Code phase and rate belong to the model set     ``ddm_top_tb`` ``+test=steering``: a commit inside
                carrier words with a new code phase, and a      and load only with a new set. Otherwise the     the last block and a missed update
                stale code phase reloaded each epoch walks the  code NCO runs on.
                lag window away.
R4    high      After a compute reset, drains before the first  A slice ignores drains until the first          ``ddm_top_tb`` ``+test=compute_reset``: reset at
                epoch block add into power-up contents, which   ``drain_epoch`` block, and only opened banks    power-up and in mid-traffic, first map against the
                reach map 0.                                    are read.                                       model; ``scripts/four_state_sim.sh``: SRAMs X, no
                                                                                                                X on the stream; ``+test=scan_reset`` (seeds 11
                                                                                                                to 13): flops and SRAMs random, scan released,
                                                                                                                ``rst_n`` for exactly 16 cycles, five maps against
                                                                                                                the model; ``scripts/scan_reset_sim.sh``: the same
                                                                                                                on the final netlists after a random shift
R5    high      A compute reset alone leaves defaults, a        The ring side sends only while compute-ready    ``ddm_top_tb`` ``+test=compute_reset``,
                second update is lost behind an unacknowledged  is high and sends its newest set again on each  ``+test=ring_reset``, ``+test=reset_offsets``,
                one, and a ring reset during a request tears    rise. Committed data has no reset.              ``+test=ring_offsets``
                the set.
R6    high      A reset of correlator 0 drops strobes in its    Pass-through registers have no reset, so        ``ddm_top_tb``, every run: ``sample_out_*`` equals
                pass-through and shifts every later             ``sample_out_*`` is ``sample_in_*`` exactly 10  ``sample_in_*`` ten cycles later in every cycle.
                correlator.                                     cycles later in every state.                    The bench holds one instance, so the chained pair
                                                                                                                is replaced by this check.
R7    medium    Settings changing at a synchronizer-dependent   Each setting has a stated load point, and       ``ddm_top_tb`` ``+test=settings``: fields written
                point weight part of a map differently, an      counters end on greater-or-equal.               at random points
                equality compare never ends a lowered count,
                and a PRN change switches taps in mid-code.
R8    high      The tile row is wider than the outline, and     Tile about 1,050 by 900 um, outline about 4.36  CI flow through global placement and the floorplan
                the tile is too dense once scan, ties, tree     by 1.52 mm.                                     check on the placed tile
                and repair are in.
R9    high      No row holds the clock spine, and the tile's    A 25 um spine row, and the tile's north pins    Floorplan check: no tile pin under a macro or its
                north pins lie under the I SRAM.                where the I SRAM does not cover the edge.       halo
R10   medium    The logic band is overfull while the power row  Ring and map stream beside the power SRAMs.     Floorplan check: logic band density at most 0.6
                beside the SRAMs is empty.
====  ========  ==============================================  ==============================================  ==================================================

2 Second review
===============

A second reading of the plan gave the cases in the following table. Each was
settled in the specification before the RTL was written.

====  ========  ==============================================  ==============================================  ==================================================
ID    Severity  Failing case                                    Fix                                             Covering test or run
====  ========  ==============================================  ==============================================  ==================================================
S1    high      A code phase given only as a fraction of a      Code phase is a chip number and a fraction. G1  ``ddm_top_tb`` ``+test=steering``: a jump from
                chip can't move the generator to chip 700 at    and G2 take that chip's state by a ten-step     near chip 0 to chip 700 plus a fraction
                an epoch, so the lag window misses the signal.  jump-ahead during the last block.
S2    high      After a compute reset the first interval runs   No sample carries ``epoch`` before the first    ``ddm_top_tb`` ``+test=compute_reset``: the first
                unsteered with default settings and still       epoch that loads a set, so no bank opens and    ap after the reset against the model
                opens a bank, so it reaches the first map.      m the first map starts there.
S3    medium    A PRN in an update that crosses during the      PRN and length are frozen with the model set    ``ddm_top_tb`` ``+test=steering``: a PRN change in
                last block loads at the epoch with the old      and load at the same epoch.                     the last block
                steering.
S4    medium    A ``ring_update`` during the automatic resend   An update during a transfer is remembered and   ``ddm_top_tb`` ``+test=reset_offsets``: an update
                is dropped or never sent.                       committed and sent when the transfer ends. The  during the resend is delivered after it
                                                                controller keeps ``ring_shift`` low for 16
                                                                ring cycles after an update.
S5    medium    The plan said both that the count loads at a    The count and the shift load at a map's first   ``ddm_top_tb`` ``+test=settings``: the count
                map's first interval and that a lowered count   interval. The rule that a lowered count ends    lowered during a map
                ends the current map.                           the current map was removed.
====  ========  ==============================================  ==============================================  ==================================================

3 Crossing review
=================

Writing the crossing entries of the block's sign-off configuration meant
reading each path of the ring crossing against the specification. That gave
the two faults in the following table. Both were in the RTL and are fixed
there. Each test fails on the RTL before the fix.

====  ========  ==============================================  ==============================================  ==================================================
ID    Severity  Failing case                                    Fix                                             Covering test or run
====  ========  ==============================================  ==============================================  ==================================================
C1    high      A ``ring_update`` during a ring reset           The commit is gated by the synchronized ring    ``ddm_top_tb`` ``+test=ring_reset_update``: ring
                committed the cleared chain. With a transfer    reset, so an update in reset is ignored, as     reset with ``ring_update`` high at six phases
                held back by a word send, the compute side      the interface states.                           against ``ring_clk``; the old RTL ran a zero set
                then captured an all-zero set.                                                                  in three of six trials
C2    medium    A compute reset let the status snapshot reload  The snapshot also waits for compute-ready, so   ``ddm_top_tb`` ``+test=status_reset``: ``rst_n``
                while the ring side could be loading its        it holds through the reset.                     at ten offsets across a handshake, status read
                mirror, so the ring could read a torn or zero                                                   during the reset; the old RTL read zeros at three
                status.
====  ========  ==============================================  ==============================================  ==================================================

4 Release 1.1 power plan review
===============================

The plan for release 1.1, which measures the block's power at its own
activity and cuts it by at least a tenth, was read against the requirements,
the plan, this specification, the RTL and the sign-off configurations in one
pass by a reviewer who had no part in writing it (P1 to P5). The candidates
of section 8.3 of the specification, with the drain read-out (W1) built as a
trial, had the same review in a second pass before they were built (P6 to
P11), which also ran the trial tile beside release 1.0's in lockstep. The
findings in the following table were checked and the plan was corrected.
P12 was found by a run of release 1.1, not by the review.

====  ========  ==============================================  ==============================================  ==================================================
ID    Severity  Failing case                                    Fix                                             Covering test or run
====  ========  ==============================================  ==============================================  ==================================================
P1    high      Sign-off's block power counts each tile at the  The target is the flat measurement on the       Flat power baseline ``power-baseline-1`` (window
                tile run's own activity, whose last few         block's sustained workload, over a window of    over maps 1 to 4 of ``+test=workload``); sign-off's
                hundred cycles carry no strobes while the       whole maps with strobes every six cycles.       figures recorded beside it with the power settings
                rotators still clock. Freezing the rotators     Sign-off's figures are recorded beside it with  of release 1.0. Release 1.1 measured the same way
                when idle would show a saving there, four       the power settings unchanged, and no saving is  in power-final-1 (own-checks-10 on clean-7):
                times over in the block's figure, and none in   counted that occurs only outside sustained      112.8 mW against 138.6 mW
                sustained operation.                            operation.
P2    high      The two-port SRAMs tie MEN to WEN and to REN.   Each SRAM's power is computed from its access   ``power-baseline-1``, SRAM rows: 2.82 mW for each
                A timer that takes the ``when`` pins as         count in the window times the Liberty's energy  two-port SRAM from the counts against 1.17 mW from
                independent squares the duty, so the SRAM       per access, and the block's figure carries the  the timer
                share is understated and an enable change is    SRAMs from the counts.
                credited on a square law.
P3    high      No run gives the tiles' cells activity in the   A gate-level run of the block's workload on     ``power-baseline-1``: each tile instance annotated
                block's workload, and copying the tile run's    the final netlists of block and tiles, with     from its own activity, 99.49% of pins annotated
                activity onto the four instances measures       the stitched parasitics of flat timing. Each
                nothing.                                        tile instance gets its own activity, and the
                                                                share of annotated pins is checked against
                                                                95%.
P4    medium    Sign-off's mutant runs read the RTL without     The status snapshot's surviving mutant stays    verif-mutants-3: tile 29 of 30 and 19 of 20, top
                assertions, and the block's bench is locked     listed as a weakness until a release changes    29 of 30 and 15 of 20, each survivor read; the
                for this release, so the status snapshot's      the bench. The target is the mutant bars met,   read-out enable's survivor is listed beside the
                survivor cannot get its better test.            each survivor with its reason.                  snapshot's
P5    high      Every locked bench case drives a strobe every   Synchronizers, reset synchronizers and the      ``ddm_top_stop_tb``, run in coverage and mutants:
                6 to 13 cycles. An enable that follows the      ring's compute side stay on ungated ``clk``.    stops of 6,000 to 8,000 cycles in four cases
                sample stream could stall a map's last          Any enable that follows the stream gets an      (``map_end``, ``ring_update``, ``status_read``,
                detector pass and stream, the ring's pending    extra bench in which the stream stops across a  ``resets``). RTL changes that hold the detector or
                capture or a synchronizer's release when the    map's end, a ring update, a status read and     the stream to strobes fail three cases, while the
                stream stops, and no test would see it.         each reset.                                     locked bench passes them.
P6    high      The read-out of W1 connected each lag's drain   Each lag drives arrays of its own, which are    ``scripts/four_state_sim.sh`` on the W1 RTL: 6
                words as a slice of the tile's word array,      assigned word by word into the tile's array.    passed, 0 failed, where the first form failed to
                which Icarus refuses, so the four-state check                                                   build
                could not build.
P7    low       W1 renames the drain registers, so the flat     The drain register unit also matches the new    ``scripts/flat_power.sh``: a unit with no instance
                power report would show them at 0 mW and their  names, the read-out is a unit of its own, and   fails the report
                power under the adders.                         the report fails when a named unit is empty.
P8    medium    W2 was to be judged against the block's 0.5 ns  W2 is judged against the tile's 0.3 ns port     Sign-off's ``clocks`` check on the W2 tile (r12):
                port skew, while the tile's own limit of 0.3    skew, and the leaves of the tile's port         0.502 ns at the slow corner, failed; W2 is off
                ns binds with 50 ps of margin (0.2496 ns in     registers keep their buffers if it is missed.   until the ungated branch is balanced after sizing
                signoff-tile-12), and an earlier change of the
                tile's leaves broke it (signoff-tile-6).
P9    medium    ``sg13g2_buf_2`` leaves already gave 160 ps     W2 sizes each clock buffer to its own loads:    Sign-off's slew check in the ``clocks`` check
                at the typical corner in this tile              a buffer stays ``sg13g2_buf_2`` only where its  of the W2 tile (r12): passed; the own check was
                (tile-route-2), over sign-off's 150 ps and      loads read 0.15 ns or less at the slow corner   not reached, and W2 is off after P8
                about 246 ps at the slow corner.                on placement estimates, 80 ps under the limit.
P10   medium    W3 needs 3.4 points of tile utilization, and    W3 is dropped from the plan's saving. The plan  ``scripts/flat_power.sh`` at 124.7 mW or less and
                W1 and W2 together free at most 1.7 beside the  rests on W1, W2 and W4, with W2 measured        the utilization script at 54% or less: 112.8 mW
                0.4 that the band leaves.                       before the target is claimed.                   with W1 alone, tile 53.8% and block 53.8%
                                                                                                                (own-checks-10 on clean-7)
P11   low       The block balances its tile branches to the     The view's insertion and that bound are stated  ``scripts/tile_clock_target.tcl`` (own check): 8
                insertion of the tile's slow view (1.545 ns),   with W2, and a tile pin more than 0.10 ns off   passed on clean-6 and 8 on clean-7 (own-checks-10,
                not to the 1.93 ns of section 6. Its insertion  its target fails an own check.                  offsets -0.045 to -0.002 ns slow, tile view 1.517
                can rise by about 0.50 ns before ``u_tile3``                                                    ns); a derated branch to ``u_tile2`` fails it.
                cannot be reached, and nothing fails a pin                                                      W2's tile view rose to 1.973 ns (r12); W2 is off
                left off its target.                                                                            after P8
P12   high      Placement's repair left ``fanout3655``, an      A last flow stage (``11_slew``) reads the       signoff-top-11 in clean-7: ``electrical`` 19 of 19
                ``sg13g2_buf_1``, on a 0.41 pF net at 2.652 ns  extracted routed layout and sizes the driver    passed, the stage having sized ``fanout3655`` to
                of slew at the slow corner against its limit    of each pin over 1.75 ns at the slow corner in  ``sg13g2_buf_2``. With a 1.25 ns bar the stage
                of 2.507 ns, and the ECO's repair kept it.      the block (70% of ``sg13g2_buf_1``'s limit).    stopped with 16 pins left that sizing could not
                Sign-off's ``electrical`` check failed the      The tile keeps its Liberty limits.              clear (trial on r14's block)
                block on it (r14, signoff-top-10). The run
                found it, not the review.
====  ========  ==============================================  ==============================================  ==================================================

A map's banks finish only when the first block of the next interval drains,
31 samples after its epoch (sections 2.5, 2.8 and 2.9). A stop right after a
map's last sample therefore cannot bring the map out. ``map_end`` stops there
and checks that no map starts, and stops again after the next dump, where the
whole map must stream during the stop.

5 Release 1.0 findings
======================

The findings of the following table were raised against release 1.0 after it
was signed off, and were taken up in release 1.1.

====  ========  ==============================================  ==============================================  ==================================================
ID    Severity  Failing case                                    Fix                                             Covering test or run
====  ========  ==============================================  ==============================================  ==================================================
R1    high      A second clean build of release 1.0 on another  Buffers are removed in name order (run record   repro-1: 7 of 7 runs equal. repro-2: a second
                machine failed the block's record check on 2    repro-1).                                       build of release 1.1 beside clean-7 gave
                excepted endpoints. The register duplication                                                    byte-identical stage files of both levels, and r14
                removed buffers in the order of their Tcl                                                       on another machine gave clean-7's figures
                handles, which are addresses.
R2    low       The specification named release-top-2 as the    Both name the release bars run after the        Specification, section 1.3: release-top-3 for
                block's release bars, while the README named    figures were recorded.                          release 1.0, release-top-4 for release 1.1
                release-top-3.
R3    low       The ECO's antenna round at a 15% margin stated  The round was taken out of the ECO.             antenna-strict-5 on clean-7: no gate over 200
                an aim that top-eco-4 showed it did not reach.
R4    medium    The block's clock-path slew was 0.222 ns at an  Each SRAM column chain starts beside the        own-checks-10: block 0.194 ns and tile 0.183 ns
                SRAM column buffer against 0.230 ns.            branch's root. Every pin stays under 0.230 ns,  at the slow corner, none over
                                                                and the worst regains at least 20 ps.
R5    medium    The ECO's first reroute missed setup by 0.238   The two-round ECO is kept, and its figures are  clean-7: -0.016 ns after the first reroute,
                ns, since new nets are estimated as short.      recorded for each build that changes the tree   +0.265 ns after the second round
                                                                or the sizing.
R6    medium    The status snapshot's enable mutant survives,   The better test needs a bench change, which     signoff-top-11: the survivor is listed (all
                and sign-off's mutant runs drop assertions.     release 1.1 cannot make. It stays listed as a   mutants 96.7%, control 75%)
                                                                weakness in the README.
====  ========  ==============================================  ==============================================  ==================================================

6 Release 1.1 findings
======================

The findings of the following table were raised after release 1.1 was
signed off. S1 is a fault in the RTL of the ring crossing, fixed there after
the RTL freeze (specification, section 1.2), and each of its tests fails on
the RTL before the fix. S2 and S3 are faults of the flow that the project's
own checks found on the layout of clean-8, fixed in the slew stage. S4 is a
fault of the flow on the tile of clean-9, seen under the tile's own
constraints, which the clock-path slew check did not then read. S5 is a
fault of the flow that the tile clock check found on clean-10, fixed in the
slew stage.

====  ========  ==============================================  ==============================================  ==================================================
ID    Severity  Failing case                                    Fix                                             Covering test or run
====  ========  ==============================================  ==============================================  ==================================================
S1    high      The status request rose one cycle after a       The status request rises only with              ``ddm_top_tb`` ``+test=status_release``: five
                compute release, while the snapshot waited      compute-ready, in the cycle in which the        compute resets, each holding a 4-cycle ring
                for compute-ready, so the first handshake       snapshot loads, so the first handshake after    reset, with captures 0.17 to 0.31 us after the
                after every release sent a snapshot not         a release carries the counts of 0.              release and a second read, all expecting 0; the
                loaded since. After power-up a capture 5 to                                                     old RTL read the pre-reset counts in all five.
                10 ``ring_clk`` edges after the ring release                                                    ``scripts/four_state_sim.sh``: twelve power-ups
                read unknown bits, and after a compute reset                                                    from unknown state in both release orders,
                the copy read the pre-reset counts.                                                             captures 0.15 to 0.42 us after the second
                                                                                                                release; the old RTL read 49 unknown bits in all
                                                                                                                twelve. Layout: clean-8
S2    medium    The tree stage placed a repeater pair for a     The slew stage reads the slew at every load     own-checks-12 on clean-9: block 9,439 clock pins,
                300 um path round the macros, and the router    pin of each clock tree on its extraction, and   worst 0.189 ns at the slow corner, none over 0.230
                took 1.25 mm along the top of the die between   puts a ``sg13g2_buf_8`` at the middle of the    ns; the slew stage split both nets over 0.200 ns
                them: ``clock_repeater_1443988/A`` read 0.297   routed path of each net with a pin over 0.200   (0.297 and 0.224 ns)
                ns at the slow corner against the 0.230 ns      ns. The stage fails if a pin stays over after
                clock-path limit (own-checks-11 on clean-8).    the reroute.
                The slew stage did not see it, because the
                timer's slew check does not apply the
                constraints' clock-path limit.
S3    medium    Hold repair at global route put                 The slew stage gives each tile input whose net  own-checks-12 on clean-9: strict antenna deck
                ``sg13g2_dlygate4sd3_1`` cells between six of   has no diode a ``sg13g2_antennanp`` beside the  passed, 4 gates at 200.86 to 205.04 within 220 and
                ``u_tile0``'s west inputs and the diodes        pin, and fails if one is left without.          none above; the slew stage placed six diodes
                placed beside them. ``hold5209`` drove
                ``west_code`` over 340 um of Metal4 and 288 um
                of Metal5, and the strict antenna deck read
                414 on the tile's input gate (antenna-strict-6
                on clean-8).
S4    medium    The tile's clock port drove the tree's root     The tree stage gives the tile's clock port a    own-checks-13 on clean-10: the tile alone reads
                buffer and a delay buffer of the tree over the  ``sg13g2_buf_8`` beside it, as the block's      0.045 ns at ``clk`` and 0.177 ns at worst at the
                wire from the north edge, driven by the         ports have. The slew stage counts the pins of   slow corner, none of 6,754 pins over 0.230 ns.
                constraints' ``sg13g2_buf_2``. Alone, the tile  a port's net and fails on one over its bar.     clock-slew-alone-1: the same check fails the tile
                read 0.351 ns at ``clkbuf_0_clk/A``, 0.349 ns   The clock-path slew check judges the tile       of commit 89ad9d1, rebuilt, on these three pins.
                at ``delaybuf_28_clk/A`` and 0.349 ns at the    alone as well as flat.
                port at the slow corner in both modes, against
                the 0.230 ns clock-path limit (clean-9). The
                slew stage and the clock-path slew check left
                a port's net to the level above, where the
                tile's pin reads 0.12 ns.
S5    medium    The block's tree stage tunes each tile's clock  The slew stage reads the offsets on its         own-checks-14 on clean-11: every tile clock pin
                chain with delay cells on its placement         extraction, and a tile more than 0.05 ns off    within 0.038 ns of its target at both corners
                estimates. With the tile's insertion 0.18 ns    at the slow corner gets one delay cell of its   (-0.038 to +0.014 ns slow); the slew stage changed
                larger after S4, it tuned ``u_tile2`` and       chain changed for the next faster or slower     one ``sg13g2_dlygate4sd1_1`` to ``sg13g2_buf_2``
                ``u_tile3`` to -0.014 and -0.011 ns, and        cell, while that brings the pin nearer its      on the chains to ``u_tile0``, ``u_tile2`` and
                routed they arrived +0.115 and +0.139 ns from   target.                                         ``u_tile3``
                their targets at the slow corner, against the
                tile clock check's 0.10 ns (own-checks-13 on
                clean-10).
====  ========  ==============================================  ==============================================  ==================================================
