.. ----------------------------------------------------------------------------
.. integration.rst : hard macro data for chip integration
.. ----------------------------------------------------------------------------

==============================
Camphor-DDM integration notes
==============================

1 Design
========

The correlator is handed to chip integration as the hard macro ``ddm_top``.
The chip places four copies in a row, west to east, one for each tracked
specular point. Each copy's ``sample_out_*`` drives the next copy's
``sample_in_*``, and each copy's ``ring_so`` drives ``ring_si`` of the next
block on the configuration ring. The behaviour of every port is given in the
Camphor-DDM interface (sections 1 and 6) and is not repeated here.

The block and the tile give SIGNOFF PASS in run clean-11, and the release
bars of sign-off pass at both levels. All eight of the project's own checks
pass, among them the tile clock check and the clock-path slew check of the
block and of the tile alone (section 4.1) and the strict antenna deck
(section 8). Every figure in this document is read from the layouts of
clean-11 unless it names another run, and each figure names the run that
made it. The figures of earlier layouts are not repeated here: release 1.0
(commit d617ed6) keeps its own figures in its copy of these notes, and
release 1.1, built from clean-7, in the copy at commit 2f477a7. The runs are
listed in the following table.

===================  ========  ====================================================
Run                  Level     Content
===================  ========  ====================================================
clean-11             both      ``make signoff`` on a copy of clean-10's build
                               folder, the routed tile and block from which
                               the pins below are read
clean-10             both      ``make signoff`` from an empty build folder,
                               whose stages up to the ECO clean-11 keeps
signoff-tile-20      ddm_tile  sign-off of the clean-11 tile, SIGNOFF PASS,
                               27 passed
signoff-top-16       ddm_top   sign-off of the clean-11 block with the tile's
                               views, SIGNOFF PASS, 29 passed
release-tile-11      ddm_tile  release bars of sign-off on the clean-11 tile,
                               SIGNOFF PASS, 28 passed
release-top-8        ddm_top   release bars of sign-off on clean-11, run once
                               signoff-top-16 had recorded its figures,
                               SIGNOFF PASS, 30 passed
own-checks-14        both      flat timing, clock insertion, tile clock,
                               utilization, current density, clock slew, the
                               strict antenna deck and flat power on clean-11,
                               8 of 8 passed
antenna-strict-9     ddm_top   the strict antenna deck of own-checks-14 on the
                               block's GDS
power-final-5        ddm_top   the flat power of own-checks-14 on clean-11
four-state-13        ddm_top   four-state power-up simulation of the RTL,
                               13 passed
scan-shift-12        both      scan shift simulation of every chain on
                               clean-11
scan-reset-gate-9    both      ``scripts/scan_reset_sim.sh``, the case
                               ``scan_reset`` on the final netlists of
                               clean-11 after a shift of every chain
handoff-8            both      views written by ``make handoff`` from
                               clean-11, 31 read back
===================  ========  ====================================================

clean-11 is ``make signoff`` on commit 3d175bb, started from a copy of
clean-10's build folder. 3d175bb changes only the slew stage, the last stage
of the flow, so every stage up to the ECO of both levels is that of clean-10,
and the slew stage and every step after it ran again at both levels. The
make ended with no step failed. clean-10 was a single ``make signoff`` from
an empty build folder on commit 7a36ac4, and its clone was moved to commit
8ca927f, which changes only the scripts of the own checks, before the own
checks ran.

2 Outline and pins
==================

2.1 Outline
-----------

The block's die is 4,360.32 um by 1,391.04 um (6.065 mm2), with the core
9.60 um inside the west and east edges and 7.56 um inside the south and north
edges (clean-11). The views are drawn in R0 with the origin at the
south-west corner, and all positions below count from there. The four tiles
lie along the south edge with the SRAMs above them (specification, section 6).
The tile's outline, which the tile's views carry, is 1,050.24 um by
737.10 um (clean-11).

Copies in a row need a channel between them, because each copy's steering
link enters its west edge between 1,146 um and 1,230 um, where an abutted
western neighbour would cover it. The sample chain and scan chains 0 to 7
leave the east edge at the same heights at which they enter the west edge, so
they cross the channel as straight Metal3 wires.

2.2 Pins
--------

The signal pins are listed by interface in the following table, with the pin
centres read from the routed database of clean-11. The ports of a row are
placed in the order listed, bit 0 first, from south to north on the west and
east edges and from west to east on the north edge. West and east pins are
Metal3 shapes 0.30 um wide and 1.00 um deep, and north pins are Metal4 shapes
of the same size.

====================  ============================================  =====  ======  =======================  ==========
Interface             Ports                                         Edge   Layer   Centres (um)             Pitch (um)
====================  ============================================  =====  ======  =======================  ==========
Test controls         ``test_mode``, ``scan_en``                    west   Metal3  y 330.96 to 332.64       1.68
Scan chains 0 to 7    ``scan_in[7:0]``                              west   Metal3  y 336.00 to 347.76       1.68
Sample input          ``sample_in_strobe``,                         west   Metal3  y 349.44 to 356.16       1.68
                      ``sample_in_i[1:0]``, ``sample_in_q[1:0]``
Steering link         ``steer_ready``, ``steer_valid``,             west   Metal3  y 1,146.60 to 1,229.76   2.52
                      ``steer_data[31:0]``
Scan chains 0 to 7    ``scan_out[7:0]``                             east   Metal3  y 336.00 to 347.76       1.68
Sample output         ``sample_out_strobe``,                        east   Metal3  y 349.44 to 356.16       1.68
                      ``sample_out_i[1:0]``, ``sample_out_q[1:0]``
Configuration ring    ``ring_clk``, ``ring_rst_n``, ``ring_si``,    north  Metal4  x 1,114.08 to 1,160.16   7.68
                      ``ring_shift``, ``ring_capture``,
                      ``ring_update``, ``ring_so``
Scan chain 8          ``scan_in[8]``, ``scan_out[8]``               north  Metal4  x 1,167.84 to 1,175.52   7.68
Compute clock, reset  ``rst_n``, ``clk``                            north  Metal4  x 2,172.48 and 2,187.84
Map stream            ``map_tready``, ``map_tvalid``,               north  Metal4  x 3,184.80 to 3,315.36   3.84
                      ``map_tlast``, ``map_tdata[31:0]``
====================  ============================================  =====  ======  =======================  ==========

The block's sign-off drives each input with an ``sg13g2_buf_2`` and loads
each output with 20 fF, and each port meets a buffer at the block's edge
(signoff-top-16). A chip net that differs from these conditions is timed
with the Liberty views (section 9).

3 Supplies
==========

3.1 Supply pins
---------------

The supply pins are ``VDD`` and ``VSS``, each a set of TopMetal2 straps
that run the full width of the die from the west edge to the east edge. They
are listed in the following table (clean-11).

=======  =========  =====  ==========  =========================  ==========
Net      Layer      Count  Width (um)  Centres (um)               Pitch (um)
=======  =========  =====  ==========  =========================  ==========
``VSS``  TopMetal2  27     4.0         y 32.76 to 1,343.16        50.40
``VDD``  TopMetal2  27     4.0         y 57.96 to 1,368.36        50.40
=======  =========  =====  ==========  =========================  ==========

The cells are characterized at 1.2 V (typical), 1.08 V (slow) and 1.32 V
(fast). TopMetal2 is the kit's top layer, so the chip reaches the straps on
TopMetal2 only, at their west and east ends. TopMetal2 straps of the chip
at the same heights join them there, and copies in a row at the same height
can share one set of straps across the channels.

3.2 Static IR drop
------------------

The static IR-drop limit is 3% per rail from the block's supply pins to any
cell. It is shared as 1.0% in the block's grid and 2.0% in the tile's
grid (specification, section 6). The chip's drop up to the pins is not part
of it. The figures are listed in the following table.

========  =====  ==========  =================  =================  ===============
Level     Limit  Power (mW)  Drop, VDD          Drop, VSS          Run
========  =====  ==========  =================  =================  ===============
ddm_top   1.0%   92.66       0.157% (1.88 mV)   0.129% (1.55 mV)   signoff-top-16
ddm_tile  2.0%   15.67       0.033% (0.401 mV)  0.034% (0.402 mV)  signoff-tile-20
========  =====  ==========  =================  =================  ===============

Both analyses hold every supply pin shape at the ideal supply. At the block
these shapes include the whole length of each TopMetal2 strap, which the chip
cannot feed, so the drop along the straps from their ends is not in the
figure and has not been measured. An estimate, not a run, takes the kit's
TopMetal2 sheet resistance of 0.0145 ohm a square and the block's 92.66 mW
(about 77 mA at 1.2 V, signoff-top-16) spread evenly along the die. The 27
straps of one net then measure 0.59 ohm from end to end, and the largest drop
is about 5.7 mV (0.47%) at the middle with both ends fed and 23 mV (1.9%) at
the far end with one end fed. The chip's grid must therefore feed every strap
of both nets at both the west and the east end, and the block's 1.0% share
rests on this estimate until the drop is measured with those feeds.

The current density in the grids is at most 38.1% of the kit's limit in the
block (``VDD``, Metal1) and 14.6% in the tile (``VSS``, Metal1)
(own-checks-14). TopMetal2 reads 0% there, for the same reason as above.

3.3 Layers
----------

The layers of both levels are listed in the following table. Signal wire
lengths are those of the sign-off runs.

========  ====================  ===============================================  =======================================
Level     Signals               Grid                                             Signal wire (m) by layer
========  ====================  ===============================================  =======================================
ddm_top   Metal2 to Metal5,     Metal1 rails, Metal5 straps (2.2 um) outside     Metal2 0.45, Metal3 1.04, Metal4 0.26,
          Metal1 unused         the SRAM band, Metal5 stripes in the SRAM        Metal5 0.78 (signoff-top-16)
                                macro grids, TopMetal1 stripes (3.0 um, north
                                to south, 50.4 um pitch), TopMetal2 straps
                                (the supply pins) (clean-11)
ddm_tile  Metal2 to Metal4,     Metal1 rails, Metal4 stripes (1.6 um, 40.32 um   Metal2 0.31, Metal3 0.69, Metal4 0.16
          Metal1 unused         pitch), Metal5 straps (2.2 um, 37.80 um pitch,   (signoff-tile-20)
                                the supply pins) (clean-11)
========  ====================  ===============================================  =======================================

Each Metal5 strap of the block lies over a Metal1 rail of its own net, a
``VDD`` rail every 37.80 um and a ``VSS`` rail 18.90 um above it, over the
block's rows outside the SRAM band (from the bottom of the I SRAMs to the top
of the Q SRAMs). Metal1 and Metal5 both run horizontally, so each strap is
joined to its rail through via stacks under the TopMetal1 stripes and midway
between them (clean-11).

The chip routes nothing over the block. The block's signals cover the whole
die on Metal1 to Metal5, its grid takes TopMetal1 and TopMetal2, and its
abstract is written bloated over each occupied layer, which at the block is
every layer from Metal1 to TopMetal2. Inside the block, the top crosses the
tiles on Metal5 only.

4 Clocks
========

4.1 Clocks and insertion delay
------------------------------

The two clocks are listed in the following table. Both are timed with a 50%
duty cycle, 0.25 ns of setup uncertainty, 50 ps of hold uncertainty and 5%
on-chip variation, so the chip's jitter on either clock must fit inside that
uncertainty. They have no phase relation in operation (specification,
section 4.1).

============  ======================  =========  ==================================
Clock         ``func``                ``shift``  Registers
============  ======================  =========  ==================================
``clk``       122.76 MHz (8.1459 ns)  25 MHz     compute domain, scan chains 0 to 7
``ring_clk``  25 MHz                  25 MHz     ring domain, scan chain 8
============  ======================  =========  ==================================

The clock arrivals after each clock pin are listed in the following table. The
mean is the sign-off's mean over the block's registers, tiles and SRAMs aside,
from which the port budgets count. The sample port registers are the eight
that ``sample_in_*`` feeds and the five that drive ``sample_out_*``, with
their late arrival in the flat timing of own-checks-14. The Liberty view
column gives the mean over the same 13 registers from the block's timing
views with no driving cell on ``clk``, with the range of the registers and
the late arrival of the latest in parentheses (handoff-8).

=================  ================  ===================  ====================  =======================  ================
Corner             ``clk`` mean      ``sample_in_*``      ``sample_out_*``      ``clk`` at the sample    ``ring_clk``
                   (signoff-top-16)  registers            registers             ports, Liberty view      mean
                                     (own-checks-14)      (own-checks-14)       (handoff-8)              (signoff-top-16)
=================  ================  ===================  ====================  =======================  ================
slow_1p08V_125C    3.117 ns          2.914 to 3.459 ns    3.243 ns              3.055 ns (2.727 to       2.135 ns
                                                                                3.246, late 3.408)
typ_1p20V_25C      1.937 ns          not measured         not measured          1.898 ns (1.695 to       1.332 ns
                                                                                2.015, late 2.115)
fast_1p32V_m40C    1.290 ns          1.215 to 1.434 ns    1.349 ns              1.272 ns (1.139 to       0.888 ns
                                                                                1.348, late 1.415)
=================  ================  ===================  ====================  =======================  ================

The largest insertion at the sample ports, 3.459 ns at the slow corner, is
1.64 ns inside the limit of 5.1 ns. The tile's own views give a mean
insertion of 1.698 ns slow, 1.060 ns typical and 0.705 ns fast (handoff-8).
The ``clk`` arrivals at the block's 105 port registers lie within 0.342 ns
of the mean at the slow corner and 0.135 ns at the fast one, against
sign-off's 0.5 ns, and the ``ring_clk`` arrivals at its 56 port registers
within 0.031 ns (signoff-top-16). The latest ``clk`` port register at every
corner is ``u_stream/gen_entry[0].entry[20]``, which drives
``scan_out[5]``. The block's ECO takes out a delay buffer of the tree whose
registers all arrive late at the slow corner, since
``u_stream/gen_entry[0].entry[31]`` had missed the 0.5 ns behind such a
buffer in an earlier layout (run record top-eco-4). It removed four such
buffers in clean-10, whose ECO database clean-11 keeps.

Each tile's registers line up with the block's mean when the tile's ``clk``
pin arrives at that mean less the tile's own mean insertion, 1.418 ns at
the slow corner and 0.585 ns at the fast one. The project's tile clock check
allows each pin 0.10 ns either side of this target, and every pin meets it
at both corners, as listed in the following table (own-checks-14).

=========  ===============  ===============  ===============  ===============
Tile       Pin, slow        Offset, slow     Pin, fast        Offset, fast
=========  ===============  ===============  ===============  ===============
u_tile0    1.380 ns         -0.038 ns        0.554 ns         -0.031 ns
u_tile1    1.383 ns         -0.035 ns        0.553 ns         -0.032 ns
u_tile2    1.413 ns         -0.005 ns        0.568 ns         -0.017 ns
u_tile3    1.432 ns         +0.014 ns        0.576 ns         -0.009 ns
=========  ===============  ===============  ===============  ===============

The block's tree stage balances these pins with delay cells on its
placement estimates, and a routed chain can arrive more than 0.10 ns later
than its estimate. The slew stage therefore reads each pin's offset on its
own extraction. Where a pin is more than 0.05 ns off at the slow corner, a
delay cell of that tile's chain is swapped for the next faster or slower
cell while this brings the pin nearer its target. In clean-11 the stage
read +0.080 ns at ``u_tile0``, +0.125 ns at ``u_tile2`` and +0.147 ns at
``u_tile3`` before the swaps, and changed one ``sg13g2_dlygate4sd1_1`` to an
``sg13g2_buf_2`` on each of these three chains. Sign-off and the flat
timing of section 4.4 time the tiles with the routed arrivals, and both
pass.

The transition limit on the clock paths is 0.230 ns on every clock of both
levels (specification, section 7). The tile meets it alone, on its own
sign-off netlist and parasitics under its own constraints. In both modes
its worst clock pin, ``clkbuf_leaf_10_clk_regs/A``, reads 0.177 ns at the
slow corner, 0.117 ns at the typical corner and 0.080 ns at the fast corner,
none of its 6,754 clock pins is over the limit, and its ``clk`` port reads
0.045 ns at the slow corner. The block meets it too. In both modes its worst
clock pin reads 0.181 ns at the slow corner
(``clkbuf_4_10_0_u_stream/gen_entry[0].entry_clk/A``), 0.126 ns at the
typical corner and 0.098 ns at the fast corner (``clk_sram_column24209/A``
at both), and none of its 9,440 clock pins is over the limit
(own-checks-14). The tree stage of each level places an ``sg13g2_buf_8``
beside each clock port, so that the port drives one pin over a short wire.
Each tile's ``clk`` pin therefore loads only the tile's port buffer, and
reads 0.032 ns to 0.034 ns in the block at the slow corner (own-checks-14).
The tree stage also measures each tree wire round the macros and chains
the far loads with repeaters at most 400 um apart. The slew stage then
splits each clock net with a pin over 0.200 ns by an ``sg13g2_buf_8`` at
the middle of its routed path, and a clock pin over 0.200 ns on a net
driven from a port stops the stage. In clean-11 it split two nets of the
block, with repeaters placed at (1,019.04, 1,353.24) um and (2,872.80,
929.88) um.

4.2 ``clk`` between neighbouring correlators
--------------------------------------------

Each sample budget is an external delay counted from the block's mean
``clk`` arrival, and signoff-top-16 met the budgets with the port slacks in
the table below (S for setup, H for hold, worst bit of each group). On the path
from one copy's ``sample_out_*`` registers to the next copy's ``sample_in_*``
registers, the two blocks' shares of the period (8.1459 - 3.3 ns and
8.1459 - 2.9 ns) add to 1.95 ns more than one period, and the chip applies
its uncertainty once where the two blocks applied it twice. Setup therefore
holds while the downstream copy's ``clk`` pin leads the upstream one by no
more than S(out) + S(in) + 0.25 ns - 1.95 ns less the wire delay between the
pins, and hold holds while it lags by no more than H(out) + H(in) + 0.05 ns.
Both bounds leave out the difference between the late and early arrival of
each block's reference register, which only adds margin.

The bounds at each corner are listed in the following table, where w is the
wire delay from a ``sample_out_*`` pin to the next copy's ``sample_in_*``
pin.

===============  ========  ========  ============  ========  ========  ===========  ==============
Corner           S(out)    S(in)     Largest lead  H(out)    H(in)     Largest lag  Run
===============  ========  ========  ============  ========  ========  ===========  ==============
slow_1p08V_125C  3.449 ns  1.526 ns  3.28 ns - w   0.418 ns  0.787 ns  1.25 ns      signoff-top-16
typ_1p20V_25C    3.927 ns  2.903 ns  5.13 ns - w   0.239 ns  0.427 ns  0.72 ns      signoff-top-16
fast_1p32V_m40C  4.185 ns  3.685 ns  6.17 ns - w   0.146 ns  0.234 ns  0.43 ns      signoff-top-16
===============  ========  ========  ============  ========  ========  ===========  ==============

The chip's tree must therefore deliver ``clk`` to each copy no more than
0.43 ns after its upstream neighbour at the fast corner (1.25 ns at the slow
corner), and no more than 3.28 ns less the wire delay before it at the slow
corner. A tree balanced at the four ``clk`` pins meets both with margin. A
tree that runs along the row with the data must keep each step under 0.43 ns
at the fast corner, and one that runs against the data must keep each step
under 3.28 ns less the wire delay at the slow corner. The four copies share
one insertion delay, so the 5.1 ns limit needs no further allowance between
them. The first copy's ``sample_in_*`` and the last copy's ``sample_out_*``,
like ``steer_*`` and ``map_*``, keep the budgets of the interface, counted
from the mean ``clk`` arrival of section 4.1.

4.3 ``ring_clk``
----------------

The ring ports have 18 ns of the 40 ns ``ring_clk`` period on each side,
counted from the mean ``ring_clk`` arrival of section 4.1. From one block's
``ring_so`` to the next block's ``ring_si`` the two blocks' shares
(22 ns each) add to 4 ns more than one period, so the rule of section 4.2
holds with 4 ns in place of 1.95 ns. The bounds for a correlator as the next
block are listed in the following table.

===============  =========  =========  ============  ========  ========  ===========  ==============
Corner           S(out)     S(in)      Largest lead  H(out)    H(in)     Largest lag  Run
===============  =========  =========  ============  ========  ========  ===========  ==============
slow_1p08V_125C  20.464 ns  20.497 ns  37.21 ns - w  1.047 ns  0.588 ns  1.68 ns      signoff-top-16
typ_1p20V_25C    20.960 ns  20.964 ns  38.17 ns - w  0.615 ns  0.351 ns  1.02 ns      signoff-top-16
fast_1p32V_m40C  21.238 ns  21.230 ns  38.72 ns - w  0.390 ns  0.226 ns  0.67 ns      signoff-top-16
===============  =========  =========  ============  ========  ========  ===========  ==============

The next block's ``ring_clk`` pin may therefore lag by at most 0.67 ns at the
fast corner, and it may lead by nearly a whole period. For a block of another
design as the next block, its own slacks take the place of S(in) and H(in).

The ring controller must present ``ring_shift``, ``ring_capture`` and
``ring_update`` no later than 18 ns after each correlator's mean
``ring_clk`` arrival and hold them until that arrival. The block met this
with at least 17.99 ns of setup slack at the slow corner (signoff-top-16).
Sign-off lists each endpoint's hold slack by its worst path only. The 56
endpoints that the controls reach hold by at least 0.144 ns at the fast
corner, and the controls' own hold slack is no less (signoff-top-16). The
controls reach all four copies, and the chip's analysis must time them
against the ``ring_clk`` pin of each copy.

4.4 Timing summary
------------------

The timing results of both levels are listed in the following table. The
block's sign-off times the tiles by their Liberty views, and the flat run
times across the tile edges with one stitched SPEF.

================================================  ============  ============  ===============
Check                                             Setup (ns)    Hold (ns)     Run
================================================  ============  ============  ===============
tile, all modes and corners                       +0.378        +0.058        signoff-tile-20
block, all modes and corners                      +0.101        +0.048        signoff-top-16
flat, ``func``                                    +0.101 slow   +0.048 fast   own-checks-14
flat, ``shift``                                   +6.797 slow   +0.048 fast   own-checks-14
================================================  ============  ============  ===============

The flat run's worst ``func`` setup path at the slow corner runs inside the
integrator slice ``u_slice2``, from ``u_slice2/partial_q[9]`` to
``u_slice2/sum_q[20]``. The block feeds the four tile ``rst_n``
pins by a branch of ``sg13g2_buf_8`` cells of its own, its last buffer
beside each pin, because the slow edge of a fanout tree from placement costs
the tile's input buffer more than the tile's view allows for. The worst
recovery slack of the flat run is +0.623 ns at the slow corner, inside the
block, and no reset path into the tiles binds (own-checks-14). Each corner
reads the SRAM Liberty of its own corner, so no timing figure here rests on
a typical-only SRAM model. The kit's only fast SRAM view is at -55 C, and
the flat run reads it with the cells' fast corner at -40 C.

5 Resets
========

Each reset asserts asynchronously and is released through ``ddm_reset_sync``
two edges of its own clock after the pin rises, so the pins need no timing
relation to either clock. The lengths are counted in cycles of a running
clock, as listed in the following table (specification, section 4.2).

==============  =========================  ============================  =======================================
Reset           Minimum length             Release                       Ports while it is asserted
==============  =========================  ============================  =======================================
``rst_n``       16 ``clk`` cycles (130 ns  compute domain out of reset   ``sample_out_*`` goes on repeating
                at 122.76 MHz), with       two ``clk`` edges after the   ``sample_in_*`` 10 cycles later.
                ``sample_in_*`` driven     pin rises, ``steer_ready``    ``steer_ready`` is low and no residual
                                           high one cycle later          is taken. ``map_tvalid`` is low, and a
                                                                         map in flight ends without
                                                                         ``map_tlast``. The ring ports work on.
``ring_rst_n``  4 ``ring_clk`` cycles      ring domain out of reset two  ``ring_so`` is low, and ``ring_shift``,
                (160 ns)                   ``ring_clk`` edges after the  ``ring_capture`` and ``ring_update``
                                           pin rises, controls counted   are ignored. The compute ports carry
                                           from the third edge           on with the settings in effect.
==============  =========================  ============================  =======================================

The 16 ``clk`` cycles span three ``ring_clk`` edges, so the ring side sees
compute-ready low. The map sink must discard a partial map after a compute
reset (Camphor-DDM interface, section 6).

The specification sets no order between the two resets, and either may be
asserted alone at any time. After power-up no set exists until the ring
controller shifts one in and pulses ``ring_update``. The block's testbench
releases ``rst_n`` first at power-up. The four-state simulation starts from
unknown state in both orders, with ``ring_rst_n`` released 2 to 21 us after
``rst_n`` or ``rst_n`` 0.1 to 2 us after ``ring_rst_n``. The first status
read after the first handshake gives 0 in every field (four-state-13).

``test_mode`` bypasses both synchronizers, so in ``shift`` each reset pin
reaches every flop of its domain directly. Both resets must stay high while
the chains shift.

6 Scan
======

The modes are set by two static pins, as listed in the following table. The
sign-off times ``func`` and ``shift`` only. Capture with ``test_mode`` high
and ``scan_en`` low has no constraints and is not timed.

=========  ===========  =============  ============  ============
Mode       ``scan_en``  ``test_mode``  ``clk``       ``ring_clk``
=========  ===========  =============  ============  ============
``func``   0            0              122.76 MHz    25 MHz
``shift``  1            1              25 MHz        25 MHz
=========  ===========  =============  ============  ============

The block has nine chains, as listed in the following table (scan-shift-12).
Chains 0 to 7 run through chain k of each tile from ``u_tile0`` to
``u_tile3`` and then through the block's own flops. Each tile chain holds 474
to 500 flops.

=====  ============  ===========  ============  =====
Chain  Clock         ``scan_in``  ``scan_out``  Flops
=====  ============  ===========  ============  =====
0      ``clk``       west         east          2,341
1      ``clk``       west         east          2,345
2      ``clk``       west         east          2,344
3      ``clk``       west         east          2,378
4      ``clk``       west         east          2,359
5      ``clk``       west         east          2,345
6      ``clk``       west         east          2,353
7      ``clk``       west         east          2,446
8      ``ring_clk``  north        north         2,362
=====  ============  ===========  ============  =====

The chains hold all 21,273 flops of the block. Shift runs at 25 MHz on both
clocks, so the longest chain loads in 97.8 us. The scan ports have 20 ns of
the 40 ns shift period on each side, counted from the mean arrival of their
chain's clock. The scan shift simulation passed all chains of both levels
with both clocks driven from one 25 MHz source (scan-shift-12). Shifting
with the two clocks apart has not been simulated.

``scan_en`` and ``test_mode`` are held constant in each mode by case
analysis, so no path from them is timed, and they should change only while
``clk`` and ``ring_clk`` are stopped. If the chip chains the copies' scan
chains, the rule of section 4.2 with the ``shift`` slacks of signoff-top-16
allows the downstream ``clk`` pin to lag by at most 0.73 ns at the fast
corner on chains 0 to 7, and the downstream ``ring_clk`` pin by 0.63 ns on
chain 8.

A compute and ring reset after a shift, before functional use, is simulated
by the block's case ``scan_reset``. It starts with every flop, SRAM word and
bank valid flag random, as a shift leaves them. Both resets fall with
``scan_en``, ``test_mode`` falls one cycle later, and ``rst_n`` and
``ring_rst_n`` are released after exactly 16 ``clk`` cycles and 4
``ring_clk`` edges. A set is then shifted in and committed, and five maps and
one status read are compared with the model. Sign-off's coverage check runs
the case on the RTL with seeds 11 to 13, and all three pass
(signoff-top-16). ``scripts/scan_reset_sim.sh`` runs the same case on the
final netlists of the block and the tiles after shifting 2,500 random bits
through every chain, and its three runs pass on the netlists of clean-11
(scan-reset-gate-9).

7 Power
=======

The block's power, measured flat over the sustained workload, is listed in
the following table (run power-final-5 on the layouts of clean-11). Each tile
instance takes its own activity from a gate-level run of the block's
workload on the final netlists, with extracted parasitics. The SRAMs are
counted from their accesses times the Liberty's energy per access. In
``shift`` every chain shifts random bits at 25 MHz. Glitch power is left out.

=====  =============  ==========  ==========  ==========
Mode   Corner         Block (mW)  Each tile   SRAMs (mW)
                                  (mW)
=====  =============  ==========  ==========  ==========
func   typical        114.8       16.7        23.3
func   slow           97.4        14.4        19.6
func   fast           140.1       20.3        29.5
shift  typical        87.0        15.1        4.8
shift  slow           73.0        12.6        4.1
shift  fast           105.7       18.3        6.1
=====  =============  ==========  ==========  ==========

The block draws about 96 mA at 1.2 V at the typical corner in ``func``.
Leakage is 0.03 mW at the typical corner and 0.15 mW at the slow one.
Release 1.0 drew 138.6 mW at the typical corner in ``func``
(power-baseline-1) and release 1.1 drew 112.8 mW (power-final-1), so the
layouts of clean-11 draw 17.2% less than release 1.0 and 1.8% more than
release 1.1. Most of the rise is in the block's clock tree, 12.03 mW against
10.32 mW. Sign-off's own figure, 92.66 mW (signoff-top-16), counts each tile
at the tile's own testbench and the SRAMs at the timer's estimate, which
squares the duty of their tied enables. It is kept for comparison only.

8 Layout status
===============

The state of both layouts is listed in the following table. The tile and
the block pass sign-off, and all eight of the project's own checks pass,
among them the tile clock check, the clock-path slew check (section 4.1)
and the strict antenna deck (own-checks-14).

==================  ============================================  ============================================
Item                ddm_tile (signoff-tile-20)                    ddm_top (signoff-top-16)
==================  ============================================  ============================================
DRC                 0 with the kit's KLayout deck (862 rules)     0 with the same deck, the tiles and SRAMs
                                                                  checked as black boxes
Density             not checked                                   not checked
Fill                fill cells only (``sg13g2_fill_1`` to         as the tile
                    ``sg13g2_fill_8``), no decap cells and no
                    metal or active density fill
Antenna             0 nets break a rule                           0 nets break a rule, nets into the tiles'
                                                                  inputs not judged
LVS                 pass, 56,355 instances                        pass, 115,034 instances, the tiles and
                                                                  SRAMs as black boxes
Router markers      0                                             0
GDS                 the tile                                      the block with the layouts of the tiles
                                                                  and SRAMs merged in
==================  ============================================  ============================================

The project's strict antenna deck also holds metal below a diode's level to
the ratio. On the block it finds no gate over 1.1 times the ratio of 200.
Four gates lie over the ratio and within 1.1 times it, all at 200.25
cumulative, and the deck gives 20 markers in all (antenna-strict-9). The
check therefore passes with the allowance of up to 220 that sign-off's notes
for the kit let stand on this deck. The release bars of sign-off pass for
the tile (release-tile-11, 28 passed) and for the block (release-top-8, 30
passed, run after signoff-top-16 had recorded its figures).

The chip's fill must add metal and active density fill over the block, and
the block's density has not been checked. The tile's LEF carries no antenna
areas, so the block's antenna check cannot judge a block wire on a tile input.
The block places a diode beside each tile input instead
(``flow/ddm_top/tile_antennas.tcl``), and its slew stage places one beside
each tile input that hold repair has cut off from its diode, six of
``u_tile0``'s west inputs in clean-11. The block's LEF is written the same
way and carries no antenna areas either, so the chip's antenna check cannot
judge its nets into the block's inputs. A diode beside each input pin of the
block covers them the same way.

9 Views
=======

The hand-off views are written by ``make handoff`` into
``build/handoff/LEVEL/`` for LEVEL ``ddm_tile`` and ``ddm_top``, as listed
in the following table. The views of handoff-8 were written from the layouts
of clean-11, and its check read all of them back with 31 passed and 0
failed.

===============  =========================================  ===============================
View             Files                                      Corners and modes
===============  =========================================  ===============================
layout           ``LEVEL.gds``
abstract         ``LEVEL.lef``
timing           ``LEVEL_slow.lib``, ``LEVEL_typ.lib``,     slow_1p08V_125C, typ_1p20V_25C,
                 ``LEVEL_fast.lib``                         fast_1p32V_m40C
clock insertion  ``LEVEL_slow.insertion``,                  as the timing views
                 ``LEVEL_typ.insertion``,
                 ``LEVEL_fast.insertion``
netlist          ``LEVEL.v`` without supply pins or fill,
                 ``LEVEL_pg.v`` with supply pins and all
                 cells
parasitics       ``LEVEL_slow.spef``, ``LEVEL_typ.spef``,   slow (capacitance x 1.12),
                 ``LEVEL_fast.spef``                        typical (nominal), fast
                                                            (capacitance x 0.88)
constraints      ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``    ``func``, ``shift``
===============  =========================================  ===============================

The timing views are written from the routed layout with its clock tree, so
each arc holds the level's insertion delay. The kit's extraction rules
are nominal only, so the slow and fast parasitics scale the nominal
capacitance and keep its resistance, as sign-off does. The typical
parasitics are the nominal extraction.

10 Not yet measured
===================

The following figures and checks have not yet been made by any run.

- The flat ``clk`` insertion at the sample ports at the typical corner.
- The static IR drop with the straps fed at their ends (section 3.2).
- Glitch power, and power with the layout's cell delays.
- Metal and active density.
- Capture timing, and shifting with the two clocks apart.
