Run repro-1: why two clean builds of one commit differ
=====================================================

1. Finding
----------

A clean ``make signoff`` of release 1.0 (commit d617ed6) on a second machine
of the same kind gave the tile and block other layouts than clean-6, and the
block's record check failed on 2 excepted endpoints. Both builds had the same
synthesized netlists (SHA-256 3105fdc6... for the tile, 1bea20d8... for the
block). Their stage reports agree up to the tile's ``7_cts`` and first differ
at its ``8_grt`` (20,212 cells here, 20,201 there).

2. Runs
-------

All runs were made on this machine at 4 threads, from copies of clean-6's
stage databases, with the flow scripts of release 1.0.

- The tile's ``8_grt`` stage, run twice at once from clean-6's ``7_cts.odb``
  and once at 2 threads, wrote a database byte-identical to clean-6's
  (SHA-256 04e58975...). Global routing and its repairs repeat.
- Two fresh tile builds from clean-6's netlist (``fa`` and ``fb``) agreed
  with each other at every stage, and with clean-6 through ``6_place``. Their
  ``placed`` databases differ from clean-6's, although the stage reports are
  the same, and their ``8_grt`` report (20,201 cells, 408,060.4 um2, setup
  +0.234 ns, hold +0.080 ns) is the second machine's.
- Sixteen runs of the unpatched ``placed`` stage gave one database 12 times
  and another 4 times. Detailed routing from one ``8_grt`` database repeated
  exactly.

The first line that differs in the ``placed`` logs comes before detailed
placement::

    clean-6:  original HPWL 671372.3 u   Mirrored 6824 instances
    fa:       original HPWL 671589.1 u   Mirrored 6825 instances

3. Cause and fix
----------------

The register duplication of the ``placed`` stage (``flow/duplicate.tcl``)
removes the buffers in front of a register before it clones it. It sorted the
buffers' Tcl handles, and a handle's text is the object's address, so the
removal order followed the memory layout of the run. That order decides
which freed IDs the clones and repair buffers reuse, and with them the load
splits of the fan-out trees. Forcing each of the 32 removal orders that the
run's addresses allow gave 4 placements. Order 24 reproduced clean-6's
``placed.odb`` bit for bit. Orders with the same placement but other IDs
still gave different routing guides in ``8_grt``, and at ``9_route`` 6 or 11
antenna nets and 20,210 or 20,216 cells.

The buffers are now removed in the order of their names. Seven runs of the
fixed stage, one from a long folder path with a large environment, all gave
the same ``placed.odb`` (SHA-256 db2ee263...). It is a new layout, different
from both clean-6 and the second machine. The block's own ``placed`` stage
runs the same code, and the block reads the tile's views, so both levels
rebuild from this change.

Two other inputs were found while reading the flow for such causes:

- The hand-off views sorted timing pins by handle when averaging insertion
  delays (``flow/handoff/views.tcl``). They are now sorted by name. This
  changes only the order of a log's lines and the summing order of a mean.
- Every stage's SDC sources sign-off's helper (``/opt/signoff/sdc.tcl``),
  which the stamps did not hash. It is now a stage input of every stage.

No glob without a sort, ordering by a hash, seed, time limit or unpinned
thread count was found in the flow's stage scripts. Every stage takes its
thread count from ``NUM_CORES``, and runs at 4 threads used at most 8 threads
of the operating system.

4. After the fix
----------------

Two builds of the tile with the drain read-out and the sized clock buffers
of release 1.1 ran at different times, from different folders and beside
different loads: a trial in a worktree of the repository (power-trial-2) and
the release build r11 (commit 5f31f78). Their synthesized netlists,
``placed.odb`` and ``7_cts.odb`` are byte-identical (SHA-256 ffc0e00b...,
7089d8cf... and 55355e94...).

5. Not checked
--------------

No block stage was run again. The second machine's databases were not
available, so its match with a removal order rests on the stage reports.
Whether the fixed flow gives the same layout on another machine is shown only
by the next clean build there.
