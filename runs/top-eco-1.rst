.. ----------------------------------------------------------------------------
.. top-eco-1.rst : extraction in the flow and the repair after routing
.. ----------------------------------------------------------------------------

=====================================================
Run top-eco-1: extracted wires and repair after route
=====================================================

1. Cause
--------

The flow's own report on the routed block read setup +1.520 ns, where
sign-off read -1.707 ns on the same layout (signoff-top-1). The report's
nets carried pin loads only. A clock buffer driving one other across the Q
row showed this::

    flow, after extract_parasitics     Wire capacitance: 0.0000     Total 0.0078 pF
    sign-off                                                         Total 0.1590 pF

``extract_parasitics`` fills the database, but the timer keeps what it had
until a SPEF is read. The stages since the trial netlist therefore judged
the routed tile and block, and wrote the tile's timing views, without any
wire. The tile's views gave a clock insertion of 1.00 to 1.37 ns at the slow
corner, against 1.93 ns in the tile's sign-off, so the block's tree was
balanced to a tile that was too early by about 0.6 ns.

2. Fix
------

Every stage after routing now extracts with the kit's OpenRCX rules and cut
resistances, writes a SPEF and reads it back for both corners. With that, the
same clock net reads 0.1426 pF (sign-off 0.1590 pF). The remaining 10% is not
explained yet, so the repair after routing keeps a margin.

A new stage, ``10_eco``, follows detailed routing on both levels: it reads
the extracted wires, runs ``repair_design``, ``repair_timing`` for setup and
hold, legalises only the new and resized cells, and routes again. Routed
around the old wires, the router met its own earlier off-grid accesses at
the SRAM and port pins (``DRT-1010``, non-orthogonal wire) and then reported
237,932 markers after its first pass. The stage therefore removes every
signal wire once anything has changed and routes the whole design again on
the kept guides.

3. Trial on the first routed block
----------------------------------

The stage was run on the routed database of top-route-1 (old tile views, so
only its trend counts) in a scratch folder, in 24 minutes at four threads.
The repair found 33 slew, 12 capacitance and 5 fanout misses (25 buffers, 16
cells resized), 21 setup endpoints (7 cells resized) and 56 hold endpoints
(56 buffers). The figures are listed in the following table, all from the
flow's extraction at the slow corner except hold at the fast one.

=============================  ====================  ==================
Figure                         Before (top-route)    After (top-eco-1)
=============================  ====================  ==================
Setup WNS                      -0.929 ns             -0.056 ns
Recovery WNS                   -0.714 ns (sign-off)  +0.153 ns
Hold WNS, fast                 -0.083 ns             +0.017 ns
Router markers after reroute   0                     0
Antenna violations             0                     0
=============================  ====================  ==================

Repair reached +0.026 ns on the estimate, and the reroute moved the
detector's worst path (``stage_slice[3]`` to ``collected_q[6]``, a
``sg13g2_a21oi_1`` driving 0.19 pF) by 0.08 ns, so the stage's setup margin
is now 0.2 ns. Sign-off was not run on this trial.
