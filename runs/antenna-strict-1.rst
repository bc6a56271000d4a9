Run antenna-strict-1: antenna ratios at the tile edges
======================================================

1. Cause
--------

Sign-off judges antennas on the block from its database, in which the tile is
OpenROAD's abstract without antenna areas. A block wire that ends on a tile
input, or on a gate that a tile output drives, is therefore not judged by
the command. The kit's own KLayout deck passes most such gates as well, since
it holds a net to the diode limits as soon as any diode is on it, even where
only a higher metal joins the gate to a driver's diode. The block places an
``sg13g2_antennanp`` beside each tile input and beside each gate that a tile
drives (``flow/ddm_top/tile_antennas.tcl``), but nothing checked the result.

2. Check
--------

``scripts/antenna_strict.sh`` writes a stricter copy of the kit's antenna deck
into its output folder at run time, never into the repository. The copy
never sets the diode flag, and counts a level's area as zero only once a
diode is joined at that level, so metal below the level that reaches a diode
is held to the Ant.b and Ant.d limits. The script stops if any of the edits
did not take, runs KLayout on the layout, and reads the report back. Each
marker fails the check, at the kit's own limits. The area above a diode's
level is not counted, so the copy adds to the kit deck and does not replace
it. ``make own-antenna-strict`` runs it on the block's final GDS, as the sixth
of the own checks.

3. Results
----------

On a copy of the block GDS of clean-2 (commit 13a51c6) the check took 660 s
on one core (2.5 GB) and failed on three gates of one buffer, the net that
sign-off also failed (signoff-top-6)::

    Ant.b  Metal3..TopMetal2   (1674.915, 1236.94)-(1675.045, 1237.78)  Metal3 280.46, cumulative 282.31..282.77, limit 200
    FAIL antenna/strict 3 gates over the ratio (15 markers), worst 280.46 on Metal3 at (1674.915, 1236.94)

No marker lies at a tile edge, so the diodes of the tile edges hold on that
layout. The failure cases (``make own-checks-fail``) use one-gate layouts from
``tests/cases/antenna_strict/make_bad_gds.py``, with the results in the
following table.

================  ===============================================  ========  =========
Layout            Gate joined to                                   Kit deck  Strict
================  ===============================================  ========  =========
large_plate       a 100 um plate on Metal1 to Metal3, no diode     7 marks   fail
small_plate       a 2 um plate, no diode                           0         pass
diode_above       160 times the gate on Metal1 and Metal2, diode   0         fail
                  joined only on Metal3
================  ===============================================  ========  =========

The script also fails on a missing layout, tool or kit deck, a wrong top
cell, a report that KLayout could not write, and a report cut short or
without a rule category; each was tried once.

4. Not checked
--------------

The report carries no net names, so the three gates are taken to be one net
from their equal ratios and their place. The one-gate layouts are not
DRC-clean, since only the antenna deck reads them. Rules Ant.c, Ant.h and
Ant.i produced no marker in any run, so their lines in the report were never
parsed.
