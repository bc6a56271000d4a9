Runs r13 and r14: W1 builds, the block's one slew miss and the slew stage
=========================================================================

1. What was run
---------------

- r14: ``make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record`` on a fresh clone
  of commit 4d0b5d2 (W1 on, W2 off), with an empty build folder, from 00:25
  on 2026-12-26. The block's flow reached its GDS at 02:16, and the block's
  sign-off failed. The clone was then moved to commit aab902e (the slew
  stage) and ``make signoff`` was run again in the same build folder, so that
  the stamps reran only the stages whose inputs had changed.
- r13: a second build of the same stage inputs on the same machine, a fresh
  clone of afa8fd1 run to the tile's global route and resumed at 4d0b5d2 in
  its own build folder, stopped after the block's final database. It was run
  to tell run-to-run differences from machine-to-machine ones (release 1.1,
  review finding on repetition).

Both build folders and their logs were lost when the machine they ran on was
replaced before the figures were committed. The figures below are those read
from the reports during the runs; the files are no longer there to read
again. Run clean-7 rebuilds the same layouts from committed files.

2. Repetition
-------------

The SHA-256 of each of the following files was the same in r13 and r14: the
tile's ``1_synth.v`` to ``8_grt.odb``, ``9_route.odb``, ``10_eco.odb``,
``6_final.odb``, its LEF, its three Liberty views, its insertion file and
``6_final.v``; the block's ``7_cts.odb``, ``8_grt.odb``, ``9_route.odb``,
``10_eco.odb`` and ``6_final.odb``. The tile's GDS differed only in the
date records of the library and of its 55 structures (224 bytes). On one
machine the flow of 4d0b5d2 therefore repeats byte for byte through both
final databases.

3. Tile (r14)
-------------

==========  =========  ==============  ===============  ===========
Stage       Cells      Utilization     Setup WNS, slow  Hold WNS,
                                                        fast
==========  =========  ==============  ===============  ===========
placed      18,607     48.31%          -0.007 ns
9_route     20,970     53.77%          +0.397 ns        +0.057 ns
10_eco      20,970     53.79%          +0.421 ns        +0.057 ns
==========  =========  ==============  ===============  ===========

The ECO changed 15 nets in one round, with two antenna rounds. Sign-off
(SIGNOFF PASS, 27 checks, with ``--record``): setup +0.437 ns, hold +0.054
ns, 15.65 mW at the tile's own run (release 1.0: 20.93 mW), cell area
409,893 um2, port skew 0.2404 ns at slow (release 1.0: 0.2496 ns), 0.149 ns
typical and 0.096 ns fast. ``signoff run --release`` on that tile passed
(28 checks, release-tile-4). Seven tile pins read 1.80 to 1.99 ns of slew at
the slow corner, within their Liberty limits.

4. Block (r14)
--------------

The block's ``9_route`` had 26,943 cells at -0.099 ns of setup and -0.004
ns of hold, utilization 53.74%. The ECO sized 4 tile clock branch buffers,
took out no late delay buffer, buffered 6 SRAM outputs, added no hold delay
cell and changed 356 nets. Its first reroute missed setup by 0.016 ns, and
its second round met it at +0.265 ns, with hold +0.054 ns, utilization
53.78% and 590,491 um2 of cell area.

Sign-off failed the ``electrical`` check only (signoff-top-10): five pins
over their Liberty slew limit at the slow corner, the worst
``fanout3630/A`` at 2.652 ns against 2.507 ns. The net (``net3646``, 0.41 pF)
is driven by ``fanout3655``, an ``sg13g2_buf_1`` from placement's repair,
and was already over in ``9_route``. The ECO's ``repair_design`` left it
(EST-0027 in its log). Every other check that had reported passed: the block
drew 90.68 mW by sign-off's figure (release 1.0: 113.46 mW), 2.4718 m of
wire, mutants 96.7% overall with control at 75%, lines 100% and branches
99.4%. The own checks that had run gave a clock-path slew of 0.194 ns at the
slow corner for the block (``u_slice1/sum_i[16]``; release 1.0: 0.222 ns)
and 0.183 ns for the tile, flat setup +0.265 ns and hold +0.199 ns at slow,
and current density passing. The run was stopped there.

5. Decision: the slew stage
---------------------------

A last flow stage, ``11_slew`` (``flow/slew.tcl``, commit 473d4b2), reads
the ECO's routed database with its extraction, finds every pin over a bar
and sizes its driver to the next stronger cell of the same kind until the
estimate clears, then reroutes only the nets of the changed cells. The
block's bar is 1.75 ns at the slow corner, 70% of ``sg13g2_buf_1``'s limit;
a bar of 1.25 ns left 16 pins that sizing could not clear (ports and reset
synchronizers). The tile's bar is its Liberty limits, since the tile's
repair works at them and sign-off passed it.

On r14's routed block the stage found the 5 pins, sized ``fanout3655`` to
``sg13g2_buf_2``, moved no cell and rerouted 2 nets, with no routing
violation left and no pin over the bar. Setup read +0.272 ns and hold
+0.052 ns afterwards. The tile's stage changed nothing.

In r14's continuation at aab902e the tile's final database and views were
rebuilt byte-identical to before, and the tile's sign-off passed again with
the same figures. The block's sign-off had passed ``electrical`` (19 of 19
items), ``slack``, ``clocks`` and ``sdc`` when the machine was replaced; the
rest of that sign-off, the own checks and the simulations did not finish.
