Run clean-9: clock nets and tile input diodes in the slew stage, make signoff from an empty build
=================================================================================================

1. Run
------

clean-9 is ``make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record`` in a fresh
clone with an empty build folder (a link under /var/cache). It started at
19:41 on 2026-12-26 on commit 825a077, clean-8's last commit. At 19:47,
while the tile was in detailed routing, the clone was moved to commit
962161d, whose slew stage splits clock nets over 0.200 ns and gives tile
inputs a diode (sections 3 and 4). No stage had yet run whose inputs that
commit changes. The flow ran on 4 threads and each sign-off on 8 cores.

The stamps of a ``make`` are written as the make visits each stage, and the
first make had stamped the tile's slew stage with 825a077's script before it
ran the stage with 962161d's. The make of the block then found the stamp
changed, ran the tile's slew stage again (nothing to change, as before) and
wrote the tile's GDS again at 21:41 for the block's merge, after the tile's
sign-off had judged the first one. The two GDS files differ only in the
date of their header. The block's first sign-off (signoff-top-13) therefore
failed ``levels`` and ``lvs`` on ``u_tile0`` to ``u_tile3``, since no tile
run had judged that GDS::

    ERROR lvs          12 of 13 items passed, 414 s
            error inside/ddm_tile: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    FAIL  levels       0 of 1 items passed, 0 s
            fail ddm_tile: no run of its own has judged this GDS; see 'signoff help levels'

Its other 27 checks passed. Without the tile's run, it counted the tiles'
layout in its DRC, which took 63 minutes against clean-8's 28, and left the
tiles out of its power (30.04 mW). The tile was signed off again on the GDS
of 21:41 (signoff-tile-17), and a second ``make signoff`` was started at
23:09 on the same build. It rebuilt no stage and ran both sign-offs
(signoff-tile-18, signoff-top-14), the own checks and the simulations, and
gave SIGNOFF PASS at both levels with every own check and simulation
passed (section 5). The own checks that the first invocation had begun were
stopped.

Every stage file up to the ECO of both levels is byte-identical to clean-8's,
so clean-8's first pass is rebuilt from empty, and the block's slew-stage
database is byte-identical to the trial of section 4. The stage files came
out at the following times.

=====================================  ==============  ==============
Stages                                 Tile            Block
=====================================  ==============  ==============
synthesis to placement                 19:41 to 19:43  20:40 to 20:44
tree                                   1 min           3 min
global route                           1 min           8 min
detailed route                         21 min          16 min
repair after routing and reroute       30 min          23 min
slew stage                             2 min           7 min
final, GDS and (tile) views            2 min           1 min
sign-off (second invocation)           6 min           36 min
=====================================  ==============  ==============

2. Stages
---------

The stage reports give the figures of clean-8 up to the ECO (run record
clean-8, section 2). The slew stage gave the following.

==========  ===============================  ===============================
Stage       Tile: cells, util., setup/hold   Block: cells, util., setup/hold
==========  ===============================  ===============================
10_eco      20,993, 53.79%, +0.421 / +0.057  27,049, 53.82%, +0.189 / +0.031
11_slew     20,993, 53.79%, +0.420 / +0.080  27,058, 53.83%, +0.189 / +0.004
==========  ===============================  ===============================

The block's slew stage added nine cells: the port buffer of ``test_mode``
(as in clean-8), two clock repeaters and six diodes. The hold figure of the
stage comes from its own extraction and the flow's port constraints
(``steer_valid`` to ``steer_taken``), as in clean-8.

3. Slew stage
-------------

The stage now reads the slew at every load pin of each clock tree, because
the timer's slew check does not apply the constraints' clock-path limit.
A net whose pin is over 0.200 ns gets a ``sg13g2_buf_8`` at the middle of
its routed path from the driver to the worst pin, at the nearest point 10
um inside the core and 5 um clear of a macro. The path is taken from the
wire's segments in the database. A net driven from a clock port is left to
the level above, since its slew comes from the port's constraints; in the
tile these are ``clkbuf_0_clk/A`` and ``delaybuf_28_clk/A`` at 0.35 ns,
which read 0.12 ns in the flat design.

Hold repair at global route runs after the tile input diodes are placed,
and put delay cells between six of ``u_tile0``'s west inputs and their
diodes. The stage now gives each tile input whose net has no diode a
``sg13g2_antennanp`` beside the pin. Both changes are found in the stage's
first session and made in its second, with the resized cells and port
buffers. The block printed::

    slew: 10 pin misses, 0 cells resized, 1 ports to buffer, 0 misses left
    slew: 6 tile inputs without a diode
    slew: 2 clock pins over 0.200 ns, 2 clock nets to split, 0 left
    slew: 0 cells resized, 1 ports buffered, 2 clock repeaters, 6 tile input diodes, 0 moved, 12 nets routed again
    slew: antenna repair, 0 rounds, 0 nets over the ratio left
    slew: 0 pin misses after the reroute
    slew: 0 clock pins over 0.200 ns after the reroute
    slew: setup 0.189 ns, hold 0.004 ns

The tile's first session found nothing to change::

    slew: clock pin clkbuf_0_clk/A 0.351 ns behind a port, left to the level above
    slew: clock pin delaybuf_28_clk/A 0.349 ns behind a port, left to the level above
    slew: 0 pin misses, 0 cells resized, 0 ports to buffer, 0 misses left
    slew: 0 tile inputs without a diode
    slew: 0 clock pins over 0.200 ns, 0 clock nets to split, 0 left

4. Trials before the run
------------------------

The new stage ran first on a copy of clean-8's ECO database
(slew-trial-1). Its first session named the nets and points::

    clock before clock_repeater_1443988/A 0.297303
    clock before u_slice1/clock_repeater_1173961/A 0.224230
    clock repeater sg13g2_buf_8 clock_repeater_net_1433978 on clock_repeater_1443988/A, routed 1246.02 um, at (950.40, 1372.86) um
    clock repeater sg13g2_buf_8 u_slice1/clock_repeater_net_1163951 on u_slice1/clock_repeater_1173961/A, routed 1136.22 um, at (982.56, 1373.06) um
    diode for u_tile0/west_code on net5200
    diode for u_tile0/west_epoch on net5166
    diode for u_tile0/west_i[1] on net5193
    diode for u_tile0/west_q[0] on net5180
    diode for u_tile0/west_q[1] on net5224
    diode for u_tile0/west_strobe on net5225

The flow's extraction gives the first pin 0.297 ns, as sign-off's did in
clean-8. The second, 0.224 ns, is another chain of the same kind, also
routed along the top of the die, which sign-off read under 0.230 ns. A GDS
of the trial's database passed the strict antenna deck, 18 markers, all
within the allowance. The trial's second session stopped after it had
written its database, on ``invalid command name "_slack"`` at a line that
had run. The script had been rewritten under the running session, and
OpenROAD reads a script as it runs it. Two runs of the same second session
from the committed script (slew-trial-2) ended without error, gave the same
figures and wrote the database that clean-9's block wrote, byte for byte.
No flow script is changed in a clone while a stage of it runs.

5. Sign-off
-----------

Both levels gave SIGNOFF PASS with --record in the second invocation::

    SIGNOFF PASS ddm_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record   (signoff-tile-18)
    SIGNOFF PASS ddm_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record                    (signoff-top-14)

The first invocation's runs were signoff-tile-16 (SIGNOFF PASS, 27 passed,
on the tile's first GDS) and signoff-top-13 (section 1). signoff-tile-17
judged the rewritten GDS between the two invocations, SIGNOFF PASS with 27
passed, and a block run started beside it was stopped once the second
invocation began. The release bars ran after the figures were recorded,
each in its own output folder::

    SIGNOFF PASS ddm_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults   (release-tile-8 on the first GDS, release-tile-9 on the second)
    SIGNOFF PASS ddm_top: 30 passed; not applicable: lock, frozen, rebuilt, faults                    (release-top-6)

The main figures are listed in the following table against clean-8.

==================================  ====================  ====================
Figure                              clean-8               clean-9
==================================  ====================  ====================
tile setup / hold slack             +0.437 / +0.054 ns    +0.437 / +0.054 ns
tile power                          15.65 mW              15.65 mW
block setup / hold slack            +0.189 / +0.030 ns    +0.189 / +0.030 ns
block port skew, slow               0.3564 ns             0.3563 ns
block clock-pin slew, typical       99.1 ps               99.1 ps
block power                         92.61 mW              92.63 mW
block IR drop                       0.16%                 0.16%
block cell area                     591,772 um2           591,852 um2
block wire length                   2.523 m               2.523 m
==================================  ====================  ====================

The nine new cells add 80 um2. The block's worst hold path at sign-off is
clean-8's, from ``u_sram_i2/read_data[21]`` to ``u_detector/collected_i[21]``
(+0.0305 ns, fast corner, ``func``). Coverage and mutants are clean-8's:
100% of lines and branches at the block, 100% of lines and 99.1% of
branches at the tile, and the same survivors (29 of 30 and 15 of 20 at the
block, 29 of 30 and 19 of 20 at the tile).

6. Own checks, simulations and hand-off
---------------------------------------

The own checks of the second invocation (own-checks-12) ended with ``own
checks: 0 of 8 failed``. Their figures are listed in the following table.

==================================  ==========================================
Check                               clean-9
==================================  ==========================================
flat timing, ``func``               setup +0.189 ns slow, hold +0.030 ns fast
clock insertion, sample ports       3.427 ns slow, 1.421 ns fast (limit 5.1)
tile clock pins against targets     +0.006 to +0.072 ns slow, -0.011 to
                                    +0.029 ns fast (limit 0.10)
clock-path slew, slow               tile 0.183 ns, block 0.189 ns, none of
                                    27,004 and 9,439 pins over 0.230
utilization                         tile 53.8%, block 53.8%
channels between tiles              20.16 um
current density                     every layer and cut within its limit,
                                    at most 38.4% (block Metal1, VSS)
strict antenna deck                 PASS, 18 markers, 4 gates at 200.86 to
                                    205.04 within 220 (antenna-strict-7)
flat power                          PASS, 12 passed (power-final-3)
==================================  ==========================================

The block's worst clock pin is now the datapath gate's clock pin,
``u_detector/u_datapath_gate/u_gate/CLK``, at 0.189 ns, as it was behind
``clock_repeater_1443988/A`` in clean-8. Every tile clock pin at the block
reads 0.120 to 0.122 ns at the slow corner. The strict deck's two gates of
clean-8 were ``input10/A`` of ``u_tile0``, the tile's input buffer of
``west_code``, whose block net now carries a diode beside the pin.

The flat power measurement (power-final-3) gave the following block
power, with the SRAMs from their access counts. 99.96% of the pins were
annotated at every corner.

======  ==========================  ==========================
Mode    clean-8 typ / slow / fast   clean-9 typ / slow / fast
======  ==========================  ==========================
func    114.73 / 97.37 / 140.04 mW  114.74 / 97.38 / 140.06 mW
shift   87.03 / 72.96 / 105.68 mW   87.03 / 72.96 / 105.68 mW
======  ==========================  ==========================

The two clock repeaters and the diodes change the block's power by less
than 0.02 mW.

The simulations passed: four-state 13 of 13 (four-state-11), scan shift 17
of 17 chains with block chain 7 at 2,446 flops (scan-shift-10) and the scan
reset on the final netlists 3 of 3 seeds (scan-reset-gate-7). The second
invocation ended with ``make signoff: 0 steps failed``. ``make handoff`` on clean-9 (handoff-6)
built every view of both levels and read all 31 back, 0 failed, with the
insertion figures of clean-8. The failing cases of the own checks ran after
the own checks on the same build (own-checks-fail-6), and every bad input
failed as intended.

7. Not run
----------

The failing cases of the own checks (``make own-checks-fail``) are not part
of ``make signoff``; they ran beside it (section 6). Density was not checked
by either sign-off. No single uninterrupted ``make signoff`` of 962161d was
made: the first invocation failed on the rewritten tile GDS, and the second
rebuilt nothing. The slew stage's first session writes its list of changes to the
same report file that the stage's summary then overwrites, so clean-9's
lists of section 3 are the stage log's summary lines and the trial's full
report.
